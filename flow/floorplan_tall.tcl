# ============================================================================
# floorplan_tall.tcl : outline and macro places of the tall outline
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_constraints
check_constrained
flow_fail "constraints"

# ---- outline -----------------------------------------------------------------
# The die is 1:1.5 with its long edges west and east, and the core height
# is a whole number of row groups, which keeps the macros' M4 pins on track
# wherever a macro is flush with the north or south core edge.
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite asap7sc7p5t]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width  [to_um [$site getWidth]]
set row_height  [to_um [$site getHeight]]
set row_group   [expr {8 * $row_height}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set margin      [setting CORE_MARGIN]
set die_width   [setting DIE_WIDTH]
set die_height  [setting DIE_HEIGHT]
set core_width  [setting CORE_WIDTH]
set core_height [setting CORE_HEIGHT]

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($utilization - [setting CORE_UTILIZATION]) > 0.5} {
    error [format "utilization %.2f%% in the fixed core, outside %s%% +/- 0.5%%" $utilization [setting CORE_UTILIZATION]]
}
if {abs($die_width / $die_height - [setting CORE_ASPECT]) > 0.001} {
    error "die $die_width x $die_height is not [setting CORE_ASPECT]:1 (width to height)"
}
if {abs($core_height / $row_group - round($core_height / $row_group)) > 1e-6} {
    error "core height $core_height is not a whole number of row groups"
}
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
    error "core width $core_width is not a whole number of sites"
}

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

source [setting PLATFORM_DIR]/openRoad/make_tracks.tcl

set core     [$block getCoreArea]
set core_lx  [to_um [$core xMin]]
set core_ly  [to_um [$core yMin]]
set core_ux  [to_um [$core xMax]]
set core_uy  [to_um [$core yMax]]

set figures [open [setting PNR_DIR]/reports/floorplan.txt w]
puts $figures [format "cell_area_um2        %.3f" $cell_area]
puts $figures [format "macro_area_um2       %.3f" $macro_area]
puts $figures [format "core_width_um        %.3f" $core_width]
puts $figures [format "core_height_um       %.3f" $core_height]
puts $figures [format "die_width_um         %.3f" $die_width]
puts $figures [format "die_height_um        %.3f" $die_height]
puts $figures [format "utilization_pct      %.2f" $utilization]
close $figures

# ---- macro sizes -------------------------------------------------------------
set halo_x   [setting MACRO_HALO_X]
set halo_y   [setting MACRO_HALO_Y]
set keep_out [setting MACRO_KEEP_OUT]
set channel  [expr {ceil(($keep_out + 2 * $halo_x) / $site_width - 1e-6) * $site_width}]

proc on_site {x} {
    global core_lx site_width
    return [expr {$core_lx + ceil(($x - $core_lx) / $site_width - 1e-6) * $site_width}]
}

# Macro pins are on M4, whose tracks lie on a 48 nm grid from the die edge.
proc on_track {y} {
    return [expr {floor($y / 0.048 + 1e-6) * 0.048}]
}

proc size_of {inst} {
    set master [$inst getMaster]
    return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}

# Pins of every macro lie on its west edge in R0; MY turns them east.
proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# ---- cache row and stack -------------------------------------------------------
# The ways stand as mirrored pairs, each pair's pins facing a shared channel
# that opens to the south, so that the logic and the west-to-east traffic
# keep every layer below them. Over a macro only M6 runs west to east. The
# device pair and translation ways 0 and 1 form a row flush with the north
# and east edges; translation ways 2 and 3 stand under the device pair, a
# keep-out and both halos lower, and continue its channel. Macros that abut
# at a north or south edge leave their M4 pins too close for the router.
set caches [macros_of fakeram_256x64]
if {[llength $caches] != 6} {
    error "expected six cache macros, found [llength $caches]"
}
lassign $caches dc_way0 dc_way1 tc_way0 tc_way1 tc_way2 tc_way3
lassign [size_of $dc_way0] cache_width cache_height
# The gap between the stack and the row is at least a keep-out and both
# halos; below M6 it carries every wire from the channel to the east.
set gap     [expr {max($keep_out + 2 * $halo_y, [setting CACHE_STACK_GAP])}]
set row_y   [expr {$core_uy - $cache_height}]
set stack_y [on_track [expr {$row_y - $gap - $cache_height}]]

set x [expr {$core_ux - $cache_width}]
put_macro $tc_way1 $x $row_y R0
set x [expr {$x - $channel - $cache_width}]
put_macro $tc_way0 $x $row_y MY
set x [expr {$x - $cache_width}]
put_macro $dc_way1 $x $row_y R0
put_macro $tc_way3 $x $stack_y R0
set x [expr {$x - $channel - $cache_width}]
put_macro $dc_way0 $x $row_y MY
put_macro $tc_way2 $x $stack_y MY

# ---- collection table, under translation way 1, pins west ----------------------
# S2 reads it with the collection of the S1 result, and S3, the tracker and
# the message port stand between it and the stack.
set table [macros_of fakeram7_256x32]
lassign [size_of $table] table_width table_height
put_macro $table [expr {$core_ux - $table_width}] [on_track [expr {$row_y - $gap - $table_height}]] R0

# ---- command buffer, south, pins west ------------------------------------------
# Flush with the south edge and clear of the west pins, whose wires would
# otherwise cross it on M6 alone. Fetch, the executor and the AXI read
# path stand in front of its pins, between it and the west edge.
set command [macros_of fakeram7_64x256]
lassign [size_of $command] command_width command_height
set command_x [on_site [expr {$core_lx + [setting COMMAND_X]}]]
put_macro $command $command_x $core_ly R0

# ---- replay buffer, west of the command buffer, pins east ----------------------
# Beside S0 and the MSI input, under the stack; its pins share the channel
# in front of the command buffer.
set replay [macros_of fakeram_32x46]
put_macro $replay [on_site [expr {$core_lx + [setting REPLAY_X]}]] [on_track [expr {$core_ly + [setting REPLAY_Y]}]] MY

# ---- rows --------------------------------------------------------------------
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# ---- soft blockages in front of macro pins -----------------------------------
foreach inst [all_macros] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set x1 [expr {[$box xMin] - [um $keep_out]}]
        set x2 [$box xMin]
    } else {
        set x1 [$box xMax]
        set x2 [expr {[$box xMax] + [um $keep_out]}]
    }
    set x1 [expr {max($x1, [$core xMin])}]
    set x2 [expr {min($x2, [$core xMax])}]
    set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
    $blockage setSoft
}

# ---- soft blockages behind the ways -------------------------------------------
# Wires that cross the stack run on M6 alone, since the macros block M1 to
# M4, and come down to the cells just behind a way's back. A strip kept free
# of logic there gives them room.
set strip [um [setting CACHE_BACK_STRIP]]
foreach inst $caches {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set x1 [$box xMax]
        set x2 [expr {min([$box xMax] + $strip, [$core xMax])}]
    } else {
        set x1 [expr {max([$box xMin] - $strip, [$core xMin])}]
        set x2 [$box xMin]
    }
    if {$x2 > $x1} {
        set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
        $blockage setSoft
    }
}

# ---- legality ----------------------------------------------------------------
check_macros $keep_out
flow_fail "macro placement"

save_stage
