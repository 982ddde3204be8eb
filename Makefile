# Shinyanga-DDP build

SIGNOFF_CONFIG := signoff/shinyanga_ddp.toml
SIGNOFF_CORES  ?= 8
# Set to 1 to write the run's figures to runs/signoff.csv
SIGNOFF_RECORD ?=
# Set to 1 for the release bars: nothing may be open, and only the main testbench counts
SIGNOFF_RELEASE ?=

.PHONY: all ci signoff signoff-function model-test readme-image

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
CI_STEPS := signoff-function ci-flow equivalence early model-test check-selftest check-handoff-selftest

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

# Whole sign-off: layout to GDS, the sign-off command on every check, then the own checks
# and the checks of the hand-off views. These run even when the command fails, since
# every report is the next work.
signoff: final
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(if $(SIGNOFF_RECORD),--record) $(if $(SIGNOFF_RELEASE),--release); status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory check-handoff || status=1; \
	exit $$status

# The README picture from the final layout
readme-image: $(FLOW)/eco.done
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW)/final/$(DESIGN).def IMAGE_PNG=$(abspath $(FLOW))/readme.png IMAGE_WIDTH=900 \
	  openroad -gui -exit scripts/readme_image.tcl > $(FLOW)/readme_image.log 2>&1 < /dev/null || { tail -5 $(FLOW)/readme_image.log; exit 1; }
	@echo "picture: $(FLOW)/readme.png"
