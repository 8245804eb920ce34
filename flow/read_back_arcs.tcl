# ============================================================================
# read_back_arcs.tcl : port arcs and clock figures from the timer
# ============================================================================

# Every figure is in ps and counts from the rising edge at the clock port,
# as a timing model states it, so that the routed block and its model can
# be compared whatever the input and output delays are. A figure is marked
# as an estimate when its path passes a macro, whose view is typical only.

proc to_ps {seconds} {
    return [expr {$seconds * 1e12}]
}

proc is_macro {inst} {
    set placed [[ord::get_db_block] findInst [get_full_name $inst]]
    return [expr {$placed ne "NULL" && [[$placed getMaster] isBlock]}]
}

proc path_has_macro {path_end} {
    foreach point [$path_end points] {
        set inst [[$point pin] instance]
        if {$inst ne "NULL" && [is_macro $inst]} {
            return 1
        }
    }
    return 0
}

# Setup and hold of an input against its clock: the data delay from the
# port, less the capture clock's delay, plus the register's own margin.
# The output arcs are the clock-to-output delays of the latest and the
# earliest path.
proc port_arcs {inputs outputs} {
    set arcs {}
    foreach port $inputs {
        foreach side {max min} check {setup hold} {
            set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1]
            if {![llength $ends]} {
                dict set arcs $port $check {}
                continue
            }
            set path_end [lindex $ends 0]
            set start    [[lindex [$path_end points] 0] arrival]
            set data     [expr {[$path_end data_arrival_time] - $start}]
            set clock    [$path_end target_clk_delay]
            set margin   [$path_end margin]
            if {$check eq "setup"} {
                set arc [expr {$data - $clock + $margin}]
            } else {
                set arc [expr {$clock + $margin - $data}]
            }
            dict set arcs $port $check [list [to_ps $arc] [to_ps [$path_end slack]] [path_has_macro $path_end]]
        }
    }
    foreach port $outputs {
        foreach side {max min} check {late early} {
            set ends [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1]
            if {![llength $ends]} {
                dict set arcs $port $check {}
                continue
            }
            set path_end [lindex $ends 0]
            dict set arcs $port $check [list [to_ps [$path_end data_arrival_time]] [to_ps [$path_end slack]] \
                [path_has_macro $path_end]]
        }
    }
    return $arcs
}

# ---- clock figures -----------------------------------------------------------
# Earliest and latest insertion delay of the rising edge, read from the
# timer's latency report, with the sinks that set them.
proc clock_latency {clock args} {
    with_output_to_variable text {
        report_clock_latency -clock [get_clocks $clock] {*}$args
    }
    if {![regexp {rise -> rise\n(.*?)skew} $text -> rising]} {
        error "no latency of $clock in the timer's report"
    }
    set sinks  [regexp -all -inline -line {network latency (\S+)$} $rising]
    if {![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $rising -> early late]} {
        error "no total latency of $clock in the timer's report"
    }
    return [list $early $late [lindex $sinks 1] [lindex $sinks 3]]
}

# The derates as the timer holds them, read through its own constraint
# writer.
proc timing_derates {scratch} {
    write_sdc $scratch
    set channel [open $scratch]
    set derates [lsearch -all -inline [split [read $channel] \n] "set_timing_derate *"]
    close $channel
    file delete $scratch
    return $derates
}

# The view states the insertion delay without derates, and the top applies
# none to it, so the routed block's is also read with its derates taken
# out for a moment.
proc underated_latency {clock derates} {
    unset_timing_derate
    set figures [clock_latency $clock]
    foreach line $derates {
        eval $line
    }
    return $figures
}

proc is_macro_pin {name} {
    set pin [get_pins -quiet $name]
    return [expr {[llength $pin] && [is_macro [$pin instance]]}]
}

# The shortest period of a clock in the routed block: its register to
# register paths.
proc flat_period {clock} {
    with_output_to_variable text {
        report_clock_min_period -clocks [get_clocks $clock]
    }
    if {![regexp "$clock period_min = (\[\\d.\]+)" $text -> period]} {
        error "no minimum period of $clock in the timer's report"
    }
    set ends [find_timing_paths -from [all_registers -clock $clock -clock_pins] \
        -to [all_registers -clock $clock -data_pins] -path_delay max -group_path_count 1]
    set macro [expr {[llength $ends] && [path_has_macro [lindex $ends 0]]}]
    return [list $period $macro]
}

# The same figure of a model: the minimum period check on its clock pin.
proc model_period {pin} {
    with_output_to_variable text {
        report_check_types -min_period -verbose -max_count 100
    }
    foreach block [lrange [split [string map [list "Pin: " \x01] $text] \x01] 1 end] {
        if {[lindex $block 0] eq $pin && [regexp {(-?[\d.]+)\s+min period} $block -> period]} {
            return [expr {abs($period)}]
        }
    }
    return ""
}
