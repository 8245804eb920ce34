# ============================================================================
# read_back_sdc.tcl : one written SDC alone on the routed netlist
# ============================================================================

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "read-back setting $name is not set"
    }
    return $::env($name)
}

# ---- kit and routed netlist ----------------------------------------------------
read_lef [setting TECH_LEF]
foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
    read_lef $lef
}
foreach lib [concat [setting SLOW_LIBS] [setting MACRO_LIBS]] {
    read_liberty $lib
}
read_verilog [setting READ_BACK_NETLIST]
link_design [setting TOP]

# ---- the SDC alone -------------------------------------------------------------
# Every message of the timer while it reads the file is kept: a warning
# there is an object that matched nothing or a command that did nothing.
set sdc [setting READ_BACK_SDC]
utl::teeStringBegin
set failed [catch {read_sdc $sdc} message]
set messages [string trim [utl::teeStringEnd]]
set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR|CRITICAL)[^\n]*} $messages]

set misses {}
if {$failed} {
    lappend misses "the timer stops reading it: $message"
}
foreach line $warnings {
    lappend misses "the timer warns: $line"
}

# The same tests as the flow's own check of the constraints: untimed
# endpoints, ports without delays, registers without a clock or with two,
# loops and stray generated clocks.
with_output_to_variable untimed {
    set clean [check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
        -no_clock -multiple_clock -loops -generated_clocks]
}
set untimed [string trim $untimed]
if {!$clean || $untimed ne ""} {
    lappend misses "the constraints leave parts of the design untimed"
}

# ---- counts of what the file holds -----------------------------------------------
# Continued lines are joined first, so that each command is one line.
set channel [open $sdc]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set lines [split $text \n]
set commands {}
foreach line $lines {
    set word [lindex [split [string trim $line]] 0]
    if {[string match set_* $word] || [string match create_* $word]} {
        dict incr commands $word
    }
}

# ---- periods of the grade ----------------------------------------------------------
# Each clock's period is compared with the locked period of the file's grade
# and mode.
set locked [setting READ_BACK_PERIODS]
set grade_rows {}
foreach {clock period} $locked {
    set found [get_clocks -quiet $clock]
    if {![llength $found]} {
        lappend misses "clock $clock is not defined"
        continue
    }
    set written [get_property $found period]
    set result [expr {abs($written - $period) < 0.05 ? "pass" : "MISS"}]
    lappend grade_rows [list "period of $clock" [format %.1f $written] $period $result]
    if {$result ne "pass"} {
        lappend misses "clock $clock has a period of $written ps, the grade's locked period is $period ps"
    }
}

# ---- bounds that follow the period ---------------------------------------------------
# Every set_max_delay is one period of the clock that captures it: the
# clock after -to, or else the other clock of a crossing from a clock.
set other_clock {clk pclk pclk clk}
set bound_names {}
foreach line $lines {
    if {![regexp {^set_max_delay\s} $line]} {
        continue
    }
    set value ""
    regexp {([-0-9.]+)\s*$} $line -> value
    if {[regexp -- {-to \[get_clocks \{(\w+)\}\]} $line -> capture]} {
    } elseif {[regexp -- {-from \[get_clocks \{(\w+)\}\]} $line -> launch] && [dict exists $other_clock $launch]} {
        set capture [dict get $other_clock $launch]
    } else {
        lappend misses "a bound whose capturing clock is not known: [string range $line 0 120]"
        continue
    }
    if {[regexp -- {-from \[get_ports \{(\w+)\}\]} $line -> port]} {
        set name "$port to $capture"
    } elseif {[regexp -- {-from \[get_clocks \{(\w+)\}\]} $line -> launch]} {
        set name "$launch to $capture synchronizers"
    } elseif {[string match "*xfer_*" $line]} {
        set name "APB held request to $capture"
    } elseif {[string match "*resp_*" $line]} {
        set name "APB held response to $capture"
    } else {
        set name "other bound to $capture"
    }
    lappend bound_names $name
    if {![dict exists $locked $capture]} {
        lappend misses "$name: no locked period of $capture"
        continue
    }
    set period [dict get $locked $capture]
    set result [expr {[string is double -strict $value] && abs($value - $period) < 0.05 ? "pass" : "MISS"}]
    set shown [expr {[string is double -strict $value] ? [format %.1f $value] : $value}]
    lappend grade_rows [list "bound $name" $shown $period $result]
    if {$result ne "pass"} {
        lappend misses "bound $name is $value ps, one period of $capture is $period ps"
    }
}
foreach name {"rst_n to clk" "APB held request to clk"} {
    if {$name ni $bound_names} {
        lappend misses "the bound $name is missing"
    }
}

