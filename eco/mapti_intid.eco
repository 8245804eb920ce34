# ============================================================================
# mapti_intid.eco : spare gates that refuse a MAPTI below the first LPI
# ============================================================================
# Nets and cells are those of release 1.2's routed database. Each line is
#   gate SPARE PIN NET ...   a spare's pins on nets (an output net is new)
#   move CELL PIN NET        a load pin taken off its net onto another

# ---- INTID below 8192 in a MAPTI ----------------------------------------------
# _11999_, _11993_ and _11987_ are INTID bits 15, 14 and 13 of the command
# register, and _11351_ is the inverted MAPTI decode.
gate spare_07_NOR2x1_0  A  _11999_  B  _11993_  Y  eco_intid_15_14_clear
gate spare_07_NOR2x1_1  A  _11987_  B  _11351_  Y  eco_mapti_intid_13_clear

# ---- joined to the operand check of the decode state --------------------------
# Both terms feed the next state, the error code and the done and error
# flags; each takes the new condition in an OR.
gate spare_12_AO21x1_0  A1 eco_intid_15_14_clear  A2 eco_mapti_intid_13_clear  B net26236  Y eco_operand_first
gate spare_07_AO21x1_0  A1 eco_intid_15_14_clear  A2 eco_mapti_intid_13_clear  B _11379_   Y eco_operand_second

move _33177_ A1 eco_operand_first
move _33177_ A2 eco_operand_first
move _33438_ A2 eco_operand_first
move _33177_ C  eco_operand_second
move _33423_ B  eco_operand_second
