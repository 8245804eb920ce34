# ============================================================================
# reports.tcl : timing, clock and cell reports of the later stages
# ============================================================================

source [file join [file dirname [info script]] clock_tree.tcl]

# ---- cell counts -------------------------------------------------------------
# Placed cells without taps, row ends and fill, by threshold and by kind.
proc report_cells {file} {
    set counts {cells 0 taps 0 fill 0 macros 0 LVT 0 SLVT 0 flops 0 clock_gates 0 buffers 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            dict incr counts macros
            continue
        }
        switch -glob $master {
            TAPCELL* { dict incr counts taps; continue }
            FILLER*  -
            DECAP*   { dict incr counts fill; continue }
        }
        dict incr counts cells
        if {[string match *_ASAP7_75t_SL $master]} {
            dict incr counts SLVT
        } else {
            dict incr counts LVT
        }
        switch -glob $master {
            SDFH*   -
            DFF*    { dict incr counts flops }
            ICG*    { dict incr counts clock_gates }
            BUF*    -
            HB*     { dict incr counts buffers }
        }
    }
    set out [open $file w]
    dict for {name value} $counts {
        puts $out [format "%-12s %7d" $name $value]
    }
    puts $out [format "%-12s %7.1f" slvt_pct [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
    close $out
}

# ---- clock tree of clk at the slow corner --------------------------------------
# Latency at every register and macro clock pin, early and late with the
# derates, and the worst clock slew of each clock.
proc report_clock_tree {file} {
    set out [open $file w]
    set tree [clock_tree_nets clk]
    puts $out [format "trunk nets     %6d" [llength [dict get $tree trunk]]]
    puts $out [format "leaf nets      %6d" [llength [dict get $tree leaf]]]
    puts $out [format "sinks          %6d" [dict get $tree sinks]]
    close $out
    foreach clock {clk pclk} {
        report_clock_latency -clock $clock -scenes slow -digits 1 >> $file
    }
    report_check_types -max_slew -scenes slow -digits 1 -max_count 5 >> $file
}

# ---- rule check ----------------------------------------------------------------
# The router's own checker on the wires as they stand, counted by rule into
# a summary; returns the total.
proc report_drc {stage} {
    set reports [setting PNR_DIR]/reports
    drt::check_drc -output_file $reports/${stage}_drc.rpt
    set markers {}
    set channel [open $reports/${stage}_drc.rpt]
    while {[gets $channel line] >= 0} {
        if {[regexp {violation type:\s*(.*)$} $line -> rule]} {
            dict incr markers [string trim $rule]
        }
    }
    close $channel
    set total [tcl::mathop::+ 0 {*}[dict values $markers]]
    set out [open $reports/${stage}_drc.txt w]
    puts $out [format "%-40s %6d" total $total]
    dict for {rule count} $markers {
        puts $out [format "%-40s %6d" $rule $count]
    }
    close $out
    puts [read [open $reports/${stage}_drc.txt]]
    return $total
}

# ---- stage summary -------------------------------------------------------------
proc report_stage {stage} {
    set reports [setting PNR_DIR]/reports
    report_scene_slack $stage $reports/${stage}_slack.txt
    report_cells $reports/${stage}_cells.txt
    report_clock_tree $reports/${stage}_clock.txt
    report_design_area > $reports/${stage}_area.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
        > $reports/${stage}_electrical.txt
    foreach scene $::corner_scenes {
        report_checks -path_delay max -scenes $scene -group_path_count 10 -format end -digits 1 \
            > $reports/${stage}_${scene}_setup.txt
        report_checks -path_delay min -scenes $scene -group_path_count 10 -format end -digits 1 \
            > $reports/${stage}_${scene}_hold.txt
    }
    foreach report [list ${stage}_cells ${stage}_area] {
        puts [read [open $reports/$report.txt]]
    }
}
