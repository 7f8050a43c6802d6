# OpenROAD-flow-scripts configuration of barbtail_dpa in ASAP7
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow

export DESIGN_NAME     = barbtail_dpa
export DESIGN_NICKNAME = barbtail_dpa
export PLATFORM        = asap7

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE      = $(PROJECT_DIR)/constraints/flow.sdc
# The flow reads a copy of the SDC, so it is told where the shared parts are
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
export FLOW_SCRIPTS_DIR = $(FLOW_SCRIPTS)

# Macros
MACROS = fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
# LVT comes first so that flops and clock buffers are LVT. RVT stays in the list
# because the port driver of the constraints (BUFx4_ASAP7_75t_R) must be loaded.
export ASAP7_USE_VT       = LVT RVT SLVT
export CORNER             = WC
export SYNTH_HDL_FRONTEND = slang
# -nordff and -nofsm keep registers where the RTL has them: without them a table's
# address register moves to its output and state machines are recoded, and the
# sign-off comparison with the RTL finds no partner for them.
export SYNTH_ARGS         = -noabc -nordff -nofsm
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_registers.tcl
export ADDER_MAP_FILE    :=
export DFF_MAP_FILE       = $(FLOW_SCRIPTS)/scan_flops.v
export POST_SYNTH_TCL     = $(FLOW_SCRIPTS)/scan_enable.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1000
# The transform's twiddle tables (256 x 48 bits) are read-only and become logic.
# Every writable store is a macro, so the guard against flop-array memories is raised.
export SYNTH_MEMORY_MAX_BITS = 16384

# Repair corners, SS for setup and FF for hold
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# Outline at RTL freeze: 52% starting utilization of the frozen RTL's synthesis,
# a 3:2 core and 4 um margins, pinned so that it no longer follows synthesis
export DIE_AREA  = 0 0 316.925 213.96
export CORE_AREA = 4.05 4.05 312.876 209.79
export FOOTPRINT_TCL     = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL       = $(FLOW_SCRIPTS)/taps.tcl
export PDN_TCL           = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL      = $(FLOW_SCRIPTS)/check_supply.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
# At 0.62 (run m2a) the centre band was packed while the areas beside the macro
# rows stayed empty, and detailed routing found most of its violations at cell pins.
export PLACE_DENSITY      = 0.56
# One site of padding on each side of every cell: detailed routing of m2c ended its
# first iteration with 47,909 violations, 29,000 of them on M2 at cell pins
# (end-of-line keep-out, recheck and shorts), where pins of abutting cells compete
# for the same M2 access.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
# Setup is repaired to 20 ps of slack: sign-off read the routed m2c 50 ps worse than
# the flow's global-route estimate.
export SETUP_SLACK_MARGIN = 20
export TNS_END_PERCENT    = 100
export POST_RESIZE_TCL    = $(FLOW_SCRIPTS)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/report_place.tcl
export SKIP_REPORT_METRICS ?= 1

