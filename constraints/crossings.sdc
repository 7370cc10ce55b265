# =============================================================================
# crossings.sdc : bounds on the clk and hclk crossings
# =============================================================================

# -----------------------------------------------------------------------------
# Synchronizer first stages
# -----------------------------------------------------------------------------

set sync_first [get_pins u_cfg_cdc.u_sync_*.first_stage*/D]

# Each first stage samples a level of the other clock (request, acknowledge,
# the two status handshake levels and the two levels of the compute reset
# link), so it has no hold relation. One compute period bounds the wire into
# it.
set_max_delay $clk_period -ignore_clock_latency -to $sync_first
set_false_path -hold -to $sync_first

# -----------------------------------------------------------------------------
# Configuration transfer (hclk to clk)
# -----------------------------------------------------------------------------

set transfer [get_cells u_cfg_cdc.transfer*]

# The transfer register holds still from the commit until the compute side
# has acknowledged, and the compute side loads it no earlier than two clk
# edges after the synchronized request. One clk period bounds the skew
# between its bits at the active copy.
set_max_delay $clk_period -ignore_clock_latency -from $transfer -to [get_clocks clk]
set_false_path -hold -from $transfer -to [get_clocks clk]

# -----------------------------------------------------------------------------
# Status snapshot (clk to hclk)
# -----------------------------------------------------------------------------

set snapshot [get_cells u_cfg_cdc.snapshot*]

# The snapshot loads in the same clk cycle that its acknowledge (also matched
# here) toggles, and the fabric side copies it only after that acknowledge has
# passed its two-flop synchronizer, at least one hclk period later. One compute
# period, at most half an hclk period, bounds the skew between its bits.
set_max_delay $clk_period -ignore_clock_latency -from $snapshot -to [get_clocks hclk]
set_false_path -hold -from $snapshot -to [get_clocks hclk]

# -----------------------------------------------------------------------------
# Fabric reset (hclk to clk)
# -----------------------------------------------------------------------------

set fabric_ready [get_cells u_cfg_cdc.fabric_ready*]

# The fabric reset clears the compute end of the status handshake through a
# reset synchronizer in the clk domain. The register that carries it there is
# cleared with the fabric and set at the first hclk edge after, so only its
# arrival at the clear pins is bounded, with no hold.
set_max_delay $clk_period -ignore_clock_latency -from $fabric_ready -to [get_clocks clk]
set_false_path -hold -from $fabric_ready -to [get_clocks clk]
