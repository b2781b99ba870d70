# pdoa scan

# Swap every plain flop for its scan twin
# The scan flops have only QN, like the plain flops that synthesis uses,
# so the swap keeps every net. The reset synchronizers' flops have an
# asynchronous reset and no twin, and stay off the chains.
if {$flow_part eq "swap"} {
  scan_swap_flops {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} SDFHx%s_ASAP7_75t_%s scan_en
}

# Stitch the chains by place after the first global placement
# The fabric domain's flops sit in the middle of the last chains, so every
# chain starts and ends in the core domain, with a lockup latch at each
# change of domain. A chain must not end on the first stage of a
# synchronizer, which would then drive a port.
if {$flow_part eq "stitch"} {
  scan_stitch $scan_chains {core_clk fab_clk} 10.0 {sync\.stage1} $lockup_master $::env(FLOW_DIR)/scan_chains.txt
  scan_buffer_tree scan_en $scan_buffer_master 24
}
