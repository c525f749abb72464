# Tile flow settings

export DESIGN_NAME = smp_tile
export DESIGN_NICKNAME = smp_tile
export FLOW_COMMON = flow/common
export FLOW_LEVEL = flow/smp_tile

include $(FLOW_COMMON)/asap7.mk

# Synthesis
TILE_RTL = smp_pkg smp_tile smp_tile_ctrl smp_dot smp_post smp_fp32_round \
	smp_leading_zeros smp_fp32_mul smp_cand_list smp_clock_gate
export VERILOG_FILES = $(foreach module,$(TILE_RTL),rtl/$(module).sv)
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Constraints
# ORFS drops SDC_FILE after the floorplan, so the repair after the clock tree
# reads the SDC under a name of its own. SDC_SCAN_ENABLE_FREE leaves scan_en
# free in the functional SDC.
export SDC_FILE = constraints/smp_tile/func.sdc
export SMP_SDC_FILE = $(SDC_FILE)
export SDC_SCAN_ENABLE_FREE = 1

# Floorplan
export FLOORPLAN_UTILIZATION = 62
export FLOORPLAN_DIE_WIDTH = 77.0
export FLOORPLAN_DIE_HEIGHT = 92.88
export FLOORPLAN_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_LEVEL)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export PDN_TCL = $(FLOW_LEVEL)/pdn.tcl
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_LEVEL)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -exclude left:* -exclude right:* -exclude top:* \
	-min_distance 6 -min_distance_in_tracks

# Clock tree
# BUFx12 gives the tree less insertion delay and half the area of the stock
# BUFx24. The branches are then balanced by delay cells ahead of the clock
# gates and leaf buffers (balance_clock.tcl), whose delay cells are named here.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_GATE_CELLS = ICG*
export CTS_BALANCE_CELLS = BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R \
	HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R \
	HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export CTS_BALANCE_TOLERANCE = 2

# Scan, each band threaded from its input pins at the east end of the edge
export SCAN_CHAINS = 8
export SCAN_BAND_START = east

# Final report, after Vt recovery on the routed tile
export PRE_FINAL_REPORT_TCL = $(FLOW_COMMON)/vt_apply.tcl
