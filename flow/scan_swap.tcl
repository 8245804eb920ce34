# ============================================================================
# scan_swap.tcl : functional flip-flops to scan flip-flops
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# Every DFFHQN becomes the SDFH of the same drive and threshold, with the
# same name, place and nets. The scan enable joins now, so that placement
# sees its net; the scan inputs are joined when the chains are stitched.
# Flip-flops with an asynchronous reset (the reset synchronizers) have no
# scan twin and stay as they are.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "the port scan_en drives no net"
}

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan flip-flop for $name"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set instance_name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $instance_name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flip-flops swapped to scan flip-flops"
if {!$swapped} {
    error "no flip-flop was swapped"
}

# ---- supply pins of the new cells --------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

save_stage
