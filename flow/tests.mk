# SCAN FLUSH
# A shift simulation through every chain of the routed netlists. The top runs on the routed
# partition netlist in each of its four instances.
SCAN_PART_NETLIST ?= $(DSK_PART_RESULTS)/6_final.v
SCAN_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
SCAN_FLUSH := python3 scripts/scan_flush.py --timeout 1200

.PHONY: scan-flush-part scan-flush-top xcheck

scan-flush-part:
	$(SCAN_FLUSH) --top dsk_part --netlist $(SCAN_PART_NETLIST) --folder build/scan_flush/dsk_part

scan-flush-top:
	$(SCAN_FLUSH) --top dsk_top --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_PART_NETLIST) \
		--folder build/scan_flush/dsk_top

# FOUR-STATE CHECK
# Both levels run, and the target fails afterwards if either failed.
xcheck:
	status=0; \
	for level in dsk_part dsk_top; do \
		bash scripts/xcheck.sh $$level || status=1; \
	done; \
	exit $$status

# ECO WIRES
# The top's routed database before the ECO stage against the final one: every net keeps its
# wires. The database before the stage is written to DEF here; the final DEF is the flow's.
ECO_WIRES_DIR := build/reports/eco_wires
ECO_WIRES_CASES := tests/cases/eco_wires

.PHONY: eco-wires eco-wires-cases

eco-wires:
	mkdir -p $(ECO_WIRES_DIR)
	DSK_ODB=$(TOP_RESULTS)/5_2_route.odb DSK_DEF=$(ECO_WIRES_DIR)/5_2_route.def \
		openroad -exit -no_init scripts/write_def.tcl
	python3 scripts/eco_wires.py --before $(ECO_WIRES_DIR)/5_2_route.def \
		--after $(TOP_RESULTS)/6_final.def --report build/reports/eco_wires.rpt

# The same comparison on small DEF files: the same file passes, and a moved wire, a lost
# net, an unrouted first file and a truncated file each fail.
eco-wires-cases:
	mkdir -p $(ECO_WIRES_DIR)
	python3 scripts/eco_wires.py --before $(ECO_WIRES_CASES)_before.def \
		--after $(ECO_WIRES_CASES)_before.def --report $(ECO_WIRES_DIR)/case_same.rpt
	for case in moved lost_net truncated; do \
		if python3 scripts/eco_wires.py --before $(ECO_WIRES_CASES)_before.def \
			--after $(ECO_WIRES_CASES)_$$case.def --report $(ECO_WIRES_DIR)/case_$$case.rpt; then \
			echo "eco-wires-cases: $$case passed"; exit 1; \
		fi; \
	done
	if python3 scripts/eco_wires.py --before $(ECO_WIRES_CASES)_unrouted.def \
		--after $(ECO_WIRES_CASES)_unrouted.def --report $(ECO_WIRES_DIR)/case_unrouted.rpt; then \
		echo "eco-wires-cases: unrouted passed"; exit 1; \
	fi
	echo "eco-wires-cases: every faulty case failed"

# VIEW CHECKS
# view_checks::rewrite_text on a small view: the good case rewrites every setup and hold
# value, and a mismatch, a table, an unmeasured arc, a view in ns, an unreadable value, a
# view with no check arc and a truncated view each stop it.
.PHONY: view-checks-cases

view-checks-cases:
	tclsh tests/view_checks_cases.tcl
