# Receive lane-deskew and framer: build, test and sign-off entry points.

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := dsk_part dsk_top

include flow/dsk_part.mk
include flow/dsk_top.mk
include flow/ci.mk
include flow/reports.mk
include flow/tests.mk
include flow/handoff.mk

.PHONY: help ci bench mutants refmodel lock signoff

help:
	@echo "make ci        checks run on every landing (the test command)"
	@echo "make bench     both benches through signoff (lock, design, bench)"
	@echo "make mutants   mutant runs of both benches"
	@echo "make refmodel  self-test of the reference model"
	@echo "make flat-timing  flat timing of the hierarchy (build/reports)"
	@echo "make ir-sum    IR drop of both levels and their sum (build/reports)"
	@echo "make scan-flush-part, make scan-flush-top  shift every scan chain of the routed netlists"
	@echo "make xcheck    four-state run of both levels' RTL: no control output unknown after reset"
	@echo "make signoff   both levels from RTL to GDS, their whole signoff runs, then the project's own checks"
	@echo "make handoff, make gray-bus  hand-off views of both levels (build/handoff); per-lane Gray-bus report (build/reports)"

ci:
	bash scripts/ci.sh

lock:
	signoff lock

bench:
	signoff run signoff/dsk_part.toml --only lock,design,bench --out build/signoff/dsk_part.bench
	signoff run signoff/dsk_top.toml --only lock,design,bench --out build/signoff/dsk_top.bench

mutants:
	signoff run signoff/dsk_part.toml --only mutants --out build/signoff/dsk_part.mutants
	signoff run signoff/dsk_top.toml --only mutants --out build/signoff/dsk_top.mutants

refmodel:
	python3 model/dsk_model.py --self-test

# The top's check 'levels' reads the partition's whole run, so the partition goes first.
# The project's own checks follow both runs; the target fails if any run or check failed.
signoff:
	status=0; \
	$(MAKE) --no-print-directory part-signoff || status=1; \
	$(MAKE) --no-print-directory top-signoff || status=1; \
	bash scripts/signoff_checks.sh || status=1; \
	exit $$status
