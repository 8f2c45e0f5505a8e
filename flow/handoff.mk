# HAND-OFF
# The views that chip integration takes, for both levels, from the signed-off databases and
# the signoff runs' outputs, into build/handoff/<level>/ with a manifest. The target runs no
# flow stage: a missing or changed input fails it, and make signoff comes first.
HANDOFF_DIR := build/handoff

.PHONY: handoff gray-bus

handoff:
	python3 scripts/handoff.py --out $(HANDOFF_DIR)

# GRAY-BUS REPORT
# Every write and read pointer bus of the 16 lane buffers, flat, from the signoff runs'
# netlists and extractions (REPORTS_PART and REPORTS_TOP, as for flat-timing). One sta
# session a corner, then the table of both. GRAY_RUN names the run in every row.
GRAY_DIR := $(REPORTS_DIR)/gray_bus
GRAY_RUN ?= commit $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain), (tree not clean))
GRAY_THREADS ?= 4

gray-bus:
	mkdir -p $(GRAY_DIR)
	for corner in SS FF; do \
		log=$(GRAY_DIR)/gray_bus_$$corner.log; \
		if ! DSK_STEP=measure DSK_LEVEL=dsk_top DSK_CORNER=$$corner DSK_TSV=$(GRAY_DIR)/gray_bus_$$corner.tsv \
			DSK_PART_NETLIST=$(REPORTS_PART)/layout/final.v DSK_PART_SPEF=$(REPORTS_PART)/parasitics/$$corner.spef \
			DSK_PART_SDC=flow/dsk_part/dsk_part.sdc \
			DSK_TOP_NETLIST=$(REPORTS_TOP)/layout/final.v DSK_TOP_SPEF=$(REPORTS_TOP)/parasitics/$$corner.spef \
			DSK_TOP_SDC=flow/dsk_top/dsk_top.sdc \
			sta -no_splash -threads $(GRAY_THREADS) -exit scripts/gray_bus_session.tcl > $$log 2>&1; then \
			echo "gray bus $$corner: FAIL, $$log: $$(tail -n 1 $$log)"; \
			exit 1; \
		fi; \
	done
	DSK_STEP=table DSK_RUN="$(GRAY_RUN)" DSK_DIR=$(GRAY_DIR) tclsh scripts/gray_bus_report.tcl
