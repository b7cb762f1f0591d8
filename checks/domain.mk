FLOW_HOME ?= /opt/orfs/flow

# ISOLATION
ISOLATION_ODB ?= build/flow/ore/results/asap7/ore/base/6_final.odb
ISOLATION_UPF ?= power/ore.upf
ISOLATION_REGION ?= aon_strip
ISOLATION_LIBERTY ?= $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*))
ISOLATION_DIR := build/checks/isolation
ISOLATION_FAILS_DIR := build/checks/isolation-fails

# The report is printed whether the check passes or not, and its exit status
# is kept.
isolation_check = rm -f $(2)/report.txt; \
  ISOLATION_ODB=$(1) ISOLATION_UPF=$(ISOLATION_UPF) ISOLATION_REGION=$(ISOLATION_REGION) \
  ISOLATION_LIBERTY="$(ISOLATION_LIBERTY)" ISOLATION_REPORT=$(2)/report.txt \
  openroad -no_init -exit -threads 2 checks/isolation.tcl > $(2)/openroad.log 2>&1; \
  status=$$?; cat $(2)/report.txt || tail -20 $(2)/openroad.log; [ $$status -eq 0 ]

.PHONY: check-isolation check-isolation-fails

check-isolation:
	mkdir -p $(ISOLATION_DIR)
	$(call isolation_check,$(ISOLATION_ODB),$(ISOLATION_DIR))

# CHECK OF THE CHECK
# One clamp is moved out of the always-on strip and another is bypassed. The
# check must fail and name both.
check-isolation-fails:
	mkdir -p $(ISOLATION_FAILS_DIR)
	GOOD_ODB=$(ISOLATION_ODB) CHECK_ODB=$(ISOLATION_FAILS_DIR)/broken.odb CLAMP_NAMES=$(ISOLATION_FAILS_DIR)/clamps.txt \
	  openroad -no_init -exit -threads 2 tests/cases/isolation_broken.tcl > $(ISOLATION_FAILS_DIR)/broken.log 2>&1
	if ( $(call isolation_check,$(ISOLATION_FAILS_DIR)/broken.odb,$(ISOLATION_FAILS_DIR)) ); then \
	  echo "The isolation check passed a moved and a bypassed clamp."; exit 1; fi
	moved=$$(sed -n 's/^moved //p' $(ISOLATION_FAILS_DIR)/clamps.txt); \
	bypassed=$$(sed -n 's/^bypassed //p' $(ISOLATION_FAILS_DIR)/clamps.txt); \
	report=$(ISOLATION_FAILS_DIR)/report.txt; \
	[ "$$(tail -1 $$report)" = FAIL ] || { echo "The report does not end in FAIL."; exit 1; }; \
	grep -F "FAIL: clamp $$moved at" $$report | grep -q "outside the region" \
	  || { echo "The report does not name the moved clamp $$moved."; exit 1; }; \
	grep -F "the UPF clamp $$bypassed does not clamp this net" $$report | grep -q "^FAIL: " \
	  || { echo "The report does not name the bypassed clamp $$bypassed."; exit 1; }; \
	echo "The isolation check failed on both clamps, as it must."
