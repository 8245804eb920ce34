# ============================================================================
# read_back_view.tcl : timing view of one corner against flat timing
# ============================================================================

source [file join [file dirname [info script]] read_back_arcs.tcl]

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "read-back setting $name is not set"
    }
    return $::env($name)
}

set corner    [setting VIEW_CORNER]
set mode      [setting READ_BACK_MODE]
set top       [setting TOP]
set view_name [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
set library_expected [setting VIEW_NAME]_$view_name
set directory [file dirname [setting READ_BACK_SECTION]]
set misses    {}
proc miss {text} {
    lappend ::misses $text
}

# ---- ports of the routed netlist ---------------------------------------------
# Read from the netlist's port declarations, buses as declared.
set channel [open [setting READ_BACK_NETLIST]]
set declarations {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction range msb lsb name]} {
        lappend declarations [list $direction $range $msb $lsb $name]
    }
    if {[regexp {^\s*(wire|endmodule)\M} $line]} break
}
close $channel
if {![llength $declarations]} {
    error "no port declarations in [setting READ_BACK_NETLIST]"
}

set netlist_ports {}
foreach declaration $declarations {
    lassign $declaration direction range msb lsb name
    if {$range eq ""} {
        dict set netlist_ports $name $direction
        continue
    }
    set step [expr {$msb > $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
        dict set netlist_ports "$name\[$bit\]" $direction
    }
}

# ---- view in a small top -----------------------------------------------------
# The top has the block's ports and one instance of the view, each port
# wired to the pin of the same name.
set wrapper $directory/${top}_view_top_$view_name.v
set channel [open $wrapper w]
puts $channel "module ${top}_view_top ("
puts $channel "    [join [lmap declaration $declarations {lindex $declaration 4}] ",\n    "]);"
foreach declaration $declarations {
    lassign $declaration direction range msb lsb name
    puts $channel "  $direction $range$name;"
}
puts $channel "  $top u_$top ("
puts $channel "    [join [lmap declaration $declarations {format ".%s(%s)" [lindex $declaration 4] [lindex $declaration 4]}] ",\n    "]);"
puts $channel "endmodule"
close $channel

read_lef [setting TECH_LEF]
read_lef [setting READ_BACK_LEF]
foreach lib [setting VIEW_LIBS] {
    read_liberty $lib
}
set view_lib [setting READ_BACK_VIEW]
read_liberty $view_lib
read_verilog $wrapper
link_design ${top}_view_top

# ---- the cell and its pins -------------------------------------------------------
# The library name states the mode and corner that the view was written
# for. Nothing else in the view marks the mode, because the timing model
# holds no clock period, budget or case value of the constraints.
set cells [get_lib_cells -quiet */$top]
set library [expr {[llength $cells] == 1 ? [get_name [[lindex $cells 0] liberty_library]] : ""}]
set view_ports {}
foreach pin [get_lib_pins -quiet */$top/*] {
    dict set view_ports [get_name $pin] [get_property $pin direction]
}
set pin_misses {}
dict for {name direction} $netlist_ports {
    if {![dict exists $view_ports $name]} {
        lappend pin_misses "$name is not a pin of the view"
    } elseif {[dict get $view_ports $name] ne $direction} {
        lappend pin_misses "$name is [dict get $view_ports $name] in the view, $direction in the netlist"
    }
}
dict for {name direction} $view_ports {
    if {![dict exists $netlist_ports $name]} {
        lappend pin_misses "$name of the view is not a port of the netlist"
    }
}
if {[llength $cells] != 1} {
    miss "[file tail $view_lib] holds [llength $cells] cells named $top"
} elseif {$library ne $library_expected} {
    miss "[file tail $view_lib] is the library $library, not $library_expected"
}
foreach text $pin_misses {
    miss $text
}

# ---- the same port budgets around the view -----------------------------------
# Clocks, budgets, loads and case analysis of the mode's written
# constraints. A budget there counts from a register inside the block,
# which the view does not have, so here it counts from the clock pin. The
# written constraints hold the slow corner's derates, so the design's
# derates come from the flat session of this corner.
source [setting READ_BACK_DATA]
set source_sdc [setting READ_BACK_SDC]
set channel [open $source_sdc]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set kept {}
foreach line [split $text \n] {
    set command [lindex [split [string trim $line]] 0]
    if {$command ni {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis
            set_input_delay set_output_delay set_load set_max_transition}} continue
    set line [regsub {\s*-reference_pin \[get_pins \{[^\}]*\}\]} $line ""]
    if {[regexp {get_cells|get_pins|get_lib_cells|get_nets} $line]} continue
    lappend kept $line
}
foreach line $flat_derates {
    if {![string match {*\[*} $line]} {
        lappend kept $line
    }
}
set top_sdc $directory/${top}_view_top_$view_name.sdc
set channel [open $top_sdc w]
puts $channel [join $kept \n]
close $channel
read_sdc $top_sdc

# ---- figures without and with the boundary drivers -----------------------------
set inputs  [setting READ_BACK_INPUTS]
set outputs [setting READ_BACK_OUTPUTS]
set clocks  [setting READ_BACK_CLOCKS]
set view {}
foreach drive {ideal driven} {
    if {$drive eq "driven"} {
        read_sdc [setting READ_BACK_ENVIRONMENT]
    }
    dict set view $drive arcs [port_arcs $inputs $outputs]
    foreach clock $clocks {
        lassign [clock_latency $clock -include_internal_latency] early late
        set period [model_period u_$top/$clock]
        if {$period ne ""} {
            set period [list $period {} 0]
        }
        dict set view $drive clocks $clock [list early [list $early {} 0] late [list $late {} 0] period $period]
    }
}

# ---- against flat timing -------------------------------------------------------------
set tolerance [setting READ_BACK_TOLERANCE]

proc figure_text {figure} {
    return [expr {[llength $figure] ? [format "%8.1f" [lindex $figure 0]] : [format "%8s" none]}]
}

proc compare {label view_figure flat_figure slacks} {
    global tolerance
    set mark [expr {[lindex $flat_figure 2] == 1 ? "est" : ""}]
    if {![llength $view_figure] && ![llength $flat_figure]} {
        return [list [format "%-28s %8s %8s %7s" $label none none ""] ""]
    }
    if {![llength $view_figure] || ![llength $flat_figure]} {
        return [list [format "%-28s %s %s %7s" $label [figure_text $view_figure] [figure_text $flat_figure] ""] \
            "$label: a path on one side only"]
    }
    set difference [expr {[lindex $view_figure 0] - [lindex $flat_figure 0]}]
    set line [format "%-28s %8.1f %8.1f %+7.1f" $label [lindex $view_figure 0] [lindex $flat_figure 0] $difference]
    if {$slacks} {
        append line [format "  %8.1f %8.1f" [lindex $view_figure 1] [lindex $flat_figure 1]]
    }
    set line [string trimright "$line  $mark"]
    set fault ""
    if {abs($difference) > $tolerance} {
        set fault [format "%s: view %.1f ps, flat %.1f ps" $label [lindex $view_figure 0] [lindex $flat_figure 0]]
    }
    return [list $line $fault]
}

set mode_text [dict get {func functional shift "scan shift"} $mode]
set lines {}
foreach drive {ideal driven} title [list \
        "Ports as in the view constraints: ideal input and clock edges" \
        "Ports with the drivers and loads of the $mode_text constraints"] {
    lappend lines $title
    lappend lines ""
    set head [format "%-28s %8s %8s %7s" "arc (ps)" view flat diff]
    if {$drive eq "ideal"} {
        append head [format "  %8s %8s" "slack v" "slack f"]
    }
    lappend lines $head
    dict for {port checks} [dict get $view $drive arcs] {
        dict for {check figure} $checks {
            lassign [compare "$port $check" $figure [dict get $flat $drive arcs $port $check] \
                [expr {$drive eq "ideal"}]] line fault
            lappend lines $line
            if {$fault ne ""} { miss "$drive: $fault" }
        }
    }
    dict for {clock figures} [dict get $view $drive clocks] {
        dict for {name figure} $figures {
            set label [dict get {early "insertion, earliest" late "insertion, latest" period "minimum period"} $name]
            lassign [compare "$clock $label" $figure [dict get $flat $drive clocks $clock $name] 0] line fault
            lappend lines $line
            if {$fault ne ""} { miss "$drive: $fault" }
        }
        lassign [dict get $flat $drive derated $clock] early late
        lappend lines [format "%-28s %8s %8.1f to %.1f with derates" "$clock insertion" "" $early $late]
    }
    lappend lines ""
}

# ---- section ---------------------------------------------------------------------
set section [setting READ_BACK_SECTION]
set channel [open $section.new w]
puts $channel "Timing view [file tail $view_lib] against the routed block in $mode_text mode at $corner"
puts $channel ""
puts $channel [format "%-28s %s" "cell $top" [expr {[llength $cells] == 1 ? "found" : "missing"}]]
puts $channel [format "%-28s %s, expected $library_expected" "library" [expr {$library eq "" ? "none" : $library}]]
puts $channel [format "%-28s %d of %d netlist ports, %d pin mismatch(es)" "pins" \
    [dict size $view_ports] [dict size $netlist_ports] [llength $pin_misses]]
foreach text [lrange $pin_misses 0 9] {
    puts $channel "    $text"
}
puts $channel [format "%-28s %s ps" "tolerance" $tolerance]
puts $channel ""
puts $channel "Arcs count from the rising edge at the clock pin: setup and hold of an
input at its port, and the latest and earliest clock-to-output delay. The
view is timed in a top of its own with the budgets of [file tail $source_sdc],
which count there from the clock pin and in the routed block from the mean
clock arrival at its registers, so the slacks differ by that arrival.
Insertion delays are compared without derates, which the view leaves to
the top. A figure marked est rests on a path through an SRAM macro, whose
view is typical only.

The top applies the late cell derate to a whole output arc, wires inside
the block too, which the routed block derates as nets. At the slow corner
the aging makes the two differ. With drivers, the view looks its tables up
at the slew into its lumped pin load, the routed block at the slew through
the routed net."
puts $channel ""
puts $channel [join $lines \n]
foreach text $misses {
    puts $channel "MISS: $text"
}
set result "RESULT view [string map {_ " "} $view_name]:"
puts $channel [expr {[llength $misses] ? "$result [llength $misses] miss(es)" : "$result pass"}]
close $channel
file rename -force $section.new $section
