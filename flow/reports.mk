# REPORTS ACROSS THE LEVELS
# Flat timing of the whole hierarchy and the sum of both levels' IR drop, read from the
# signoff run folders of the partition and the top.
REPORTS_DIR := build/reports
REPORTS_PART ?= build/signoff/dsk_part
REPORTS_TOP ?= build/signoff/dsk_top

# FLAT TIMING
# One sta session for each corner and mode, as signoff times one corner a session. sta reads
# both netlists and links the partition as a netlist, which openroad would need LEF for.
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift
FLAT_TOP_NETLIST ?= $(REPORTS_TOP)/layout/final.v

# A placed top has no SPEF. To time one, give its netlist and
# FLAT_TOP_WITHOUT_SPEF=1; the report then says so in its first line.
FLAT_TOP_WITHOUT_SPEF ?=
flat_top_parasitics = $(if $(FLAT_TOP_WITHOUT_SPEF),DSK_TOP_WITHOUT_SPEF=1,DSK_TOP_SPEF=$(REPORTS_TOP)/parasitics/$(1).spef)

# The top's constraints of a mode, as sign-off reads them: shift adds shift.sdc.
flat_top_sdc = flow/dsk_top/dsk_top.sdc$$(if [ $(1) = shift ]; then echo " flow/dsk_top/shift.sdc"; fi)

.PHONY: flat-timing ir-sum

# Every session runs, and the target fails afterwards if any failed.
flat-timing:
	mkdir -p $(REPORTS_DIR)
	status=0; \
	for corner in $(FLAT_CORNERS); do \
		for mode in $(FLAT_MODES); do \
			name=$(REPORTS_DIR)/flat_timing_$${mode}_$${corner}; \
			if DSK_CORNER=$$corner SIGNOFF_MODE=$$mode DSK_REPORT=$$name.rpt \
				DSK_PART_NETLIST=$(REPORTS_PART)/layout/final.v \
				DSK_PART_SPEF=$(REPORTS_PART)/parasitics/$$corner.spef \
				DSK_TOP_NETLIST=$(FLAT_TOP_NETLIST) $(call flat_top_parasitics,$$corner) \
				DSK_TOP_SDC="$(call flat_top_sdc,$$mode)" DSK_PART_SDC=flow/dsk_part/dsk_part.sdc \
				sta -no_splash -exit scripts/flat_timing.tcl > $$name.log 2>&1; then \
				echo "flat timing $$mode $$corner: PASS, $$name.rpt"; \
			else \
				echo "flat timing $$mode $$corner: FAIL, $$name.log: $$(tail -n 1 $$name.log)"; \
				status=1; \
			fi; \
		done; \
	done; \
	exit $$status

# IR DROP
ir-sum:
	python3 scripts/ir_sum.py --partition $(REPORTS_PART)/report.json --top $(REPORTS_TOP)/report.json \
		--report $(REPORTS_DIR)/ir_sum.rpt

# HOLD GAP
# The flow's hold figure after global routing against sign-off's extraction at FF, over the
# endpoints within 30 ps. It fails when a gap exceeds the level's repair margin, the last
# HOLD_SLACK_MARGIN of its config.mk. It runs in the flow's environment.
HOLD_GAP_WINDOW := 30
hold_margin = $(shell sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' $(1) | tail -n 1)

# $(1): the level's ORFS command, $(2): its config.mk, $(3): its signoff folder, $(4): report name
define hold_gap
mkdir -p $(abspath $(REPORTS_DIR))
DSK_HOLD_ODB=5_1_grt.odb DSK_HOLD_SDC=5_1_grt.sdc DSK_HOLD_SPEF=$(abspath $(3))/parasitics/FF.spef \
	DSK_HOLD_WINDOW=$(HOLD_GAP_WINDOW) DSK_HOLD_MARGIN=$(call hold_margin,$(2)) \
	DSK_REPORT=$(abspath $(REPORTS_DIR))/$(4) \
	$(1) NUM_CORES=4 RUN_SCRIPT=$(CURDIR)/scripts/hold_gap.tcl RUN_LOG_NAME_STEM=hold_gap run
endef

.PHONY: hold-gap

hold-gap:
	$(call hold_gap,$(DSK_PART_ORFS),$(DSK_PART_CONFIG),$(REPORTS_PART),hold_gap_dsk_part.rpt)
	$(call hold_gap,$(TOP_ORFS),$(TOP_CONFIG),$(REPORTS_TOP),hold_gap_dsk_top.rpt)

# TOP CELLS BY UNIT
# The top synthesized again with every unit kept as its own module, so that each cell keeps
# its unit's name. The flow's own synthesis flattens all but the instance buffers, and
# Yosys's combinational cells then carry no unit name. The kept boundaries stop some
# optimisation across units: the total differs a little from the flow's synthesis.
TOP_UNITS_WORK := $(CURDIR)/build/top_units
TOP_UNIT_MODULES := dsk_inst_buffer dsk_frame_lock dsk_align_ctrl dsk_oh_capture dsk_reg_port \
	dsk_reg_file dsk_clock_mux dsk_reset_sync

.PHONY: top-units

top-units: $(TOP_PART_VIEWS_STAGE)
	rm -rf $(TOP_UNITS_WORK)
	$(TOP_ORFS) WORK_HOME=$(TOP_UNITS_WORK) SYNTH_KEEP_MODULES='$(TOP_UNIT_MODULES)' \
		do-yosys-canonicalize do-yosys do-1_synth
	DSK_ODB=$(TOP_UNITS_WORK)/results/asap7/dsk_top/base/1_synth.odb DSK_REPORT=$(REPORTS_DIR)/top_units.rpt \
		openroad -exit -no_init scripts/top_units.tcl

# README PICTURES
# Both levels' routed layouts, drawn headless and reduced to 256 colours so that the committed
# pictures stay small. The top leaves out M1, M2, M8 and M9, which hide the cells and the L.
PICTURES_DIR := $(REPORTS_DIR)/pictures

.PHONY: pictures

pictures:
	mkdir -p $(PICTURES_DIR)
	DSK_ODB=$(DSK_PART_RESULTS)/6_final.odb DSK_IMAGE=$(PICTURES_DIR)/dsk_part_full.png DSK_WIRES=1 \
		DSK_RESOLUTION=0.16 QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_picture.tcl
	magick $(PICTURES_DIR)/dsk_part_full.png -resize 400x -colors 256 PNG8:$(PICTURES_DIR)/dsk_part.png
	DSK_ODB=$(TOP_RESULTS)/6_final.odb DSK_IMAGE=$(PICTURES_DIR)/dsk_top_full.png DSK_WIRES=1 \
		DSK_HIDE="M1 M2 M8 M9" DSK_RESOLUTION=0.45 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init scripts/layout_picture.tcl
	magick $(PICTURES_DIR)/dsk_top_full.png -resize 400x -colors 256 PNG8:$(PICTURES_DIR)/dsk_top.png
