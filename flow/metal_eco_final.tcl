# ============================================================================
# metal_eco_final.tcl : checks and final views of the ECO layout
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reports.tcl]

# ---- routes and rules ----------------------------------------------------------
set source_file [open [setting ECO_NETS]]
foreach name [split [string trim [read $source_file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        flow_miss "ECO net $name has no route"
    }
}
close $source_file

if {[report_drc eco_final]} {
    flow_miss "the router's checker finds violations in the ECO layout"
}
set antenna_report [setting PNR_DIR]/reports/eco_antenna.txt
if {[check_antennas -report_file $antenna_report]} {
    flow_miss "antenna violations in the ECO layout, see $antenna_report"
}
check_placement -verbose
flow_fail "ECO layout"

# ---- final views -------------------------------------------------------------
set final_dir [setting FINAL_DIR]
file mkdir $final_dir
write_def $final_dir/[setting TOP].def
write_verilog -remove_cells [concat [setting FILL_CELLS] [setting TAP_CELL]] $final_dir/[setting TOP].v

save_stage
