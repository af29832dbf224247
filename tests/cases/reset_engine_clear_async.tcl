# ==============================================================================
# reset_engine_clear_async.tcl          Fill engine clears from core_rst_n
# ==============================================================================

# Bad input for check_reset_boundary. One gate of the fill engine's clear
# logic takes core_rst_n in place of its retimed copy core_clear_n, so engine
# flops that drive the fill channel, such as state, see rst_n assert between
# clock edges.
set block [ord::get_db_block]
set first [$block findInst {u_texture.u_fill_engine.u_core_retime_sync.first$_DFF_P_}]
set second [$block findInst {u_texture.u_fill_engine.u_core_retime_sync.q$_DFF_P_}]
if {$first eq "NULL" || $second eq "NULL"} {
    error "reset_engine_clear_async: no core_clear_n synchronizer in the fill engine"
}

# Placement renames core_rst_n as it buffers it, so the net is taken from
# the synchronizer's input.
set reset [[$first findITerm D] getNet]
set clear [[$second findITerm Q] getNet]

# Gates only, so the channel's synchronizer and the scan chain keep
# core_clear_n
set inputs {}
foreach iterm [$clear getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] findMTerm CLK] eq "NULL"} {
        lappend inputs $iterm
    }
}
if {![llength $inputs]} {
    error "reset_engine_clear_async: core_clear_n drives no gate in the fill engine"
}

set pin [lindex $inputs 0]
[$pin getInst] setDoNotTouch 0
$clear setDoNotTouch 0
$reset setDoNotTouch 0
$pin disconnect
$pin connect $reset
puts "reset_engine_clear_async: [[$pin getInst] getName]/[[$pin getMTerm] getName] moved from [$clear getName] to [$reset getName]"
