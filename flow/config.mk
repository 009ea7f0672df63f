# Flow settings of hsu

# Design and inputs
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
HSU_ROOT := $(abspath $(FLOW_DIR)/..)

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = hsu
export DESIGN_NICKNAME ?= hsu
export SYNTH_NETLIST_FILES ?= $(HSU_ROOT)/build/hsu/synth/hsu.synth.v
export SDC_FILE ?= $(HSU_ROOT)/sdc/layout.sdc

# Memories and corners
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)
SRAM_VIEWS := $(abspath $(or $(WORK_HOME),.))/sram_views
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS += $(PLATFORM_DIR)/gds/$(SRAM).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_VIEWS)/$(SRAM)_typ_1p20V_25C.lib

# Memory views with their load limit
# Each call of the flow writes them under the work folder when they are missing or stale, since
# the flow's steps are called without make's own dates.
SRAM_VIEW_NAMES = slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C
SRAM_VIEW_LOG := $(foreach view,$(SRAM_VIEW_NAMES),$(shell $(FLOW_DIR)/sram_views.sh \
  $(PLATFORM_DIR)/lib/$(SRAM)_$(view).lib $(SRAM_VIEWS)/$(SRAM)_$(view).lib))

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/channels.tcl
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = Metal3 Metal5
export IO_PLACER_V = Metal2 Metal4
export PLACE_PINS_ARGS = -min_distance 3 -min_distance_in_tracks

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/first_placement.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_placement.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/before_detail_place.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62

# Clock tree
# The kit's fanout limit of 8 binds the tree too, and CTS_ARGS replaces the flow's own cluster
# settings, so every option is given here. The memory clock pins keep the advance that the SDC gives
# them before the tree, built as skew. Timing is repaired once the constraints are read again
# behind the tree.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -latency_as_skew
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl

# Repair margins
# Setup is repaired with the 0.26 ns between the base and the raised clock period, so that the
# raised-clock rounds touch few cells. Hold into the memories needs 0.1 ns. Every other end is
# repaired to 0.05 ns. On the layout of run R16 the flow's extracted hold slack at the fast corner
# was at most 0.023 ns above sign-off's at any such end, so sign-off keeps at least 0.027 ns.
export SETUP_SLACK_MARGIN = 0.26
export HOLD_SLACK_MARGIN = 0.05
export HSU_MEMORY_HOLD_MARGIN = 0.1
export TNS_END_PERCENT = 100

# The same margins for the repair after routing, whose step drops the flow's own names
export HSU_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export HSU_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# Wire estimates, port buffers and the last repair
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/before_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/routed_repair.tcl

# Routing and fill
# Fill without decap cells, which break the kit's Metal1 spacing rule beside some cells.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
