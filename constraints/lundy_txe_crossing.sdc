# ==========================================================================
# lundy_txe_crossing.sdc: clk and ring_clk handshake bounds
# ==========================================================================

# A ring request reaches clk through a two-flop synchronized toggle while its
# address and data stay held in ring_clk registers. The held word and the
# toggle must settle within one clk period of each other, independent of the
# two trees, so the bound excludes clock latency.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# The capture side samples the held word only after the synchronized toggle,
# so no hold relation exists from ring_clk to clk.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The response toggle and held response word return to ring_clk the same way,
# and are bounded by the same clk period.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# The ring side samples the held response only after its synchronized toggle,
# so no hold relation exists from clk to ring_clk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
