# ============================================================================
# read_back_flat.tcl : port arcs of the routed block at one corner
# ============================================================================

source [file join [file dirname [info script]] read_back_arcs.tcl]

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "read-back setting $name is not set"
    }
    return $::env($name)
}

# ---- kit and routed design at one corner -------------------------------------
read_lef [setting TECH_LEF]
foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
    read_lef $lef
}
foreach lib [concat [setting VIEW_LIBS] [setting MACRO_LIBS]] {
    read_liberty $lib
}
read_db [setting READ_BACK_DB]
read_spef [setting READ_BACK_SPEF]

# The constraints that the view was written from.
set ::SIGNOFF_ROLE     [setting VIEW_ROLE]
set ::clock_tree_built 1
read_sdc [setting VIEW_SDC]

# ---- figures without and with the boundary drivers -----------------------------
# The second set adds the drivers and loads of the constraints.
set inputs  [setting READ_BACK_INPUTS]
set outputs [setting READ_BACK_OUTPUTS]
set derates [timing_derates [file rootname [setting READ_BACK_DATA]]_derates.sdc]
set figures {}
foreach drive {ideal driven} {
    if {$drive eq "driven"} {
        read_sdc [setting READ_BACK_ENVIRONMENT]
    }
    dict set figures $drive arcs [port_arcs $inputs $outputs]
    foreach clock [setting READ_BACK_CLOCKS] {
        lassign [clock_latency $clock] derated_early derated_late
        lassign [underated_latency $clock $derates] early late early_sink late_sink
        lassign [flat_period $clock] period period_macro
        dict set figures $drive clocks $clock [list \
            early  [list $early  {} [is_macro_pin $early_sink]] \
            late   [list $late   {} [is_macro_pin $late_sink]] \
            period [list $period {} $period_macro]]
        dict set figures $drive derated $clock [list $derated_early $derated_late]
    }
}

# The view's top takes the derates of this corner from here, because the
# written constraints hold the slow corner's.
set out [open [setting READ_BACK_DATA] w]
puts $out [list set flat $figures]
puts $out [list set flat_derates $derates]
close $out
