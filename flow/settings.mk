# ==========================================================================
# settings.mk: lundy_txe flow settings by stage
# ==========================================================================

export DESIGN          = lundy_txe
export THREADS         = 8
export PLATFORM_DIR    = /opt/orfs/flow/platforms/asap7
export SCRIPTS_DIR     = /opt/orfs/flow/scripts

# --------------------------------------------------------------------------
# Kit
# --------------------------------------------------------------------------
LIB_DIR                = $(PLATFORM_DIR)/lib/NLDM
export VT_LIST         = L R SL
export TECH_LEF        = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS         = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_MASTERS   = fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_128x64
export MACRO_LEFS      = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export MACRO_LIBS      = $(foreach m,$(MACRO_MASTERS),$(LIB_DIR)/$(m).lib)

vt_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)VT_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_$(2)_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)VT_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_$(2)_nldm_220123.lib
export SLOW_LIB_FILES  = $(foreach vt,$(VT_LIST),$(call vt_libs,$(vt),SS)) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(foreach vt,$(VT_LIST),$(call vt_libs,$(vt),FF)) $(MACRO_LIBS)
export SETRC_TCL       = $(PLATFORM_DIR)/setRC.tcl
export TRACKS_TCL      = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Flops, clock buffers and ties come from the first flavour.
export DONT_USE_CELLS  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
export SYNTH_PERIOD_PS = 1111
export DFF_LIB_FILE    = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export LEAF_GATE_CELL  = ICGx1_ASAP7_75t_R
export LEAF_GATE_MIN   = 4
# The selector's stage 5 registers load on the grant, 23 to 30 levels from
# the intake's pick_valid. As gated registers their enable met a leaf gate
# clocked 130 to 210 ps ahead of its registers (run 16: pick_valid clocked
# at 586 to 630 ps, the gate copies at 418 to 456 ps), and it missed setup
# by 92 to 103 ps after the tree and by 88 ps in run 17 with leaf buffers.
# Their enable becomes a multiplexer at the flops' own data inputs. The
# selector state's grant word registers load on the same grant, and with
# the stage 5 registers ungated their gate enables led run 18's tree stage
# (-121.1 ps at SS).
# The registers at the data ports are ungated too. Behind their gates and
# leaf buffers run 22's tree clocked them at 587 to 797 ps against 570 to
# 616 ps for the ack skid, and sign-off allows 55.6 ps about their mean
# (run 19: 138.6 ps). The output descriptor's gate enable also follows
# desc_ready, and led run 23's tree stage at -274.4 ps.
export UNGATED_REGISTERS = u_select.s5_* u_select.u_state.grant_* \
                           u_intake.port_* u_intake.skid_* u_desc_out.output_data* \
                           u_cpl.cpl_data* u_cpl.skid_*
export TIEHI_CELL      = TIEHIx1_ASAP7_75t_L H
export TIELO_CELL      = TIELOx1_ASAP7_75t_L L
export ABC_DRIVER_CELL = BUFx2_ASAP7_75t_L
export ABC_LOAD_FF     = 3.898

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
export CORE_UTILIZATION  = 0.53
export CORE_ASPECT       = 1.5
export CORE_MARGIN_UM    = 2.16
# RTL freeze: the core that 53% gave on the frozen netlist (167,990 cells
# after synthesis, SRAMs included in the area); the flow keeps it.
export CORE_WIDTH_UM     = 317.52
export CORE_HEIGHT_UM    = 211.68
export MACRO_CHANNEL_UM  = 14.0
export MACRO_HALO_UM     = 2.0
export PIN_ORDER         = flow/lundy_txe.pins
export PIN_LAYER_H       = M4
export PIN_LAYER_V       = M5
export TAP_CELL          = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE_UM   = 25

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------
export BUMP_PITCH_UM     = 50.0
export BUMP_PAD_UM       = 16.0

# Early drop estimate: sign-off's sheet and cut resistances, run 09's
# standard-cell power at full load, and sign-off's SRAM estimates.
export IR_LAYER_OHMS     = V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 \
                           M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3
