# Release 1.2: the threshold ECO on the routed layout of release 1.1

ECO1_PATCH_DIR ?= eco/eco1
ECO1_DIR       ?= build/eco1
ECO1_SRC       := $(ECO1_DIR)/src
ECO1_JSON      := designs/$(DESIGN)_eco1.json
ECO1_CONFIG    := signoff/$(DESIGN)_eco1.toml
ECO1_FLOW      ?= build/flow/$(DESIGN)_eco1
ECO1_STAGE     ?= eco/eco1/eco_stage.tcl
ECO1_CHECKS    ?= build/checks/$(DESIGN)_eco1
ECO1_SIGNOFF   ?= build/signoff/$(DESIGN)_eco1

# The sources of release 1.1 that the patches apply to, and the patched RTL
ECO1_PATCHES := $(sort $(wildcard $(ECO1_PATCH_DIR)/*.patch))
ECO1_COPIED  := $(shell find rtl tb model -type f ! -path '*/__pycache__/*' ! -name '*.pyc' | LC_ALL=C sort) designs/$(DESIGN).json
ECO1_RTL     := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_JSON))

.PHONY: eco1-sources eco1-synth eco1 eco1-equivalence eco1-equivalence-selftest eco1-function eco1-mutants

eco1-sources: $(ECO1_DIR)/sources.done

# Copy rtl/, tb/ and model/ and apply every patch. A hunk that needs fuzz is refused
# (--fuzz=0), so a patch written against other sources fails here.
$(ECO1_DIR)/sources.key: FORCE
	$(call refresh_key,$@,cat $(ECO1_PATCHES) $(ECO1_COPIED); echo $(ECO1_PATCHES) $(ECO1_COPIED))

$(ECO1_DIR)/sources.done: $(ECO1_DIR)/sources.key
	@test -n "$(ECO1_PATCHES)" || { echo "FAIL: no patch in $(ECO1_PATCH_DIR)"; exit 1; }
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp --parents $(ECO1_COPIED) $(ECO1_SRC)/ && echo "Copied $(words $(ECO1_COPIED)) files of rtl/, tb/, model/ and the design description"
	@for patch in $(ECO1_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO1_SRC) < $$patch > $(ECO1_DIR)/patch.log 2>&1; \
	  status=$$?; sed 's/^/  /' $(ECO1_DIR)/patch.log; \
	  if [ $$status -ne 0 ] || grep -q -i -E 'fuzz|reject|malformed|garbage' $(ECO1_DIR)/patch.log; then \
	    echo "FAIL: $$patch does not apply cleanly to the sources of release 1.1"; exit 1; \
	  fi; \
	done
	touch $@

# Synthesis of the patched RTL by the release's own rule, in its own folder
eco1-synth: eco1-sources
	+@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory synth FLOW=$(ECO1_DIR) DESIGN_JSON=$(ECO1_JSON)

# The ECO folder's own flow runs (its own checks, say) name it as FLOW, and must not
# meet a second rule for its stages.
ifneq ($(FLOW),$(ECO1_FLOW))

eco1: $(ECO1_FLOW)/final.done

# The ECO stage on the routed database of release 1.1
$(ECO1_FLOW)/eco.key: $(FLOW)/eco.key FORCE
	$(call refresh_key,$@,cat $(FLOW)/eco.key $(ECO1_STAGE); laypnr -version)

$(ECO1_FLOW)/eco.done: $(ECO1_FLOW)/eco.key $(FLOW)/eco.done $(REGFILE_LEF)
	@test -f $(ECO1_STAGE) || { echo "FAIL: $(ECO1_STAGE) is missing"; exit 1; }
	rm -rf $(addprefix $(ECO1_FLOW)/,views final eco.odb eco.spef scan_chains.tsv eco_summary.rpt)
	cp -r $(FLOW_VIEWS) $(ECO1_FLOW)/views
	FLOW_CORNERS="SS FF" FLOW_IN=$(FLOW) FLOW_OUT=$(ECO1_FLOW) FLOW_VIEWS=$(ECO1_FLOW)/views \
	  laypnr -exit $(ECO1_STAGE) > $(ECO1_FLOW)/eco.log 2>&1 || { tail -30 $(ECO1_FLOW)/eco.log; exit 1; }
	$(call no_unmatched,$(ECO1_FLOW)/eco.log)
	@for file in eco.odb eco.spef final/$(DESIGN).def final/$(DESIGN).v scan_chains.tsv eco_summary.rpt; do \
	  test -f $(ECO1_FLOW)/$$file || { echo "FAIL: the ECO stage wrote no $$file"; exit 1; }; \
	done
	@grep -E '^ECO' $(ECO1_FLOW)/eco.log || { echo "FAIL: no summary line in $(ECO1_FLOW)/eco.log"; exit 1; }
	touch $@

$(ECO1_FLOW)/final.key: $(ECO1_FLOW)/eco.key FORCE
	$(call refresh_key,$@,cat $< $(FINAL_INPUTS); $(LAYOUT_PYTHON) -c 'import klayout; print(klayout.__version__)')

$(ECO1_FLOW)/final.done: $(ECO1_FLOW)/final.key $(ECO1_FLOW)/eco.done
	$(call merge_gds,$(ECO1_FLOW))
	touch $@

endif

# The ECO's final netlist against the patched RTL, by the hand-off equivalence rule. It runs
# without hints: those of either synthesis name the other netlist's gates, and with them the
# ECO netlist of run eco1-01 ended undecided after 13 minutes, against a pass in one minute
# without.
ECO1_EQUIVALENCE = HANDOFF_EQ_NETLIST=$1 HANDOFF_EQ_RTL="$(ECO1_RTL)" HANDOFF_EQ_HINTS= HANDOFF_EQ_DIR=$2

eco1-equivalence: eco1-sources
	+@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-handoff-equivalence \
	  $(call ECO1_EQUIVALENCE,$(ECO1_FLOW)/final/$(DESIGN).v,$(ECO1_CHECKS)/equivalence)

# The final netlist of release 1.1, whose ID register reads another value, must fail
# against the patched RTL, and by the checker's verdict of a difference (exit 1), not by a
# missing input. It takes about 3 minutes, against 20 s for a pass, so CI leaves it out.
ECO1_SELFTEST ?= $(ECO1_CHECKS)/selftest

eco1-equivalence-selftest: eco1-sources $(FLOW)/eco.done
	@mkdir -p $(ECO1_SELFTEST)
	+@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-handoff-equivalence \
	    $(call ECO1_EQUIVALENCE,$(FLOW)/final/$(DESIGN).v,$(ECO1_SELFTEST)/release_1.1) \
	    > $(ECO1_SELFTEST)/release_1.1.log 2>&1; then \
	  echo "FAIL  release_1.1: passed where it must fail ($(ECO1_SELFTEST)/release_1.1.log)"; exit 1; \
	elif grep -q '^FAIL: eqcheck exit 1$$' $(ECO1_SELFTEST)/release_1.1.log; then \
	  grep -m 1 'Verdict' $(ECO1_SELFTEST)/release_1.1/eqcheck.log | cut -c 1-200; \
	  echo "PASS  release_1.1: not equivalent to the patched RTL, as it must be"; \
	else \
	  tail -20 $(ECO1_SELFTEST)/release_1.1.log; echo "FAIL  release_1.1: failed without the checker's verdict of a difference"; exit 1; \
	fi

# The sign-off command's checks of the sources alone, with the patches applied
eco1-function: eco1-sources
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out build/signoff/eco1_function

# Mutants of the new logic, each planted in a copy of the patched sources and run through
# every run of the ECO's bench. Each copy builds its bench anew (about 6 minutes at 4
# threads), so make signoff leaves this out.
ECO1_MUTANTS ?= python3 scripts/eco_mutants.py $(ECO1_SRC) $(ECO1_PATCH_DIR)/mutants --runs-from $(ECO1_JSON) \
                --scratch $(ECO1_DIR)/mutants

eco1-mutants: eco1-sources
	@test -n "$(ECO1_MUTANTS)" || { echo "FAIL: ECO1_MUTANTS names no command"; exit 1; }
	$(ECO1_MUTANTS)
