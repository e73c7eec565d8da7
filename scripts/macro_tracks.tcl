# ============================================================================
# macro_tracks.tcl
# Macro pins onto the routing tracks
# ============================================================================

# The macros' signal pins are 24 nm squares on M4, reachable only from an M4
# track through their centre. A macro whose pins lie between tracks is moved
# by the least step that puts them on, and the supply grid is built again so
# that its stacks land on the moved supply pins. A floorplan that is already
# on the tracks moves nothing here.

set track_block [ord::get_db_block]
set pin_layer [[$track_block getTech] findLayer M4]
set track_ys [[$track_block findTrackGrid $pin_layer] getGridY]
set track_pitch [expr {[lindex $track_ys 1] - [lindex $track_ys 0]}]
set track_origin [lindex $track_ys 0]

set moved_macros 0
foreach inst [$track_block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$inst getOrient] ni {R0 MY}} {
        error "macro tracks: [$inst getName] is in [$inst getOrient], where pins may turn off the rows"
    }

    set offset ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $pin_layer} continue
                set offset [expr {([$box yMin] + [$box yMax]) / 2}]
                break
            }
            if {$offset ne ""} break
        }
        if {$offset ne ""} break
    }
    if {$offset eq ""} continue

    lassign [$inst getLocation] x y
    set pin_y [expr {$y + $offset}]
    set track [expr {$track_origin + round(double($pin_y - $track_origin) / $track_pitch) * $track_pitch}]
    set step [expr {$track - $pin_y}]
    if {$step == 0} continue

    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $step}]
    $inst setPlacementStatus $status
    puts [format "macro tracks: %s moved %+.3f um" [$inst getName] [microns $step]]
    incr moved_macros
}

# The routing obstructions, the M7 band among them, came after the grid and
# would stop its stacks, so they stand aside while it is built again.
if {$moved_macros} {
    set obstructions {}
    foreach obstruction [$track_block getObstructions] {
        set box [$obstruction getBBox]
        lappend obstructions [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbObstruction_destroy $obstruction
    }

    pdngen -ripup
    pdngen -reset
    source [file join [file dirname [info script]] .. flow lib pdn.tcl]
    global_connect

    foreach obstruction $obstructions {
        odb::dbObstruction_create $track_block {*}$obstruction
    }
}
puts "macro tracks: $moved_macros macros moved onto the [$pin_layer getName] tracks"
