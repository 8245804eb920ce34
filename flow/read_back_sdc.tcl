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
set channel [open $sdc]
set commands {}
foreach line [split [read $channel] \n] {
    set word [lindex [split [string trim $line]] 0]
    if {[string match set_* $word] || [string match create_* $word]} {
        dict incr commands $word
    }
}
close $channel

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
