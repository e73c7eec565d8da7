# ============================================================================
# synth.tcl
# Block synthesis with gatesyn
# ============================================================================

set tech_file  $env(FLOW_TECH)
set setup_file $env(FLOW_SETUP)
set sdc_file   $env(FLOW_SDC)
set out_dir    $env(FLOW_OUT)
set rtl_files  $argv

source $tech_file
source $setup_file
set top $block(top)
set report_dir [file join $out_dir reports]
file mkdir $report_dir

# ============================================================================
# Libraries and rules
# ============================================================================

set_thread_count $env(FLOW_THREADS)
foreach lib $tech(synth_libs) {
    read_liberty $lib
}
set_dont_use -quiet $tech(dont_use_synth)

# Registers keep their names, values and polarity, so that sign-off's register
# checks and the equivalence checker pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H} -per_port

# ============================================================================
# Design and constraints
# ============================================================================

read_rtl -top $top {*}$rtl_files

# A count run keeps the units as modules only to report their cells, and
# writes no netlist.
set count_run [info exists env(FLOW_COUNT_UNITS)]
if {$count_run} {
    set_keep_hierarchy $block(units)
}

read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates stay, also those whose enable is constant.
set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_L" *]
puts "synth: [llength $gates] instantiated clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# ============================================================================
# Synthesis
# ============================================================================

if {$count_run} {
    synthesize
    report_cell_usage > [file join $report_dir synth_units.txt]
} else {
    synthesize -stages [file join $out_dir stages]
    write_netlist [file join $out_dir $top.v]
    report_results                  > [file join $report_dir synth_results.txt]
    report_cell_usage               > [file join $report_dir synth_cells.txt]
    report_estimate -path_count 4   > [file join $report_dir synth_estimate.txt]
    report_checks -path_count 20    > [file join $report_dir synth_paths.txt]
}
