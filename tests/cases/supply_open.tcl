# ==============================================================================
# supply_open.tcl                       One spare gate without VDD
# ==============================================================================

# Bad input for the flow's supply check: a spare NAND2 loses its VDD pin.
set inst [[ord::get_db_block] findInst spare_00_00_nand2]
$inst setDoNotTouch 0
[$inst findITerm VDD] disconnect
