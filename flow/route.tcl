# ============================================================================
# route.tcl : detailed route and routed timing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
set ::clock_tree_built 1
read_scene_constraints

set reports [setting PNR_DIR]/reports
set_thread_count [setting ROUTE_THREADS]

# ---- detailed route ----------------------------------------------------------
lassign [split [setting SIGNAL_LAYERS] -] bottom top
detailed_route -output_drc $reports/route_drc_last.rpt -verbose 1 \
    -bottom_routing_layer $bottom -top_routing_layer $top
report_drc route

# ---- routed timing -----------------------------------------------------------
extract_parasitics -for_timing -ext_model_file [setting PLATFORM_DIR]/rcx_patterns.rules
report_stage route

save_stage
