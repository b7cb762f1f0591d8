# CLOCK TREE
# One session for each level, mode and corner, the partition first, since the
# top adds the partition's own insertion delay to the arrival at its pin.
CLOCK_TREE_STAGE ?= 6_final
CLOCK_TREE_CORNERS ?= slow fast
CLOCK_TREE_LEVELS ?= ore_lanes ore
CLOCK_TREE_MODES_ore_lanes ?= func shift
CLOCK_TREE_MODES_ore ?= func func_iso shift
CLOCK_TREE_PARTITION ?= u_lanes
CLOCK_TREE_DIR ?= build/checks/clock-tree
CLOCK_TREE_FAILS_DIR ?= build/checks/clock-tree-fails

# The boundary is compared with the flow's own constraints.
CLOCK_TREE_BOUNDARY_MODES ?= func

# The kit's Liberty files as the platform lists them for each corner, in all
# three threshold voltages.
KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
kit_corner_slow = SS
kit_corner_fast = FF
kit_libs = $(foreach vt,L R SL,$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)VT_$(1)_nldm_220123.lib SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz))

clock_tree_libs_ore_lanes = $(call kit_libs,$(kit_corner_$(1))) $(KIT_LIB_DIR)/fakeram7_64x256.lib
clock_tree_libs_ore = $(call kit_libs,$(kit_corner_$(1))) $(KIT_LIB_DIR)/fakeram_256x128.lib \
  $(call RESULTS,ore_lanes)/ore_lanes_$(1).lib

# The routed levels are read with their extraction, a corner's own where the
# flow wrote one. Earlier stages estimate from placement.
clock_tree_spef = $(if $(filter 6_final,$(CLOCK_TREE_STAGE)),$(firstword \
  $(wildcard $(call RESULTS,$(1))/6_final_$(2).spef) $(call RESULTS,$(1))/6_final.spef))

# session (level.mode.corner), folder, constraints in place of the mode's own
clock_tree_part = $(word $(2),$(subst ., ,$(1)))
clock_tree_run = echo "clock tree: $(1)"; \
  CLOCK_TREE_LEVEL=$(call clock_tree_part,$(1),1) CLOCK_TREE_MODE=$(call clock_tree_part,$(1),2) \
  CLOCK_TREE_CORNER=$(call clock_tree_part,$(1),3) \
  CLOCK_TREE_ODB=$(call RESULTS,$(call clock_tree_part,$(1),1))/$(CLOCK_TREE_STAGE).odb \
  CLOCK_TREE_SDC=$(or $(3),constraints/$(call clock_tree_part,$(1),1).$(call clock_tree_part,$(1),2).sdc) \
  CLOCK_TREE_SPEF="$(call clock_tree_spef,$(call clock_tree_part,$(1),1),$(call clock_tree_part,$(1),3))" \
  CLOCK_TREE_LIBS="$(call clock_tree_libs_$(call clock_tree_part,$(1),1),$(call clock_tree_part,$(1),3))" \
  CLOCK_TREE_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
  CLOCK_TREE_REPORT=$(2)/$(1).txt CLOCK_TREE_LATENCY=$(2)/$(1).latency \
  $(if $(filter ore,$(call clock_tree_part,$(1),1)),CLOCK_TREE_PARTITION=$(CLOCK_TREE_PARTITION) \
    CLOCK_TREE_PARTITION_LIB=$(call RESULTS,ore_lanes)/ore_lanes_$(call clock_tree_part,$(1),3).lib \
    CLOCK_TREE_PARTITION_LATENCY=$(if $(filter $(call clock_tree_part,$(1),2),$(CLOCK_TREE_BOUNDARY_MODES)),$(2)/ore_lanes.$(call clock_tree_part,$(1),2).$(call clock_tree_part,$(1),3).latency)) \
  openroad -no_init -threads 2 -exit checks/clock_tree.tcl > $(2)/$(1).log 2>&1 || { status=1; \
  tail -n 1 $(2)/$(1).txt 2>/dev/null | grep -Eq '^[0-9]+ failures$$' || \
  echo "FAIL clock_tree $(1) stopped before its end, see $(1).log" >> $(2)/$(1).txt; };

clock_tree_sessions = $(foreach corner,$(CLOCK_TREE_CORNERS),$(foreach level,$(CLOCK_TREE_LEVELS),\
  $(foreach mode,$(CLOCK_TREE_MODES_$(level)),$(level).$(mode).$(corner))))

.PHONY: check-clock-tree check-clock-tree-fails

check-clock-tree:
	rm -rf $(CLOCK_TREE_DIR)
	mkdir -p $(CLOCK_TREE_DIR)
	@status=0; \
	$(foreach session,$(clock_tree_sessions),$(call clock_tree_run,$(session),$(CLOCK_TREE_DIR))) \
	cat $(foreach session,$(clock_tree_sessions),$(CLOCK_TREE_DIR)/$(session).txt) > $(CLOCK_TREE_DIR)/report.txt; \
	grep '^FAIL ' $(CLOCK_TREE_DIR)/report.txt; \
	exit $$status

# CHECK OF THE CHECK
# A clock-path slew limit of 5 ps on the partition, which no tree in this kit
# meets, must fail the check.
check-clock-tree-fails:
	rm -rf $(CLOCK_TREE_FAILS_DIR)
	mkdir -p $(CLOCK_TREE_FAILS_DIR)
	@status=0; \
	$(call clock_tree_run,ore_lanes.func.slow,$(CLOCK_TREE_FAILS_DIR),tests/cases/clock_tree_tight_slew.sdc) \
	if [ $$status = 0 ]; then echo "The clock tree check passed a clock slew limit of 5 ps."; exit 1; fi
	grep -q '^FAIL clock_slew clk_core: ' $(CLOCK_TREE_FAILS_DIR)/ore_lanes.func.slow.txt || \
	  { echo "The clock tree check failed, but not on the clock slew limit."; exit 1; }
	echo "The clock tree check rejects a clock slew over its limit."
