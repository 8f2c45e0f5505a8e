export PLATFORM = asap7
export DESIGN_NAME = dsk_part
export DESIGN_NICKNAME = dsk_part

export DSK_PART_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export DSK_ROOT := $(abspath $(DSK_PART_DIR)/../..)

# SYNTHESIS
# The lane buffer comes from its Liberty view, so its model stays out.
export VERILOG_FILES ?= $(addprefix $(DSK_ROOT)/,$(filter-out models/%,$(shell tclsh $(DSK_PART_DIR)/design_files.tcl $(DSK_ROOT)/designs/dsk_part.json)))
export SDC_FILE = $(DSK_PART_DIR)/dsk_part.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
# ABC alone maps the logic, adders too, for the core period: the platform's adder cells and
# Yosys's own early mapping both give slower logic on ASAP7.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# LANE BUFFER
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export DSK_UTILIZATION = 48
export DSK_ASPECT_RATIO = 2.5
export PRE_FLOORPLAN_TCL = $(DSK_PART_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(DSK_PART_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DSK_PART_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(DSK_PART_DIR)/bands.tcl
export DSK_BAND_DENSITY = 0.50
# Rows stop 2.16 um from each lane buffer. The 4.2 um between stacked buffers thus holds no
# row, which pdngen would otherwise feed with M6 straps across the east pin span.
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(DSK_PART_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(DSK_PART_DIR)/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(DSK_PART_DIR)/legalise.tcl
# Repair leaves 30% of slew in hand. On a lane's reset fanout, one buffer to 68 pins over
# 26 um, extraction reads 339 ps where global route reads 277 ps; the Liberty limit is 320 ps.
export SLEW_MARGIN = 30
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
export PRE_CTS_TCL = $(DSK_PART_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(DSK_PART_DIR)/post_cts.tcl
# Timing is repaired in POST_CTS_TCL, after the constraints are read again with the tree.
export SKIP_CTS_REPAIR_TIMING = 1
# The tree's cells count against the 48% utilization. Alone, the tree builder takes BUFx24
# throughout and adds dummy loads; BUFx12 has half its area.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -buf_list BUFx12_ASAP7_75t_L
export DSK_CONSTRAINTS = $(SDC_FILE)
# At a margin of 8 ps, sign-off's extraction leaves some 4 ps of hold at FF. Flat timing of
# the top reads hold inside a block 4 to 6 ps worse than the block alone: 12 ps keeps both met.
export HOLD_SLACK_MARGIN = 12

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(DSK_PART_DIR)/legalise.tcl

# DETAILED ROUTING

# FINISH
