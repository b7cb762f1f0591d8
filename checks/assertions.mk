# ASSERTIONS
# The bench built with assertions on, so that the clamp enable check in the
# top is evaluated in every run. The bad case leaves the partition's scan
# outputs ungated, so they are not zero when the clamps close.
ASSERTIONS_DIR ?= build/checks/assertions
ASSERTIONS_FAILS_DIR ?= build/checks/assertions-fails
ASSERTIONS_FAILS_PATCH ?= tests/cases/lanes_scan_out_ungated.patch
ASSERTIONS_FAILS_TEST ?= power
ASSERTIONS_TIMEOUT ?= 300

.PHONY: check-assertions check-assertions-fails

check-assertions:
	ASSERTIONS_TIMEOUT=$(ASSERTIONS_TIMEOUT) checks/assertions.sh $(ASSERTIONS_DIR)

check-assertions-fails:
	if ASSERTIONS_TIMEOUT=$(ASSERTIONS_TIMEOUT) checks/assertions.sh $(ASSERTIONS_FAILS_DIR) \
	  --patch $(ASSERTIONS_FAILS_PATCH) --test $(ASSERTIONS_FAILS_TEST); then \
	  echo "The assertion run passed with the partition's scan outputs ungated."; exit 1; fi
	grep -q '^test=$(ASSERTIONS_FAILS_TEST) FAIL clamp enable assertion (rtl/ore.sv:[0-9]*) failed' \
	  $(ASSERTIONS_FAILS_DIR)/report.txt || \
	  { echo "The assertion run failed, but not on the clamp enable assertion."; exit 1; }
	tail -n 1 $(ASSERTIONS_FAILS_DIR)/report.txt | grep -q '^FAIL clamp_enable_assertion ' || \
	  { echo "The assertion run did not end on its clamp_enable_assertion line."; exit 1; }
	echo "The assertion run rejects the bad case."
