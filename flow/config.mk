# ANAFI-LAR flow settings

export DESIGN_NAME = anafi_lar
export DESIGN_NICKNAME = anafi_lar
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_DIR := $(PROJECT_ROOT)/flow
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Outline
include $(FLOW_DIR)/outline.mk

# Sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/anafi_lar.sdc
export ABC_CLOCK_PERIOD_IN_PS = 10000

# Memories and pads
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef \
                         $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/RM_IHPSG13_1P_1024x32_c2_bm_bist.gds \
                        $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib \
                              $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib \
                             $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

# Corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# Keep the pad cells out of mapping, or ABC uses input pads as buffers.
export DONT_USE_CELLS = sg13g2_IOPadIn sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA sg13g2_IOPadOut30mA \
                        sg13g2_IOPadTriOut4mA sg13g2_IOPadTriOut16mA sg13g2_IOPadTriOut30mA \
                        sg13g2_IOPadInOut4mA sg13g2_IOPadInOut16mA sg13g2_IOPadInOut30mA sg13g2_IOPadAnalog
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan
export FOOTPRINT_TCL = $(FLOW_DIR)/pad.tcl
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_pads.tcl
export DONT_BUFFER_PORTS = 1

# Placement
export PLACE_DENSITY = 0.55

# Add the spare cells and stitch the scan chains once the cells have places
# With every pin on a pad the flow skips its pin-blind placement, so the hook follows the timing-driven one.
# SPARE_PITCH is the pattern's pitch in um.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export SPARE_PITCH = 240

# Connect and check supplies after detailed placement
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_finish.tcl

# Clock tree
# The Liberty fanout limit of 8 binds the clock buffers too. CTS_ARGS replaces the cluster size and the
# buffer distance, so both are repeated there. Without the split between macro and register trees, the
# stream registers and clock_forward share one leaf.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) -no_insertion_delay

# Balance the gated branches before repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export OR_SEED = 7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/groute.tcl

# Repair antennas with margin after global route
# The stock repair there has no margin, so the hook takes its place.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl
export SKIP_ANTENNA_REPAIR = 1

# Threads
# Runs share the machine, so each takes four threads.
export NUM_CORES = 4

# Repair margins
export HOLD_SLACK_MARGIN = 0.05

# Finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
