# ============================================================================
# repair.tcl : electrical repair, legal placement and placed timing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_constraints
check_constrained
flow_fail "constraints"

set_routing_layers -signal [setting SIGNAL_LAYERS] -clock [setting CLOCK_LAYERS]
estimate_parasitics -placement

# ---- spare flip-flops held through the repair ---------------------------------
# The repair swaps a free spare flop to another threshold. The flops are
# freed again after it, because a held flop stops the tree builder, and the
# clock tree stage holds them once they hang on the tree.
set spare_flops {}
foreach inst [$block getInsts] {
    if {[is_spare $inst] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
        lappend spare_flops $inst
    }
}

# ---- slew, load and fanout ---------------------------------------------------
# The scan enable reaches every scan flip-flop and gets its buffer tree here.
repair_design

# ---- setup, with ideal clocks ------------------------------------------------
# Sizing for setup can leave slews over the limit again, so the electrical
# repair follows once more.
repair_timing -setup -setup_margin [setting SETUP_MARGIN]
repair_design

foreach inst $spare_flops {
    $inst setDoNotTouch 0
}

# ---- legal placement ---------------------------------------------------------
detailed_placement
improve_placement
check_placement -verbose

# ---- supply of the new cells -------------------------------------------------
global_connect
check_supply
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        flow_miss "supply net $net: $message"
    }
}
check_chains [setting SCAN_CHAINS_CLK] [setting SCAN_CHAINS_PCLK]
flow_fail "placed design"

# ---- placed timing at the slow corner ----------------------------------------
estimate_parasitics -placement
set reports [setting PNR_DIR]/reports
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 > $reports/place_hold.txt
foreach clock {clk pclk} {
    report_checks -path_delay max -path_group $clock -group_path_count 5 \
        -fields {slew cap fanout} -digits 1 > $reports/place_worst_$clock.txt
}
# Worst paths of each clock in one line each: start, end, slack and the
# number of cells after the launching register.
set out [open $reports/place_worst.txt w]
foreach clock {clk pclk} {
    foreach end [find_timing_paths -path_delay max -path_group $clock -group_path_count 5] {
        set stages -1
        foreach pin [[$end path] pins] {
            if {[$pin is_driver]} {
                incr stages
            }
        }
        puts $out [format "%-5s %8s ps  %3d cells  %s -> %s" $clock [sta::format_time [$end slack] 1] $stages \
            [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
    }
}
close $out

report_tns -digits 1 > $reports/place_summary.txt
report_wns -digits 1 >> $reports/place_summary.txt
report_worst_slack -max -digits 1 >> $reports/place_summary.txt
report_worst_slack -min -digits 1 >> $reports/place_summary.txt
report_design_area >> $reports/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# ---- cell counts -------------------------------------------------------------
# Placed cells without taps and row ends, by threshold and by kind.
set counts {cells 0 taps 0 macros 0 LVT 0 SLVT 0 scan_flops 0 other_flops 0 clock_gates 0 buffers 0}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        dict incr counts macros
        continue
    }
    if {[string match TAPCELL* $master]} {
        dict incr counts taps
        continue
    }
    dict incr counts cells
    if {[string match *_ASAP7_75t_SL $master]} {
        dict incr counts SLVT
    } else {
        dict incr counts LVT
    }
    switch -glob $master {
        SDFH*   { dict incr counts scan_flops }
        DFF*    { dict incr counts other_flops }
        ICG*    { dict incr counts clock_gates }
        BUF*    -
        HB*     { dict incr counts buffers }
    }
}
set out [open $reports/place_cells.txt w]
dict for {name value} $counts {
    puts $out [format "%-12s %7d" $name $value]
}
puts $out [format "%-12s %7.1f" slvt_pct [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
close $out
foreach report {place_summary place_cells place_worst} {
    puts [read [open $reports/$report.txt]]
}

# ---- placed design -----------------------------------------------------------
set place_dir [setting PLACE_DIR]
file mkdir $place_dir
write_def $place_dir/its.def
write_verilog $place_dir/its.v

save_stage
