# ============================================================================
# synth.tcl : synthesis of the block with gatesyn
# ============================================================================

# Settings come from the environment that the make include exports.
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synthesis setting $name is not set"
    }
    return $::env($name)
}

set_thread_count [setting SYNTH_THREADS]

# ---- libraries ---------------------------------------------------------------
# Standard cells first (their units count), macros last. The flip-flop with
# a Q output has no scan twin, and the scan flops and clock gates are placed
# by the flow or by hand only.
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
read_liberty {*}[setting MACRO_LIBS]
read_lef {*}[setting SYNTH_LEFS]

# ---- design rules ------------------------------------------------------------
# Registers keep their names, values and polarity, so that the register
# check of sign-off and the equivalence proof pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ---- sources -----------------------------------------------------------------
read_rtl -top [setting TOP] \
    -parameter TRACKER_ENTRIES=[setting TRACKER_ENTRIES] \
    {*}[setting RTL_FILES]

read_sdc -read_dir [setting SIGNOFF_SDC_DIR] [setting SYNTH_SDC]

# The wrapped clock gates stay, also those whose enable is tied.
set clock_gates [get_cells -hierarchical *.u_icg]
if {![llength $clock_gates]} {
    error "no clock gate found in the design"
}
set_dont_touch $clock_gates

# ---- build -------------------------------------------------------------------
synthesize -effort [setting SYNTH_EFFORT] -stages [setting SYNTH_STAGES]

# ---- results -----------------------------------------------------------------
set reports [setting SYNTH_REPORTS]
report_results                  > $reports/results.txt
report_estimate -path_count 4   > $reports/estimate.txt
report_cell_usage               > $reports/cell_usage.txt
report_checks -path_count 10    > $reports/checks.txt

# Cells by threshold, registers and clock gates.
set counts {cells 0 LVT 0 SLVT 0 registers 0 clock_gates 0}
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[string match fakeram* $name]} continue
    dict incr counts cells
    dict incr counts [expr {[string match *_SL $name] ? "SLVT" : "LVT"}]
    if {[string match DFF* $name]} {
        dict incr counts registers
    } elseif {[string match ICG* $name]} {
        dict incr counts clock_gates
    }
}
set out [open $reports/cells.txt w]
dict for {name value} $counts {
    puts $out [format "%-12s %7d" $name $value]
}
puts $out [format "%-12s %7.1f" slvt_pct [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
close $out

write_netlist [setting SYNTH_NETLIST]
