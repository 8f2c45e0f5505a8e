TOP_WORK := $(CURDIR)/build/dsk_top
TOP_CONFIG := $(CURDIR)/flow/dsk_top/config.mk
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_CORES := 8
TOP_RESULTS := $(TOP_WORK)/results/asap7/dsk_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/dsk_top/base

# The routed partition's views. CI gives views of the placed partition and their stage.
TOP_PART_VIEWS := build/dsk_part/views
TOP_PART_VIEWS_STAGE := part-views
TOP_PART_FILES := $(addprefix $(TOP_PART_VIEWS)/,dsk_part.lef dsk_part_ss.lib dsk_part_ff.lib)

# The platform sets DONT_USE_CELLS itself, so the addition goes on the command line.
# DFFHQx4 has no scan twin; the SDFH flops come in by the scan swap only.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) \
	TOP_PART_VIEWS=$(CURDIR)/$(TOP_PART_VIEWS) DONT_USE_CELLS='$(TOP_DONT_USE)'

# The list of RTL files counts, and their content; the rest of the design file (the bench) does not.
TOP_RTL := $(shell tclsh flow/dsk_part/design_files.tcl designs/dsk_top.json)
TOP_COMMON := flow/dsk_top/dsk_top.sdc

# Synthesis maps without ABC and reads no constraints; the floorplan stage copies them in, so
# that a change of constraints alone does not redo synthesis.
TOP_SYNTH_INPUTS := $(TOP_RTL) $(TOP_PART_FILES) flow/dsk_top/scan_swap.tcl
TOP_FLOORPLAN_INPUTS := $(TOP_STAMPS)/synth.sha256 $(TOP_COMMON) $(TOP_PART_FILES) \
	$(addprefix flow/dsk_top/,outline.tcl macros.tcl pins.tcl pdn.tcl)
TOP_PLACE_INPUTS := $(TOP_STAMPS)/floorplan.sha256 $(TOP_COMMON) \
	$(addprefix flow/dsk_top/,post_global_place.tcl scan_stitch.tcl partition_nets.tcl)
TOP_REPORT_SCRIPTS := $(addprefix scripts/,report_util.tcl cell_report.tcl top_cells.tcl top_channels.tcl top_paths.tcl top_picture.tcl)
TOP_PART_RESULTS := build/dsk_part/results/asap7/dsk_part/base
TOP_REPORTS_INPUTS := $(TOP_STAMPS)/place.sha256 $(TOP_REPORT_SCRIPTS) flow/dsk_top/dsk_top.sdc $(TOP_PART_FILES) \
	$(TOP_PART_RESULTS)/1_2_yosys.v $(wildcard $(TOP_PART_RESULTS)/3_place.odb)

# RUN ONE STAGE
# A stage reruns when the content of an input changes, not its date: it keeps the SHA-256
# of its input files (the stage before's stamp among them), of its commands, and of the
# settings of config.mk above the next stage's section, in build/dsk_top/stamps.
# $(1) stage, $(2) input files, $(3) commands, $(4) result, $(5) next section of config.mk.
# A missing input or section stops the stage before anything runs.
top_quoted = $(subst ','\'',$(1))

define top_stage
	@cat $(2) > /dev/null
	@grep -qx '$(5)' $(TOP_CONFIG)
	@hash=$$({ echo "$(2)"; cat $(2); printf '%s\n' '$(call top_quoted,$(3))'; sed '/^$(5)$$/q' $(TOP_CONFIG); } \
		| sha256sum | cut -c1-64); \
	stamp=$(TOP_STAMPS)/$(1).sha256; \
	if [ -f "$$stamp" ] && [ "$$(cat $$stamp)" = "$$hash" ] && [ -f "$(4)" ]; then \
		echo "top-$(1): inputs unchanged"; \
	else \
		rm -f "$$stamp" && $(3) && mkdir -p $(TOP_STAMPS) && echo "$$hash" > "$$stamp"; \
	fi
endef

.PHONY: top-synth top-floorplan top-gp top-place top-reports top-cts top-grt top-droute top-route top-final top-signoff top-final-reports

# Scan flops are swapped into 1_synth.odb in a session without constraints.
TOP_SCAN_SWAP = TOP_SCAN_ODB=$(TOP_RESULTS)/1_synth.odb openroad -exit -no_init \
	-log $(TOP_WORK)/logs/asap7/dsk_top/base/1_3_scan_swap.log flow/dsk_top/scan_swap.tcl

top-synth: $(TOP_PART_VIEWS_STAGE)
	$(call top_stage,synth,$(TOP_SYNTH_INPUTS),$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth && $(TOP_SCAN_SWAP),$(TOP_RESULTS)/1_synth.odb,# FLOORPLAN)

top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_FLOORPLAN_INPUTS),cp $(TOP_COMMON) $(TOP_RESULTS)/1_synth.sdc && $(TOP_ORFS) do-floorplan,$(TOP_RESULTS)/2_floorplan.odb,# PLACEMENT)

