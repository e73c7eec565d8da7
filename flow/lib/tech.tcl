# ============================================================================
# tech.tcl
# Technology set-up generated from the installed kit
# ============================================================================

lassign $argv setup_file out_dir
source $setup_file

set platform_dir [file join $env(FLOW_HOME) platforms $block(platform)]
set lib_dir      [file join $platform_dir lib NLDM]
set lef_dir      [file join $platform_dir lef]
file mkdir $out_dir

# ============================================================================
# Liberty files by corner and threshold
# ============================================================================

proc liberty_files {lib_dir vt corner} {
    set files {}
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [lsort [glob -nocomplain -directory $lib_dir \
            "asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*"]]
        if {[llength $found] != 1} {
            error "expected one $group library for ${vt}VT $corner, found [llength $found]"
        }
        lappend files [lindex $found 0]
    }
    return $files
}

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

set macro_libs {}
set macro_lefs {}
foreach macro $block(macros) {
    lappend macro_libs [file join $lib_dir $macro.lib]
    lappend macro_lefs [file join $lef_dir $macro.lef]
}
foreach path [concat $macro_libs $macro_lefs] {
    if {![file exists $path]} { error "missing kit file $path" }
}

set corners {slow SS typical TT fast FF}
foreach {role corner} $corners {
    set libs($role) {}
    foreach vt [list $block(vt_logic) $block(vt_fast)] {
        lappend libs($role) {*}[liberty_files $lib_dir $vt $corner]
    }
    lappend libs($role) {*}$macro_libs
}

# The macros' views are in ns, so they come last and the cells set the units.
set synth_libs [concat [liberty_files $lib_dir $block(vt_logic) SS] $macro_libs]

# ============================================================================
# Sequential cells
# ============================================================================

# Each cell of the sequential library is sorted by its Liberty description:
# edge, output pins, asynchronous controls and scan pins.
proc split_groups {text head} {
    set groups {}
    set at [string first $head $text]
    while {$at >= 0} {
        set next [string first $head $text [expr {$at + 1}]]
        set end [expr {$next < 0 ? [string length $text] : $next}]
        lappend groups [string range $text $at [expr {$end - 1}]]
        set at $next
    }
    return $groups
}

