SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF ?= signoff
RESULTS = build/flow/$(1)/results/asap7/$(1)/base

.PHONY: test ci lock bench flow-checks early check-floorplan model

# CI
# The benches and the flow run side by side.
test: ci

ci: lock
	$(MAKE) -j2 bench flow-checks

flow-checks: early check-floorplan check-assertions check-assertions-fails check-equivalence check-equivalence-fails

lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run signoff/ore_lanes.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci/ore_lanes
	$(SIGNOFF) run signoff/ore.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci/ore

early: ore_lanes-place ore-synth
	$(SIGNOFF) run signoff/ore_lanes.toml --early $(call RESULTS,ore_lanes)/3_place.odb --out build/signoff/early/ore_lanes
	$(SIGNOFF) run signoff/ore.toml --early $(call RESULTS,ore)/1_2_yosys.v --out build/signoff/early/ore

check-floorplan: ore_lanes-check check-moved-pin

# SIGN-OFF
# Both levels to GDS, then signoff on the partition and the top, side by
# side with the hand-off views and then the project's own checks. Every step runs whatever an earlier one
# gave. An own check that fails is open where signoff/pending lists its key,
# or that of each item it failed.
OWN_CHECKS := isolation power-sim reset-x scan-shift flat-timing targets clock-tree assertions bumps floorplan-final floorplan-final-fails

.PHONY: signoff signoff-levels signoff-checks
signoff: ore_lanes-abstract ore-finish
	$(MAKE) --no-print-directory -j3 handoff signoff-levels signoff-checks

# The figures are compared with runs/signoff.csv. After a change that moves
# them, 'make record' writes them there, to be committed.
RECORD ?=

signoff-levels:
	status=0; \
	$(SIGNOFF) run signoff/ore_lanes.toml $(RECORD) || status=1; \
	$(SIGNOFF) run signoff/ore.toml $(RECORD) || status=1; \
	exit $$status

.PHONY: record
record: ore_lanes-abstract ore-finish
	$(MAKE) --no-print-directory signoff-levels RECORD=--record

# The flat timing check reads the hand-off constraints.
signoff-checks: handoff
	mkdir -p build/checks
	status=0; \
	: > build/checks/summary.txt; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory check-$$check; then \
	    result=PASS; \
	  else \
	    result=FAIL; \
	    keys=$$(sed -n 's/^FAIL \([a-z_]*\).*/\1/p' build/checks/$$check/report.txt 2>/dev/null); \
	    [ -n "$$keys" ] || keys=$$(echo $$check | tr - _); \
	    open=1; \
	    for key in $$keys; do grep -q "^$$key " signoff/pending || open=0; done; \
	    if [ $$open = 1 ]; then result=OPEN; else status=1; fi; \
	  fi; \
	  echo "$$check $$result" | tee -a build/checks/summary.txt; \
	done; \
	exit $$status

include flow/Makefile
include $(wildcard checks/*.mk)
-include protocol/model.mk
