# Hand-off views from the routed layout, and the checks on them

HANDOFF_FLOW    ?= $(FLOW)
HANDOFF_RTL     ?= $(RTL_FILES)
HANDOFF_HINTS   ?= $(HANDOFF_FLOW)/synth/stages
HANDOFF_SIGNOFF ?= build/signoff/$(DESIGN)
HANDOFF         := $(HANDOFF_FLOW)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_INPUTS  := flow/handoff.tcl flow/load.tcl $(SDC_FILES) $(VIEWS)

.PHONY: handoff check-handoff check-handoff-selftest check-abstract check-abstract-release check-liberty check-handoff-equivalence \
        check-lvs-netlist

handoff: $(HANDOFF)/handoff.done

# laypnr times the inputs of a gate that carry one signal as switching together, and the
# sign-off timer times each on its own. On the layout of run release-03 that put the models'
# setup and hold arcs up to 19.5 ps (SS) away from flat timing behind AO32 cells, so the
# hand-off sessions time them one by one.
define handoff_settings
{ $(if $(FLOW_TOOL_SETTINGS),echo 'source $(FLOW_TOOL_SETTINGS)';) echo 'set_joint_inputs 0'; } > $1/laypnr_settings.tcl
endef

# One laypnr session for each part, so that each model carries its own corner's delays alone.
# $4 is the flow folder and $5 the hand-off folder.
define handoff_part
FLOW_TOOL_SETTINGS=$5/laypnr_settings.tcl FLOW_CORNER=$2 HANDOFF_PART=$1 HANDOFF_THREADS=$3 \
  FLOW_IN=$4 FLOW_VIEWS=$4/views FLOW_OUT=$5 laypnr -exit flow/handoff.tcl > $5/$1.log 2>&1
endef

