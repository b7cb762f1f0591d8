# FLOORPLAN ON THE FINAL DATABASES
# The floorplan check of each level on its final database, with that level's
# settings: the top's keep-out and pin edges, the signal layers, macro
# orientation and scan enables. Utilization is given for information, since
# its limit holds at the floorplan (the top's is measured at the RTL freeze by
# the targets check). CI runs the same check on the placed partition.
FLOORPLAN_STAGE ?= 6_final
FLOORPLAN_TOP_ODB ?= $(call RESULTS,ore)/$(FLOORPLAN_STAGE).odb
FLOORPLAN_PARTITION_ODB ?= $(call RESULTS,ore_lanes)/$(FLOORPLAN_STAGE).odb
FLOORPLAN_DIR ?= build/checks/floorplan-final
FLOORPLAN_FAILS_DIR ?= build/checks/floorplan-final-fails
FLOORPLAN_FAILS_CASES ?= moved_pin keepout_cell keepout_wire keepout_power

# level, database, folder
floorplan_run = echo "floorplan: $(1) $(2)"; \
  ( $(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/check_floorplan.tcl NUM_CORES=1 \
  RUN_LOG_NAME_STEM=floorplan_final CHECK_ODB=$(abspath $(2)) UTILIZATION_INFO=1 \
  $(if $(filter ore,$(1)),PARTITION_ODB=$(abspath $(FLOORPLAN_PARTITION_ODB))) ) > $(3)/$(1).log 2>&1 || status=1; \
  grep -E '^(PASS|FAIL|INFO) ' $(3)/$(1).log >> $(3)/report.txt; \
  grep -Eq '^([0-9]+ failures|floorplan checks passed)$$' $(3)/$(1).log || { status=1; \
  echo "FAIL floorplan_final $(1) stopped before its end, see $(1).log" >> $(3)/report.txt; };

.PHONY: check-floorplan-final check-floorplan-final-fails

check-floorplan-final:
	rm -rf $(FLOORPLAN_DIR)
	mkdir -p $(FLOORPLAN_DIR)
	@status=0; \
	$(call floorplan_run,ore_lanes,$(FLOORPLAN_PARTITION_ODB),$(FLOORPLAN_DIR)) \
	$(call floorplan_run,ore,$(FLOORPLAN_TOP_ODB),$(FLOORPLAN_DIR)) \
	cat $(FLOORPLAN_DIR)/report.txt; \
	exit $$status

# CHECK OF THE CHECK
# The top with obj_tvalid moved to the south edge, with a cell in the
# keep-out, with a net given an M4 wire across the keep-out and an M8 wire
# beside it, and with an M3 ground stripe across the keep-out: each must
# fail, on the pin, the cell or the net.
check-floorplan-final-fails:
	rm -rf $(FLOORPLAN_FAILS_DIR)
	@for case in $(FLOORPLAN_FAILS_CASES); do \
	  mkdir -p $(FLOORPLAN_FAILS_DIR)/$$case; \
	  GOOD_ODB=$(FLOORPLAN_TOP_ODB) CHECK_ODB=$(FLOORPLAN_FAILS_DIR)/$$case/ore.odb \
	    CASE_NOTE=$(FLOORPLAN_FAILS_DIR)/$$case/case.txt \
	    openroad -no_init -threads 1 -exit tests/cases/floorplan_top_$$case.tcl \
	    > $(FLOORPLAN_FAILS_DIR)/$$case/case.log 2>&1 || \
	    { echo "The $$case case could not be written, see $(FLOORPLAN_FAILS_DIR)/$$case/case.log."; exit 1; }; \
	  status=0; \
	  $(call floorplan_run,ore,$(FLOORPLAN_FAILS_DIR)/$$case/ore.odb,$(FLOORPLAN_FAILS_DIR)/$$case) \
	  if [ $$status = 0 ]; then echo "The floorplan check passed the $$case case."; exit 1; fi; \
	done
	grep -q '^FAIL pin_edge ore: obj_tvalid is on SOUTH, not EAST$$' $(FLOORPLAN_FAILS_DIR)/moved_pin/report.txt || \
	  { echo "The floorplan check failed, but not on the moved obj_tvalid."; exit 1; }
	cell=$$(sed -n 's/^cell //p' $(FLOORPLAN_FAILS_DIR)/keepout_cell/case.txt); \
	grep -qF "FAIL keepout ore: cell $$cell (" $(FLOORPLAN_FAILS_DIR)/keepout_cell/report.txt || \
	  { echo "The floorplan check failed, but not on the cell $$cell in the keep-out."; exit 1; }
	net=$$(sed -n 's/^net //p' $(FLOORPLAN_FAILS_DIR)/keepout_wire/case.txt); \
	grep -qF "FAIL keepout ore: $$net has an M4 wire in the keep-out" $(FLOORPLAN_FAILS_DIR)/keepout_wire/report.txt || \
	  { echo "The floorplan check failed, but not on the M4 wire of $$net in the keep-out."; exit 1; }; \
	grep -qF "FAIL signal_layer ore: $$net has a wire on M8" $(FLOORPLAN_FAILS_DIR)/keepout_wire/report.txt || \
	  { echo "The floorplan check failed, but not on the M8 wire of $$net."; exit 1; }
	net=$$(sed -n 's/^net //p' $(FLOORPLAN_FAILS_DIR)/keepout_power/case.txt); \
	grep -qF "FAIL keepout ore: $$net has a special M3 wire in the keep-out" $(FLOORPLAN_FAILS_DIR)/keepout_power/report.txt || \
	  { echo "The floorplan check failed, but not on the M3 stripe of $$net in the keep-out."; exit 1; }
	echo "The floorplan check rejects the moved pin, and the cell, the wires and the stripe in the keep-out, as it must."
