PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR := $(PROJECT_DIR)/build/flow

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The flow's make runs serially: under a parallel make its goals would run side
# by side and read each other's results before they are written.
orfs = cd $(PROJECT_DIR) && $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD_DIR)/$(1) \
  DONT_USE_CELLS="$(DONT_USE)"

results = $(BUILD_DIR)/$(1)/results/asap7/$(1)/base

project_files = $(patsubst $(PROJECT_DIR)/%,%,$(sort $(wildcard $(addprefix $(PROJECT_DIR)/,$(1)))))

.PHONY: all FORCE
all: ore-place

# INPUTS BY STAGE
LANES_RTL := $(addprefix rtl/,ore_pkg.sv ore_lanes.sv ore_lane.sv ore_arbiter.sv ore_clock_gate.sv \
  ore_reset_sync.sv ore_sram_64x256.sv)
SYNTH_INPUTS_ore_lanes := $(call project_files,flow/ore_lanes/config.mk $(LANES_RTL) constraints/ore_lanes.*.sdc)
FLOORPLAN_INPUTS_ore_lanes := $(call project_files,flow/scripts/floorplan_ore_lanes.tcl \
  flow/scripts/pdn_ore_lanes.tcl flow/scripts/scan_swap.tcl)
PLACE_INPUTS_ore_lanes := $(call project_files,flow/ore_lanes/config.mk flow/scripts/scan_stitch.tcl \
  flow/scripts/scan_order.tcl flow/scripts/place_fanout.tcl)
CTS_INPUTS_ore_lanes := $(call project_files,flow/ore_lanes/config.mk flow/scripts/cts_prepare.tcl flow/scripts/post_cts.tcl \
  flow/scripts/scan_restitch.tcl flow/scripts/scan_order.tcl \
  flow/scripts/small_gates.tcl flow/scripts/regs_chain.tcl flow/scripts/scan_hops.tcl flow/scripts/hold_trim.tcl \
  flow/ore_lanes/flow.sdc)
ROUTE_INPUTS_ore_lanes := $(call project_files,flow/ore_lanes/config.mk flow/scripts/evict_cells.tcl \
  flow/scripts/global_route_ore_lanes.tcl flow/scripts/constant_nets.tcl flow/scripts/grt_hold.tcl \
  flow/scripts/scan_hops.tcl flow/scripts/hold_paths.tcl flow/scripts/hold_trim.tcl)