export IR_CELL_POWER_MW  = 39.0
export IR_SRAM_POWER_MW  = fas_ram 8.97 wb_ram 8.97 fss_ram 8.97 pmm_bank 7.57 mt_bank 5.56 qc_ram 4.55

# --------------------------------------------------------------------------
# Bumps
# --------------------------------------------------------------------------
# Where the package's bump array meets the block, for the drop analysis
# (flow/power_sources.py, flow/ir_estimate.tcl): centred on the die, with
# as many rows and columns of whole 16 um pads as fit and VDD at the lower
# left, or corner, the first bump half a pitch in from the lower left.
# Corner leaves 41 um of the north edge, where FAS and WB meet the hottest
# logic, without a bump row; centred puts a row 8 um from each edge.
export BUMP_ARRAY        = centred

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
export SCAN_CHAINS       = 16
export SCAN_RING_CHAIN   = 15
export LOCKUP_CELL       = DLLx1_ASAP7_75t_L

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
# Global placement spreads to just above the 54% that the cells fill. At
# 0.62 the selector's array packed to the target, and routing overflowed
# there (39,218 at placement in run 05, against 24,964 at 0.56).
export PLACE_DENSITY     = 0.56

# Signal wires in the placement and tree estimates, as a multiple of the
# platform's resistance and capacitance per micron (flow/open.tcl).
export SIGNAL_WIRE_FACTOR = 1.5

export MAX_FANOUT        = 24
export SCAN_EN_BUFFERS   = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Timing-driven placement took run 13's global placement from 4 to about
# 20 minutes. CI, which checks constraints and legality there, turns it off.
GPL_TIMING_DRIVEN       ?= 1
export GPL_TIMING_DRIVEN

# Setup repair works on the worst endpoint, for at most 200 passes. Run
# 03's repair of the worst 10% had not finished a pass in 30 minutes; on
# run 05's placement this bound took 8 minutes from -769.7 to -500.0 ps.
export SETUP_REPAIR       = 1
export REPAIR_TNS_PERCENT = 0
export REPAIR_MAX_PASSES  = 200
export SETUP_MARGIN_PS    = 0

# Hold repair is on, but after the trees of runs 04 and 05 it found 9,105
# to 17,366 endpoints and did not report a first iteration in 15 to 40
# minutes. The tree must leave fewer misses before a run can finish.
export HOLD_REPAIR        = 1
export HOLD_MARGIN_PS     = 5

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
# Leaf gates are split into copies of at most LEAF_GATE_FANOUT registers,
# and each copy drives leaf buffers of at most LEAF_BUFFER_FANOUT registers
# (flow/clock_leaf.tcl). Run 16's sign-off read clock slew over the 60 ps
# limit at TT on 13,595 register clock pins of the routed run, behind gates
# that drove up to 24 registers. A probe on the tree database of the
# current RTL (TT views, estimated wires) counted 13,212 such pins; with
# leaf buffers of 8 it counted 55 with BUFx4 and 4 with BUFx8 (worst
# 87.6 ps), and with BUFx4 buffers of 6, 45. Branches are balanced with
# buffers of about 20 ps at SS. The splits can also cut any group whose
# registers span more than LEAF_GATE_SPAN_UM or LEAF_BUFFER_SPAN_UM (half
# perimeter). Run 20 cut at 80 and 40 um: clock nets over 60 um fell from
# 650 to 213, but with 1,109 gate copies and 5,998 leaf buffers its tree
# missed setup by 79.0 ps (run 19: 48.0 ps), and its global route read
# hold -145.0 ps behind a 120 um net of the tree builder, against
# -67.4 ps. The spans are therefore set beyond the die, which splits by
# count alone as in run 19. The trunk from the clock port to the roots has
# a buffer every 35 um. The tree builder balances leaf gates against plain
# registers inside each tree (CLOCK_GATE_INSERTION), but each root gate's
# directly clocked registers have a tree of their own, which run 27 clocked
# 95 ps ahead of the gated ones. balance_leaves (CLOCK_LEAF_BALANCE) delays
# them to the gated registers' median: on run 27's placement the tree then
# read -189.5 ps against -230.9 ps, and hold -24.6 ps against -51.9 ps
# after repair, for 1,920 delay buffers.
export CLOCK_ROOT_BUFFER          = BUFx12_ASAP7_75t_L
export LEAF_GATE_FANOUT           = 24
export LEAF_BUFFER_CELL           = BUFx8_ASAP7_75t_L
export LEAF_BUFFER_FANOUT         = 8
export LEAF_GATE_SPAN_UM          = 1000
export LEAF_BUFFER_SPAN_UM        = 1000
export CLOCK_DELAY_BUFFER         = BUFx4_ASAP7_75t_L
export CLOCK_DELAY_STAGE_PS       = 20
export CLOCK_BALANCE_TOLERANCE_PS = 10
export CLOCK_TRUNK_STEP_UM        = 35
export CLOCK_LEAF_BALANCE         = 1
export CLOCK_GATE_INSERTION       = 1
# The tree builder takes every sink that is not a register (leaf gates,
# leaf buffers, SRAM clock pins) as a macro sink, and by default groups
# them by four within 168 um (CTS-0029 in run 20's tree log). Those groups
# made its leaf nets of up to 296 um, and one of 120 um clocked a gate
# copy 195 ps late at FF on run 20's global route. Groups of at most
# CLOCK_MACRO_CLUSTER_SIZE sinks within CLOCK_MACRO_CLUSTER_UM keep them
# as compact as the leaf buffers' own groups.
export CLOCK_MACRO_CLUSTER_SIZE   = 10
export CLOCK_MACRO_CLUSTER_UM     = 40
# Each SRAM clock pin is driven by a buffer of its own beside the pin
# (flow/clock_leaf.tcl, buffer_sram_clocks).
export SRAM_CLOCK_BUFFER          = BUFx8_ASAP7_75t_L

