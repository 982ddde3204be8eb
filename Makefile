# Shinyanga-DDP build

SIGNOFF_CONFIG := signoff/shinyanga_ddp.toml
SIGNOFF_CORES  ?= 8
# Set to 1 to write the run's figures to runs/signoff.csv
SIGNOFF_RECORD ?=
# Set to 1 for the release bars: nothing may be open, and only the main testbench counts
SIGNOFF_RELEASE ?=

.PHONY: all ci signoff signoff-function model-test readme-image spares-image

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
include tools/handoff.mk
include tools/names.mk
include scripts/checks.mk

# Sign-off command: lock, design description, bench, coverage, mutants and the planted faults
signoff-function: $(REGFILE_LEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants,faults --out build/signoff/function

# Reference model tests
model-test:
	python3 -m unittest discover -s model -p 'test_*.py' -v

# Every CI check, each counted once, with the end of a failing step's log
CI_STEPS := signoff-function ci-flow equivalence early model-test check-crossing check-admission check-selftest check-handoff-selftest check-tool-names
CI_LOGS  ?= build/ci

ci:
	+@echo "Step logs in $(CI_LOGS)"; $(call run_each,$(CI_STEPS),$(CI_LOGS),200)

# Whole sign-off: the layout to GDS, every check of the sign-off command, the own checks, and
# the hand-off views with their checks. Every step runs even when one before it fails, since
# every report is the next work.
SIGNOFF_FLAGS  = -j $(SIGNOFF_CORES) $(if $(SIGNOFF_RECORD),--record) $(if $(SIGNOFF_RELEASE),--release)
SIGNOFF_CHECKS = build/checks/$(DESIGN)

signoff:
	+status=0; \
	$(MAKE) --no-print-directory final || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_DIR=$(SIGNOFF_CHECKS) || status=1; \
	$(MAKE) --no-print-directory handoff check-handoff CHECK_DIR=$(SIGNOFF_CHECKS) || status=1; \
	exit $$status

# The README picture from the final layout
readme-image: $(FLOW)/eco.done
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW)/final/$(DESIGN).def IMAGE_PNG=$(abspath $(FLOW))/readme.png IMAGE_WIDTH=900 \
	  openroad -gui -exit scripts/readme_image.tcl > $(FLOW)/readme_image.log 2>&1 < /dev/null || { tail -5 $(FLOW)/readme_image.log; exit 1; }
	@echo "picture: $(FLOW)/readme.png"

# The spare cells highlighted in the final layout
spares-image: $(FLOW)/eco.done
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW)/final/$(DESIGN).def IMAGE_CELLS='^spare_' IMAGE_FRAME=die IMAGE_PNG=$(abspath $(FLOW))/spares.png \
	  IMAGE_WIDTH=1200 openroad -gui -exit scripts/cells_image.tcl > $(FLOW)/spares_image.log 2>&1 < /dev/null \
	  || { tail -5 $(FLOW)/spares_image.log; exit 1; }
	@echo "picture: $(FLOW)/spares.png"
