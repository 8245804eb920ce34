# ============================================================================
# spare_bad.tcl : two faulty copies for the spare check
# ============================================================================

source [file join [file dirname [info script]] checks.tcl]

foreach name {TECH_LEF CELL_LEFS MACRO_LEFS STAGE_INPUT SPARE_BAD_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "setting $name is not set"
    }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set directory $::env(SPARE_BAD_DIR)

# ---- a spare output joined to a functional net ---------------------------------
set spare [$block findInst spare_03_NAND2x1_0]
set victim ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst]} {
        set victim [[$inst findITerm D] getNet]
        break
    }
}
if {$spare eq "NULL" || $victim eq ""} {
    error "no spare gate or no functional net to join"
}
set output [$spare findITerm Y]
$spare setDoNotTouch 0
$output connect $victim
$spare setDoNotTouch 1
puts "joined [$spare getName]/Y to [$victim getName]"
write_db $directory/output_joined.odb
$spare setDoNotTouch 0
$output disconnect
$spare setDoNotTouch 1

# ---- a cluster removed -----------------------------------------------------------
set removed 0
foreach inst [$block getInsts] {
    if {[string match spare_05_* [$inst getName]]} {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net isDoNotTouch]} {
                $net setDoNotTouch 0
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {!$removed} {
    error "cluster 5 has no cells to remove"
}
puts "removed the $removed cells of cluster 5"
write_db $directory/cluster_missing.odb
