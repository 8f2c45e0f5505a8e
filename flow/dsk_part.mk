# DSK_PART FLOW
DSK_PART_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DSK_PART_FLOW := $(DSK_PART_ROOT)/flow/dsk_part
DSK_PART_WORK := $(DSK_PART_ROOT)/build/dsk_part
DSK_PART_CONFIG := $(DSK_PART_FLOW)/config.mk
DSK_PART_SDC := $(DSK_PART_FLOW)/dsk_part.sdc
DSK_PART_CORES := 8

# N_CMP other than the RTL's own value runs in a variant of its own
DSK_PART_N_CMP ?=
DSK_PART_VARIANT ?= $(if $(DSK_PART_N_CMP),ncmp$(DSK_PART_N_CMP),base)
DSK_PART_RESULTS = $(DSK_PART_WORK)/results/asap7/dsk_part/$(DSK_PART_VARIANT)
DSK_PART_REPORTS = $(DSK_PART_WORK)/reports/project/$(DSK_PART_VARIANT)
DSK_PART_STAMPS = $(DSK_PART_WORK)/stamps/$(DSK_PART_VARIANT)

# The platform overwrites a design's list, so the whole list goes on make's command line.
# DFFHQx4 has no scan twin. Synthesis maps to LVT and RVT only: with SLVT, ABC puts 44% of the
# cells in it. Timing repair may still swap a critical cell to SLVT.
DSK_PART_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
DSK_PART_SYNTH_DONT_USE := $(DSK_PART_DONT_USE) *_ASAP7_75t_SL

DSK_PART_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(DSK_PART_CONFIG) \
	WORK_HOME=$(DSK_PART_WORK) \
	FLOW_VARIANT=$(DSK_PART_VARIANT) \
	NUM_CORES=$(DSK_PART_CORES) \
	DONT_USE_CELLS='$(DSK_PART_DONT_USE)' \
	$(if $(DSK_PART_N_CMP),VERILOG_TOP_PARAMS='N_CMP $(DSK_PART_N_CMP)')

DSK_PART_KEY = tclsh $(DSK_PART_FLOW)/stage_key.tcl
DSK_PART_OPENROAD = openroad -exit -no_init -threads $(DSK_PART_CORES)
DSK_PART_RTL = $(addprefix $(DSK_PART_ROOT)/,$(shell tclsh $(DSK_PART_FLOW)/design_files.tcl $(DSK_PART_ROOT)/designs/dsk_part.json))
DSK_PART_FLOORPLAN_HOOKS = $(addprefix $(DSK_PART_FLOW)/,common.tcl scan_flops.tcl scan.tcl floorplan.tcl pins.tcl macros.tcl bands.tcl pdn.tcl)
DSK_PART_PLACE_HOOKS = $(addprefix $(DSK_PART_FLOW)/,common.tcl global_place.tcl scan.tcl legalise.tcl)
DSK_PART_CTS_HOOKS = $(addprefix $(DSK_PART_FLOW)/,common.tcl legalise.tcl clock_tree.tcl post_cts.tcl)
DSK_PART_ROUTE_HOOKS = $(addprefix $(DSK_PART_FLOW)/,common.tcl legalise.tcl)
DSK_PART_SETTINGS = $(DSK_PART_VARIANT) $(DSK_PART_N_CMP) $(DSK_PART_SYNTH_DONT_USE)

.PHONY: part-synth part-floorplan part-gp part-place part-cts part-grt part-route part-final part-views part-signoff
.PHONY: part-ci part-reports part-route-reports part-early part-check dsk-part-force

dsk-part-force:

part-synth: $(DSK_PART_STAMPS)/synth.done
part-floorplan: $(DSK_PART_STAMPS)/floorplan.done
part-gp: $(DSK_PART_STAMPS)/gp.done
part-place: $(DSK_PART_STAMPS)/place.done
part-cts: $(DSK_PART_STAMPS)/cts.done
part-grt: $(DSK_PART_STAMPS)/grt.done
part-route: $(DSK_PART_STAMPS)/route.done
part-final: $(DSK_PART_STAMPS)/final.done
part-views: $(DSK_PART_STAMPS)/views.done

