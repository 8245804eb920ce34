# ============================================================================
# check_clock.tcl : insertion delay and skew of clk at the slow corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
read_constraints
read_spef [setting CHECK_SPEF]

set latency_limit [setting CLOCK_LATENCY_LIMIT]
set skew_limit    [setting CLOCK_SKEW_LIMIT]
set misses 0

# ---- sinks -------------------------------------------------------------------
# Every edge-triggered register of clk and the clock pins of the macros.
set sinks [all_registers -clock clk -edge_triggered -clock_pins]
set macro_pins {}
foreach inst [all_macros] {
    lappend macro_pins [$inst getName]/clk
}
set found 0
foreach pin $sinks {
    if {[get_full_name $pin] in $macro_pins} {
        incr found
    }
}
if {$found != [llength $macro_pins]} {
    puts "MISS: clk reaches $found of the [llength $macro_pins] macro clock pins"
    incr misses
}

# ---- latency at every sink ---------------------------------------------------
# The insertion delay is the latest arrival of the rising edge, with the
# late derates. The skew is the spread of the sinks' latencies, each taken
# midway between its early and late arrival.
set latest  {0 ""}
set least   {1e9 ""}
set most    {-1e9 ""}
set total   0.0
set lines   {}
foreach pin $sinks {
    set name  [get_full_name $pin]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    set mid   [expr {($early + $late) / 2}]
    set total [expr {$total + $mid}]
    if {$late > [lindex $latest 0]} { set latest [list $late $name] }
    if {$mid < [lindex $least 0]}   { set least  [list $mid $name] }
    if {$mid > [lindex $most 0]}    { set most   [list $mid $name] }
    if {$name in $macro_pins} {
        lappend lines [format "  %-28s %7.1f %7.1f %7.1f" $name $early $late $mid]
    }
}
set skew [expr {[lindex $most 0] - [lindex $least 0]}]

puts "clk at the slow corner, [llength $sinks] sinks, latencies in ps"
puts [format "  insertion delay  %7.1f  limit %s  at %s" [lindex $latest 0] $latency_limit [lindex $latest 1]]
puts [format "  mean latency     %7.1f" [expr {$total / [llength $sinks]}]]
puts [format "  earliest sink    %7.1f  at %s" {*}$least]
puts [format "  latest sink      %7.1f  at %s" {*}$most]
puts [format "  skew             %7.1f  limit %s" $skew $skew_limit]
puts "macro clock pins               early    late     mid"
puts [join $lines \n]

if {[lindex $latest 0] > $latency_limit} {
    puts "MISS: insertion delay [format %.1f [lindex $latest 0]] ps over $latency_limit ps"
    incr misses
}
if {$skew > $skew_limit} {
    puts "MISS: skew [format %.1f $skew] ps over $skew_limit ps"
    incr misses
}

if {$misses} {
    puts "check_clock: $misses rule(s) missed"
    exit 1
}
puts "check_clock: insertion delay and skew within their limits"