# The slow session writes the slow SPEF that the others read, so it runs first, and the
# other four run side by side on one thread each.
$(HANDOFF)/handoff.done: $(HANDOFF_FLOW)/final.done $(HANDOFF_INPUTS) tools/handoff.mk
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	$(call handoff_settings,$(HANDOFF))
	@start=$$(date +%s); \
	$(call handoff_part,SS,SS,$(HANDOFF_THREADS),$(HANDOFF_FLOW),$(HANDOFF)) || { tail -20 $(HANDOFF)/SS.log; exit 1; }; \
	echo "SS session: $$(( $$(date +%s) - start )) s"; \
	jobs=""; for part in FF TT func shift; do \
	  corner=$$part; case $$part in func|shift) corner=SS;; esac; \
	  { $(call handoff_part,$$part,$$corner,1,$(HANDOFF_FLOW),$(HANDOFF)); } & jobs="$$jobs $$!"; \
	done; \
	failed=0; for job in $$jobs; do wait $$job || failed=1; done; \
	for part in SS FF TT func shift; do grep -E '^(Supply pin|Pin windows|Physical-only|SPEF|Constraints|Timing model)' $(HANDOFF)/$$part.log; done; \
	if [ $$failed -ne 0 ]; then grep -H -E 'ERROR|Error' $(HANDOFF)/*.log | head -20; echo "FAIL: a hand-off session stopped"; exit 1; fi; \
	echo "Sessions: $$(( $$(date +%s) - start )) s"
	@for part in SS FF TT func shift; do \
	  if grep -E '$(UNMATCHED)' $(HANDOFF)/$$part.log; then echo "FAIL: a constraint matches nothing ($(HANDOFF)/$$part.log)"; exit 1; fi; \
	done
	cp $(HANDOFF_FLOW)/final/$(DESIGN).gds $(HANDOFF)/
	cp $(VIEWS) $(HANDOFF)/
	ls -l $(HANDOFF)
	touch $@

# Checks on the views
HANDOFF_CHECKS ?= $(CHECK_DIR)/handoff
TECH_LEF       := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Abstract against the final DEF
ABSTRACT_LEF ?= $(HANDOFF)/$(DESIGN).lef
ABSTRACT_DEF ?= $(HANDOFF_FLOW)/final/$(DESIGN).def

check-abstract:
	@for file in $(ABSTRACT_LEF) $(ABSTRACT_DEF); do test -f $$file || { echo "FAIL $$file is missing"; exit 1; }; done
	python3 scripts/check_abstract.py $(ABSTRACT_LEF) --def $(ABSTRACT_DEF) --tech $(TECH_LEF) --macro $(DESIGN)

# Outline and pins of the abstract exactly as in release 1.1's, from the committed table
ABSTRACT_RELEASE_PINS ?= views/release-1.1_abstract_pins.tsv
ABSTRACT_PINS_TABLE   ?= $(HANDOFF_CHECKS)/abstract_pins.tsv

check-abstract-release:
	@for file in $(ABSTRACT_LEF) $(ABSTRACT_RELEASE_PINS); do test -f $$file || { echo "FAIL $$file is missing"; exit 1; }; done
	python3 scripts/compare_abstracts.py $(ABSTRACT_LEF) $(ABSTRACT_RELEASE_PINS) --macro $(DESIGN) --table $(ABSTRACT_PINS_TABLE)

# Liberty models against flat timing of the final netlist; @ stands for the corner
LIBERTY_TOLERANCE := 5.0
LIBERTY_CORNERS ?= SS TT FF
LIBERTY_THREADS ?= 2
LIBERTY_MODEL   ?= $(HANDOFF)/$(DESIGN)_@.lib
LIBERTY_SPEF    ?= $(HANDOFF)/$(DESIGN)_@.spef
LIBERTY_NETLIST ?= $(HANDOFF_FLOW)/final/$(DESIGN).v
LIBERTY_DIR     ?= $(HANDOFF_CHECKS)/liberty
LIBERTY_FLAT    ?= $(LIBERTY_DIR)/flat_@.tsv

# The kit's extraction rules hold one model, so no TT SPEF is written and the TT hand-off
# session reads the SS file. The TT flat timing must read the same file.
LIBERTY_SPEF_TT ?= $(subst @,SS,$(LIBERTY_SPEF))
liberty_spef = $(or $(LIBERTY_SPEF_$1),$(subst @,$1,$(LIBERTY_SPEF)))

.PHONY: liberty-flat liberty-compare

check-liberty:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory liberty-flat && \
	 $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory liberty-compare

# Flat timing of corner $1 in the background
define liberty_flat_job
rm -f $(subst @,$1,$(LIBERTY_FLAT)); \
PORT_CORNER=$1 PORT_NETLIST=$(LIBERTY_NETLIST) PORT_SPEF=$(call liberty_spef,$1) \
PORT_TABLE=$(subst @,$1,$(LIBERTY_FLAT)) FLOW_HOME=$(FLOW_HOME) \
  timeout 7200 sta -no_splash -threads $(LIBERTY_THREADS) -exit scripts/port_timing.tcl > $(LIBERTY_DIR)/flat_$1.log 2>&1 < /dev/null & \
jobs="$$jobs $$!";
endef

# Every corner side by side
liberty-flat:
	@mkdir -p $(LIBERTY_DIR)
	@start=$$(date +%s); jobs=""; \
	$(foreach corner,$(LIBERTY_CORNERS),$(call liberty_flat_job,$(corner))) \
	failed=0; for job in $$jobs; do wait $$job || failed=1; done; \
	for corner in $(LIBERTY_CORNERS); do \
	  grep -h -E '^(Parasitics read|PORT TIMING|FAIL|Error)' $(LIBERTY_DIR)/flat_$$corner.log; \
	  grep -q '^PORT TIMING DONE' $(LIBERTY_DIR)/flat_$$corner.log || { echo "FAIL flat timing at $$corner ended early"; failed=1; }; \
	done; \
	echo "Flat port timing: $$(( $$(date +%s) - start )) s"; \
	if [ $$failed -ne 0 ]; then echo "FAIL flat port timing; see $(LIBERTY_DIR)/"; exit 1; fi

liberty-compare:
	@mkdir -p $(LIBERTY_DIR)
	@failed=0; for corner in $(LIBERTY_CORNERS); do \
	  python3 scripts/check_liberty.py $(subst @,$$corner,$(LIBERTY_MODEL)) --flat $(subst @,$$corner,$(LIBERTY_FLAT)) \
	    --sdc constraints/common.sdc --tolerance $(LIBERTY_TOLERANCE) --corner $$corner \
	    --table $(LIBERTY_DIR)/compared_$$corner.tsv || failed=1; \
	done; [ $$failed -eq 0 ]

# The hand-off netlist against the RTL, test controls held off and scan outputs taken off both sides
HANDOFF_EQ_NETLIST ?= $(HANDOFF)/$(DESIGN).v
HANDOFF_EQ_RTL     ?= $(HANDOFF_RTL)
HANDOFF_EQ_HINTS   ?= $(HANDOFF_HINTS)
HANDOFF_EQ_DIR     ?= $(HANDOFF_CHECKS)/equivalence

check-handoff-equivalence:
	@for file in $(HANDOFF_EQ_NETLIST) $(HANDOFF_EQ_RTL) $(HANDOFF_EQ_HINTS); do test -e $$file || { echo "FAIL $$file is missing"; exit 1; }; done
	rm -rf $(HANDOFF_EQ_DIR) && mkdir -p $(HANDOFF_EQ_DIR)/in
	gatesyn ref --top $(DESIGN) --threads 4 --remove-port scan_out $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) \
	  -o $(HANDOFF_EQ_DIR)/in/ref.v --findings $(HANDOFF_EQ_DIR)/in/findings.txt $(HANDOFF_EQ_RTL) \
	  > $(HANDOFF_EQ_DIR)/ref.log 2>&1 || { tail -20 $(HANDOFF_EQ_DIR)/ref.log; exit 1; }
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[7:0\] scan_out;$$/ wire [7:0] scan_out;/' $(HANDOFF_EQ_NETLIST) > $(HANDOFF_EQ_DIR)/in/net.v
	@if grep -q -E '^ *output .*scan_out' $(HANDOFF_EQ_DIR)/in/net.v || ! grep -q '^ wire \[7:0\] scan_out;' $(HANDOFF_EQ_DIR)/in/net.v; then \
	  echo "FAIL scan_out is still a port of $(HANDOFF_EQ_DIR)/in/net.v"; exit 1; fi
	$(if $(HANDOFF_EQ_HINTS),cp -r $(HANDOFF_EQ_HINTS) $(HANDOFF_EQ_DIR)/in/stages)
	sed -e 's|@TOP@|$(DESIGN)|g' \
	    -e 's|@LIBS@|$(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),"$(abspath $(lib))",)|' \
	    $(if $(HANDOFF_EQ_HINTS),,-e '/^hints:/d') tools/handoff_eqcheck_job.yaml | sed -e 's|,\]|]|' > $(HANDOFF_EQ_DIR)/job.yaml
	@start=$$(date +%s); cd $$(realpath $(HANDOFF_EQ_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -15 eqcheck.log; echo "eqcheck: $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ]; then echo "FAIL: eqcheck exit $$status"; exit 1; fi; echo "EQUIVALENCE PASS"

# The netlist for LVS against the hand-off netlist, the final DEF and the sign-off command's
# own netlist with supply pins (written from the same DEF, without physical-only cells)
LVS_NETLIST         ?= $(HANDOFF)/$(DESIGN)_physical.v
LVS_HANDOFF_NETLIST ?= $(HANDOFF)/$(DESIGN).v
LVS_DEF             ?= $(HANDOFF_FLOW)/final/$(DESIGN).def
LVS_SIGNOFF_NETLIST ?= $(HANDOFF_SIGNOFF)/layout/final.pg.v
LVS_LEF_DIR         := $(FLOW_HOME)/platforms/asap7/lef
LVS_LEFS            ?= $(foreach vt,R L SL,$(LVS_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                       $(LVS_LEF_DIR)/fakeram_256x128.lef $(LVS_LEF_DIR)/fakeram_256x64.lef $(HANDOFF_FLOW)/views/fakeregfile_128x64.lef views/thermal_monitor.lef

check-lvs-netlist:
	python3 scripts/check_lvs_netlist.py $(LVS_NETLIST) --netlist $(LVS_HANDOFF_NETLIST) --def $(LVS_DEF) \
	  $(addprefix --lef ,$(LVS_LEFS)) $(if $(LVS_SIGNOFF_NETLIST),--signoff-netlist $(LVS_SIGNOFF_NETLIST))

# Every check once, each with one line
HANDOFF_CHECK_TARGETS := check-abstract check-abstract-release check-liberty check-handoff-equivalence check-lvs-netlist

check-handoff: $(HANDOFF)/handoff.done
	+@$(call run_each,$(HANDOFF_CHECK_TARGETS),$(HANDOFF_CHECKS))

# Each check on good and broken inputs: the good must pass and the broken must fail
HANDOFF_SELFTEST  = $(HANDOFF_CHECKS)/selftest
SMALL_ABSTRACT   := ABSTRACT_DEF=tests/cases/handoff_abstract.def
SMALL_RELEASE     = ABSTRACT_RELEASE_PINS=$(or $1,tests/cases/abstract_release_pins.tsv) ABSTRACT_PINS_TABLE=$(HANDOFF_SELFTEST)/release_pins.tsv
SMALL_LIBERTY     = LIBERTY_CORNERS=SS LIBERTY_DIR=$(HANDOFF_SELFTEST)/liberty
SMALL_EQUIVALENCE = HANDOFF_EQ_RTL=tests/cases/handoff_eq_small.sv HANDOFF_EQ_HINTS= HANDOFF_EQ_DIR=$(HANDOFF_SELFTEST)/$1
SMALL_LVS         = LVS_NETLIST=$1 LVS_HANDOFF_NETLIST=tests/cases/lvs_small.v LVS_DEF=tests/cases/lvs_small.def \
                    LVS_LEFS="$(LVS_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef views/thermal_monitor.lef" \
                    LVS_SIGNOFF_NETLIST=$(HANDOFF_SELFTEST)/lvs_signoff.v

check-handoff-selftest:
	@rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)
	@sed -e 's/SIZE 12 BY 8.64/SIZE 12.096 BY 8.64/' tests/cases/handoff_abstract.lef > $(HANDOFF_SELFTEST)/abstract_size.lef
	@sed -e 's/RECT  0 4 0.24 4.032 ;/RECT  0 4.2 0.24 4.232 ;/' tests/cases/handoff_abstract.lef > $(HANDOFF_SELFTEST)/abstract_moved.lef
	@sed -e '/PIN VDD/,/END VDD/s/LAYER M8 ;/LAYER M7 ;/' tests/cases/handoff_abstract.lef > $(HANDOFF_SELFTEST)/abstract_supply.lef
	@sed -e '/^    LAYER M3 ;/{n;s/RECT  0 0 12 8.64/RECT  0 0 11.5 8.64/}' tests/cases/handoff_abstract.lef > $(HANDOFF_SELFTEST)/abstract_gap.lef
	@sed -e 's/RECT  0 4 0.24 4.032 ;/RECT  0 4.001 0.24 4.033 ;/' tests/cases/abstract_release.lef > $(HANDOFF_SELFTEST)/release_grid.lef
	@sed -e 's/RECT  11.856 3 12.096 3.024 ;/RECT  11.856 3.048 12.096 3.072 ;/' tests/cases/abstract_release.lef > $(HANDOFF_SELFTEST)/release_track.lef
	@sed -e 's/SIZE 12.096 BY 8.64/SIZE 12.15 BY 8.64/' tests/cases/abstract_release.lef > $(HANDOFF_SELFTEST)/release_size.lef
	@sed -e 's/ORIGIN 0 0 ;/ORIGIN 0 0.001 ;/' tests/cases/abstract_release.lef > $(HANDOFF_SELFTEST)/release_origin.lef
	@sed -e '/PIN data_out\[0\]/,/END data_out/s/DIRECTION OUTPUT/DIRECTION INOUT/' tests/cases/abstract_release.lef > $(HANDOFF_SELFTEST)/release_direction.lef
	@sed -e '/PIN data_in\[1\]/,/END data_in\[1\]/d' tests/cases/abstract_release.lef > $(HANDOFF_SELFTEST)/release_dropped.lef
	@sed -e 's/RECT  0 4.576 0.24 4.608 ;/RECT  0 4.576\n        0.24 4.608 ;/' tests/cases/abstract_release.lef > $(HANDOFF_SELFTEST)/release_split.lef
	@tail -n +2 tests/cases/abstract_release_pins.tsv > $(HANDOFF_SELFTEST)/release_unsigned.tsv
	@sed -e 's/values("-21.5,/values("-12.5,/' tests/cases/handoff_model_SS.lib > $(HANDOFF_SELFTEST)/model_late_SS.lib
	@grep -v '^data_out\[0\].*min' tests/cases/handoff_flat_SS.tsv > $(HANDOFF_SELFTEST)/flat_unpaired_SS.tsv
	@cp tests/cases/handoff_model_SS.lib $(HANDOFF_SELFTEST)/model_other_TT.lib
	@cp tests/cases/handoff_flat_SS.tsv $(HANDOFF_SELFTEST)/flat_other_TT.tsv
	@sed -e 's/^ INVx1_ASAP7_75t_R output_inverter / BUFx2_ASAP7_75t_R output_inverter /' tests/cases/handoff_eq_small.v > $(HANDOFF_SELFTEST)/eq_buffer.v
	@sed -e '/^ \(TAPCELL\|DECAP\|FILLER\)/d' tests/cases/lvs_small_physical.v > $(HANDOFF_SELFTEST)/lvs_signoff.v
	@sed -e 's/\.B(data_in\[1\])/.B(data_buffered)/' tests/cases/lvs_small_physical.v > $(HANDOFF_SELFTEST)/lvs_pin_moved.v
	@sed -e '/^ INVx1_ASAP7_75t_R output_inverter /,/;$$/d' tests/cases/lvs_small_physical.v > $(HANDOFF_SELFTEST)/lvs_cell_dropped.v
	@sed -e '/^ INVx1_ASAP7_75t_R output_inverter /,/;$$/s/\.VDD(VDD)/.VDD(VSS)/' tests/cases/lvs_small_physical.v > $(HANDOFF_SELFTEST)/lvs_power_on_ground.v
	@sed -e '/^ FILLERxp5_ASAP7_75t_R filler_0 /d' tests/cases/lvs_small_physical.v > $(HANDOFF_SELFTEST)/lvs_filler_dropped.v
	@sed -e 's/\.D(gated),/.D(gated) +,/' tests/cases/lvs_small_physical.v > $(HANDOFF_SELFTEST)/lvs_garbled.v
	@sed -e 's/\.A(held_n),/.A(gated),/' $(HANDOFF_SELFTEST)/lvs_signoff.v > $(HANDOFF_SELFTEST)/lvs_signoff_moved.v
	@for file in abstract_size.lef abstract_moved.lef abstract_supply.lef abstract_gap.lef release_grid.lef release_track.lef release_size.lef \
	    release_origin.lef release_direction.lef release_dropped.lef release_split.lef release_unsigned.tsv model_late_SS.lib eq_buffer.v \
	    lvs_pin_moved.v lvs_cell_dropped.v lvs_power_on_ground.v lvs_filler_dropped.v lvs_garbled.v lvs_signoff_moved.v; do \
	  for original in tests/cases/handoff_abstract.lef tests/cases/abstract_release.lef tests/cases/abstract_release_pins.tsv \
	      tests/cases/handoff_model_SS.lib tests/cases/handoff_eq_small.v tests/cases/lvs_small_physical.v $(HANDOFF_SELFTEST)/lvs_signoff.v; do \
	    if cmp -s $(HANDOFF_SELFTEST)/$$file $$original; then echo "FAIL the broken copy $$file is unchanged"; exit 1; fi; \
	  done; \
	done
	+@passed=0; failed=0; \
	$(call expect_result,pass,abstract_small,check-abstract ABSTRACT_LEF=tests/cases/handoff_abstract.lef $(SMALL_ABSTRACT),$(HANDOFF_SELFTEST)); \
	$(call expect_result,fail,abstract_size,check-abstract ABSTRACT_LEF=$(HANDOFF_SELFTEST)/abstract_size.lef $(SMALL_ABSTRACT),$(HANDOFF_SELFTEST)); \
	$(call expect_result,fail,abstract_moved,check-abstract ABSTRACT_LEF=$(HANDOFF_SELFTEST)/abstract_moved.lef $(SMALL_ABSTRACT),$(HANDOFF_SELFTEST)); \
	$(call expect_result,fail,abstract_supply,check-abstract ABSTRACT_LEF=$(HANDOFF_SELFTEST)/abstract_supply.lef $(SMALL_ABSTRACT),$(HANDOFF_SELFTEST)); \
	$(call expect_result,fail,abstract_gap,check-abstract ABSTRACT_LEF=$(HANDOFF_SELFTEST)/abstract_gap.lef $(SMALL_ABSTRACT),$(HANDOFF_SELFTEST)); \
	if python3 scripts/abstract_pins.py tests/cases/abstract_release.lef --source "a hand-made test case" -o $(HANDOFF_SELFTEST)/release_table.tsv \
	    > $(HANDOFF_SELFTEST)/release_table.log 2>&1 && cmp $(HANDOFF_SELFTEST)/release_table.tsv tests/cases/abstract_release_pins.tsv >> $(HANDOFF_SELFTEST)/release_table.log 2>&1; then \
	  passed=$$((passed + 1)); echo "PASS  release_table: written again, equal to tests/cases/abstract_release_pins.tsv"; \
	else failed=$$((failed + 1)); echo "FAIL  release_table: differs from tests/cases/abstract_release_pins.tsv ($(HANDOFF_SELFTEST)/release_table.log)"; fi; \
	$(call expect_result,pass,release_equal,check-abstract-release ABSTRACT_LEF=tests/cases/abstract_release.lef $(SMALL_RELEASE),$(HANDOFF_SELFTEST)); \
	$(call expect_result,fail,release_grid,check-abstract-release ABSTRACT_LEF=$(HANDOFF_SELFTEST)/release_grid.lef $(SMALL_RELEASE),$(HANDOFF_SELFTEST)); \
	$(call expect_result,fail,release_track,check-abstract-release ABSTRACT_LEF=$(HANDOFF_SELFTEST)/release_track.lef $(SMALL_RELEASE),$(HANDOFF_SELFTEST)); \
	$(call expect_result,fail,release_size,check-abstract-release ABSTRACT_LEF=$(HANDOFF_SELFTEST)/release_size.lef $(SMALL_RELEASE),$(HANDOFF_SELFTEST)); \
	$(call expect_result,fail,release_origin,check-abstract-release ABSTRACT_LEF=$(HANDOFF_SELFTEST)/release_origin.lef $(SMALL_RELEASE),$(HANDOFF_SELFTEST)); \
	$(call expect_result,fail,release_direction,check-abstract-release ABSTRACT_LEF=$(HANDOFF_SELFTEST)/release_direction.lef $(SMALL_RELEASE),$(HANDOFF_SELFTEST)); \
	$(call expect_result,fail,release_dropped,check-abstract-release ABSTRACT_LEF=$(HANDOFF_SELFTEST)/release_dropped.lef $(SMALL_RELEASE),$(HANDOFF_SELFTEST)); \
	$(call expect_result,fail,release_split,check-abstract-release ABSTRACT_LEF=$(HANDOFF_SELFTEST)/release_split.lef $(SMALL_RELEASE),$(HANDOFF_SELFTEST)); \
	$(call expect_result,fail,release_unsigned,check-abstract-release ABSTRACT_LEF=tests/cases/abstract_release.lef $(call SMALL_RELEASE,$(HANDOFF_SELFTEST)/release_unsigned.tsv),$(HANDOFF_SELFTEST)); \
	$(call expect_result,fail,release_no_table,check-abstract-release ABSTRACT_LEF=tests/cases/abstract_release.lef $(call SMALL_RELEASE,$(HANDOFF_SELFTEST)/missing.tsv),$(HANDOFF_SELFTEST)); \
	$(call expect_result,pass,liberty_small,liberty-compare $(SMALL_LIBERTY) LIBERTY_MODEL=tests/cases/handoff_model_@.lib LIBERTY_FLAT=tests/cases/handoff_flat_@.tsv,$(HANDOFF_SELFTEST)); \
	$(call expect_result,fail,liberty_late,liberty-compare $(SMALL_LIBERTY) LIBERTY_MODEL=$(HANDOFF_SELFTEST)/model_late_@.lib LIBERTY_FLAT=tests/cases/handoff_flat_@.tsv,$(HANDOFF_SELFTEST)); \
	$(call expect_result,fail,liberty_unpaired,liberty-compare $(SMALL_LIBERTY) LIBERTY_MODEL=tests/cases/handoff_model_@.lib LIBERTY_FLAT=$(HANDOFF_SELFTEST)/flat_unpaired_@.tsv,$(HANDOFF_SELFTEST)); \
	$(call expect_result,fail,liberty_other_corner,liberty-compare $(SMALL_LIBERTY) LIBERTY_CORNERS=TT LIBERTY_MODEL=$(HANDOFF_SELFTEST)/model_other_@.lib LIBERTY_FLAT=$(HANDOFF_SELFTEST)/flat_other_@.tsv,$(HANDOFF_SELFTEST)); \
	$(call expect_result,fail,liberty_no_spef,liberty-flat $(SMALL_LIBERTY) LIBERTY_NETLIST=tests/cases/handoff_eq_small.v LIBERTY_SPEF=$(HANDOFF_SELFTEST)/missing_@.spef,$(HANDOFF_SELFTEST)); \
	$(call expect_result,pass,equivalence_small,check-handoff-equivalence HANDOFF_EQ_NETLIST=tests/cases/handoff_eq_small.v $(call SMALL_EQUIVALENCE,eq_small),$(HANDOFF_SELFTEST)); \
	$(call expect_result,fail,equivalence_buffer,check-handoff-equivalence HANDOFF_EQ_NETLIST=$(HANDOFF_SELFTEST)/eq_buffer.v $(call SMALL_EQUIVALENCE,eq_buffer),$(HANDOFF_SELFTEST)); \
	$(call expect_result,pass,lvs_small,check-lvs-netlist $(call SMALL_LVS,tests/cases/lvs_small_physical.v),$(HANDOFF_SELFTEST)); \
	$(call expect_result,fail,lvs_pin_moved,check-lvs-netlist $(call SMALL_LVS,$(HANDOFF_SELFTEST)/lvs_pin_moved.v),$(HANDOFF_SELFTEST)); \
	$(call expect_result,fail,lvs_cell_dropped,check-lvs-netlist $(call SMALL_LVS,$(HANDOFF_SELFTEST)/lvs_cell_dropped.v),$(HANDOFF_SELFTEST)); \
	$(call expect_result,fail,lvs_power_on_ground,check-lvs-netlist $(call SMALL_LVS,$(HANDOFF_SELFTEST)/lvs_power_on_ground.v),$(HANDOFF_SELFTEST)); \
	$(call expect_result,fail,lvs_filler_dropped,check-lvs-netlist $(call SMALL_LVS,$(HANDOFF_SELFTEST)/lvs_filler_dropped.v),$(HANDOFF_SELFTEST)); \
	$(call expect_result,fail,lvs_garbled,check-lvs-netlist $(call SMALL_LVS,$(HANDOFF_SELFTEST)/lvs_garbled.v),$(HANDOFF_SELFTEST)); \
	$(call expect_result,fail,lvs_signoff_moved,check-lvs-netlist $(call SMALL_LVS,tests/cases/lvs_small_physical.v) LVS_SIGNOFF_NETLIST=$(HANDOFF_SELFTEST)/lvs_signoff_moved.v,$(HANDOFF_SELFTEST)); \
	$(call expect_result,fail,lvs_no_def,check-lvs-netlist $(call SMALL_LVS,tests/cases/lvs_small_physical.v) LVS_DEF=$(HANDOFF_SELFTEST)/missing.def,$(HANDOFF_SELFTEST)); \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
