# Patch classifier: cases, bench, flow and sign-off

PYTHON      ?= python3
REVISIONS   := base final
SIGNOFF_CFG := signoff/patch_classifier.toml
SIGNOFF_JOBS ?= 8

include flow/flow.mk
include scripts/checks.mk
include scripts/layout_checks.mk

.PHONY: cases model-test bench mutants coverage early ci ci-flow

# Reference model and the cases it writes
model-test:
	$(PYTHON) -m unittest discover -s tests -p 'test_model*.py'

cases:
	$(PYTHON) tests/generate_cases.py

# Sign-off checks on the sources, one output folder a revision
bench:
	for revision in $(REVISIONS); do \
	  signoff run $(SIGNOFF_CFG) -D revision=$$revision -j $(SIGNOFF_JOBS) \
	    --only lock,design,bench --out build/signoff/bench-$$revision || exit 1; \
	done

mutants:
	signoff run $(SIGNOFF_CFG) -D revision=base -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/mutants-base

coverage:
	for revision in $(REVISIONS); do \
	  signoff run $(SIGNOFF_CFG) -D revision=$$revision -j $(SIGNOFF_JOBS) \
	    --only coverage --out build/signoff/coverage-$$revision || exit 1; \
	done

early: place
	signoff run $(SIGNOFF_CFG) -D revision=$(REVISION) -j $(SIGNOFF_JOBS) \
	  --early build/$(REVISION)/place.odb --out build/signoff/early-$(REVISION)

# Continuous integration: the source checks and coverage, then the mutants
# beside the base revision's flow through placement and its checks. The flow
# runs on eight threads and the mutants on six, which fills the machine, so
# CI's placement differs from the four-thread runs that the records use.
ci: model-test bench coverage
	$(MAKE) -j2 SIGNOFF_JOBS=6 mutants ci-flow

ci-flow:
	$(MAKE) REVISION=base FLOW_THREADS=8 early check-placed check-placed-fault

# Sign-off of one revision from its sources to GDS: the sign-off command in
# both modes, then the project's own scripts, each beside its fault case.
# Every step runs, and the target fails at the end if any step failed.
SIGNOFF_SCRIPTS = scan-flush scan-flush-fault reset-x-check reset-x-check-fault \
  check-layout-placed check-layout check-layout-fault check-clock-tree check-clock-tree-fault

.PHONY: signoff signoff-run check-layout-placed check-layout-band
signoff:
	$(MAKE) REVISION=$(REVISION) gds
	status=0; \
	$(MAKE) REVISION=$(REVISION) signoff-run || status=1; \
	$(MAKE) -k REVISION=$(REVISION) SCAN_FLUSH_DB=$(STAGE_DIR)/final.odb $(SIGNOFF_SCRIPTS) || status=1; \
	exit $$status

# The specification's utilization band applies to the placed logic. The
# routed database, with its tree and hold buffers, is held below 70% so that
# it stays routable, and its outline and threshold mix are judged as placed.
check-layout: UTILIZATION_BAND = 0 70
check-layout-placed:
	$(MAKE) REVISION=$(REVISION) DB=$(STAGE_DIR)/place.odb check-layout-band

check-layout-band: $(DB)
	cd $(STAGE_DIR) && CHECK_DB=$(abspath $(DB)) UTILIZATION_BAND="$(UTILIZATION_BAND_$(REVISION))" \
	  $(CHECK_RUN) -log check_layout_placed.log $(PROJECT_ROOT)/scripts/check_layout.tcl

signoff-run:
	signoff run $(SIGNOFF_CFG) -D revision=$(REVISION) -j $(SIGNOFF_JOBS) --out build/signoff/full-$(REVISION)