# Global placement alone, for CI's early check: the scan chains are stitched by then, so that
# the exceptions on the scan links match their paths.
top-gp: top-floorplan
	$(call top_stage,gp,$(TOP_PLACE_INPUTS),$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(TOP_RESULTS)/3_3_place_gp.odb,# FINAL REPORT)

top-place: top-floorplan
	$(call top_stage,place,$(TOP_PLACE_INPUTS),$(TOP_ORFS) do-place,$(TOP_RESULTS)/3_place.odb,# FINAL REPORT)

# CLOCK TREE, ROUTING AND FINISH
TOP_CTS_INPUTS := $(TOP_STAMPS)/place.sha256 $(TOP_COMMON) \
	$(addprefix flow/dsk_top/,clock_common.tcl clock_tree.tcl post_cts.tcl hold_mend.tcl scan_reorder.tcl)
TOP_GRT_INPUTS := $(TOP_STAMPS)/cts.sha256 \
	$(addprefix flow/dsk_top/,global_route.tcl post_global_route.tcl clock_common.tcl hold_mend.tcl)
TOP_DROUTE_INPUTS := $(TOP_STAMPS)/grt.sha256
TOP_ROUTE_INPUTS := $(TOP_STAMPS)/droute.sha256 flow/dsk_top/eco.tcl flow/dsk_top/eco_extract.tcl
TOP_PART_GDS := build/dsk_part/results/asap7/dsk_part/base/6_final.gds
TOP_FINAL_INPUTS := $(TOP_STAMPS)/route.sha256 $(TOP_PART_GDS) flow/dsk_top/final_report.tcl

top-cts: top-place
	$(call top_stage,cts,$(TOP_CTS_INPUTS),$(TOP_ORFS) do-4_1_cts do-4_cts,$(TOP_RESULTS)/4_cts.odb,# GLOBAL ROUTE)

top-grt: top-cts
	$(call top_stage,grt,$(TOP_GRT_INPUTS),$(TOP_ORFS) do-5_1_grt,$(TOP_RESULTS)/5_1_grt.odb,# DETAILED ROUTE)

top-droute: top-grt
	$(call top_stage,droute,$(TOP_DROUTE_INPUTS),$(TOP_ORFS) do-5_2_route,$(TOP_RESULTS)/5_2_route.odb,# ECO AND FILL)

# The ECO (eco.tcl) runs on the routed database ahead of the fill cells: a change to it
# leaves detailed routing as it is.
top-route: top-droute
	$(call top_stage,route,$(TOP_ROUTE_INPUTS),$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc,$(TOP_RESULTS)/5_route.odb,# FINISH)

top-final: top-route
	$(call top_stage,final,$(TOP_FINAL_INPUTS),$(TOP_ORFS) do-finish do-gds,$(TOP_RESULTS)/6_final.gds,# END)

# SIGN-OFF
# The partition's whole run comes first: the check 'levels' reads its verdict.
top-signoff: top-final
	signoff run signoff/dsk_top.toml -j $(TOP_CORES) --out build/signoff/dsk_top

# REPORTS
# The partition's placed database joins the count of all levels once it exists.
TOP_OPENROAD := openroad -exit -no_init -threads $(TOP_CORES)
TOP_PLACED := $(TOP_RESULTS)/3_place.odb

define TOP_REPORT_COMMANDS
mkdir -p $(TOP_REPORTS) && \
DSK_ODB=$(TOP_PLACED) DSK_REPORT=$(TOP_REPORTS)/top_channels.rpt \
	$(TOP_OPENROAD) scripts/top_channels.tcl && \
DSK_PART_NETLIST=$(TOP_PART_RESULTS)/1_2_yosys.v \
	DSK_PART_ODB=$(wildcard $(TOP_PART_RESULTS)/3_place.odb) \
	DSK_TOP_SYNTH_ODB=$(TOP_RESULTS)/1_synth.odb DSK_TOP_ODB=$(TOP_PLACED) \
	DSK_PART_REPORT=$(TOP_REPORTS)/partition_cells.rpt DSK_TOP_REPORT=$(TOP_REPORTS)/top_cells.rpt \
	$(TOP_OPENROAD) scripts/top_cells.tcl && \
for mode in func shift; do \
	DSK_MODE=$$mode DSK_ODB=$(TOP_PLACED) DSK_SDC=flow/dsk_top/dsk_top.sdc DSK_VIEWS=$(TOP_PART_VIEWS) \
		DSK_REPORT=$(TOP_REPORTS)/top_paths_$$mode.rpt $(TOP_OPENROAD) scripts/top_paths.tcl || exit 1; \
done && \
DSK_ODB=$(TOP_PLACED) DSK_IMAGE=$(TOP_WORK)/place.png QT_QPA_PLATFORM=offscreen \
	openroad -gui -exit -no_init scripts/top_picture.tcl
endef

top-reports: top-place
	$(call top_stage,reports,$(TOP_REPORTS_INPUTS),$(TOP_REPORT_COMMANDS),$(TOP_REPORTS)/top_paths_func.rpt,# FINAL REPORT)

# Routed reports: cell counts and SLVT share of all levels, channels and a picture with wiring.
# The M8 and M9 mesh covers two thirds of the die, so the picture leaves it out.
TOP_FINAL := $(TOP_RESULTS)/6_final.odb

top-final-reports: top-final
	mkdir -p $(TOP_REPORTS)
	DSK_ODB=$(TOP_FINAL) DSK_REPORT=$(TOP_REPORTS)/top_channels_final.rpt $(TOP_OPENROAD) scripts/top_channels.tcl
	DSK_PART_NETLIST=$(TOP_PART_RESULTS)/1_2_yosys.v DSK_PART_ODB=$(TOP_PART_RESULTS)/6_final.odb \
		DSK_TOP_SYNTH_ODB=$(TOP_RESULTS)/1_synth.odb DSK_TOP_ODB=$(TOP_FINAL) \
		DSK_PART_REPORT=$(TOP_REPORTS)/partition_cells_final.rpt DSK_TOP_REPORT=$(TOP_REPORTS)/top_cells_final.rpt \
		$(TOP_OPENROAD) scripts/top_cells.tcl
	DSK_ODB=$(TOP_FINAL) DSK_IMAGE=$(TOP_WORK)/final.png DSK_WIRES=1 DSK_HIDE="M1 M2 M8 M9" DSK_RESOLUTION=0.25 \
		QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) scripts/layout_picture.tcl
