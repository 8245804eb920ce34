# ============================================================================
# eco.tcl : last timing and slew repairs on the routed design
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
set ::clock_tree_built 1
read_scene_constraints

set reports [setting PNR_DIR]/reports
set_thread_count [setting ROUTE_THREADS]

# ---- routed timing -----------------------------------------------------------
set rules [setting PLATFORM_DIR]/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
report_scene_slack eco_routed $reports/eco_routed_slack.txt

# ---- cells as routed ---------------------------------------------------------
# Each cell by its master, place and nets; a cell whose entry changes, or
# that is new or gone, is an edit of the ECO.
proc cell_entry {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets [$net getName]
        }
    }
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [lsort $nets]]
}

proc cell_entries {} {
    set entries {}
    foreach inst [$::block getInsts] {
        dict set entries [$inst getName] [cell_entry $inst]
    }
    return $entries
}
set routed [cell_entries]

# ---- repairs -----------------------------------------------------------------
# Slew, setup and hold on the extracted wires, inside one incremental
# session of the global router.
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin [setting ECO_SETUP_MARGIN]
repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN]

# Only new and changed cells are placed again: the others are locked while
# the placement is made legal.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed $name] &&
        [dict get $routed $name] eq [cell_entry $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---- nets to route again -----------------------------------------------------
# Every net that a new, changed or removed cell is or was on loses its
# wires and is routed again from new guides.
set now [cell_entries]
set edits 0
set touched {}
foreach name [lsort -unique [concat [dict keys $routed] [dict keys $now]]] {
    set before [expr {[dict exists $routed $name] ? [dict get $routed $name] : ""}]
    set after  [expr {[dict exists $now $name] ? [dict get $now $name] : ""}]
    if {$before eq $after} continue
    incr edits
    foreach net_name [concat [lindex $before end] [lindex $after end]] {
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
            dict set touched $net_name $net
        }
    }
}
puts [format "eco: %d cells changed, %d nets to route again" $edits [dict size $touched]]

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# ---- route -------------------------------------------------------------------
if {$edits} {
    lassign [split [setting SIGNAL_LAYERS] -] bottom top
    detailed_route -output_drc $reports/eco_drc_last.rpt -verbose 1 \
        -bottom_routing_layer $bottom -top_routing_layer $top
}

# ---- clock trunk below the trunk layers ---------------------------------------
# A trunk net between two tree cells placed close together can be routed as
# a short jumper below the trunk layers, beyond the reach of either pin.
# Each such net is routed again with the trunk layers as its only wire
# layers; the lower layers then carry only the via landings at its pins.
lassign [split [setting CLOCK_TRUNK_LAYERS] -] trunk_bottom trunk_top
set routing_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set trunk_layers [lrange $routing_layers [lsearch $routing_layers $trunk_bottom] [lsearch $routing_layers $trunk_top]]
set reach [expr {round([setting TRUNK_PIN_REACH] * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set low_trunks [trunk_nets_off_layers $trunk_layers $reach]
puts "eco: [llength $low_trunks] trunk nets with wire below $trunk_bottom[expr {[llength $low_trunks] ? ": [lmap net $low_trunks {$net getName}]" : ""}]"
if {[llength $low_trunks]} {
    global_route -start_incremental
    foreach net $low_trunks {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_trunk_drc_last.rpt -verbose 1 \
        -bottom_routing_layer $trunk_bottom -top_routing_layer $trunk_top
    set left [trunk_nets_off_layers $trunk_layers $reach]
    if {[llength $left]} {
        flow_miss "[llength $left] trunk nets still have wire below $trunk_bottom: [lmap net $left {$net getName}]"
    }
}

# ---- supply of the new cells -------------------------------------------------
global_connect
check_supply
flow_fail "eco"

# ---- reports -----------------------------------------------------------------
report_drc eco
extract_parasitics -for_timing -ext_model_file $rules
report_stage eco

save_stage
