# Top flow settings

export DESIGN_NAME = smp_top
export DESIGN_NICKNAME = smp_top
export FLOW_COMMON = flow/common
export FLOW_LEVEL = flow/smp_top

include $(FLOW_COMMON)/asap7.mk

# Synthesis of the RTL without the tile's own units, since smp_tile comes from its timing view
TILE_ONLY = smp_tile smp_tile_ctrl smp_dot smp_post smp_cand_list
export VERILOG_FILES = $(filter-out $(TILE_ONLY:%=rtl/%.sv),$(sort $(wildcard rtl/*.sv)))
export SDC_FILE = constraints/smp_top/func.sdc
export SMP_SDC_FILE = $(SDC_FILE)
export SDC_SCAN_ENABLE_FREE = 1
# Setup margin on paths into the tiles, whose views carry no derate. The flat
# timing of run r08 read the worst such path 9.7 ps slower inside the tile
# with the 1.05 late derate, and the slew-indexed view left up to 11.4 ps.
export SDC_TILE_SETUP_MARGIN = 12
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Register arrays map word by word, as the RTL reads
export SYNTH_CANONICALIZE_TCL = $(FLOW_COMMON)/synth_memories.tcl

# Hardened tile, from the tile's own run
export TILE_LEF ?= build/smp_tile/results/asap7/smp_tile/base/smp_tile.lef
export TILE_GDS ?= build/smp_tile/results/asap7/smp_tile/base/6_final.gds
export TILE_SLOW_LIB ?= build/smp_tile/views/smp_tile_slow.lib
export TILE_FAST_LIB ?= build/smp_tile/views/smp_tile_fast.lib

# SRAM and tile views for both corners, although the SRAM has a typical view only
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(TILE_SLOW_LIB)
export ADDITIONAL_GDS = $(wildcard $(TILE_GDS))
export SLOW_LIB_FILES += $(SRAM_LIB) $(TILE_SLOW_LIB)
export FAST_LIB_FILES += $(SRAM_LIB) $(TILE_FAST_LIB)

# Floorplan, with a die that follows the tile outline
export PRE_FLOORPLAN_TCL = $(FLOW_LEVEL)/die.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_LEVEL)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_LEVEL)/pdn.tcl
export POST_PDN_TCL = $(FLOW_LEVEL)/bumps.tcl

# Route signals up to M7 and put the pins on M4 and M6 of the west edge, since M8 and M9 carry power only
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# Placement, with the chains stitched through the tiles
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(FLOW_LEVEL)/global_place.tcl

# Clock tree
# pre_cts.tcl builds the spine's tree: a trunk from the west pin to the
# spine's middle and balanced pairs of branches to one node per tile column.
# Each node drives its column's two tile clock pins and a root for the top
# registers of that column, on which the tree builder builds the register
# tree. post_cts.tcl delays each register root by a chain of buffers to the
# tiles' register arrival and hangs the SRAM clock pins on leaf nets of that
# tree.
export PRE_CTS_TCL = $(FLOW_LEVEL)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_LEVEL)/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Leaf clusters stay within 25 um, less than the 30 um from one pair channel
# to the next, so that no leaf net reaches across an SRAM (in run r07, one
# that did gave its registers 201 ps of clock slew at the typical corner)
export CTS_CLUSTER_ARGS = -sink_clustering_size 16 -sink_clustering_max_diameter 25
export CTS_COLUMN_CELLS = BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R

# Balance every gate, leaf buffer, tile pin and SRAM pin to the latest group
# at both corners, as in the tile, with the tiles' registers at the pin plus
# the tile's insertion delay
export CTS_BALANCE_CELLS = BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R \
	HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R \
	HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export CTS_BALANCE_FIT_CORNERS = slow fast
export CTS_BALANCE_SPLIT_LEAVES = 1
export CTS_GATE_CELLS = ICG*
export CTS_BALANCE_TOLERANCE = 2

# Buffer each bare scan hop whose flops sit on different clock leaves
# (flow/common/scan_hops.tcl)
export SCAN_HOP_CELL = BUFx2_ASAP7_75t_R

# Repair again on the final global routes, which the flow's own repair
# leaves unchecked (run r07: SRAM write data nets at 543 ps of slew, routed)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/grt_repair.tcl
# in place of the flow's own repair there, whose hold repair has no bound and
# stalled for over 300 iterations on one endpoint at -0.3 ps
export SKIP_INCREMENTAL_REPAIR = 1
# with margins for what the detailed route changes (run r08: a long net 25%
# slower than its estimate, input hold paths 23 ps faster)
export GRT_REPAIR_SLEW_MARGIN = 25
# and buffer wires longer than 150 um, whose routed slew the estimate missed
# by more than that margin (run r10: 215 um, 385 ps routed)
export GRT_REPAIR_MAX_WIRE_LENGTH = 150
export GRT_REPAIR_INPUT_HOLD_MARGIN = 25
# Put a hold buffer ahead of each endpoint that hold repair leaves under its
# margin (flow/common/mend_hold.tcl)
export MEND_HOLD_CELL = BUFx2_ASAP7_75t_R

# Vt recovery keeps every slew 20 ps under the SDC's 320 ps limit, then
# mends the last setup, hold and slew misses of the routed top by Vt alone
export VT_SLEW_LIMIT = 300
export VT_FIX = 1
# Sign-off times the input budgets from the routed clock's mean arrival and
# read setup 6.6 ps worse there than the flow (run r08b). The flat timing read
# the weight inputs 12.0 ps worse than the flow (run r21: flow +10.1 ps,
# sign-off +4.5 ps, flat -1.9 ps at wgt_data[825]). The flat timing counts
# the input budgets from a tile register, 6.4 ps later than sign-off's
# reference (run r22).
# At 22 ps the same database gave flat +10.1 ps with 588 cells faster (trial
# t21) against 94 at 10.
export VT_FIX_SETUP_MARGIN = 22
# Port registers within 40 ps of the mean clock arrival at SS and FF, against
# sign-off's 55.5 ps at every corner, by the Vt of clock cells that serve at
# most 40 registers (run r10: u_wgt_in/act_load at 79.7 ps after routing)
export VT_PORT_SKEW = 40
export VT_PORT_SKEW_GROUP = 40
# Read the SDC again on the routed parasitics, so that the port budgets count
# from the routed mean arrival as in sign-off (run r14: +15.2 ps here, -4.7 ps
# in sign-off on input paths). The tile's flow and sign-off agreed within
# 0.5 ps (run r12: +16.5 and +16.0 ps), so the tile keeps its flow.
export VT_READ_SDC = 1
# Bring every hold endpoint to 12 ps at FF by buffers on the routed top, in
# the fill stage ahead of the fillers (flow/common/hold_eco.tcl), leaving 2 ps
# over the 10 ps aimed at for the Vt moves after it and for the difference
# between the flow's extraction and sign-off's. In run r15 a bare scan hop at
# -1.9 ps was mended by a clock cell's Vt instead.
export HOLD_ECO_MARGIN = 12
# Two rounds, with a BUFx2 for every 8 ps that an endpoint lacks at FF, each
# counted as 20 ps at SS against the endpoint's setup slack. Each round takes
# an extraction, an incremental global route and a detailed route, which moves
# nets around the new buffers too (run r17's round: 433 nets, 102 of them clock
# nets, for 336 that it cut), so hold moves on endpoints off the round's list:
# in r17 three endpoints fell from 12 ps or more to +7.1 to +11.5 ps. The second
# round buffers those (trial t18: 3 buffers, sign-off hold +12.0 ps at FF).
export HOLD_ECO_ROUNDS = 2
# Each round's detailed route starts again from every net's guides, since an
# untouched wire can end on a pin whose access points the router has moved
# (run r20: DRT-1231 on a flop's scan enable pin in the third pass)
export HOLD_ECO_ROUTE_ALL = 1
export HOLD_ECO_STEP = 8
export HOLD_ECO_SETUP_STEP = 20
export PRE_FILLCELL_TCL = $(FLOW_LEVEL)/pre_fill.tcl
# Ahead of it, bring each SRAM pair within 10 ps of the register mean at SS
# and FF by the Vt of the clock cells that serve the pair alone
# (flow/smp_top/sram_clock.tcl)
export SRAM_CLOCK_WINDOW = 10

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_LEVEL)/final_report.tcl

# Scan, keeping the SRAMs and tiles, which are registers without a scan twin
export SCAN_CHAINS = 8
export SCAN_KEEP_PATTERN = ICG* DLL* fakeram_256x128 smp_tile
