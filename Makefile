# Shinyanga-DDP build

SIGNOFF_CONFIG := signoff/shinyanga_ddp.toml
SIGNOFF_CORES  ?= 8
# Set to 1 to write the run's figures to runs/signoff.csv
SIGNOFF_RECORD ?=
# Set to 1 for the release bars: nothing may be open, and only the main testbench counts
SIGNOFF_RELEASE ?=

.PHONY: all ci signoff signoff-release-1.1 signoff-function model-test readme-image

# Run each target in its own make with its log in a folder, one verdict line each.
# A third argument prints that many lines of a failing target's log after its line.
# Put + before the calling recipe line. Make does not see the $(MAKE) inside a define,
# so without it the runs lose -n and the job server.
define run_each
mkdir -p $2; passed=0; failed=0; \
for target in $1; do \
  log=$2/$$target.log; start=$$(date +%s); \
  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target > $$log 2>&1; then \
    passed=$$((passed + 1)); echo "PASS  $$target ($$(( $$(date +%s) - start )) s)"; \
  else \
    failed=$$((failed + 1)); \
    echo "FAIL  $$target ($$(( $$(date +%s) - start )) s): $$(grep -m 1 -E '^FAIL|FAIL:|rror' $$log | cut -c 1-160)"; \
    $(if $3,tail -n $3 $$log;) \
  fi; \
done; \
echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
endef

# One make run whose verdict must be pass or fail, counted in passed and failed
define expect_result
mkdir -p $4; \
if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $3 > $4/$2.log 2>&1; then result=pass; else result=fail; fi; \
if [ $$result = $1 ]; then passed=$$((passed + 1)); echo "PASS  $2: $1ed, as it must"; \
else failed=$$((failed + 1)); echo "FAIL  $2: $${result}ed where it must $1 ($4/$2.log)"; fi
endef

all: handoff

include tools/flow.mk
include tools/sim.mk
include tools/cases.mk
include model/model.mk
include tools/checks.mk
include tools/eco1.mk
include tools/handoff.mk
include tools/names.mk
include scripts/checks.mk

# Sign-off command: lock, design description, bench, coverage and mutants
signoff-function: $(REGFILE_LEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Reference model tests
model-test:
	python3 -m unittest discover -s model -p 'test_*.py' -v

# Every CI check, each counted once, with the end of a failing step's log
CI_STEPS := signoff-function eco1-function ci-flow equivalence early model-test check-selftest check-handoff-selftest \
            check-tool-names
CI_LOGS  ?= build/ci

ci:
	+@echo "Step logs in $(CI_LOGS)"; $(call run_each,$(CI_STEPS),$(CI_LOGS),200)

# Whole sign-off of release 1.1 and of its ECO, release 1.2: each layout to GDS, every check of
# the sign-off command, then the own checks, and the hand-off views of the ECO layout with their
# checks. Every step runs even when one before it fails, since every report is the next work.
SIGNOFF_FLAGS = -j $(SIGNOFF_CORES) $(if $(SIGNOFF_RECORD),--record) $(if $(SIGNOFF_RELEASE),--release)
ECO1_OWN_CHECKS = CHECK_DIR=$(ECO1_CHECKS) FLOW=$(ECO1_FLOW) SIGNOFF_OUT=$(ECO1_SIGNOFF) SIM_DESIGN=$(ECO1_JSON)

signoff:
	+status=0; \
	$(MAKE) --no-print-directory final || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_DIR=build/checks/$(DESIGN) || status=1; \
	$(MAKE) --no-print-directory eco1-synth eco1 eco1-equivalence eco1-equivalence-selftest || status=1; \
	signoff run $(ECO1_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks $(ECO1_OWN_CHECKS) || status=1; \
	$(MAKE) --no-print-directory handoff check-handoff CHECK_DIR=$(ECO1_CHECKS) || status=1; \
	exit $$status

# The same for release 1.1 alone, with its own hand-off views
signoff-release-1.1: final
	+signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) --no-print-directory own-checks CHECK_DIR=build/checks/$(DESIGN) || status=1; \
	$(MAKE) --no-print-directory check-handoff HANDOFF_RELEASE=1.1 CHECK_DIR=build/checks/$(DESIGN) || status=1; \
	exit $$status

# The README picture from the final layout
readme-image: $(FLOW)/eco.done
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW)/final/$(DESIGN).def IMAGE_PNG=$(abspath $(FLOW))/readme.png IMAGE_WIDTH=900 \
	  openroad -gui -exit scripts/readme_image.tcl > $(FLOW)/readme_image.log 2>&1 < /dev/null || { tail -5 $(FLOW)/readme_image.log; exit 1; }
	@echo "picture: $(FLOW)/readme.png"
