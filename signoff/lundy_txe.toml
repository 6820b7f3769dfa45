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
# Bumps at 50 um pitch on 16 um pads (centred array), from build/lundy_txe/2_floorplan.odb.
[power]
workload = "$workload"
from_ns  = "$window_start"
to_ns    = "$window_end"
sources.VDD = [
  ["M9", 17.660, 4.000],
  ["M9", 17.660, 8.000],
  ["M9", 17.660, 12.000],
  ["M9", 12.260, 4.000],
  ["M9", 12.260, 8.000],
  ["M9", 12.260, 12.000],
  ["M9", 6.860, 4.000],
  ["M9", 6.860, 8.000],
  ["M9", 6.860, 12.000],
  ["M9", 17.660, 104.000],
  ["M9", 17.660, 108.000],
  ["M9", 17.660, 112.000],
  ["M9", 12.260, 104.000],
  ["M9", 12.260, 108.000],
  ["M9", 12.260, 112.000],
  ["M9", 6.860, 104.000],
  ["M9", 6.860, 108.000],
  ["M9", 6.860, 112.000],
  ["M9", 17.660, 204.000],
  ["M9", 17.660, 208.000],
  ["M9", 17.660, 212.000],
  ["M9", 12.260, 204.000],
  ["M9", 12.260, 208.000],
  ["M9", 12.260, 212.000],
  ["M9", 6.860, 204.000],
  ["M9", 6.860, 208.000],
  ["M9", 6.860, 212.000],
  ["M9", 66.260, 54.000],
  ["M9", 66.260, 58.000],
  ["M9", 66.260, 62.000],
  ["M9", 60.860, 54.000],
  ["M9", 60.860, 58.000],
  ["M9", 60.860, 62.000],
  ["M9", 55.460, 54.000],
  ["M9", 55.460, 58.000],
  ["M9", 55.460, 62.000],
  ["M9", 66.260, 154.000],
  ["M9", 66.260, 158.000],
  ["M9", 66.260, 162.000],
  ["M9", 60.860, 154.000],
  ["M9", 60.860, 158.000],
  ["M9", 60.860, 162.000],
  ["M9", 55.460, 154.000],
  ["M9", 55.460, 158.000],
  ["M9", 55.460, 162.000],
  ["M9", 114.860, 4.000],
  ["M9", 114.860, 8.000],
  ["M9", 114.860, 12.000],
  ["M9", 109.460, 4.000],
  ["M9", 109.460, 8.000],
  ["M9", 109.460, 12.000],
  ["M9", 104.060, 4.000],
  ["M9", 104.060, 8.000],
  ["M9", 104.060, 12.000],
  ["M9", 114.860, 104.000],
  ["M9", 114.860, 108.000],
  ["M9", 114.860, 112.000],
  ["M9", 109.460, 104.000],
  ["M9", 109.460, 108.000],
  ["M9", 109.460, 112.000],
  ["M9", 104.060, 104.000],
  ["M9", 104.060, 108.000],
  ["M9", 104.060, 112.000],
  ["M9", 114.860, 204.000],
  ["M9", 114.860, 208.000],
  ["M9", 114.860, 212.000],
  ["M9", 109.460, 204.000],
  ["M9", 109.460, 208.000],
  ["M9", 109.460, 212.000],
  ["M9", 104.060, 204.000],
  ["M9", 104.060, 208.000],
  ["M9", 104.060, 212.000],
  ["M9", 168.860, 54.000],
  ["M9", 168.860, 58.000],
  ["M9", 168.860, 62.000],
  ["M9", 163.460, 54.000],
  ["M9", 163.460, 58.000],
  ["M9", 163.460, 62.000],
  ["M9", 158.060, 54.000],
  ["M9", 158.060, 58.000],
  ["M9", 158.060, 62.000],
  ["M9", 168.860, 154.000],
  ["M9", 168.860, 158.000],
  ["M9", 168.860, 162.000],
  ["M9", 163.460, 154.000],
  ["M9", 163.460, 158.000],
  ["M9", 163.460, 162.000],
  ["M9", 158.060, 154.000],
  ["M9", 158.060, 158.000],
  ["M9", 158.060, 162.000],
  ["M9", 217.460, 4.000],
  ["M9", 217.460, 8.000],
  ["M9", 217.460, 12.000],
  ["M9", 212.060, 4.000],
  ["M9", 212.060, 8.000],
  ["M9", 212.060, 12.000],
  ["M9", 206.660, 4.000],
  ["M9", 206.660, 8.000],
  ["M9", 206.660, 12.000],
  ["M9", 217.460, 104.000],
  ["M9", 217.460, 108.000],
  ["M9", 217.460, 112.000],
  ["M9", 212.060, 104.000],
  ["M9", 212.060, 108.000],
  ["M9", 212.060, 112.000],
  ["M9", 206.660, 104.000],
  ["M9", 206.660, 108.000],
  ["M9", 206.660, 112.000],
  ["M9", 217.460, 204.000],
  ["M9", 217.460, 208.000],
  ["M9", 217.460, 212.000],
  ["M9", 212.060, 204.000],
  ["M9", 212.060, 208.000],
  ["M9", 212.060, 212.000],
  ["M9", 206.660, 204.000],
  ["M9", 206.660, 208.000],
  ["M9", 206.660, 212.000],
  ["M9", 266.060, 54.000],
  ["M9", 266.060, 58.000],
  ["M9", 266.060, 62.000],
  ["M9", 260.660, 54.000],
  ["M9", 260.660, 58.000],
  ["M9", 260.660, 62.000],
  ["M9", 255.260, 54.000],
  ["M9", 255.260, 58.000],
  ["M9", 255.260, 62.000],
  ["M9", 266.060, 154.000],
  ["M9", 266.060, 158.000],
  ["M9", 266.060, 162.000],
  ["M9", 260.660, 154.000],
  ["M9", 260.660, 158.000],
  ["M9", 260.660, 162.000],
  ["M9", 255.260, 154.000],
  ["M9", 255.260, 158.000],
  ["M9", 255.260, 162.000],
  ["M9", 314.660, 4.000],
  ["M9", 314.660, 8.000],
  ["M9", 314.660, 12.000],
  ["M9", 309.260, 4.000],
  ["M9", 309.260, 8.000],
  ["M9", 309.260, 12.000],
  ["M9", 303.860, 4.000],
  ["M9", 303.860, 8.000],
  ["M9", 303.860, 12.000],
  ["M9", 314.660, 104.000],
  ["M9", 314.660, 108.000],
  ["M9", 314.660, 112.000],
  ["M9", 309.260, 104.000],
  ["M9", 309.260, 108.000],
  ["M9", 309.260, 112.000],
  ["M9", 303.860, 104.000],
  ["M9", 303.860, 108.000],
  ["M9", 303.860, 112.000],
  ["M9", 314.660, 204.000],
  ["M9", 314.660, 208.000],
  ["M9", 314.660, 212.000],
  ["M9", 309.260, 204.000],
  ["M9", 309.260, 208.000],
  ["M9", 309.260, 212.000],
  ["M9", 303.860, 204.000],
  ["M9", 303.860, 208.000],
  ["M9", 303.860, 212.000],
]
sources.VSS = [
  ["M9", 14.960, 54.000],
  ["M9", 14.960, 58.000],
  ["M9", 14.960, 62.000],
  ["M9", 9.560, 54.000],
  ["M9", 9.560, 58.000],
  ["M9", 9.560, 62.000],
  ["M9", 4.160, 54.000],
  ["M9", 4.160, 58.000],
  ["M9", 4.160, 62.000],
  ["M9", 14.960, 154.000],
  ["M9", 14.960, 158.000],
  ["M9", 14.960, 162.000],
  ["M9", 9.560, 154.000],
  ["M9", 9.560, 158.000],
  ["M9", 9.560, 162.000],
  ["M9", 4.160, 154.000],
  ["M9", 4.160, 158.000],
  ["M9", 4.160, 162.000],
  ["M9", 63.560, 4.000],
  ["M9", 63.560, 8.000],
  ["M9", 63.560, 12.000],
  ["M9", 58.160, 4.000],
  ["M9", 58.160, 8.000],
  ["M9", 58.160, 12.000],
  ["M9", 63.560, 104.000],
  ["M9", 63.560, 108.000],
  ["M9", 63.560, 112.000],
  ["M9", 58.160, 104.000],
  ["M9", 58.160, 108.000],
  ["M9", 58.160, 112.000],
  ["M9", 63.560, 204.000],
  ["M9", 63.560, 208.000],
  ["M9", 63.560, 212.000],
  ["M9", 58.160, 204.000],
  ["M9", 58.160, 208.000],
  ["M9", 58.160, 212.000],
  ["M9", 117.560, 54.000],
  ["M9", 117.560, 58.000],
  ["M9", 117.560, 62.000],
  ["M9", 112.160, 54.000],
  ["M9", 112.160, 58.000],
  ["M9", 112.160, 62.000],
  ["M9", 106.760, 54.000],
  ["M9", 106.760, 58.000],
  ["M9", 106.760, 62.000],
  ["M9", 117.560, 154.000],
  ["M9", 117.560, 158.000],
  ["M9", 117.560, 162.000],
  ["M9", 112.160, 154.000],
  ["M9", 112.160, 158.000],
  ["M9", 112.160, 162.000],
  ["M9", 106.760, 154.000],
  ["M9", 106.760, 158.000],
  ["M9", 106.760, 162.000],
  ["M9", 166.160, 4.000],
  ["M9", 166.160, 8.000],
  ["M9", 166.160, 12.000],
  ["M9", 160.760, 4.000],
  ["M9", 160.760, 8.000],
  ["M9", 160.760, 12.000],
  ["M9", 155.360, 4.000],
  ["M9", 155.360, 8.000],
  ["M9", 155.360, 12.000],
  ["M9", 166.160, 104.000],
  ["M9", 166.160, 108.000],
  ["M9", 166.160, 112.000],
  ["M9", 160.760, 104.000],
  ["M9", 160.760, 108.000],
  ["M9", 160.760, 112.000],
  ["M9", 155.360, 104.000],
  ["M9", 155.360, 108.000],
  ["M9", 155.360, 112.000],
  ["M9", 166.160, 204.000],
  ["M9", 166.160, 208.000],
  ["M9", 166.160, 212.000],
  ["M9", 160.760, 204.000],
  ["M9", 160.760, 208.000],
  ["M9", 160.760, 212.000],
  ["M9", 155.360, 204.000],
  ["M9", 155.360, 208.000],
  ["M9", 155.360, 212.000],
  ["M9", 214.760, 54.000],
  ["M9", 214.760, 58.000],
  ["M9", 214.760, 62.000],
  ["M9", 209.360, 54.000],
  ["M9", 209.360, 58.000],
  ["M9", 209.360, 62.000],
  ["M9", 203.960, 54.000],
  ["M9", 203.960, 58.000],
  ["M9", 203.960, 62.000],
  ["M9", 214.760, 154.000],
  ["M9", 214.760, 158.000],
  ["M9", 214.760, 162.000],
  ["M9", 209.360, 154.000],
  ["M9", 209.360, 158.000],
  ["M9", 209.360, 162.000],
  ["M9", 203.960, 154.000],
  ["M9", 203.960, 158.000],
  ["M9", 203.960, 162.000],
  ["M9", 268.760, 4.000],
  ["M9", 268.760, 8.000],
  ["M9", 268.760, 12.000],
  ["M9", 263.360, 4.000],
  ["M9", 263.360, 8.000],
  ["M9", 263.360, 12.000],
  ["M9", 257.960, 4.000],
  ["M9", 257.960, 8.000],
  ["M9", 257.960, 12.000],
  ["M9", 268.760, 104.000],
  ["M9", 268.760, 108.000],
  ["M9", 268.760, 112.000],
  ["M9", 263.360, 104.000],
  ["M9", 263.360, 108.000],
  ["M9", 263.360, 112.000],
  ["M9", 257.960, 104.000],
  ["M9", 257.960, 108.000],
  ["M9", 257.960, 112.000],
  ["M9", 268.760, 204.000],
  ["M9", 268.760, 208.000],
  ["M9", 268.760, 212.000],
  ["M9", 263.360, 204.000],
  ["M9", 263.360, 208.000],
  ["M9", 263.360, 212.000],
  ["M9", 257.960, 204.000],
  ["M9", 257.960, 208.000],
  ["M9", 257.960, 212.000],
  ["M9", 317.360, 54.000],
  ["M9", 317.360, 58.000],
  ["M9", 317.360, 62.000],
  ["M9", 311.960, 54.000],
  ["M9", 311.960, 58.000],
  ["M9", 311.960, 62.000],
  ["M9", 306.560, 54.000],
  ["M9", 306.560, 58.000],
  ["M9", 306.560, 62.000],
  ["M9", 317.360, 154.000],
  ["M9", 317.360, 158.000],
  ["M9", 317.360, 162.000],
  ["M9", 311.960, 154.000],
  ["M9", 311.960, 158.000],
  ["M9", 311.960, 162.000],
  ["M9", 306.560, 154.000],
  ["M9", 306.560, 158.000],
  ["M9", 306.560, 162.000],
]
# --- end: written by flow/power_sources.py ---
