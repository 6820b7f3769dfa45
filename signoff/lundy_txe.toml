# ==========================================================================
# lundy_txe.toml: sign-off configuration of the lundy_txe block
# ==========================================================================

include = "signoff/lundy_txe.limits.toml"
design  = "design.json"

# The netlist holds about 185,000 cells after the tree and repairs, over three
# times the estimate, so every tool gets four times its default time.
patience = 4

# The build folder of the judged run, the power run's workload and the
# FIGURE lines that bound its steady state. make power-ratios measures the
# other workloads with -D, one --out folder each, and -D build= judges a
# run kept in another folder.
[vars]
build        = "build/lundy_txe"
workload     = "test=full_load"
window_start = "steady_start_ns"
window_end   = "steady_end_ns"

[files]
synth = "$build/synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lundy_txe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lundy_txe_shift.sdc"]

# --------------------------------------------------------------------------
# SRAMs
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

# --------------------------------------------------------------------------
# Clock domain crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_frame.request_toggle*", "u_ring.u_frame.ring_in_reset*"]
reason = "request toggle and ring reset status, two-flop synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_core.done_toggle*", "u_init.core_in_reset*"]
reason = "done toggle and core reset status, two-flop synchronizer into ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_frame.request_address*", "u_ring.u_frame.request_write*", "u_ring.u_frame.request_data*"]
reason = "request held in ring_clk registers until clk has seen the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_core.response_error*", "u_ring.u_core.response_data*"]
reason = "response held in clk registers until ring_clk has seen the synchronized done toggle"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched and leaf clock gate test enables joined to scan_en after placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from one root clock gate domain to another"

[[allow]]
what   = "constant_output"
names  = [
          "cpl_data[7]", "cpl_data[10]", "cpl_data[11]", "cpl_data[12]", "cpl_data[13]", "cpl_data[14]",
          "cpl_data[15]", "cpl_data[32]", "cpl_data[33]", "cpl_data[34]", "cpl_data[35]", "cpl_data[36]",
          "cpl_data[37]", "cpl_data[38]", "cpl_data[39]", "cpl_data[40]", "cpl_data[41]", "cpl_data[42]",
          "cpl_data[43]", "cpl_data[44]", "cpl_data[45]", "cpl_data[46]", "cpl_data[47]", "cpl_data[48]",
          "cpl_data[49]", "cpl_data[50]", "cpl_data[51]", "cpl_data[52]", "cpl_data[53]", "cpl_data[54]",
          "cpl_data[55]", "cpl_data[56]", "cpl_data[57]", "cpl_data[58]", "cpl_data[59]", "cpl_data[60]",
          "cpl_data[61]", "cpl_data[62]", "cpl_data[63]",
]
reason = "completion bits 7, 15:10 and 63:32 are zero by the completion format (interface, section 3.4)"

[[allow]]
what   = "constant_output"
names  = [
          "desc_data[83]", "desc_data[84]", "desc_data[85]", "desc_data[86]", "desc_data[87]", "desc_data[88]",
          "desc_data[89]", "desc_data[90]", "desc_data[91]", "desc_data[92]", "desc_data[93]", "desc_data[94]",
          "desc_data[95]", "desc_data[96]", "desc_data[97]", "desc_data[98]", "desc_data[99]", "desc_data[100]",
          "desc_data[101]", "desc_data[102]", "desc_data[103]", "desc_data[104]", "desc_data[105]", "desc_data[106]",
          "desc_data[107]", "desc_data[108]", "desc_data[109]", "desc_data[110]", "desc_data[111]", "desc_data[112]",
          "desc_data[113]", "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]",
          "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]",
          "desc_data[125]", "desc_data[126]", "desc_data[127]",
]
reason = "descriptor bits 127:83 are zero by the descriptor format (interface, section 3.3)"

[[allow]]
what   = "unread_input"
names  = ["ack_data[63]"]
reason = "SACK bit 31 names PSN CUM_PSN + 32, which always lies at or beyond the span of at most 32, and such bits are ignored (interface, section 3.2)"

