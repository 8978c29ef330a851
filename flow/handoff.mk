# Hand-off views for chip integration

HANDOFF ?= $(TOP)/../handoff
handoff_work = $(HANDOFF).work

# Sign-off's extractions of the final databases
# The partition's is the one that its views were written from. The top's is made on the first
# hand-off when its folder does not exist, and takes over 20 GB.
CORE_RC ?= $(CORE)/view_rc
TOP_RC ?= $(TOP)/final_rc

# Commits
# The builds are taken as made by this checkout unless named. A kept build of another commit is
# named with it from the run records (CORE_COMMIT=380e7af), and its constraints are then taken
# from that commit.
HANDOFF_COMMIT := $(shell git describe --always --dirty --abbrev=12)
CORE_COMMIT ?= $(HANDOFF_COMMIT)
TOP_COMMIT ?= $(HANDOFF_COMMIT)

# The hand-off names no stage as a prerequisite. It takes the final databases as they stand,
# because a kept build folder would otherwise be rebuilt from the current scripts.
.PHONY: handoff handoff-check handoff-test
handoff:
	@test ! -e $(HANDOFF) -o -f $(HANDOFF)/manifest.json || \
	  { echo "$(HANDOFF) exists and holds no hand-off, so it is left alone"; exit 1; }
	@rm -rf $(handoff_work)
	@status=0; \
	env CORE=$(CORE) TOP=$(TOP) CORE_RC=$(CORE_RC) TOP_RC=$(TOP_RC) VIEWS=$(handoff_work)/views \
	  WORK=$(handoff_work) CORE_LEF=$(CORE_LEF) CORE_LIB=$(CORE_LIB) CORE_TYPICAL_LIB=$(CORE_TYPICAL_LIB) \
	  CORE_FAST_LIB=$(CORE_FAST_LIB) CORE_VIEW_SOURCE=$(CORE_VIEW_SOURCE) \
	  VIEW_STAMP_FILES="$(CORE)/$(CORE_VIEW_SOURCE).odb $(VIEW_SPEFS) flow/abstract.tcl flow/platform.tcl $(CORE_FLOW_SDC)" \
	  VIEW_STAMP_SETTINGS='$(CORE_VIEW_SOURCE) $(TOOL_VERSIONS)' \
	  COMMIT=$(HANDOFF_COMMIT) CORE_COMMIT=$(CORE_COMMIT) TOP_COMMIT=$(TOP_COMMIT) NUM_THREADS=$(NUM_THREADS) \
	  bash scripts/handoff.sh || status=1; \
	$(PYTHON_EXE) scripts/check_handoff.py $(handoff_work)/views > $(handoff_work)/check.txt || status=1; \
	grep -v '^PASS' $(handoff_work)/check.txt; \
	if [ $$status -ne 0 ]; then echo "hand-off not written, views and logs in $(handoff_work)"; exit 1; fi
	@rm -rf $(HANDOFF)
	@mv $(handoff_work)/views $(HANDOFF)
	@echo "hand-off in $(HANDOFF)"

handoff-check:
	$(PYTHON_EXE) scripts/check_handoff.py $(HANDOFF)

# Check of the check
# A complete small hand-off must pass and one with three views spoiled must fail on exactly those.
HANDOFF_CASES ?= build/handoff_cases
handoff-test:
	@rm -rf $(HANDOFF_CASES)
	@$(PYTHON_EXE) tests/cases/handoff_missing/make_case.py $(HANDOFF_CASES)/complete
	@$(PYTHON_EXE) scripts/check_handoff.py $(HANDOFF_CASES)/complete > $(HANDOFF_CASES)/complete.txt || \
	  { cat $(HANDOFF_CASES)/complete.txt; echo "FAIL the complete case does not pass"; exit 1; }
	@$(PYTHON_EXE) tests/cases/handoff_missing/make_case.py --spoil $(HANDOFF_CASES)/missing
	@! $(PYTHON_EXE) scripts/check_handoff.py $(HANDOFF_CASES)/missing > $(HANDOFF_CASES)/missing.txt || \
	  { cat $(HANDOFF_CASES)/missing.txt; echo "FAIL the spoiled case passes"; exit 1; }
	@grep '^FAIL' $(HANDOFF_CASES)/missing.txt | diff tests/cases/handoff_missing/expected.txt - || \
	  { echo "FAIL the spoiled case fails otherwise than tests/cases/handoff_missing/expected.txt"; exit 1; }
	@cat $(HANDOFF_CASES)/missing.txt
	@echo "PASS handoff-test: the complete case passes and the spoiled one fails on its three faults"