# ---- scan budgets ----------------------------------------------------------------------
# Each scan port has 40% of its chain's clock period: chains 0 to 14 on clk,
# chain 15 on pclk.
set scan_budgets {}
foreach line $lines {
    if {[regexp {^set_(input|output)_delay\s+([-0-9.]+)\s+-clock \[get_clocks \{(\w+)\}\].*-max.*\[get_ports \{(scan_(?:in|out)\[\d+\])\}\]} \
            $line -> direction value clock port]} {
        dict set scan_budgets $port [list $clock $value]
    }
}
set scan_passed 0
foreach kind {scan_in scan_out} {
    for {set chain 0} {$chain < 16} {incr chain} {
        set port "$kind\[$chain\]"
        set clock [expr {$chain < 15 ? "clk" : "pclk"}]
        if {![dict exists $scan_budgets $port]} {
            lappend misses "$port has no maximum delay"
            continue
        }
        lassign [dict get $scan_budgets $port] written_clock value
        set expected [expr {0.4 * [dict get $locked $clock]}]
        if {$written_clock ne $clock || abs($value - $expected) >= 0.05} {
            lappend misses "$port has $value ps on $written_clock, 40% of $clock's locked period is $expected ps"
        } else {
            incr scan_passed
        }
    }
}
lappend grade_rows [list "scan budgets at 40%, within 0.05 ps" "$scan_passed of 32" \
    [format "clk %.1f, pclk %.1f" [expr {0.4 * [dict get $locked clk]}] [expr {0.4 * [dict get $locked pclk]}]] \
    [expr {$scan_passed == 32 ? "pass" : "MISS"}]]

# ---- section -------------------------------------------------------------------
set section [setting READ_BACK_SECTION]
set out [open $section.new w]
puts $out "Constraints [file tail $sdc] read alone on [file tail [setting READ_BACK_NETLIST]]"
puts $out ""
puts $out [format "%-28s %s" "clocks" [join [lmap clock [all_clocks] {
    format "%s %.1f ps" [get_name $clock] [get_property $clock period]}] ", "]]
dict for {word count} $commands {
    puts $out [format "%-28s %6d" $word $count]
}
puts $out ""
puts $out "Against the locked periods of the grade ($locked, ps):"
puts $out [format "  %-40s %12s %24s  %s" "item" "written" "locked" "result"]
foreach row $grade_rows {
    puts $out [format "  %-40s %12s %24s  %s" {*}$row]
}
puts $out ""
puts $out [format "%-28s %6d" "messages while reading" [llength $warnings]]
foreach line [lrange $warnings 0 9] {
    puts $out "    $line"
}
set endpoints 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $untimed -> endpoints
puts $out [format "%-28s %6d" "unconstrained endpoints" $endpoints]
foreach line [split $untimed \n] {
    if {[string match "Warning:*" $line]} {
        puts $out "    $line"
    }
}
puts $out ""
foreach text $misses {
    puts $out "MISS: $text"
}
set name [file rootname [file tail $sdc]]
puts $out [expr {[llength $misses] ? "RESULT $name: [llength $misses] miss(es)" : "RESULT $name: pass"}]
close $out
file rename -force $section.new $section
