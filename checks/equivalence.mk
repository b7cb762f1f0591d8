# EQUIVALENCE
# The lane's read request, head fields, queue entries, read and write
# addresses and credits are checked against release 1.0's next-state
# function by induction, for the commands that release could send. In those
# no whole object arrives beside a held one, so no entry is placed behind a
# held extent and no beat credit is kept back. Covers show that the proof
# reaches repeated copies, a full queue and objects of several beats loaded
# from their entries. The written data is not compared. The arbiter is
# matched with release 1.0's by signal names and proved equal signal by
# signal.
# The dispatcher and the merge table are proved the same way once their
# clock gates are turned back into hold multiplexers.
EQUIVALENCE_DIR := build/formal
EQUIVALENCE_RELEASE := 64d951c

.PHONY: check-equivalence check-lane-equiv check-arbiter-equiv check-merge-equiv
check-equivalence: check-lane-equiv check-arbiter-equiv check-merge-equiv

check-lane-equiv:
	mkdir -p $(EQUIVALENCE_DIR)
	cd tests/equivalence && sby -f --prefix $(CURDIR)/$(EQUIVALENCE_DIR)/lane lane.sby

# The script reads the release's arbiter from the build folder.
check-arbiter-equiv:
	mkdir -p $(EQUIVALENCE_DIR)/arbiter
	git show $(EQUIVALENCE_RELEASE):rtl/ore_arbiter.sv \
	  | sed 's/^module ore_arbiter$$/module ore_arbiter_release/' > $(EQUIVALENCE_DIR)/arbiter/release.sv
	yosys -q -l $(EQUIVALENCE_DIR)/arbiter/equiv.log tests/equivalence/arbiter.ys
	grep -q 'Equivalence successfully proven' $(EQUIVALENCE_DIR)/arbiter/equiv.log

# Each register behind a clock gate becomes a register on clk that holds
# unless the gate's enable is set, and ungate.py stops on any gate or gated
# clock it cannot rewrite that way. Scan is off. The spanning mark now comes
# from the merge table and is left out, as dispatch.ys and merge.ys explain.
# Repairs made since the release change behaviour, so the release copy takes
# each of them as a patch (tests/equivalence/release_*.patch) and the proof
# covers everything else.
MERGE_EQUIV_MODULES := ore_pkg ore_dispatch ore_merge
RELEASE_PATCHES := $(sort $(wildcard tests/equivalence/release_*.patch))
merge_equiv_release = for module in $(MERGE_EQUIV_MODULES); do \
	  git show $(EQUIVALENCE_RELEASE):rtl/$$module.sv > $(1)/$$module.sv; done; \
	for repair in $(RELEASE_PATCHES); do patch -s -p1 -d $(1) < $$repair || exit 1; done

# The release's merge table takes the current join rule from a patch.
MERGE_RELEASE_PATCH := tests/equivalence/merge_join_rule.patch

check-merge-equiv:
	rm -rf $(EQUIVALENCE_DIR)/merge && mkdir -p $(EQUIVALENCE_DIR)/merge/release
	$(call merge_equiv_release,$(EQUIVALENCE_DIR)/merge/release)
	patch -s -p1 -d $(EQUIVALENCE_DIR)/merge/release < $(MERGE_RELEASE_PATCH)
	tests/equivalence/prove_ungated.sh ore_dispatch ore_merge
	grep -q 'Equivalence successfully proven' $(EQUIVALENCE_DIR)/merge/ore_dispatch-equiv.log
	grep -q 'Equivalence successfully proven' $(EQUIVALENCE_DIR)/merge/ore_merge-equiv.log

# CHECK OF THE CHECK
# A lane whose head registers skip the load while the queue is empty, an
# arbiter that stores its beat without inverting it, and a dispatcher whose
# rank registers miss the load at hand-off must all fail, each proof run on a
# copy of the sources with the bad change applied.
EQUIVALENCE_FAILS_DIR := build/formal-fails

.PHONY: check-equivalence-fails
check-equivalence-fails:
	rm -rf $(EQUIVALENCE_FAILS_DIR) && mkdir -p $(EQUIVALENCE_FAILS_DIR)/lane $(EQUIVALENCE_FAILS_DIR)/arbiter \
	  $(EQUIVALENCE_FAILS_DIR)/dispatch
	cp -r rtl tests $(EQUIVALENCE_FAILS_DIR)/lane/
	patch -s -d $(EQUIVALENCE_FAILS_DIR)/lane -p1 < tests/cases/lane_head_no_empty_load.patch
	if (cd $(EQUIVALENCE_FAILS_DIR)/lane/tests/equivalence && sby -f --prefix ../../out lane.sby prove) \
	  > $(EQUIVALENCE_FAILS_DIR)/lane.log 2>&1; then \
	  echo "The lane proof passed a lane without the empty-queue load."; exit 1; fi
	grep -q 'DONE (FAIL' $(EQUIVALENCE_FAILS_DIR)/lane.log || \
	  { echo "The lane proof stopped, but did not fail its assertion."; exit 1; }
	cp -r rtl tests $(EQUIVALENCE_FAILS_DIR)/arbiter/
	patch -s -d $(EQUIVALENCE_FAILS_DIR)/arbiter -p1 < tests/cases/arbiter_head_not_inverted.patch
	mkdir -p $(EQUIVALENCE_FAILS_DIR)/arbiter/build/formal/arbiter
	git show $(EQUIVALENCE_RELEASE):rtl/ore_arbiter.sv \
	  | sed 's/^module ore_arbiter$$/module ore_arbiter_release/' > $(EQUIVALENCE_FAILS_DIR)/arbiter/build/formal/arbiter/release.sv
	if (cd $(EQUIVALENCE_FAILS_DIR)/arbiter && yosys -q -l equiv.log tests/equivalence/arbiter.ys) \
	  > $(EQUIVALENCE_FAILS_DIR)/arbiter.log 2>&1; then \
	  echo "The arbiter proof passed an arbiter that stores its beat uninverted."; exit 1; fi
	grep -q 'unproven' $(EQUIVALENCE_FAILS_DIR)/arbiter/equiv.log || \
	  { echo "The arbiter proof stopped, but not on unproven signals."; exit 1; }
	cp -r rtl tests $(EQUIVALENCE_FAILS_DIR)/dispatch/
	patch -s -d $(EQUIVALENCE_FAILS_DIR)/dispatch -p1 < tests/cases/dispatch_rank_without_handoff.patch
	mkdir -p $(EQUIVALENCE_FAILS_DIR)/dispatch/build/formal/merge/release
	$(call merge_equiv_release,$(EQUIVALENCE_FAILS_DIR)/dispatch/build/formal/merge/release)
	if (cd $(EQUIVALENCE_FAILS_DIR)/dispatch && tests/equivalence/prove_ungated.sh ore_dispatch) \
	  > $(EQUIVALENCE_FAILS_DIR)/dispatch.log 2>&1; then \
	  echo "The dispatcher proof passed rank registers that miss the hand-off load."; exit 1; fi
	grep -q 'unproven' $(EQUIVALENCE_FAILS_DIR)/dispatch/build/formal/merge/ore_dispatch-equiv.log || \
	  { echo "The dispatcher proof stopped, but not on unproven signals."; exit 1; }
	echo "All three equivalence proofs fail on their bad inputs."
