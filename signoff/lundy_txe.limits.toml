# ==========================================================================
# lundy_txe.limits.toml: specification limits of the lundy_txe block
# ==========================================================================

kind  = "block"
kit   = "asap7"
cells = 100000                     # twice the 50,000-cell estimate

[limits]
# Static drop scales with current, so 3% at 1.25 times full load is 2.4% at full load.
ir_drop_pct = 2.4

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
mode = "func"

# SRAM estimates at every-cycle access, in mW per macro.
# The two-port 128x64 is read and written every cycle, so it counts twice.
macro_mw.fakeram_256x128    = 5.0
macro_mw.fakeram_256x64     = 3.0
macro_mw.fakeram7_128x64    = 2.0
macro_mw.fakeregfile_128x64 = 4.0

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# --------------------------------------------------------------------------
# Port budgets, functional mode
# --------------------------------------------------------------------------

[[timing.port]]
name      = "wr_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "cpl_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "desc_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "ack_*"
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# --------------------------------------------------------------------------
# Port budgets, scan shift mode
# --------------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# --------------------------------------------------------------------------
# Throughput in the full-load workload, per 1,000 cycles
# --------------------------------------------------------------------------

[[goal]]
figure = "bench_desc_per_kcycle"
min    = 995

[[goal]]
figure = "bench_ack_per_kcycle"
min    = 995
