export PLATFORM = asap7
export DESIGN_NAME = dsk_top
export DESIGN_NICKNAME = dsk_top

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_FLOW_DIR := $(PROJECT_DIR)/flow/dsk_top

# PARTITION VIEWS
# The partition's own abstract once its flow has written it, else the scratch one.
PART_BUILT := $(PROJECT_DIR)/build/dsk_part/views
PART_SCRATCH := $(PROJECT_DIR)/build/dsk_top/scratch
export TOP_PART_VIEWS ?= $(if $(wildcard $(PART_BUILT)/dsk_part.lef),$(PART_BUILT),$(PART_SCRATCH))

# SOURCES
# The design's file list less the SRAM models and the partition, which enter as Liberty
# cells. An RTL black box stops Yosys's hierarchy pass, which wants a cost for it.
DESIGN_FILES := $(shell tclsh $(PROJECT_DIR)/flow/dsk_part/design_files.tcl $(PROJECT_DIR)/designs/dsk_top.json)
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(filter-out models/% rtl/dsk_part.v,$(DESIGN_FILES)))
export SDC_FILE = $(TOP_FLOW_DIR)/dsk_top.sdc

RAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(TOP_PART_VIEWS)/dsk_part.lef
export ADDITIONAL_LIBS = $(RAM_LIB) $(TOP_PART_VIEWS)/dsk_part_ss.lib

# SYNTHESIS
# Slow corner for mapping; LVT first gives the flops and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
# The four instance buffers keep their own hierarchy. Flat, Yosys merges their output
# control registers (fec_valid, fec_sof, fec_som, beat select) into one copy in the foot,
# 450 um from the fec3 pins.
export SYNTH_HIERARCHICAL = 1
export SYNTH_KEEP_MODULES = dsk_inst_buffer
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000

# CORNERS
# The SRAM has a typical view only, so it stands in both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_LIB) $(TOP_PART_VIEWS)/dsk_part_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_LIB) $(TOP_PART_VIEWS)/dsk_part_ff.lib

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pins.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54

# edge gaps and channel widths of the L, um
export TOP_GAP_WEST = 2.16
export TOP_GAP_SOUTH = 2.70
export TOP_GAP_NORTH = 2.70
export TOP_CHANNEL_PARTITIONS = 5.40
export TOP_CHANNEL_MACROS = 10.80
export TOP_CHANNEL_NOTCH = 10.80
# Gap between an instance's two SRAMs. Abutted, their pin wires meet the other SRAM's
# blockage (4 spacing violations after detailed routing). 2.16 um keeps both on the row
# grid (0.27 um) and the M4 track grid (0.048 um).
export TOP_RAM_GAP = 2.16
export TOP_DIE_WIDTH = 199.98
export TOP_CORE_MARGIN = 0.54

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.60
# Routability-driven placement does not reach its target here (least congestion 1.15 at
# 0.61 density, cells inflated by 213%), and with the SRAM gaps and the notch keep-out it
# diverges (GPL-0305) after 25 minutes. Global routing's layer adjustment carries the
# channels instead (global_route.tcl).
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 20
export SLEW_MARGIN = 30
# The stock reports after each stage take minutes here; the project's own reports stand in.
export SKIP_REPORT_METRICS = 1

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl

# The sections below follow the final report's for the stage keys of flow/dsk_top.mk: each
# stage counts the settings above the next stage's section.

# CLOCK TREE
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
# Timing is repaired in POST_CTS_TCL, after the constraints are read again with the tree.
export SKIP_CTS_REPAIR_TIMING = 1
# Clusters of up to 24 sinks within 60 um, with BUFx16f beside BUFx12, cut the core tree
# from 507 to 294 buffers.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 60 -repair_clock_nets -dont_use_dummy_load -buf_list "BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L" -root_buf BUFx16f_ASAP7_75t_L
export TOP_CONSTRAINTS = $(SDC_FILE)
# Hold margin of the repairs from here on; the placement section's 20 ps stops at
# placement, which repairs no hold. The flow's hold slack after global routing exceeds
# sign-off's at FF by up to 14.4 ps (make hold-gap), so the margin is 15 ps. At 20 ps,
# 6,000 scan links with 8 to 20 ps of slack each ask for a buffer.
export HOLD_SLACK_MARGIN = 15

# Setup margin of the repairs from here on. From global routing to sign-off's extraction,
# the func path from u_part3/sts_offset into u_reg_file.local_value loses its
# slack and misses by 32.8 ps at SS.
export SETUP_SLACK_MARGIN = 15

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
# A second slew repair and the reset synchroniser's removal, after the stock repairs
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_global_route.tcl

# DETAILED ROUTE
# The ECO stage after it mends what detailed routing leaves. Left at the platform's 64, a
# route stuck at 23 violations takes 6 minutes a pass from the fifth on.
export DETAILED_ROUTE_END_ITERATION = 12

# ECO AND FILL
# The ECO on the routed database runs before the fill cells go in, as a stage of its own.
export PRE_FILLCELL_TCL = $(TOP_FLOW_DIR)/eco.tcl

# FINISH
# The partition's GDS goes into the top's. The SRAM has no layout in the kit.
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/dsk_part/results/asap7/dsk_part/base/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# END