# --- begin: written by flow/power_sources.py, do not edit by hand ---
# Bumps at 50 um pitch on 16 um pads, from build/lundy_txe/2_floorplan.odb.
[power]
workload = "$workload"
from_ns  = "$window_start"
to_ns    = "$window_end"
sources.VDD = [
  ["M9", 28.460, 21.000],
  ["M9", 28.460, 25.000],
  ["M9", 28.460, 29.000],
  ["M9", 23.060, 21.000],
  ["M9", 23.060, 25.000],
  ["M9", 23.060, 29.000],
  ["M9", 17.660, 21.000],
  ["M9", 17.660, 25.000],
  ["M9", 17.660, 29.000],
  ["M9", 28.460, 121.000],
  ["M9", 28.460, 125.000],
  ["M9", 28.460, 129.000],
  ["M9", 23.060, 121.000],
  ["M9", 23.060, 125.000],
  ["M9", 23.060, 129.000],
  ["M9", 17.660, 121.000],
  ["M9", 17.660, 125.000],
  ["M9", 17.660, 129.000],
  ["M9", 82.460, 71.000],
  ["M9", 82.460, 75.000],
  ["M9", 82.460, 79.000],
  ["M9", 77.060, 71.000],
  ["M9", 77.060, 75.000],
  ["M9", 77.060, 79.000],
  ["M9", 71.660, 71.000],
  ["M9", 71.660, 75.000],
  ["M9", 71.660, 79.000],
  ["M9", 82.460, 171.000],
  ["M9", 82.460, 175.000],
  ["M9", 82.460, 179.000],
  ["M9", 77.060, 171.000],
  ["M9", 77.060, 175.000],
  ["M9", 77.060, 179.000],
  ["M9", 71.660, 171.000],
  ["M9", 71.660, 175.000],
  ["M9", 71.660, 179.000],
  ["M9", 131.060, 21.000],
  ["M9", 131.060, 25.000],
  ["M9", 131.060, 29.000],
  ["M9", 125.660, 21.000],
  ["M9", 125.660, 25.000],
  ["M9", 125.660, 29.000],
  ["M9", 120.260, 21.000],
  ["M9", 120.260, 25.000],
  ["M9", 120.260, 29.000],
  ["M9", 131.060, 121.000],
  ["M9", 131.060, 125.000],
  ["M9", 131.060, 129.000],
  ["M9", 125.660, 121.000],
  ["M9", 125.660, 125.000],
  ["M9", 125.660, 129.000],
  ["M9", 120.260, 121.000],
  ["M9", 120.260, 125.000],
  ["M9", 120.260, 129.000],
  ["M9", 179.660, 71.000],
  ["M9", 179.660, 75.000],
  ["M9", 179.660, 79.000],
  ["M9", 174.260, 71.000],
  ["M9", 174.260, 75.000],
  ["M9", 174.260, 79.000],
  ["M9", 168.860, 71.000],
  ["M9", 168.860, 75.000],
  ["M9", 168.860, 79.000],
  ["M9", 179.660, 171.000],
  ["M9", 179.660, 175.000],
  ["M9", 179.660, 179.000],
  ["M9", 174.260, 171.000],
  ["M9", 174.260, 175.000],
  ["M9", 174.260, 179.000],
  ["M9", 168.860, 171.000],
  ["M9", 168.860, 175.000],
  ["M9", 168.860, 179.000],
  ["M9", 228.260, 21.000],
  ["M9", 228.260, 25.000],
  ["M9", 228.260, 29.000],
  ["M9", 222.860, 21.000],
  ["M9", 222.860, 25.000],
  ["M9", 222.860, 29.000],
  ["M9", 217.460, 21.000],
  ["M9", 217.460, 25.000],
  ["M9", 217.460, 29.000],
  ["M9", 228.260, 121.000],
  ["M9", 228.260, 125.000],
  ["M9", 228.260, 129.000],
  ["M9", 222.860, 121.000],
  ["M9", 222.860, 125.000],
  ["M9", 222.860, 129.000],
  ["M9", 217.460, 121.000],
  ["M9", 217.460, 125.000],
  ["M9", 217.460, 129.000],
  ["M9", 282.260, 71.000],
  ["M9", 282.260, 75.000],
  ["M9", 282.260, 79.000],
  ["M9", 276.860, 71.000],
  ["M9", 276.860, 75.000],
  ["M9", 276.860, 79.000],
  ["M9", 271.460, 71.000],
  ["M9", 271.460, 75.000],
  ["M9", 271.460, 79.000],
  ["M9", 282.260, 171.000],
  ["M9", 282.260, 175.000],
  ["M9", 282.260, 179.000],
  ["M9", 276.860, 171.000],
  ["M9", 276.860, 175.000],
  ["M9", 276.860, 179.000],
  ["M9", 271.460, 171.000],
  ["M9", 271.460, 175.000],
  ["M9", 271.460, 179.000],
]
sources.VSS = [
  ["M9", 31.160, 71.000],
  ["M9", 31.160, 75.000],
  ["M9", 31.160, 79.000],
  ["M9", 25.760, 71.000],
  ["M9", 25.760, 75.000],
  ["M9", 25.760, 79.000],
  ["M9", 20.360, 71.000],
  ["M9", 20.360, 75.000],
  ["M9", 20.360, 79.000],
  ["M9", 31.160, 171.000],
  ["M9", 31.160, 175.000],
  ["M9", 31.160, 179.000],
  ["M9", 25.760, 171.000],
  ["M9", 25.760, 175.000],
  ["M9", 25.760, 179.000],
  ["M9", 20.360, 171.000],
  ["M9", 20.360, 175.000],
  ["M9", 20.360, 179.000],
  ["M9", 79.760, 21.000],
  ["M9", 79.760, 25.000],
  ["M9", 79.760, 29.000],
  ["M9", 74.360, 21.000],
  ["M9", 74.360, 25.000],
  ["M9", 74.360, 29.000],
  ["M9", 68.960, 21.000],
  ["M9", 68.960, 25.000],
  ["M9", 68.960, 29.000],
  ["M9", 79.760, 121.000],
  ["M9", 79.760, 125.000],
  ["M9", 79.760, 129.000],
  ["M9", 74.360, 121.000],
  ["M9", 74.360, 125.000],
  ["M9", 74.360, 129.000],
  ["M9", 68.960, 121.000],
  ["M9", 68.960, 125.000],
  ["M9", 68.960, 129.000],
  ["M9", 128.360, 71.000],
  ["M9", 128.360, 75.000],
  ["M9", 128.360, 79.000],
  ["M9", 122.960, 71.000],
  ["M9", 122.960, 75.000],
  ["M9", 122.960, 79.000],
  ["M9", 117.560, 71.000],
  ["M9", 117.560, 75.000],
  ["M9", 117.560, 79.000],
  ["M9", 128.360, 171.000],
  ["M9", 128.360, 175.000],
  ["M9", 128.360, 179.000],
  ["M9", 122.960, 171.000],
  ["M9", 122.960, 175.000],
  ["M9", 122.960, 179.000],
  ["M9", 117.560, 171.000],
  ["M9", 117.560, 175.000],
  ["M9", 117.560, 179.000],
  ["M9", 182.360, 21.000],
  ["M9", 182.360, 25.000],
  ["M9", 182.360, 29.000],
  ["M9", 176.960, 21.000],
  ["M9", 176.960, 25.000],
  ["M9", 176.960, 29.000],
  ["M9", 171.560, 21.000],
  ["M9", 171.560, 25.000],
  ["M9", 171.560, 29.000],
  ["M9", 182.360, 121.000],
  ["M9", 182.360, 125.000],
  ["M9", 182.360, 129.000],
  ["M9", 176.960, 121.000],
  ["M9", 176.960, 125.000],
  ["M9", 176.960, 129.000],
  ["M9", 171.560, 121.000],
  ["M9", 171.560, 125.000],
  ["M9", 171.560, 129.000],
  ["M9", 230.960, 71.000],
  ["M9", 230.960, 75.000],
  ["M9", 230.960, 79.000],
  ["M9", 225.560, 71.000],
  ["M9", 225.560, 75.000],
  ["M9", 225.560, 79.000],
  ["M9", 220.160, 71.000],
  ["M9", 220.160, 75.000],
  ["M9", 220.160, 79.000],
  ["M9", 230.960, 171.000],
  ["M9", 230.960, 175.000],
  ["M9", 230.960, 179.000],
  ["M9", 225.560, 171.000],
  ["M9", 225.560, 175.000],
  ["M9", 225.560, 179.000],
  ["M9", 220.160, 171.000],
  ["M9", 220.160, 175.000],
  ["M9", 220.160, 179.000],
  ["M9", 279.560, 21.000],
  ["M9", 279.560, 25.000],
  ["M9", 279.560, 29.000],
  ["M9", 274.160, 21.000],
  ["M9", 274.160, 25.000],
  ["M9", 274.160, 29.000],
  ["M9", 268.760, 21.000],
  ["M9", 268.760, 25.000],
  ["M9", 268.760, 29.000],
  ["M9", 279.560, 121.000],
  ["M9", 279.560, 125.000],
  ["M9", 279.560, 129.000],
  ["M9", 274.160, 121.000],
  ["M9", 274.160, 125.000],
  ["M9", 274.160, 129.000],
  ["M9", 268.760, 121.000],
  ["M9", 268.760, 125.000],
  ["M9", 268.760, 129.000],
]
# --- end: written by flow/power_sources.py ---
