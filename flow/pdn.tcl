# ============================================================================
# pdn.tcl : power grid
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]

# ---- supply nets -------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- core grid ---------------------------------------------------------------
# Rails on M1 and M2, sparse straps on M5 and M6, then M7, M8 and M9. The
# block's supply pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch [setting PDN_M5_PITCH] -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch [setting PDN_M6_PITCH] -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch [setting PDN_TOP_PITCH] -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch [setting PDN_TOP_PITCH] -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch [setting PDN_M9_PITCH] -offset 4.0

# The cut pitches keep the M6-M7 and M8-M9 via arrays to the spacing rules
# of the kit's deck, which the generator's defaults break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---- macro grid --------------------------------------------------------------
# Close M5 straps over every macro reach its M4 supply pins, whatever its
# width, and join the core grid's M6. The replay buffer draws almost the
# power of a cache way on a tenth of its area, so its own grid has twice as
# many straps.
set replay_master fakeram_32x46
set macro_masters {}
foreach inst [all_macros] {
    set master [[$inst getMaster] getName]
    if {$master ne $replay_master} {
        lappend macro_masters $master
    }
}
set halo_x [setting MACRO_HALO_X]
set halo_y [setting MACRO_HALO_Y]
foreach {grid masters pitch} [list macros [lsort -unique $macro_masters] [setting PDN_MACRO_PITCH] \
                                   replay $replay_master [setting PDN_REPLAY_PITCH]] {
    define_pdn_grid -name $grid -macro -cells $masters \
        -voltage_domains CORE -halo [list $halo_x $halo_y $halo_x $halo_y]
    add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.6
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
}

pdngen

# ---- every supply pin reached ------------------------------------------------
check_supply
check_macro_supply
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        flow_miss "supply net $net: $message"
    }
}
flow_fail "power grid"

save_stage