# SYNTHESIS
$(DSK_PART_STAMPS)/synth.key: dsk-part-force
	@$(DSK_PART_KEY) $@ -config $(DSK_PART_CONFIG) -until '# FLOORPLAN' \
		-value '$(DSK_PART_SETTINGS)' $(addprefix -file ,$(DSK_PART_RTL))

$(DSK_PART_STAMPS)/synth.done: $(DSK_PART_STAMPS)/synth.key
	$(DSK_PART_ORFS) DONT_USE_CELLS='$(DSK_PART_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys
	cp $< $@

# FLOORPLAN
# The SDC is read again into 1_synth.sdc here, so that a change of constraints alone does not
# redo synthesis.
$(DSK_PART_STAMPS)/floorplan.key: $(DSK_PART_STAMPS)/synth.done dsk-part-force
	@$(DSK_PART_KEY) $@ -config $(DSK_PART_CONFIG) -until '# PLACEMENT' \
		-value '$(DSK_PART_SETTINGS)' -file $(DSK_PART_RESULTS)/1_2_yosys.v -file $(DSK_PART_SDC) \
		$(addprefix -file ,$(DSK_PART_FLOORPLAN_HOOKS))

$(DSK_PART_STAMPS)/floorplan.done: $(DSK_PART_STAMPS)/floorplan.key
	cp $(DSK_PART_SDC) $(DSK_PART_RESULTS)/1_2_yosys.sdc
	$(DSK_PART_ORFS) do-1_synth
	DSK_SYNTH_ODB=$(DSK_PART_RESULTS)/1_synth.odb $(DSK_PART_OPENROAD) \
		-log $(DSK_PART_WORK)/logs/asap7/dsk_part/$(DSK_PART_VARIANT)/1_3_scan_flops.log \
		$(DSK_PART_FLOW)/scan_flops.tcl
	$(DSK_PART_ORFS) do-floorplan
	cp $< $@

# PLACEMENT
$(DSK_PART_STAMPS)/gp.key: $(DSK_PART_STAMPS)/floorplan.done dsk-part-force
	@$(DSK_PART_KEY) $@ -config $(DSK_PART_CONFIG) -until '# CLOCK TREE' -value '$(DSK_PART_SETTINGS)' \
		-file $(DSK_PART_RESULTS)/2_floorplan.odb -file $(DSK_PART_RESULTS)/2_floorplan.sdc \
		$(addprefix -file ,$(DSK_PART_PLACE_HOOKS))