proc sequential_cells {text} {
    set cells {}
    foreach body [split_groups $text "\n  cell ("] {
        regexp {cell \((\w+)\)} $body -> name
        set kind other
        if {[string first "\n    ff (" $body] >= 0} {
            set kind flop
        } elseif {[string first "\n    latch (" $body] >= 0} {
            set kind latch
        }
        set edge [expr {[string first {clocked_on : "!} $body] >= 0 ? "fall" : "rise"}]
        set async [regexp {\n\s+(clear|preset) :} $body]
        set outputs {}
        foreach pin_body [split_groups $body "\n    pin ("] {
            regexp {pin \((\w+)\)} $pin_body -> pin
            if {[string first "direction : output" $pin_body] >= 0} { lappend outputs $pin }
        }
        set scan [expr {[string first "pin (SE)" $body] >= 0 && [string first "pin (SI)" $body] >= 0}]
        dict set cells $name [dict create kind $kind edge $edge async $async \
            outputs [lsort $outputs] scan $scan]
    }
    return $cells
}

set barred {}
set scan_cells {}
set latch_cells {}
foreach vt [list $block(vt_logic) $block(vt_fast)] {
    set seq_file [lsearch -inline [liberty_files $lib_dir $vt SS] *_SEQ_*]
    set cells [sequential_cells [read_text $seq_file]]
    if {![dict size $cells]} { error "no cells read from $seq_file" }

    set twins {}
    dict for {name cell} $cells {
        if {[dict get $cell kind] eq "flop" && [dict get $cell scan] && ![dict get $cell async]} {
            lappend twins [list [dict get $cell edge] [dict get $cell outputs]]
            lappend scan_cells $name
        }
        if {[dict get $cell kind] eq "latch"} { lappend latch_cells $name }
    }

    # A flop that no scan flop can replace one for one is barred, so that
    # synthesis maps every register to a cell that the scan swap can take.
    dict for {name cell} $cells {
        if {[dict get $cell kind] ne "flop" || [dict get $cell scan]} continue
        set shape [list [dict get $cell edge] [dict get $cell outputs]]
        if {[dict get $cell async] || $shape ni $twins} { lappend barred $name }
    }
}
if {![llength $scan_cells]} { error "the kit has no scan flop without asynchronous controls" }
if {$block(scan_flop) ni $scan_cells} { error "$block(scan_flop) is not a usable scan flop" }

# ============================================================================
# Cells kept from synthesis
# ============================================================================

set all_cells {}
foreach lib $libs(slow) {
    if {$lib in $macro_libs} continue
    foreach line [split [read_text $lib] \n] {
        if {[regexp {^\s*cell\s*\(\s*(\w+)\s*\)} $line -> name]} { lappend all_cells $name }
    }
}

# Scan flops come from the swap after the floorplan, delay and clock cells
# from repair and the clock tree, and latches are never intended.
set synth_barred $barred
foreach name $all_cells {
    if {$name in $scan_cells || $name in $latch_cells
        || [string match HB* $name] || [string match CKINVDC* $name]} {
        lappend synth_barred $name
    }
}

# ============================================================================
# Tracks, sites and layers from the technology LEF
# ============================================================================

set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]
set cell_lefs {}
foreach vt [list $block(vt_logic) $block(vt_fast)] {
    set found [glob -nocomplain -directory $lef_dir "asap7sc7p5t_28_${vt}_1x_*.lef"]
    if {[llength $found] != 1} { error "expected one cell LEF for ${vt}VT" }
    lappend cell_lefs [lindex $found 0]
}

set site ""
set tap_cell ""
set fill_cells {}
foreach body [split_groups [read_text [lindex $cell_lefs 0]] "\nSITE "] {
    if {[regexp {^\nSITE (\w+)} $body -> name] && [string first "CLASS CORE" $body] >= 0} {
        regexp {SIZE ([\d.]+) BY ([\d.]+)} $body -> site_width row_height
        set site $name
    }
}
foreach body [split_groups [read_text [lindex $cell_lefs 0]] "\nMACRO "] {
    regexp {^\nMACRO (\w+)} $body -> name
    if {[regexp {CLASS CORE WELLTAP} $body]
        && ($tap_cell eq "" || [string length $name] < [string length $tap_cell])} {
        set tap_cell $name
    }
    if {[regexp {^(FILLER|DECAP)} $name]} { lappend fill_cells $name }
}
if {$site eq ""} { error "no core site in [lindex $cell_lefs 0]" }
if {$tap_cell eq ""} { error "no well tap cell in [lindex $cell_lefs 0]" }

set routing_layers {}
foreach body [split_groups [read_text $tech_lef] "\nLAYER "] {
    if {![regexp {^\nLAYER (\w+)} $body -> name] || [string first "TYPE ROUTING" $body] < 0} continue
    regexp {DIRECTION (\w+)} $body -> direction
    regexp {\n\s*PITCH ([\d.]+)} $body -> pitch
    regexp {\n\s*WIDTH ([\d.]+) ;} $body -> width
    lappend routing_layers [list $name [string tolower $direction] $pitch $width]
}
if {[llength $routing_layers] < 9} { error "read [llength $routing_layers] routing layers from $tech_lef" }

# ============================================================================
# Generated settings
# ============================================================================

# ============================================================================
# Wire RC
# ============================================================================

# A block may fit its own layer values to sign-off's extraction. They are
# read after the platform's, and their sum goes into the set-up, so that every
# stage is redone when they change.
set rc_platform [file join $platform_dir setRC.tcl]
set rc_script   [file join $out_dir rc.tcl]
set rc_text     [read_text $rc_platform]
set rc_table    ""
set rc_table_sum ""
if {[info exists block(rc_table)]} {
    package require sha256
    set rc_table [file normalize [file join [file dirname $setup_file] $block(rc_table)]]
    set rc_table_sum [sha2::sha256 -hex -file $rc_table]
    append rc_text "\n" [read_text $rc_table]
}
set channel [open $rc_script w]
puts -nonewline $channel $rc_text
close $channel

proc emit {channel name value} {
    puts $channel [format "set %-26s %s" "tech($name)" [list $value]]
}

set channel [open [file join $out_dir tech.tcl] w]
puts $channel "# Generated by flow/lib/tech.tcl from $platform_dir"
emit $channel platform_dir    $platform_dir
emit $channel tech_lef        $tech_lef
emit $channel cell_lefs       $cell_lefs
emit $channel macro_lefs      $macro_lefs
emit $channel libs,slow       $libs(slow)
emit $channel libs,typical    $libs(typical)
emit $channel libs,fast       $libs(fast)
emit $channel synth_libs      $synth_libs
emit $channel dont_use        [lsort -unique $barred]
emit $channel dont_use_synth  [lsort -unique $synth_barred]
emit $channel fast_vt_cells   "*_ASAP7_75t_$block(vt_fast)"
emit $channel logic_vt_cells  "*_ASAP7_75t_$block(vt_logic)"
emit $channel site            $site
emit $channel site_width      $site_width
emit $channel row_height      $row_height
emit $channel tap_cell        $tap_cell
emit $channel fill_cells      [lsort $fill_cells]
emit $channel routing_layers  $routing_layers
emit $channel signal_layers   $block(signal_layers)
emit $channel clock_layers    $block(clock_layers)
emit $channel tracks_script   [file join $platform_dir openRoad make_tracks.tcl]
emit $channel rc_script       $rc_script
emit $channel rc_platform     $rc_platform
emit $channel rc_table        $rc_table
emit $channel rc_table_sum    $rc_table_sum
emit $channel rcx_rules       [file join $platform_dir rcx_patterns.rules]
close $channel

puts "tech: [llength [lsort -unique $barred]] cells barred, [llength [lsort -unique $synth_barred]] at synthesis"
