# ============================================================================
# endpoint_slack.tcl : hold and setup slack of every register and macro input
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_scene_constraints

# ---- parasitics of the stage -----------------------------------------------
# placement and global_routing are the estimates that the repairs of the
# clock tree and global route stages work from; extracted is the routed
# design's own.
set_routing_layers -signal [setting SIGNAL_LAYERS] -clock [setting CLOCK_TRUNK_LAYERS]
set_wire_rc -clock -layer M5
switch [setting SLACK_PARASITICS] {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        global_route
        estimate_parasitics -global_routing
    }
    extracted {
        extract_parasitics -for_timing -ext_model_file [setting PLATFORM_DIR]/rcx_patterns.rules
    }
    default {
        error "SLACK_PARASITICS must be placement, global_routing or extracted"
    }
}

# ---- hold buffers ahead of a pin ---------------------------------------------
proc hold_chain {iterm} {
    set count 0
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "" || ![string match hold* [[$driver getInst] getName]]} break
        incr count
        set iterm [[$driver getInst] findITerm A]
    }
    return $count
}

# ---- endpoints ---------------------------------------------------------------
# Data and scan inputs of the registers and every signal input of the
# macros but the clock. Each slack is the worst over both scenes: the fast
# one for hold, the slow one for setup.
set out [open [setting SLACK_REPORT] w]
puts $out "# endpoint hold_slack_ps setup_slack_ps hold_buffers_ahead"
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pins [lmap iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
            set iterm
        }]
    } elseif {[string match SDFH* [$master getName]]} {
        set pins [list [$inst findITerm D] [$inst findITerm SI]]
    } else {
        continue
    }
    foreach iterm $pins {
        if {[$iterm getNet] eq "NULL"} continue
        set name [$inst getName]/[[$iterm getMTerm] getName]
        set pin  [get_pins $name]
        set hold [get_property $pin slack_min]
        if {$hold eq "" || abs($hold) > 1e6} continue
        set setup [get_property $pin slack_max]
        puts $out [format "%s %.2f %.2f %d" $name $hold $setup [hold_chain $iterm]]
        incr count
    }
}
close $out
if {$count == 0} {
    error "no timed endpoint found"
}
puts "endpoint_slack: $count endpoints written"