SYNTH_INPUTS_ore := $(call project_files,flow/ore/config.mk rtl/*.sv constraints/ore.*.sdc)
FLOORPLAN_INPUTS_ore := $(call project_files,flow/scripts/floorplan_ore.tcl \
  flow/scripts/pdn_ore.tcl flow/scripts/pdn_pins.tcl flow/scripts/scan_swap.tcl)
PLACE_INPUTS_ore := $(call project_files,flow/scripts/strip_buffers.tcl flow/scripts/channel_buffers.tcl \
  flow/scripts/scan_stitch.tcl flow/scripts/scan_order.tcl flow/scripts/port_buffers.tcl \
  flow/scripts/place_fanout.tcl)
CTS_INPUTS_ore := $(call project_files,flow/ore/config.mk flow/scripts/evict_cells.tcl flow/scripts/strip_group.tcl \
  flow/scripts/cts_prepare.tcl flow/scripts/post_cts.tcl flow/scripts/channel_buffers.tcl \
  flow/scripts/cts_prepare_ore.tcl flow/scripts/post_cts_ore.tcl flow/scripts/strip_clock.tcl \
  flow/scripts/clock_gate_balance.tcl flow/scripts/scan_restitch.tcl \
  flow/scripts/scan_order.tcl flow/scripts/small_gates.tcl flow/scripts/scan_hops.tcl flow/scripts/hold_trim.tcl \
  flow/ore/flow.sdc)
ROUTE_INPUTS_ore := $(call project_files,flow/ore/config.mk flow/scripts/global_route_ore.tcl \
  flow/scripts/route_around.tcl flow/scripts/evict_cells.tcl flow/scripts/strip_group.tcl \
  flow/scripts/repair_ore.tcl flow/scripts/constant_nets.tcl flow/scripts/route_markers.tcl \
  flow/scripts/grt_hold.tcl flow/scripts/scan_hops.tcl flow/scripts/hold_paths.tcl flow/scripts/hold_trim.tcl)

# The top's global route takes its own layer adjustments, and no nets are
# ranked by slack in any of its routes (global_route_ore.tcl). Repair after it
# keeps margins for the extracted wires, as the partition's does, and its
# repeaters are moved off the partition and the keep-out before each
# legalization. Antenna repair is left out: the kit has no antenna rules.
# Hold is repaired once more after the scan inputs and the hold paths on
# shared nets get their own buffers, with 20 ps of setup kept, and slew,
# load, setup and hold once more after that (grt_hold.tcl, scan_hops.tcl,
# hold_paths.tcl).
# Slew keeps 30%: in trial L6 a BUFx16f repeater driving 15 loads on
# u_merge/net10043 read 331 ps at the typical and fast corners (limit 320).
GRT_VARS_ore := PRE_GLOBAL_ROUTE_TCL=$(PROJECT_DIR)/flow/scripts/global_route_ore.tcl \
  GLOBAL_ROUTE_ARGS="-congestion_iterations 15 -congestion_report_iter_step 5 -critical_nets_percentage 0 \
  -allow_congestion -verbose" \
  SKIP_ANTENNA_REPAIR=1 SLEW_MARGIN=30 CAP_MARGIN=20 SETUP_SLACK_MARGIN=20 \
  POST_GLOBAL_ROUTE_TCL=$(PROJECT_DIR)/flow/scripts/grt_hold.tcl GRT_HOLD_SETUP_MARGIN=20

# Its detailed routing stops after 15 passes. The signal nets of the markers
# left then are routed again in one more run of the router, which takes
# the whole design again (route_markers.tcl), and what is left is reported.
# It runs alone after the partition is done, so it takes 14 threads.
DRT_VARS_ore := DETAILED_ROUTE_END_ITERATION=15 NUM_CORES=14 \
  POST_DETAIL_ROUTE_TCL=$(PROJECT_DIR)/flow/scripts/route_markers.tcl ROUTE_MARKER_ROUNDS=1

# The hold trim (hold_trim.tcl) runs only in the step after the tree. At
# global route, the estimate after a trim stopped the partition's stage with
# EST-0104 (inconsistent parasitics state) in three trials of this release:
# with the buffers removed in the database and by the timer's netlist edits,
# after an incremental route around the trim and after a full route.
# The partition's first routed pass missed the slew limit on 68 pins and setup
# by 49 ps at sign-off, against clean estimates at global route, so repair
# after global route keeps a margin for the extracted wires.
# Its routes take 15% off M2 to M7 and rank no nets by slack
# (global_route_ore_lanes.tcl).
# The routed partition of this release's second trial missed the slew limit
# at one SRAM write-data driver (335 ps against 320, a 95 um wire from an
# AO221x1 that no swap can drive harder), so slew keeps 30% there; and hold
# is repaired once more with 10 ps of setup kept (grt_hold.tcl). Load keeps
# 30% too: in trial L6 an AOI21x1 driving SRAM write_data[437] read
# 23.54 fF against its limit of 23.04.
GRT_VARS_ore_lanes := SLEW_MARGIN=30 CAP_MARGIN=30 SETUP_SLACK_MARGIN=40 \
  GLOBAL_ROUTE_ARGS="-congestion_iterations 30 -congestion_report_iter_step 5 -critical_nets_percentage 0 -verbose" \
  PRE_GLOBAL_ROUTE_TCL=$(PROJECT_DIR)/flow/scripts/global_route_ore_lanes.tcl \
  POST_GLOBAL_ROUTE_TCL=$(PROJECT_DIR)/flow/scripts/grt_hold.tcl GRT_HOLD_SETUP_MARGIN=10

# The partition's detailed route runs alone, so it takes 14 threads.
DRT_VARS_ore_lanes := NUM_CORES=14

# Registers more than CLOCK_SINK_REACH um from their leaf buffer move to a
# nearer leaf of the same clock gate (post_cts.tcl). In the partition the
# reach is 18 um: at 25 um, lane 1's residue[142] stayed 20.0 um from its leaf
# buffer south-west of an SRAM corner, and its routed leaf wire went over the
# SRAM (92.9 ps of clock slew), where a leaf buffer of the same gate and depth
# stood 17.4 um away in the channel. At the top, a clock gate whose registers
# arrive more than 30 ps before those of the median gate gets a delay buffer
# (clock_gate_balance.tcl), and the strip's clock feed runs through a
# repeater every 80 um round the partition (strip_clock.tcl).
# In the partition, the builder's delay buffers ahead of the ungated
# registers' tree are taken out while that brings those registers' mean
# arrival nearer the gated registers' (regs_chain.tcl).
CTS_VARS_ore_lanes := CLOCK_SINK_REACH=18 SMALL_GATE_SINKS=24 REGS_CHAIN_BALANCE=1 SRAM_CLOCK_FEED=1 \
  CLOCK_GATE_MASTER=ICGx3_ASAP7_75t_R
# The top's leaf buffers move to the median of their registers, and a leaf
# over 40 um (half perimeter) is split (post_cts_ore.tcl).
CTS_VARS_ore := CLOCK_SINK_REACH=25 CLOCK_GATE_EARLY=30 STRIP_FEED_PITCH=80 SMALL_GATE_SINKS=24 \
  CLOCK_LEAF_SPAN=40 ORE_SDC=$(PROJECT_DIR)/flow/ore/flow.sdc

# The post-route ECO swaps threshold voltages to 5 ps of setup slack, and
# drives the nets of pins over 300 ps of slew (the limit is 320) harder. Hold
# misses are mended to 2 ps by slower cells that keep 30 ps of setup. The
# top keeps 20 ps of setup, because flat timing of both final netlists read
# 11.6 ps less than the flow's timing with the partition's views on its worst
# path (pd_tid[3] to u_dispatch/entry_beats[16]).
ECO_VARS := ECO_SLEW_LIMIT=300 ECO_HOLD_MARGIN=2 ECO_HOLD_SETUP_ROOM=30
# The partition keeps 15 ps: its sign-off times the clock port through the
# specification's driver, and on this release's third trial that read the
# lane input lane_data[18] to west_data[18] at -1.1 ps where the flow's
# constraints read +9.3 ps.
ECO_VARS_ore_lanes := $(ECO_VARS) ECO_SETUP_MARGIN=15
ECO_VARS_ore := $(ECO_VARS) ECO_SETUP_MARGIN=20 ORE_SDC=$(PROJECT_DIR)/flow/ore/flow.sdc

# STAGES
# A stage reruns when the hash of its inputs changes, whatever their dates.
# The route stage's hash also covers its settings in this file, with the
# checkout's path taken out, so that a clone elsewhere reuses the results.
define hash_rule
$(BUILD_DIR)/$(1)/$(2).hash: FORCE
	@mkdir -p $$(@D)
	@cd $(PROJECT_DIR) && (sha256sum $(3); $(if $(strip $(4)),echo '$(strip $(subst $(PROJECT_DIR)/,,$(4)))')) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define level_rules
$(call hash_rule,$(1),synth,$(SYNTH_INPUTS_$(1)))
$(call hash_rule,$(1),floorplan,$(FLOORPLAN_INPUTS_$(1)))
$(call hash_rule,$(1),place,$(PLACE_INPUTS_$(1)))
$(call hash_rule,$(1),cts,$(CTS_INPUTS_$(1)),$(CTS_VARS_$(1)))
$(call hash_rule,$(1),route,$(ROUTE_INPUTS_$(1)),$(GRT_VARS_$(1)) $(DRT_VARS_$(1)))
$(call hash_rule,$(1),eco,flow/scripts/eco.tcl flow/scripts/eco_apply.tcl,$(ECO_VARS_$(1)))

$(BUILD_DIR)/$(1)/synth.done: $(BUILD_DIR)/$(1)/synth.hash $(2)
	$$(call orfs,$(1)) clean_synth
	$$(call orfs,$(1)) synth
	cp $$< $$@

$(BUILD_DIR)/$(1)/floorplan.done: $(BUILD_DIR)/$(1)/floorplan.hash $(BUILD_DIR)/$(1)/synth.done
	$$(call orfs,$(1)) do-floorplan
	cp $$< $$@

$(BUILD_DIR)/$(1)/place.done: $(BUILD_DIR)/$(1)/place.hash $(BUILD_DIR)/$(1)/floorplan.done
	$$(call orfs,$(1)) do-place
	cp $$< $$@

$(BUILD_DIR)/$(1)/cts.done: $(BUILD_DIR)/$(1)/cts.hash $(BUILD_DIR)/$(1)/place.done $(3)
	$$(call orfs,$(1)) do-cts $(CTS_VARS_$(1))
	cp $$< $$@

$(BUILD_DIR)/$(1)/grt.done: $(BUILD_DIR)/$(1)/route.hash $(BUILD_DIR)/$(1)/cts.done
	$$(call orfs,$(1)) do-grt $(GRT_VARS_$(1))
	cp $$< $$@

# One goal a call: under make -j the flow's make would run them side by side,
# and fill would take the previous run's routed database.
$(BUILD_DIR)/$(1)/route.done: $(BUILD_DIR)/$(1)/grt.done
	$$(call orfs,$(1)) do-5_2_route $(DRT_VARS_$(1))
	$$(call orfs,$(1)) do-5_3_fillcell
	$$(call orfs,$(1)) do-5_route do-5_route.sdc
	cp $$< $$@

# Setup and slew misses left after routing are repaired on the routed
# database: the swaps are chosen on its extraction in one session and made
# in another, which keeps the router's patches.
$(BUILD_DIR)/$(1)/eco.done: $(BUILD_DIR)/$(1)/eco.hash $(BUILD_DIR)/$(1)/route.done
	$$(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco.tcl $(ECO_VARS_$(1))
	$$(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_apply.tcl
	cp $$< $$@

$(BUILD_DIR)/$(1)/finish.done: $(BUILD_DIR)/$(1)/eco.done $(4)
	$$(call orfs,$(1)) do-finish $(FINISH_VARS_$(1))
	$$(call orfs,$(1)) do-gds
	cp $$< $$@

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-check $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-finish
$(1)-synth: $(BUILD_DIR)/$(1)/synth.done
$(1)-floorplan: $(BUILD_DIR)/$(1)/floorplan.done
$(1)-place: $(BUILD_DIR)/$(1)/place.done
$(1)-cts: $(BUILD_DIR)/$(1)/cts.done
$(1)-grt: $(BUILD_DIR)/$(1)/grt.done
$(1)-route: $(BUILD_DIR)/$(1)/route.done
$(1)-eco: $(BUILD_DIR)/$(1)/eco.done
$(1)-finish: $(BUILD_DIR)/$(1)/finish.done

$(1)-check: $(BUILD_DIR)/$(1)/place.done
	$$(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/check_floorplan.tcl \
	  CHECK_ODB=$$(call results,$(1))/3_place.odb
endef

# The top's final step renames the nets of its channel repeaters apart from
# the repeaters themselves before the netlist is written.
FINISH_INPUTS_ore := $(call project_files,flow/scripts/final_names.tcl)
FINISH_VARS_ore := PRE_FINAL_REPORT_TCL=$(PROJECT_DIR)/flow/scripts/final_names.tcl
$(eval $(call hash_rule,ore,finish,$(FINISH_INPUTS_ore),$(FINISH_VARS_ore)))
$(BUILD_DIR)/ore/finish.done: $(BUILD_DIR)/ore/finish.hash

# The top is synthesized and placed against the placed partition's views and
# builds its clock tree against the routed partition's.
$(eval $(call level_rules,ore_lanes,,,))
$(eval $(call level_rules,ore,$(BUILD_DIR)/ore_lanes/abstract_place.done,$(BUILD_DIR)/ore_lanes/abstract.done,$(BUILD_DIR)/ore_lanes/finish.done))

# PARTITION VIEWS
# One corner a session, or the fast view takes the slow clock to output.
define partition_views
	$(call orfs,ore_lanes) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/abstract.tcl ABSTRACT_SOURCE=$(1) ABSTRACT_CORNER=slow ABSTRACT_PIN_SEGMENT=20
	$(call orfs,ore_lanes) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/abstract.tcl ABSTRACT_SOURCE=$(1) ABSTRACT_CORNER=fast ABSTRACT_PIN_SEGMENT=20
	$(call orfs,ore_lanes) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/abstract.tcl ABSTRACT_SOURCE=$(1) ABSTRACT_CORNER=typical ABSTRACT_PIN_SEGMENT=20
endef

# The views follow the script's content, not its date: a fresh checkout
# would otherwise write the placed views again and synthesize the top again.
$(eval $(call hash_rule,ore_lanes,abstract,flow/scripts/abstract.tcl))

$(BUILD_DIR)/ore_lanes/abstract_place.done: $(BUILD_DIR)/ore_lanes/place.done $(BUILD_DIR)/ore_lanes/abstract.hash
	$(call partition_views,3_place)
	cp $< $@

# Both write the same files, so the routed views come after the placed ones:
# a rerun of the placed views makes the routed ones stale.
$(BUILD_DIR)/ore_lanes/abstract.done: $(BUILD_DIR)/ore_lanes/finish.done $(BUILD_DIR)/ore_lanes/abstract.hash \
  $(BUILD_DIR)/ore_lanes/abstract_place.done
	$(call partition_views,6_final)
	cp $< $@

.PHONY: ore_lanes-abstract
ore_lanes-abstract: $(BUILD_DIR)/ore_lanes/abstract.done

# CHECK OF THE CHECK
# The floorplan check must reject the placed partition with one pin moved off
# its side, on that pin.
.PHONY: check-moved-pin
check-moved-pin: $(BUILD_DIR)/ore_lanes/place.done
	cd $(PROJECT_DIR) && GOOD_ODB=$(call results,ore_lanes)/3_place.odb CHECK_ODB=$(BUILD_DIR)/ore_lanes/moved_pin.odb \
	  openroad -no_init -exit tests/cases/floorplan_moved_pin.tcl
	if $(call orfs,ore_lanes) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/check_floorplan.tcl \
	  CHECK_ODB=$(BUILD_DIR)/ore_lanes/moved_pin.odb > $(BUILD_DIR)/ore_lanes/moved_pin.log 2>&1; then \
	  echo "The floorplan check passed a moved pin."; exit 1; fi
	grep -F 'FAIL pin_edge ore_lanes: lane_data[0] is on NORTH, not WEST' $(BUILD_DIR)/ore_lanes/moved_pin.log || \
	  { echo "The floorplan check failed, but not on the moved pin."; exit 1; }

# LAYOUT PICTURES
.PHONY: pictures
pictures: $(PROJECT_DIR)/runs/ore_lanes_place.png $(PROJECT_DIR)/runs/ore_place.png

$(PROJECT_DIR)/runs/%_place.png: $(BUILD_DIR)/%/place.done $(PROJECT_DIR)/flow/scripts/picture.tcl \
  $(PROJECT_DIR)/flow/scripts/layout_picture.tcl
	cd $(PROJECT_DIR) && QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(call results,$*)/3_place.odb PICTURE_FILE=$@ \
	  PICTURE_WIDTH=$(if $(filter ore,$*),1600,700) openroad -no_init -exit flow/scripts/picture.tcl

# HAND-OFF VIEWS
# GDS, LEF, pin order, netlist, SPEF and the UPF of the routed top, the
# partition's netlist and SPEF (the top's netlist names it as a module), the
# constraints of every mode at every corner (the port budgets' reference
# register is chosen at each corner, in the top's own session), and for each
# functional mode at every corner a Liberty view and its early view (the
# earliest clock to output), both from the final netlists of both levels. A
# first session a corner keeps the data inputs' transitions for the views.
HANDOFF_DIR := $(PROJECT_DIR)/build/handoff
HANDOFF_LIBERTY_MODES := func func_iso
HANDOFF_SDC_MODES := func func_iso shift
HANDOFF_CORNERS := slow typical fast

.PHONY: handoff
handoff: $(HANDOFF_DIR)/handoff.done

$(HANDOFF_DIR)/handoff.done: $(BUILD_DIR)/ore/finish.done $(BUILD_DIR)/ore_lanes/finish.done \
  $(PROJECT_DIR)/flow/scripts/handoff_views.tcl $(PROJECT_DIR)/flow/scripts/handoff_liberty.tcl \
  $(PROJECT_DIR)/flow/scripts/handoff_layout.tcl $(wildcard $(PROJECT_DIR)/power/*.upf)
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	$(call orfs,ore) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/handoff_layout.tcl HANDOFF_DIR=$(HANDOFF_DIR)
	$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call orfs,ore) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/handoff_views.tcl \
	  HANDOFF_DIR=$(HANDOFF_DIR) VIEW_MODE=$(mode) VIEW_CORNER=$(corner) PROJECT_DIR=$(PROJECT_DIR) &&)) true
	cp $(call results,ore)/6_final.gds $(call results,ore)/6_final.v $(call results,ore)/6_final.spef $(HANDOFF_DIR)/
	cp $(call results,ore_lanes)/6_final.v $(HANDOFF_DIR)/ore_lanes.v
	cp $(call results,ore_lanes)/6_final.spef $(HANDOFF_DIR)/ore_lanes.spef
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach step,transitions $(HANDOFF_LIBERTY_MODES),\
	  VIEW_STEP=$(if $(filter transitions,$(step)),transitions,views) \
	  VIEW_MODE=$(if $(filter transitions,$(step)),func,$(step)) VIEW_CORNER=$(corner) HANDOFF_DIR=$(HANDOFF_DIR) \
	  VIEW_SLEW_FILE=$(BUILD_DIR)/ore/handoff_transitions_$(corner).sdc VIEW_CELL_LIBERTY="$(FLAT_LIBERTY_$(corner))" \
	  sta -no_init -no_splash -threads 4 -exit $(PROJECT_DIR)/flow/scripts/handoff_liberty.tcl \
	  > $(BUILD_DIR)/ore/handoff_liberty_$(step)_$(corner).log 2>&1 \
	  && grep -h '^TRANSITIONS\|^VIEWS\|^Kept' $(BUILD_DIR)/ore/handoff_liberty_$(step)_$(corner).log &&)) true
	cp $(PROJECT_DIR)/power/ore.upf $(PROJECT_DIR)/power/ore_lanes.upf $(HANDOFF_DIR)/
	touch $@

.PHONY: pictures-final
pictures-final: $(PROJECT_DIR)/runs/ore_lanes_final.png $(PROJECT_DIR)/runs/ore_final.png

$(PROJECT_DIR)/runs/%_final.png: $(BUILD_DIR)/%/finish.done $(PROJECT_DIR)/flow/scripts/picture.tcl \
  $(PROJECT_DIR)/flow/scripts/layout_picture.tcl
	cd $(PROJECT_DIR) && QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(call results,$*)/6_final.odb PICTURE_FILE=$@ \
	  PICTURE_WIDTH=$(if $(filter ore,$*),1600,700) openroad -no_init -exit flow/scripts/picture.tcl

# HAND-OFF COMPARISON
# The Liberty views of func against the final netlists that they model, at the
# slow and fast corners: one session for the netlists and one for the view
# alone in a wrapper at each corner, then the table. A session that fails
# leaves no figures, and the table fails on it.
COMPARE_DIR ?= $(HANDOFF_DIR)
COMPARE_LIBERTY_DIR ?= $(HANDOFF_DIR)
COMPARE_CORNERS ?= slow fast
COMPARE_PARTITION_RESULTS ?= $(call results,ore_lanes)

handoff_compare = rm -f $(addprefix $(1)/,compare.txt $(foreach corner,$(3),netlist_$(corner).txt liberty_$(corner).txt)); \
  $(foreach corner,$(3),$(foreach view,netlist liberty, \
  COMPARE_VIEW=$(view) COMPARE_CORNER=$(corner) HANDOFF_DIR=$(HANDOFF_DIR) COMPARE_DIR=$(1) \
  COMPARE_LIBERTY_DIR=$(2) COMPARE_LIBERTY="$(FLAT_LIBERTY_$(corner))" \
  COMPARE_PARTITION_NETLIST=$(COMPARE_PARTITION_RESULTS)/6_final.v \
  COMPARE_PARTITION_SPEF=$(COMPARE_PARTITION_RESULTS)/6_final.spef \
  sta -no_init -no_splash -threads 2 -exit $(PROJECT_DIR)/flow/scripts/handoff_compare.tcl \
  > $(1)/$(view)_$(corner).log 2>&1;)) \
  COMPARE_VIEW=table COMPARE_CORNERS="$(3)" HANDOFF_DIR=$(HANDOFF_DIR) COMPARE_DIR=$(1) \
  tclsh $(PROJECT_DIR)/flow/scripts/handoff_compare.tcl; \
  status=$$?; cat $(1)/compare.txt 2>/dev/null; exit $$status

.PHONY: handoff-compare handoff-compare-fails
handoff-compare: $(HANDOFF_DIR)/handoff.done
	mkdir -p $(COMPARE_DIR)
	$(call handoff_compare,$(COMPARE_DIR),$(COMPARE_LIBERTY_DIR),$(COMPARE_CORNERS))

# CHECK OF THE COMPARISON
# The slow view of func with the setup of req_valid 50 ps later, and its early
# view with the clock to output of upd_ready 50 ps earlier, must fail on those
# two rows.
COMPARE_FAILS_DIR ?= $(PROJECT_DIR)/build/handoff_compare-fails

handoff-compare-fails:
	mkdir -p $(COMPARE_FAILS_DIR)
	GOOD_LIBERTY=$(COMPARE_LIBERTY_DIR)/ore_func_slow.lib CHECK_LIBERTY=$(COMPARE_FAILS_DIR)/ore_func_slow.lib \
	  tclsh $(PROJECT_DIR)/tests/cases/handoff_setup_moved.tcl
	GOOD_LIBERTY=$(COMPARE_LIBERTY_DIR)/ore_func_slow_early.lib CHECK_LIBERTY=$(COMPARE_FAILS_DIR)/ore_func_slow_early.lib \
	  tclsh $(PROJECT_DIR)/tests/cases/handoff_early_moved.tcl
	if ( $(call handoff_compare,$(COMPARE_FAILS_DIR),$(COMPARE_FAILS_DIR),slow) ) > $(COMPARE_FAILS_DIR)/run.log 2>&1; then \
	  echo "The hand-off comparison passed views with arcs moved by 50 ps."; exit 1; fi
	grep -Eq '^request +req_valid +setup +slow .* FAIL' $(COMPARE_FAILS_DIR)/compare.txt \
	  || { echo "The hand-off comparison failed, but not on the moved setup of req_valid."; exit 1; }
	grep -Eq '^update +upd_ready +clock_to_output_min +slow .* FAIL' $(COMPARE_FAILS_DIR)/compare.txt \
	  || { echo "The hand-off comparison failed, but not on the moved early clock to output of upd_ready."; exit 1; }
	echo "The hand-off comparison failed on the moved setup arc and the moved early arc, as it must."

# CELL BREAKDOWN
# Cells of each level by unit and class, on the synthesized netlist and the
# final database of BREAKDOWN_BUILD, with the hold buffers by endpoint. The
# classes must add up to sign-off's placed_cells of the same build.
BREAKDOWN_BUILD ?= $(PROJECT_DIR)/build

.PHONY: breakdown
breakdown:
	mkdir -p $(BREAKDOWN_BUILD)/breakdown
	$(foreach level,ore_lanes ore,$(foreach stage,1_synth 6_final,\
	  BREAKDOWN_DB=$(BREAKDOWN_BUILD)/flow/$(level)/results/asap7/$(level)/base/$(stage).odb \
	  BREAKDOWN_CSV=$(BREAKDOWN_BUILD)/breakdown/$(level)_$(lastword $(subst _, ,$(stage))).csv \
	  BREAKDOWN_HOLD_CSV=$(if $(filter 6_final,$(stage)),$(BREAKDOWN_BUILD)/breakdown/$(level)_final_hold.csv) \
	  openroad -no_init -exit $(PROJECT_DIR)/flow/scripts/cell_breakdown.tcl &&)) true
	$(foreach level,ore_lanes ore,python3 $(PROJECT_DIR)/flow/scripts/breakdown_table.py $(BREAKDOWN_BUILD) $(level) \
	  $(BREAKDOWN_BUILD)/breakdown/$(level).txt &&) true
