# ==============================================================================
# gate_reset_sram_select.tcl          Coordinate write enable without reset
# ==============================================================================

# Bad input for the SRAM check of the gate-level reset simulation. With the
# reset pin of the coordinate write enable flop tied high, the flop is unknown
# until the first clk edge, and so are MEN and WEN of both coordinate macros'
# write ports at that edge.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {u_input\.coord_write_enable} [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
        lappend flops $inst
    }
}
if {[llength $flops] != 1} {
    error "gate_reset_sram_select: [llength $flops] coord_write_enable flops found, expected 1"
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] gate_reset_sram_select_tie]
set high [odb::dbNet_create $block gate_reset_sram_select_high]
[$tie findITerm L_HI] connect $high
set pin [[lindex $flops 0] findITerm RESET_B]
$pin disconnect
$pin connect $high
