# ============================================================================
# check_constraints.tcl
# Constraints of one mode against the placed design
# ============================================================================

source $::env(FLOW_TECH)
source $::env(FLOW_SETUP)

read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
    read_lef $lef
}
foreach lib $tech(libs,slow) {
    read_liberty $lib
}
read_db $::env(FLOW_CHECK_DB)

# Queries that find nothing are recorded while the constraints are read.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query raw_$query
    proc $query args [string map [list QUERY $query] {
        set found [raw_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched [concat QUERY $args]
        }
        return $found
    }]
}
read_sdc $::env(FLOW_CHECK_SDC)
foreach query $queries {
    rename $query {}
    rename raw_$query $query
}

set failures {}
foreach query $unmatched {
    lappend failures "constraint matches nothing: $query"
}
if {![check_setup -verbose]} {
    lappend failures "check_setup found unconstrained endpoints, unclocked registers or loops"
}

set mode [file rootname [file tail $::env(FLOW_CHECK_SDC)]]
foreach failure $failures {
    puts "FAIL $mode: $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "PASS $mode: every constraint matches, and check_setup is clean"
