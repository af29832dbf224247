# ==============================================================================
# keep_names.tcl                  Register arrays as named flip-flops
# ==============================================================================

# Register arrays are mapped to flip-flops word by word before synthesis.
# Left to the memory passes, words were merged into wider rows and flops took
# the name of another RTL bit, which the sign-off rtl check cannot match.
yosys proc
yosys memory_collect
yosys memory_map
yosys opt_clean
