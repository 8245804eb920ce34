# ============================================================================
# cts.tcl : clock trees, timing repair with the trees, legal placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] scan_order.tcl]
read_scene_constraints

# ---- layers and wire values --------------------------------------------------
# Clock nets that reach no register or macro, everything above the leaf
# buffers, route on the trunk layers. The tree is sized with M5's values.
set_routing_layers -signal [setting SIGNAL_LAYERS] -clock [setting CLOCK_TRUNK_LAYERS]
set_wire_rc -clock -layer M5

# ---- port buffers ------------------------------------------------------------
# Every switching port gets its own buffer at the pin, so that the outside
# meets one known cell; ports held by case analysis and clock inputs are
# left out.
buffer_ports -inputs -outputs
detailed_placement
estimate_parasitics -placement

# ---- trees of clk and pclk ---------------------------------------------------
# clk is rooted at its pin in the middle of the south edge. The tree builder
# hangs each macro clock pin on a leaf of the register tree, at the depth of
# the registers, so the macros need no tree of their own. The skew bound
# keeps the builder from spending skew on data paths.
clock_tree_synthesis -max_skew [setting CTS_MAX_SKEW] -apply_ndr none
report_cts -out_file [setting PNR_DIR]/reports/cts_tree.txt

# The tree builder has hung the spare flip-flops on its leaves, so they are
# held from here on like the other spares.
foreach inst [$block getInsts] {
    if {[is_spare $inst] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}

# ---- timing with the trees -----------------------------------------------------
# The constraints are read again, so that the port budgets count from the
# mean clock arrival at the registers.
set ::clock_tree_built 1
read_scene_constraints
estimate_parasitics -placement

# ---- earlier clock of the listed macros ------------------------------------------
# The registers that write these macros sit close by, and the macros' inputs
# need 50 ps of hold, while their setup has hundreds of ps to spare. The tree
# builder delays each macro to the registers' latency through a branch of
# buffers that serve the macro alone. For a listed macro the buffers of that
# branch above its leaf buffer are taken out, top first, until its clock
# comes the given advance earlier at the slow corner; the other sinks keep
# their clock.
proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc loads_of {net} {
    return [llength [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]]
}

set early_macros [expr {[info exists ::env(MACRO_EARLY_CLOCK)] ? $::env(MACRO_EARLY_CLOCK) : {}}]
foreach name $early_macros {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "MACRO_EARLY_CLOCK names $name, which the design does not have"
    }
    set pin     [$inst findITerm clk]
    set before  [get_property [get_pins $name/clk] arrival_max_rise]
    set target  [expr {$before - [setting MACRO_CLOCK_ADVANCE]}]
    set removed {}
    while {[get_property [get_pins $name/clk] arrival_max_rise] > $target + 10} {
        set leaf  [net_driver_inst [$pin getNet]]
        set input [$leaf findITerm A]
        if {$input eq "NULL" || [loads_of [$pin getNet]] != 1} break
        set above [net_driver_inst [$input getNet]]
        if {$above eq "" || ![string match BUF* [[$above getMaster] getName]] ||
            [loads_of [$input getNet]] != 1} break
        set upper [[$above findITerm A] getNet]
        set middle [$input getNet]
        $input disconnect
        $input connect $upper
        lappend removed [$above getName]
        odb::dbInst_destroy $above
        odb::dbNet_destroy $middle
        estimate_parasitics -placement
    }
    puts [format "clock: %s/clk %.1f ps before, %.1f ps after taking out %s" $name $before \
        [get_property [get_pins $name/clk] arrival_max_rise] [expr {[llength $removed] ? $removed : "nothing"}]]
}

set leaf_nets [dict get [clock_tree_nets clk] leaf]
foreach inst [all_macros] {
    set net [[$inst findITerm clk] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || $net ni $leaf_nets} {
        flow_miss "[$inst getName]/clk is not on a leaf of the register tree"
    }
}
flow_fail "macro clock pins"

# ---- scan chains by leaf buffer --------------------------------------------------
# The chains are ordered again now that each flip-flop's leaf buffer and
# clock arrival are known, before hold repair sees the links.
order_scan_chains [setting PNR_DIR]/reports/scan_chains_ordered.txt
check_chains [setting SCAN_CHAINS_CLK] [setting SCAN_CHAINS_PCLK]
flow_fail "scan order"
estimate_parasitics -placement

repair_electrical
repair_timing -setup -setup_margin [setting CTS_SETUP_MARGIN]
repair_timing -hold -hold_margin [setting CTS_HOLD_MARGIN]

# ---- legal placement ---------------------------------------------------------
detailed_placement
check_placement -verbose

# ---- trunk nets --------------------------------------------------------------
# Every clk and pclk net above the leaf buffers, the nets into the clock
# gates included, keeps to the trunk layers and gets double spacing there.
# The rule keeps the layers' own width: the width tables of M5 to M7 hold no
# double width (M5 goes from 0.024 to 0.12 um), and the router would draw a
# wider rule at the least width without its spacing.
set trunk_layers [setting CLOCK_TRUNK_LAYERS]
create_ndr -name clock_trunk -spacing [list [string map {- :} $trunk_layers] *2]
set trunk_nets {}
foreach clock {clk pclk} {
    lappend trunk_nets {*}[dict get [clock_tree_nets $clock] trunk]
}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# The router's layer range for clock nets leaves out nets that reach a clock
# gate, so each trunk net is held to the trunk layers by name, through the
# router's own command in the hook.
source [setting NET_LAYERS_HOOK]
keep_nets_on_layers $trunk_nets $trunk_layers

# ---- supply of the new cells -------------------------------------------------
global_connect
check_supply
flow_fail "clock tree"

# ---- reports -----------------------------------------------------------------
estimate_parasitics -placement
report_stage cts

save_stage
