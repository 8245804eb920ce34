# ============================================================================
# floorplan.tcl : outline, rows, tracks and macro places
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
read_constraints
check_constrained
flow_fail "constraints"

# ---- outline -----------------------------------------------------------------
# The die and core are fixed by the settings, since the chip keeps the slot
# of the 900 MHz grade. The die is an exact 1.5:1 rectangle, long edges north
# and south, and the core height is a whole number of row groups (2.16 um),
# which puts the macros' M4 pins on track wherever a macro is flush with the
# core edge. The synthesized cells and the macros must fill the core to the
# starting utilization within half a percent.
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
    error "die $die_width x $die_height is not [setting CORE_ASPECT]:1"
}
if {abs($core_height / $row_group - round($core_height / $row_group)) > 1e-6} {
    error "core height $core_height is not a whole number of row groups"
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
puts $figures [format "utilization_pct      %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $figures

# ---- macro sizes -------------------------------------------------------------
# A pin channel keeps the keep-out between the macros, and the rows in it
# keep that width inside the halos.
set halo_x   [setting MACRO_HALO_X]
set halo_y   [setting MACRO_HALO_Y]
set keep_out [setting MACRO_KEEP_OUT]
set channel  [expr {ceil(($keep_out + 2 * $halo_x) / $site_width - 1e-6) * $site_width}]

proc on_site {x} {
    global core_lx site_width
    return [expr {$core_lx + ceil(($x - $core_lx) / $site_width - 1e-6) * $site_width}]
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

# ---- north row: cache pairs --------------------------------------------------
# Device, translation 0 and 1, translation 2 and 3, from the west. Each pair
# faces one pin channel; the backs of neighbouring pairs abut.
set caches [macros_of fakeram_256x64]
if {[llength $caches] != 6} {
    error "expected six cache macros, found [llength $caches]"
}
lassign [size_of [lindex $caches 0]] cache_width cache_height
set x     $core_lx
set y_top [expr {$core_uy - $cache_height}]
foreach {west east} $caches {
    put_macro $west $x $y_top MY
    set x [on_site [expr {$x + $cache_width + $channel}]]
    put_macro $east $x $y_top R0
    set x [expr {$x + $cache_width}]
}

# ---- north-east corner: collection table, pins west --------------------------
set table [macros_of fakeram7_256x32]
lassign [size_of $table] table_width table_height
put_macro $table [expr {$core_ux - $table_width}] [expr {$core_uy - $table_height}] R0

# ---- south-west corner: command buffer, pins east ----------------------------
set command [macros_of fakeram7_64x256]
put_macro $command $core_lx $core_ly MY

# ---- south edge near the centre: replay buffer, pins west --------------------
set replay [macros_of fakeram_32x46]
set replay_x [on_site [expr {($core_lx + $core_ux) / 2 + [setting REPLAY_OFFSET]}]]
put_macro $replay $replay_x $core_ly R0

# ---- rows --------------------------------------------------------------------
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# ---- soft blockages in front of macro pins -----------------------------------
# The placer keeps logic out of the pin channels, so that the routes into
# the macros have room; repair and buffers may still use them.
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

# ---- legality ----------------------------------------------------------------
check_macros $keep_out
flow_fail "macro placement"

save_stage