$(DSK_PART_STAMPS)/gp.done: $(DSK_PART_STAMPS)/gp.key
	$(DSK_PART_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $< $@

$(DSK_PART_STAMPS)/place.key: $(DSK_PART_STAMPS)/gp.done dsk-part-force
	@$(DSK_PART_KEY) $@ -config $(DSK_PART_CONFIG) -until '# CLOCK TREE' -value '$(DSK_PART_SETTINGS)' \
		-file $(DSK_PART_RESULTS)/3_3_place_gp.odb $(addprefix -file ,$(DSK_PART_PLACE_HOOKS))

$(DSK_PART_STAMPS)/place.done: $(DSK_PART_STAMPS)/place.key
	$(DSK_PART_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $< $@

# CLOCK TREE
# The SDC counts too, since the tree's timing repair reads it again.
$(DSK_PART_STAMPS)/cts.key: $(DSK_PART_STAMPS)/place.done dsk-part-force
	@$(DSK_PART_KEY) $@ -config $(DSK_PART_CONFIG) -until '# ROUTING' -value '$(DSK_PART_SETTINGS)' \
		-file $(DSK_PART_RESULTS)/3_place.odb -file $(DSK_PART_RESULTS)/3_place.sdc -file $(DSK_PART_SDC) \
		$(addprefix -file ,$(DSK_PART_CTS_HOOKS))

$(DSK_PART_STAMPS)/cts.done: $(DSK_PART_STAMPS)/cts.key
	$(DSK_PART_ORFS) do-4_1_cts do-4_cts
	cp $< $@

# ROUTING
# Global routing is a stage of its own, so that its congestion and timing are judged before
# the detailed route.
$(DSK_PART_STAMPS)/grt.key: $(DSK_PART_STAMPS)/cts.done dsk-part-force
	@$(DSK_PART_KEY) $@ -config $(DSK_PART_CONFIG) -until '# DETAILED ROUTING' -value '$(DSK_PART_SETTINGS)' \
		-file $(DSK_PART_RESULTS)/4_cts.odb -file $(DSK_PART_RESULTS)/4_cts.sdc \
		$(addprefix -file ,$(DSK_PART_ROUTE_HOOKS))

$(DSK_PART_STAMPS)/grt.done: $(DSK_PART_STAMPS)/grt.key
	$(DSK_PART_ORFS) do-5_1_grt
	cp $< $@

$(DSK_PART_STAMPS)/route.key: $(DSK_PART_STAMPS)/grt.done dsk-part-force
	@$(DSK_PART_KEY) $@ -config $(DSK_PART_CONFIG) -until '# FINISH' -value '$(DSK_PART_SETTINGS)' \
		-file $(DSK_PART_RESULTS)/5_1_grt.odb -file $(DSK_PART_RESULTS)/5_1_grt.sdc

$(DSK_PART_STAMPS)/route.done: $(DSK_PART_STAMPS)/route.key
	$(DSK_PART_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

# FINISH
# 6_final.odb and the merged GDS, with the lane buffers as empty cells
$(DSK_PART_STAMPS)/final.key: $(DSK_PART_STAMPS)/route.done dsk-part-force
	@$(DSK_PART_KEY) $@ -config $(DSK_PART_CONFIG) -until END -value '$(DSK_PART_SETTINGS)' \
		-file $(DSK_PART_RESULTS)/5_route.odb -file $(DSK_PART_RESULTS)/5_route.sdc

$(DSK_PART_STAMPS)/final.done: $(DSK_PART_STAMPS)/final.key
	$(DSK_PART_ORFS) do-finish do-gds
	cp $< $@

# VIEWS
# The LEF and one Liberty a corner, each in a session of its own: with several corners
# loaded, every view would get the slow corner's clock-to-output.
DSK_PART_VIEWS = $(DSK_PART_WORK)/views
DSK_PART_VIEW_KINDS = LEF SS TT FF

$(DSK_PART_STAMPS)/views.key: $(DSK_PART_STAMPS)/final.done dsk-part-force
	@$(DSK_PART_KEY) $@ -value '$(DSK_PART_SETTINGS) $(DSK_PART_VIEW_KINDS)' \
		-file $(DSK_PART_RESULTS)/6_final.odb -file $(DSK_PART_RESULTS)/6_final.spef \
		-file $(DSK_PART_SDC) -file $(DSK_PART_FLOW)/views.tcl -file $(DSK_PART_ROOT)/scripts/view_checks.tcl

$(DSK_PART_STAMPS)/views.done: $(DSK_PART_STAMPS)/views.key
	mkdir -p $(DSK_PART_VIEWS)
	for view in $(DSK_PART_VIEW_KINDS); do \
		DSK_ODB=$(DSK_PART_RESULTS)/6_final.odb DSK_SPEF=$(DSK_PART_RESULTS)/6_final.spef \
			DSK_SDC=$(DSK_PART_SDC) DSK_VIEW=$$view DSK_VIEWS=$(DSK_PART_VIEWS) \
			$(DSK_PART_OPENROAD) -log $(DSK_PART_VIEWS)/$$view.log $(DSK_PART_FLOW)/views.tcl || exit 1; \
	done
	cp $< $@

# SIGN-OFF
part-signoff: part-final
	cd $(DSK_PART_ROOT) && signoff run signoff/dsk_part.toml -j $(DSK_PART_CORES) --out build/signoff/dsk_part

# CHECKS AND REPORTS
part-check: part-gp
	mkdir -p $(DSK_PART_REPORTS)
	DSK_ODB=$(DSK_PART_RESULTS)/3_3_place_gp.odb DSK_CONFIG=$(DSK_PART_CONFIG) \
		DSK_REPORT=$(DSK_PART_REPORTS)/floorplan_check_gp.rpt \
		$(DSK_PART_OPENROAD) $(DSK_PART_ROOT)/scripts/floorplan_check.tcl

part-early: part-gp
	cd $(DSK_PART_ROOT) && signoff run signoff/dsk_part.toml --early $(DSK_PART_RESULTS)/3_3_place_gp.odb

part-ci: part-check part-early

part-reports: part-place
	mkdir -p $(DSK_PART_REPORTS)
	DSK_NETLIST=$(DSK_PART_RESULTS)/1_2_yosys.v DSK_ODB=$(DSK_PART_RESULTS)/3_place.odb \
		DSK_REPORT=$(DSK_PART_REPORTS)/cells.rpt \
		$(DSK_PART_OPENROAD) $(DSK_PART_ROOT)/scripts/cell_report.tcl
	DSK_ODB=$(DSK_PART_RESULTS)/3_place.odb DSK_REPORT=$(DSK_PART_REPORTS)/utilization.rpt \
		$(DSK_PART_OPENROAD) $(DSK_PART_ROOT)/scripts/utilization_report.tcl
	DSK_ODB=$(DSK_PART_RESULTS)/3_place.odb DSK_CONFIG=$(DSK_PART_CONFIG) \
		DSK_REPORT=$(DSK_PART_REPORTS)/floorplan_check.rpt \
		$(DSK_PART_OPENROAD) $(DSK_PART_ROOT)/scripts/floorplan_check.tcl
	for mode in func shift; do \
		DSK_ODB=$(DSK_PART_RESULTS)/3_place.odb DSK_SDC=$(DSK_PART_SDC) DSK_MODE=$$mode \
			DSK_REPORT=$(DSK_PART_REPORTS)/paths_$$mode.rpt \
			$(DSK_PART_OPENROAD) $(DSK_PART_ROOT)/scripts/path_report.tcl || exit 1; \
	done
	DSK_ODB=$(DSK_PART_RESULTS)/3_place.odb DSK_SDC=$(DSK_PART_SDC) \
		DSK_REPORT=$(DSK_PART_REPORTS)/crossings.rpt \
		$(DSK_PART_OPENROAD) $(DSK_PART_ROOT)/scripts/crossing_report.tcl
	DSK_ODB=$(DSK_PART_RESULTS)/3_place.odb DSK_IMAGE=$(DSK_PART_WORK)/place.png QT_QPA_PLATFORM=offscreen \
		$(DSK_PART_OPENROAD) $(DSK_PART_ROOT)/scripts/layout_picture.tcl

# Routed reports: clock trees at each corner, Gray buses with extracted parasitics, SLVT share,
# utilization and a picture
part-route-reports: part-final
	mkdir -p $(DSK_PART_REPORTS)
	for corner in SS TT FF; do \
		DSK_ODB=$(DSK_PART_RESULTS)/6_final.odb DSK_SPEF=$(DSK_PART_RESULTS)/6_final.spef \
			DSK_SDC=$(DSK_PART_SDC) DSK_CORNER=$$corner DSK_REPORT=$(DSK_PART_REPORTS)/clocks_$$corner.rpt \
			$(DSK_PART_OPENROAD) $(DSK_PART_ROOT)/scripts/clock_report.tcl || exit 1; \
	done
	DSK_ODB=$(DSK_PART_RESULTS)/6_final.odb DSK_SPEF=$(DSK_PART_RESULTS)/6_final.spef DSK_SDC=$(DSK_PART_SDC) \
		DSK_REPORT=$(DSK_PART_REPORTS)/crossings_routed.rpt \
		$(DSK_PART_OPENROAD) $(DSK_PART_ROOT)/scripts/crossing_report.tcl
	DSK_NETLIST=$(DSK_PART_RESULTS)/1_2_yosys.v DSK_ODB=$(DSK_PART_RESULTS)/6_final.odb \
		DSK_REPORT=$(DSK_PART_REPORTS)/cells_final.rpt \
		$(DSK_PART_OPENROAD) $(DSK_PART_ROOT)/scripts/cell_report.tcl
	DSK_ODB=$(DSK_PART_RESULTS)/6_final.odb DSK_REPORT=$(DSK_PART_REPORTS)/utilization_final.rpt \
		$(DSK_PART_OPENROAD) $(DSK_PART_ROOT)/scripts/utilization_report.tcl
	DSK_ODB=$(DSK_PART_RESULTS)/6_final.odb DSK_IMAGE=$(DSK_PART_WORK)/final.png DSK_WIRES=1 QT_QPA_PLATFORM=offscreen \
		$(DSK_PART_OPENROAD) $(DSK_PART_ROOT)/scripts/layout_picture.tcl
