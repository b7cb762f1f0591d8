# INPUTS
# The final netlists by default. Any other pair can be given, for example the
# synthesized netlists (1_2_yosys.v) in SIM_TOP_NETLIST and SIM_PARTITION_NETLIST.
SIM_RESULTS = build/flow/$(1)/results/asap7/$(1)/base
SIM_TOP_NETLIST ?= $(call SIM_RESULTS,ore)/6_final.v
SIM_PARTITION_NETLIST ?= $(call SIM_RESULTS,ore_lanes)/6_final.v
SIM_TOP_CHAINS ?= $(call SIM_RESULTS,ore)/scan_chains.tsv
SIM_PARTITION_CHAINS ?= $(call SIM_RESULTS,ore_lanes)/scan_chains.tsv
SIM_CHECKS = build/checks

sim_netlists = --top $(SIM_TOP_NETLIST) --partition $(SIM_PARTITION_NETLIST)
sim_chains = --top-chains $(SIM_TOP_CHAINS) --partition-chains $(SIM_PARTITION_CHAINS)

.PHONY: check-power-sim check-power-sim-fails check-reset-x check-reset-x-fails check-scan-shift \
  check-scan-shift-fails

# POWER-DOWN
check-power-sim:
	checks/simulate.sh power $(SIM_CHECKS)/power-sim $(sim_netlists)

check-power-sim-fails:
	if checks/simulate.sh power $(SIM_CHECKS)/power-sim-fails $(sim_netlists) \
	  --case tests/cases/power_sim_open_clamp.txt; then \
	  echo "The power simulation passed with a clamp held open."; exit 1; fi
	grep -q '^error: .*top output obj_tlast unknown while the clamps are on' \
	  $(SIM_CHECKS)/power-sim-fails/report.txt

# RESET
check-reset-x:
	checks/simulate.sh reset $(SIM_CHECKS)/reset-x $(sim_netlists)

check-reset-x-fails:
	if checks/simulate.sh reset $(SIM_CHECKS)/reset-x-fails $(sim_netlists) \
	  --case tests/cases/reset_x_no_reset.txt; then \
	  echo "The reset simulation passed with the regulator enable flop left without reset."; exit 1; fi
	grep -q '^error: pwr_sw_en unknown' $(SIM_CHECKS)/reset-x-fails/report.txt

# SCAN SHIFT
check-scan-shift:
	checks/simulate.sh scan $(SIM_CHECKS)/scan-shift $(sim_netlists) $(sim_chains)

check-scan-shift-fails:
	if checks/simulate.sh scan $(SIM_CHECKS)/scan-shift-fails $(sim_netlists) $(sim_chains) \
	  --case tests/cases/scan_shift_bypass.txt; then \
	  echo "The scan shift simulation passed with a flop left out of chain 2."; exit 1; fi
	grep -q '^error: chain 2 does not shift as listed' $(SIM_CHECKS)/scan-shift-fails/report.txt
