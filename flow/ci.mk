# TOP EARLY CHECK
# CI checks the top's constraints before the partition is routed. The top is synthesised and
# floorplanned against views of the globally placed partition, in a work folder of its own,
# so that it never mixes with the top's own build.
CI_PART_VIEWS := build/dsk_part/views_placed
CI_TOP_WORK := $(CURDIR)/build/dsk_top_ci
CI_TOP_GP := $(CI_TOP_WORK)/results/asap7/dsk_top/base/3_3_place_gp.odb

.PHONY: part-views-placed top-ci-gp top-early

part-views-placed: $(DSK_PART_STAMPS)/views_placed.done

# PARTITION VIEWS FROM PLACEMENT
# views.tcl without DSK_SPEF estimates the wires from placement and keeps the clocks ideal.
# The top's flow reads SS and FF. The early check times the typical corner too.
CI_VIEW_KINDS := LEF SS TT FF

$(DSK_PART_STAMPS)/views_placed.key: $(DSK_PART_STAMPS)/gp.done dsk-part-force
	@$(DSK_PART_KEY) $@ -value '$(DSK_PART_SETTINGS) $(CI_VIEW_KINDS)' \
		-file $(DSK_PART_RESULTS)/3_3_place_gp.odb -file $(DSK_PART_SDC) -file $(DSK_PART_FLOW)/views.tcl -file $(DSK_PART_ROOT)/scripts/view_checks.tcl

$(DSK_PART_STAMPS)/views_placed.done: $(DSK_PART_STAMPS)/views_placed.key
	mkdir -p $(CI_PART_VIEWS)
	for view in $(CI_VIEW_KINDS); do \
		DSK_ODB=$(DSK_PART_RESULTS)/3_3_place_gp.odb DSK_SPEF= \
			DSK_SDC=$(DSK_PART_SDC) DSK_VIEW=$$view DSK_VIEWS=$(CI_PART_VIEWS) \
			$(DSK_PART_OPENROAD) -log $(CI_PART_VIEWS)/$$view.log $(DSK_PART_FLOW)/views.tcl || exit 1; \
	done
	cp $< $@

# TOP SYNTHESIS TO GLOBAL PLACEMENT
# The top's own stages, with its work folder and partition views replaced. Global placement
# stitches the scan chains, so that the exceptions on the scan links match their paths: on
# the floorplan, four of them matched none.
top-ci-gp: part-views-placed
	$(MAKE) --no-print-directory TOP_WORK=$(CI_TOP_WORK) TOP_PART_VIEWS=$(CI_PART_VIEWS) \
		TOP_PART_VIEWS_STAGE=part-views-placed top-gp

# SIGN-OFF
top-early: top-ci-gp
	signoff run signoff/dsk_top.toml -j 4 --early $(CI_TOP_GP) -D part_views=$(CI_PART_VIEWS) \
		--out build/signoff/dsk_top.early

# TOP FLOORPLAN AND SCAN CHECK
# Channels, port sides, the routing layer, SRAM orientation and the eight chains through the
# four partitions. CI runs it on the early check's global placement; make signoff on the
# final top. Either script fails the target.
CI_TOP_REPORTS := build/reports/dsk_top_ci
FINAL_TOP_REPORTS := build/reports/dsk_top_final

# $(1): the top's database, $(2): the report folder
define top_floorplan_check
mkdir -p $(2)
DSK_ODB=$(1) DSK_REPORT=$(2)/top_channels.rpt \
	openroad -exit -no_init -threads 4 scripts/top_channels.tcl
DSK_ODB=$(1) DSK_CONFIG=flow/dsk_top/config.mk DSK_REPORT=$(2)/top_floorplan_check.rpt \
	openroad -exit -no_init -threads 4 scripts/top_floorplan_check.tcl
endef

.PHONY: top-floorplan-check top-floorplan-final

top-floorplan-check: top-ci-gp
	$(call top_floorplan_check,$(CI_TOP_GP),$(CI_TOP_REPORTS))

# no dependency on the flow: make signoff has built the final top before it
top-floorplan-final:
	$(call top_floorplan_check,$(TOP_RESULTS)/6_final.odb,$(FINAL_TOP_REPORTS))

# The same check on a copy with one fault of each kind (tests/cases/top_floorplan_bad.tcl)
# and the routing layer set to M6. The target passes only if the check fails on every fault.
CI_TOP_BAD := $(CI_TOP_REPORTS)/bad
TOP_FLOORPLAN_FAULTS := fec0-notch-floor top-routing-layer port-layers sram-orientation scan-chain-3

.PHONY: top-floorplan-bad top-floorplan-bad-run

top-floorplan-bad: top-ci-gp
	$(MAKE) --no-print-directory top-floorplan-bad-run

top-floorplan-bad-run:
	mkdir -p $(CI_TOP_BAD)
	DSK_ODB=$(CI_TOP_GP) DSK_BAD_ODB=$(CI_TOP_BAD)/bad.odb \
		openroad -exit -no_init tests/cases/top_floorplan_bad.tcl
	sed 's/^export MAX_ROUTING_LAYER = M7$$/export MAX_ROUTING_LAYER = M6/' flow/dsk_top/config.mk \
		> $(CI_TOP_BAD)/config.mk
	if DSK_ODB=$(CI_TOP_BAD)/bad.odb DSK_CONFIG=$(CI_TOP_BAD)/config.mk DSK_REPORT=$(CI_TOP_BAD)/check.rpt \
		openroad -exit -no_init -threads 4 scripts/top_floorplan_check.tcl; then \
		echo "top-floorplan-bad: the check passed a faulty database"; exit 1; \
	fi
	for item in $(TOP_FLOORPLAN_FAULTS); do \
		grep -q "^FAIL $$item " $(CI_TOP_BAD)/check.rpt || { echo "top-floorplan-bad: no FAIL on $$item"; exit 1; }; \
	done
	echo "top-floorplan-bad: every fault failed the check"
