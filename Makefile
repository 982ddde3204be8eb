# Shinyanga-DDP build

SIGNOFF_CONFIG := signoff/shinyanga_ddp.toml
SIGNOFF_CORES  ?= 8
# Set to 1 to write the run's figures to runs/signoff.csv
SIGNOFF_RECORD ?=

.PHONY: all ci signoff signoff-function model-test

all: handoff

include tools/flow.mk
include tools/sim.mk
include tools/cases.mk
include model/model.mk
include tools/checks.mk
include tools/handoff.mk
include scripts/checks.mk

# Sign-off command: lock, design description, bench, coverage and mutants
signoff-function: $(REGFILE_LEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Reference model tests
model-test:
	python3 -m unittest discover -s model -p 'test_*.py' -v

# Every CI check, each counted once
CI_STEPS := signoff-function ci-flow equivalence early model-test check-selftest

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); verdict=PASS; \
	  else failed=$$((failed + 1)); verdict=FAIL; fi; \
	  echo "$$verdict  $$step ($$(( $$(date +%s) - start )) s)"; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Whole sign-off: layout to GDS, the sign-off command on every check, then the own checks.
# The own checks run even when the command fails, since both reports are the next work.
signoff: final
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(if $(SIGNOFF_RECORD),--record); status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