# Useful skew: pairs of a target and a number of CLOCK_DELAY_BUFFER stages
# (flow/useful_skew.tcl), built after the tree and ahead of repair. Run 16
# missed setup by more than 48 ps only at the FSS read address (-91.3 ps at
# global routing) and at the enables of the selector's stage 5 gates
# (-71.2 ps), both clocked early. Probes on run 16's global route, without
# repair, gave about 30 ps a stage: 4 stages on the FSS read clock leave
# its address above -33 ps, with 668 ps left on the read data. The stage 5
# registers launch into the retransmit lanes' busy bits (-68.2 ps with 3
# stages on their gates, -94.9 ps with 4). Those registers now have no gate
# (UNGATED_REGISTERS) and take no stages, so they launch with the other
# flops again.
# The selector's ring read data registers are port registers, which
# sign-off holds within 55.6 ps of the mean clock arrival: with 4 stages
# they arrived 108 ps late in run 31 and failed that check. The peer read
# that loads them now starts from registered selects, so they take none.
export USEFUL_SKEW = u_select.u_fss_ram.u_macro/rclk 4

# --------------------------------------------------------------------------
# Hold buffers
# --------------------------------------------------------------------------
# The kit's delay cells, freed for hold repair alone (flow/hold_repair.tcl).
# The first Vt of the list is left out: the repair chooses the least leaky
# flavour, and RVT gives more delay for the same area.
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLOCK_LAYER   = M4

# Detailed routing is most of the run and runs alone, so it takes 12 threads.
export ROUTE_THREADS     = 12
# --------------------------------------------------------------------------
# Route passes
# --------------------------------------------------------------------------
# Global routing keeps its overflow, and both routers stop after a bounded
# number of passes. Run 08's global routing took 100 to 200 s for each pass
# against the overflow, and its repairs stalled in the maze router over
# 24,599 overflow. With the array copy, run 12 overflowed by 2,051, so the
# repairs on global-route parasitics are on again.
export GROUTE_ALLOW_CONGESTION = 1
export GROUTE_ITERATIONS       = 10
export GROUTE_REPAIR           = 1
export GROUTE_HOLD_REPAIR      = 1
# Run 19's detailed routing still lost a third of its violations with each
# of its last passes (1,246, 578, 379), so the bound is well above seven.
# The router stops by itself once no violation is left.
export DETAIL_ROUTE_ITERATIONS = 20
