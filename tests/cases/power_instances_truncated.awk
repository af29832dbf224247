# ==============================================================================
# power_instances_truncated.awk         Power table cut off within a line
# ==============================================================================

NR <= 100000 { print; next }
{ printf "%s", substr($0, 1, int(length($0) / 2)); exit }
