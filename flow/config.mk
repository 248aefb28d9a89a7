# Brodnica-CES on ihp-sg13g2, OpenROAD-flow-scripts

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_DIR

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = brodnica_ces
export DESIGN_NICKNAME = brodnica_ces

# Sources

# RTL_FILES on the command line replaces the list in design.json
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json)
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc

# SRAM views from the kit

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# The kit characterizes the SRAMs' fast view at -55 C, not at the -40 C of the
# standard cells and pads. We use it as the fast corner's SRAM view all the same.
SRAM_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
SRAM_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
SRAM_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# Corners

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(SRAM_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(SRAM_FAST_LIBS)
export ADDITIONAL_TYP_LIBS = $(SRAM_TYP_LIBS)

# synthesis maps at the slow corner, where the core clock binds
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8573
export REMOVE_ABC_BUFFERS = 1
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_keep.tcl
export DONT_USE_CELLS += sg13g2_IOPad*

# Floorplan: a 2,503.20 um core in a 3,289.44 um die, pads 73 um outside the core.
# Run 8 routed 3.187 mm2 of standard cells (no fill or decap) and SRAM; 52% of the core less
# the keep-out needs a 2,500.4 um core, and the core is the next multiple of 3.36 um (the 0.48
# and 0.42 um track pitches) above that (doc/plan.rst, Floorplan).

export DIE_AREA = 0 0 3289.44 3289.44
export CORE_AREA = 393.12 393.12 2896.32 2896.32
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pads.tcl
export DONT_BUFFER_PORTS = 1
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Placement

export PLACE_DENSITY = 0.60

# Wire estimates matched to the sign-off extraction (flow/layer_rc.tcl), and repair at
# placement held 10% inside the slew and capacitance limits
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/layer_rc.tcl
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# scan chains are stitched once the first global placement has given the flops places
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl

# Timing-driven global placement stops in its rebuffering pass here
# (RSZ-2008, wire step options empty), so placement runs on wire length and
# density, and timing is repaired after it.
export GPL_TIMING_DRIVEN = 0
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.02

# Clock tree
#
# The kit's fanout limit of 8 binds the tree too, so leaves take 8 sinks at most and the
# root is buffered every 100 um. The SRAM clock pins get their own earlier tree
# (flow/cts_pre.tcl, flow/sram_clock.tcl). Timing repair after the tree runs in
# flow/cts_post.tcl, once the SDC has been read again with the tree built.

export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl

# Routing

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SKIP_REPORT_METRICS = 1

# A few GCells at the SRAM edges have no capacity on some layers. Global routing goes on
# with what overflow is left, the detailed router clears it, and the routing check judges.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_pre.tcl

# Timing is repaired after the tree and closed by ECO on the routed database. The flow's
# repair at global route spent over 28 minutes in one incremental reroute of run 4 and was
# stopped, and placement-based setup reads worse there than after extraction.
export SKIP_INCREMENTAL_REPAIR = 1

# Antennas are repaired at global route, before the decap fill takes the free sites
# (flow/decap.tcl). After detailed routing (run 6) the 1,044 diodes went into the gaps
# between decap cells and the reroute that followed started again from 22,769 violations,
# as long as the first route.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Decap fills the rows before detailed routing (flow/decap.tcl). What is left after routing
# takes plain fill cells, since decap placed there breaks rule M1.b next to routed Metal1.
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/detail_route_pre.tcl
export DETAILED_ROUTE_THREADS = 12
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
