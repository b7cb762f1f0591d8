# BUMP FEED POINTS
# The top's sign-off configuration lists the bumps' feed points on the M9
# straps. They are written from the floorplan's grid by
# flow/scripts/bump_sources.tcl, and this check writes them again from the
# present floorplan and finds them, line for line, in signoff/ore.toml, so
# that a change of the grid cannot leave the drop judged at points off it.
BUMPS_ODB ?= $(call RESULTS,ore)/2_floorplan.odb
BUMPS_CONFIG ?= signoff/ore.toml
BUMPS_DIR ?= build/checks/bumps
BUMPS_FAILS_DIR ?= build/checks/bumps-fails

bumps_compare = python3 -c 'import sys; g=open(sys.argv[1]).read().strip(); c=open(sys.argv[2]).read(); \
  ok = g in c; print(("PASS" if ok else "FAIL bumps the feed points in " + sys.argv[2] + " differ from the grid\x27s")); sys.exit(0 if ok else 1)'

.PHONY: check-bumps check-bumps-fails bumps
bumps check-bumps:
	mkdir -p $(BUMPS_DIR)
	BUMP_DB=$(BUMPS_ODB) BUMP_OUT=$(BUMPS_DIR)/sources.toml \
	  openroad -no_init -threads 1 -exit flow/scripts/bump_sources.tcl > $(BUMPS_DIR)/sources.log 2>&1 || \
	  { echo "FAIL bumps the feed points could not be written" > $(BUMPS_DIR)/report.txt; exit 1; }
	$(bumps_compare) $(BUMPS_DIR)/sources.toml $(BUMPS_CONFIG) > $(BUMPS_DIR)/report.txt; status=$$?; \
	  cat $(BUMPS_DIR)/report.txt; exit $$status

# CHECK OF THE CHECK
# A configuration whose first VSS feed point is moved by 5 um must fail.
check-bumps-fails:
	mkdir -p $(BUMPS_FAILS_DIR)
	python3 -c 'import re,sys; s=open(sys.argv[1]).read(); i=s.index("sources.VSS"); \
	  m=re.compile(r"\[\"M9\", ([0-9.]+),").search(s, i); \
	  s=s[:m.start(1)]+"%.3f" % (float(m.group(1))+5)+s[m.end(1):]; open(sys.argv[2],"w").write(s)' \
	  $(BUMPS_CONFIG) $(BUMPS_FAILS_DIR)/moved.toml
	if $(MAKE) --no-print-directory check-bumps BUMPS_CONFIG=$(BUMPS_FAILS_DIR)/moved.toml \
	  BUMPS_DIR=$(BUMPS_FAILS_DIR) > $(BUMPS_FAILS_DIR)/run.log 2>&1; then \
	  echo "The bumps check passed a feed point moved off its strap."; exit 1; fi
	grep -q '^FAIL bumps ' $(BUMPS_FAILS_DIR)/report.txt || \
	  { echo "The bumps check failed, but not on the feed points."; exit 1; }
	echo "The bumps check failed on a moved feed point, as it must."
