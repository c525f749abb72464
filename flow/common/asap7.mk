# ASAP7 settings shared by every level

export PLATFORM = asap7

# Synthesis
# The stock adder map (FAx1, HAxp5) and the RVT-first mapping leave the
# arithmetic far short of 1.1 ns at the slow corner, so adders are left to
# ABC and the low Vt cells come first. The first Vt also gives the tie,
# filler and hold cells.
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER = WC

# Corners for repair, and the typical one for the timing views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Input slews of the timing views' checks, in ps, up to the SDC's 320 ps limit
export VIEW_SLEWS = 10 40 80 160 320

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4

# Timing repair
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
export SKIP_CTS_REPAIR_TIMING = 1

# Scan
export SCAN_FLOP_CELL = SDFHx1_ASAP7_75t_R
export SCAN_FLOP_PATTERN = DFFHQN*
export SCAN_KEEP_PATTERN = ICG* DLL*
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out

# Hooks shared by every level
export PRE_CTS_TCL = $(FLOW_COMMON)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_COMMON)/post_cts.tcl