# Clock tree
# Repair waits until the constraints are read again with the built tree (cts_repair.tcl).
export PRE_CTS_TCL  = $(FLOW_SCRIPTS)/cts_macro_clocks.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# SLVT clock buffers for the lane and trace trees. With the tree builder's core tree on the
# placed design of a318a84 they took core insertion at SS from 334-495 ps to 296-426 ps
# and hold buffers from 8,049 to 6,797 (LVT before).
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
# Clock gates in pairs at most 30 um apart: the tree builder takes the trace clock's
# 16 gates as macro sinks and clustered them four at a time up to 84 um apart, so one
# leaf buffer drove a stage-1 gate at the top edge and a stage-2 gate at the bottom
# (113 um of average sink wire). On the placed database of run m3c these arguments
# took the trace clock at SS from 373.9 ps and 96.6 ps of skew to 348.3 ps and 56.3 ps
# in the clock report. CTS_ARGS replaces the stock arguments, so they are repeated
# (on one line, as the floorplan check reads one line per setting).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -macro_clustering_size 2 -macro_clustering_max_diameter 30
# Planned core tree (cts_core_tree.tcl): registers per leaf and the largest spread of a
# leaf (width plus height in um), nodes per first- and second-level branch, trunk and arm
# repeater spacing in um, halvings of the core down to the taps (0 groups the nodes by
# count up to one root instead), loads per tap, halvings per buffered stage, the cells
# of the trunk and of the buffered halvings, and the wide rule of the nets above the
# taps (layer and width, layer and spacing, in um). Inverters in the trunk and at the
# halvings save about a third of the delay above the taps. At the tree step on the
# placement of run m3e, with M5 clock wires, the core clock at SS read 381.7 ps with
# buffers there, 359.1 ps with INVx13 in the trunk (two) and at both halvings, 353.7 ps
# with at most 8 loads a tap as well, and 347.3 ps (43.2 ps skew) with a BUFx24 root
# and INVx13 arm repeaters, which drive the long arms with sharper edges. One branch
# level under more taps read 357.6 ps at 16 loads a tap (its north-east quadrant drove
# too many taps).
export CORE_CLOCK_LEAF_SIZE     = 32
export CORE_CLOCK_LEAF_DIAMETER = 80
export CORE_CLOCK_BRANCH_SIZES  = 8 8
export CORE_CLOCK_TRUNK_SPACING = 90
export CORE_CLOCK_ARM_SPACING   = 80
export CORE_CLOCK_TAP_LEVELS    = 4
export CORE_CLOCK_TAP_FANOUT    = 8
export CORE_CLOCK_SPLITS_PER_STAGE = 2
export CORE_CLOCK_TRUNK_MASTER  = INVx13_ASAP7_75t_SL
export CORE_CLOCK_SPLIT_MASTER  = BUFx24_ASAP7_75t_SL INVx13_ASAP7_75t_SL
export CORE_CLOCK_ARM_MASTER    = INVx13_ASAP7_75t_SL
export CORE_CLOCK_NDR_WIDTH     = M5 0.12 M6 0.16 M7 0.16
export CORE_CLOCK_NDR_SPACING   = M5 0.048 M6 0.064 M7 0.064
export HOLD_SLACK_MARGIN = 10

# Routing and the final report
# Before global routing (grt_prepare.tcl): layer capacity, and clock leaf nets with a
# sink over GRT_CLOCK_SLEW ps at SS in the placement estimate are split.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_prepare.tcl
# Repairs with the global routes' parasitics (grt_repair.tcl): slew and capacitance
# with GRT_SLEW_MARGIN percent, setup to GRT_SETUP_MARGIN ps and hold at SS and FF to
# GRT_HOLD_MARGIN ps, and shift-mode pins under GRT_SHIFT_HOLD_MARGIN ps get a hold
# cell. Run m3c lost 51 ps of setup from the tree step's estimate (+20.1 ps) to
# sign-off (-31.0 ps) and 19 ps of hold at FF (+10 to -8.8 ps).
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_repair.tcl
# Run m3d split at 40 ps and still read 62.0 ps at TT on 3 sinks of
# core_clk_gate_65_leaf_0_net, whose worst sink reads 37.6 ps in the placement estimate
# of the tree's database; 35 ps takes 90 nets there (45 at 40 ps).
export GRT_CLOCK_SLEW        = 35
export GRT_SLEW_MARGIN       = 20
export GRT_SETUP_MARGIN      = 30
export GRT_HOLD_MARGIN       = 10
# The shift-mode list comes from the tree's database with the placement estimate.
# Run m3d's one shift-mode miss, u_lane[1].u_path.u_drain.word_empty[0] (D), a lane to
# core crossing, read 38.2 ps there and -4.0 ps routed at FF, as the routed core tree
# grows later than the lane trees, so pins under 50 ps are listed. Only those that the
# functional mode leaves untimed for hold get a cell (grt_repair.tcl).
export GRT_SHIFT_HOLD_MARGIN = 50
# The stock repair after global routing stays off: it took about one second an
# endpoint for 2,839 hold misses at the register files (run m2a), and grt_repair.tcl
# does the repairs with its own margins, after the tree's hold repair.
export SKIP_INCREMENTAL_REPAIR = 1
# Detailed routing of m2a2 went 44,108, 7,270, 5,513, 590, 191, 62, 29, 25 violations
# over its first eight iterations, the last two at 30 minutes each. It is stopped
# after twelve, and what is left goes to the ECO on the routed database.
export DETAILED_ROUTE_END_ITERATION = 12
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report_rc.tcl
