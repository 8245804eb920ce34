# ============================================================================
# grt.tcl : global route, timing and repair on the routes
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
set ::clock_tree_built 1
read_scene_constraints

set reports [setting PNR_DIR]/reports

# ---- layers ------------------------------------------------------------------
# Signals on M2 to M7 and the clock trunks on M5 to M7; M8 and M9 carry
# only the supply straps.
set_routing_layers -signal [setting SIGNAL_LAYERS] -clock [setting CLOCK_TRUNK_LAYERS]
set_global_routing_layer_adjustment [setting SIGNAL_LAYERS] [setting ROUTE_ADJUSTMENT]

# The router's congestion table goes to a report. Any overflow left after
# its rounds stops the stage; the map of the overflowing edges is then in
# the file named by -congestion_report_file.
proc route_or_stop {report args} {
    set map [file rootname $report].rpt
    set command [list global_route -verbose -congestion_report_file $map {*}$args]
    if {[catch {with_output_to_variable text $command} message]} {
        error "global route failed ($message): the congestion map is in $map"
    }
    set out [open $report w]
    puts $out $text
    close $out
    if {![regexp {\nTotal\s+\d+\s+\d+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $text -> horizontal vertical total]} {
        error "global route: no congestion table in the router's output, see $report"
    }
    puts [format "global route: overflow %d horizontal, %d vertical" $horizontal $vertical]
    if {$total > 0} {
        error "global route overflows on $total gcell edges: the congestion map is in $map"
    }
}

# ---- route -------------------------------------------------------------------
route_or_stop $reports/grt_congestion.txt
estimate_parasitics -global_routing
report_scene_slack grt_routed $reports/grt_routed_slack.txt

# ---- repair on the routes ----------------------------------------------------
# Repairs are edits inside one incremental session, so that only the nets
# that they touch are routed again.
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin [setting ROUTE_SETUP_MARGIN]
repair_timing -hold -hold_margin [setting ROUTE_HOLD_MARGIN]
detailed_placement
check_placement -verbose
route_or_stop $reports/grt_congestion_repaired.txt -end_incremental

# ---- supply of the new cells -------------------------------------------------
global_connect
check_supply
flow_fail "global route"

# ---- reports -----------------------------------------------------------------
estimate_parasitics -global_routing
report_stage grt

save_stage
