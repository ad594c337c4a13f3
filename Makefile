# Patch classifier: cases, bench, flow and sign-off

PYTHON      ?= python3
REVISIONS   := base final
SIGNOFF_CFG := signoff/patch_classifier.toml
SIGNOFF_JOBS ?= 8

include flow/flow.mk
include scripts/checks.mk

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
	signoff run $(SIGNOFF_CFG) -D revision=base -j $(SIGNOFF_JOBS) --only coverage --out build/signoff/coverage-base

early: place
	signoff run $(SIGNOFF_CFG) -D revision=$(REVISION) -j $(SIGNOFF_JOBS) \
	  --early build/$(REVISION)/place.odb --out build/signoff/early-$(REVISION)

# Continuous integration: the source checks, then the mutants beside the
# base revision's flow through placement and its checks
ci: model-test bench
	$(MAKE) -j2 mutants ci-flow

ci-flow:
	$(MAKE) REVISION=base early check-placed check-placed-fault
