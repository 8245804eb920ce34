# ============================================================================
# final.tcl : filler cells, supply connections and the final views
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] reports.tcl]

# ---- fill --------------------------------------------------------------------
# Decap and filler cells of both thresholds close every gap in every row,
# so that each n-well runs through to a tap. The wide decaps come first,
# which keeps the count of fill instances near a fifth of what one-site
# fillers alone would need; the router's checker runs on the result.
filler_placement [setting FILL_CELLS]
check_placement -verbose
if {[report_drc final]} {
    flow_miss "the router's checker finds violations after fill"
}

# Every site of every row is taken once the cells cover the rows' area.
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    incr row_area [expr {[$box dx] * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
    }
}
if {$cell_area != $row_area} {
    flow_miss [format "rows are not filled: %.3f um2 of row sites left open" \
        [expr {double($row_area - $cell_area) / $dbu / $dbu}]]
}

# ---- supply ------------------------------------------------------------------
global_connect
check_supply
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        flow_miss "supply net $net: $message"
    }
}
flow_fail "final layout"

# ---- final views -------------------------------------------------------------
# The netlist leaves out the cells without logic (taps, row ends and fill).
set final_dir [setting FINAL_DIR]
file mkdir $final_dir
write_def $final_dir/[setting TOP].def
write_verilog -remove_cells [concat [setting FILL_CELLS] [setting TAP_CELL]] $final_dir/[setting TOP].v

save_stage
