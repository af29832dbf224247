# ==============================================================================
# cts_prepare.tcl                       SRAM clock pins off the clock net
# ==============================================================================

# TritonCTS gives the SRAM clock pins their own tree, unbalanced against the
# registers. The pins leave clk here, and flow/cts_tree.tcl hangs each one on the
# register tree after the tree is built.
set ::sram_clock_pins {}
foreach pin [get_pins -quiet -of_objects [get_nets clk]] {
    if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    lappend ::sram_clock_pins [get_full_name $pin]
    disconnect_pin clk $pin
}
puts "cts_prepare: [llength $::sram_clock_pins] SRAM clock pins off clk"
