# Project checks beside the sign-off command

CHECK_DIR     ?= build/checks
FINAL_DEF     ?= $(FLOW)/final/$(DESIGN).def
FINAL_NETLIST ?= $(FLOW)/final/$(DESIGN).v
SIGNOFF_OUT   ?= build/signoff/$(DESIGN)
PLATFORM_LEF  := $(FLOW_HOME)/platforms/asap7/lef

# Inputs of each check, the final layout by default
SCAN_CHAINS    ?= $(FLOW)/scan_chains.tsv
SCAN_NETLIST   ?= $(FINAL_NETLIST)
SCAN_COUNT     ?= 8
SCAN_DIR       ?= $(CHECK_DIR)/scan
SCAN_PLUSARGS  ?= $(SCAN_DIR)/chains.f
RESET_NETLIST  ?= $(FINAL_NETLIST)
RESET_DIR      ?= $(CHECK_DIR)/reset_x
LAYOUT_DEF     ?= $(FINAL_DEF)
IR_DIR         ?= $(SIGNOFF_OUT)/ir
CLOCK_DEF      ?= $(FINAL_DEF)
CLOCK_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
CLOCK_TABLE    ?= $(CHECK_DIR)/clock_tree.tsv
FEEDTHROUGH_NETLIST ?= $(FINAL_NETLIST)
FEEDTHROUGH_WIDTH   ?= 544
KEEPOUT_DEF         ?= $(FINAL_DEF)
KEEPOUT_OPENING     ?= 0.1

# Kit cell models under the names of every threshold, for gate-level runs
KIT_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(foreach vt,R L SL,$(CHECK_DIR)/cells/asap7_$(vt).v)

cell-models: $(CELL_MODELS)

$(CHECK_DIR)/cells/asap7_%.v: $(wildcard $(KIT_MODELS)/*.v)
	@mkdir -p $(dir $@)
	cat $(filter-out %/dff.v,$(wildcard $(KIT_MODELS)/*.v)) | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

.PHONY: cell-models own-checks check-selftest check-layout check-clock-tree check-feedthrough check-keepout hold-cells

# Threshold mix, utilization, monitor distance and the monitor's supply drop
LAYOUT_FLOORPLAN_CHECK ?= python3 scripts/check_floorplan.py --settings flow/settings.tcl --lef-dir $(PLATFORM_LEF) \
                          --lef views/thermal_monitor.lef --final $(LAYOUT_DEF)

check-layout:
	python3 scripts/layout_targets.py $(LAYOUT_DEF) --lef-dir $(PLATFORM_LEF) --lef views/thermal_monitor.lef --ir-dir $(IR_DIR) \
	  --floorplan-check $(LAYOUT_FLOORPLAN_CHECK)

# Clock arrivals at the registers in each mode, both modes side by side
check-clock-tree:
	@mkdir -p $(CHECK_DIR)/clock
	@jobs=""; for mode in func shift; do \
	  printf '' > $(CHECK_DIR)/clock/$$mode.tsv; mkdir -p $(CHECK_DIR)/clock/$$mode; \
	  CLOCK_WORK=$(CHECK_DIR)/clock/$$mode CLOCK_MODE=$$mode CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) CLOCK_TABLE=$(CHECK_DIR)/clock/$$mode.tsv \
	    timeout 900 openroad -exit -threads 2 scripts/clock_tree.tcl > $(CHECK_DIR)/clock/$$mode.log 2>&1 < /dev/null & \
	  jobs="$$jobs $$!"; \
	done; \
	failed=0; for job in $$jobs; do wait $$job || failed=1; done; \
	grep -h -E '^(CLOCK|      earliest|FAIL|NO |Error)' $(CHECK_DIR)/clock/func.log $(CHECK_DIR)/clock/shift.log; \
	if [ $$failed -ne 0 ]; then echo "FAIL clock tree not measured; see $(CHECK_DIR)/clock/"; exit 1; fi; \
	{ printf 'mode\tcorner\tclock\tkind\tsinks\tearliest_ps\tlatest_ps\tskew_ps\tmean_ps\tparasitics\n'; \
	  cat $(CHECK_DIR)/clock/func.tsv $(CHECK_DIR)/clock/shift.tsv; } > $(CLOCK_TABLE); \
	echo "Clock tree table: $(CLOCK_TABLE)"

# Transmit feedthrough: two station flops per bit on chain 0, buffers alone between them
check-feedthrough:
	python3 scripts/check_feedthrough.py $(FEEDTHROUGH_NETLIST) --width $(FEEDTHROUGH_WIDTH)

# Nothing on M1 to M5 over the monitor but M4 stubs to its pins, and no cell in its halo
check-keepout:
	python3 scripts/check_keepout.py $(KEEPOUT_DEF) --tech-lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef --lef-dir $(PLATFORM_LEF) \
	  --lef views/thermal_monitor.lef --opening $(KEEPOUT_OPENING)

# Hold delay cells by endpoint class, a report of the final layout
HOLD_NETLIST ?= $(FINAL_NETLIST)
HOLD_DEF     ?= $(FINAL_DEF)

hold-cells:
	python3 scripts/hold_cells.py --netlist $(HOLD_NETLIST) --def $(HOLD_DEF) --lef-dir $(PLATFORM_LEF) \
	  --lef views/thermal_monitor.lef --lef $(REGFILE_LEF)

# Every check once, each with one line
OWN_CHECKS := check-scan check-reset-x check-layout check-clock-tree check-feedthrough check-keepout

own-checks:
	@mkdir -p $(CHECK_DIR)
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  log=$(CHECK_DIR)/$$check.log; start=$$(date +%s); \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check > $$log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS  $$check ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL  $$check ($$(( $$(date +%s) - start )) s): $$(grep -m 1 -E '^FAIL|FAIL:|rror' $$log | cut -c 1-160)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Each check on test inputs: good ones must pass and broken ones must fail
SELFTEST := $(CHECK_DIR)/selftest
CASES    := tests/cases
LAYOUT_SELFTEST := LAYOUT_DEF=$(CASES)/layout_small.def IR_DIR=$(CASES)/layout_voltage LAYOUT_FLOORPLAN_CHECK=
SMALL_SCAN := SCAN_NETLIST=$(CASES)/scan_small.v SCAN_COUNT=2
SMALL_FEEDTHROUGH := FEEDTHROUGH_WIDTH=4

define expect
if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $3 > $(SELFTEST)/$2.log 2>&1; then result=pass; else result=fail; fi; \
if [ $$result = $1 ]; then passed=$$((passed + 1)); echo "PASS  $2: $1ed, as it must"; \
else failed=$$((failed + 1)); echo "FAIL  $2: $${result}ed where it must $1 ($(SELFTEST)/$2.log)"; fi
endef

check-selftest: cell-models
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)/voltage_high $(SELFTEST)/voltage_moved $(SELFTEST)/no_spef
	@sed -e 's/_ASAP7_75t_[RL] /_ASAP7_75t_SL /' $(CASES)/layout_small.def > $(SELFTEST)/layout_slvt.def
	@sed -e 's/^\(u_sensor,VDD,.*\),0.695000$$/\1,0.680000/' $(CASES)/layout_voltage/VDD.voltage.csv > $(SELFTEST)/voltage_high/VDD.voltage.csv
	@cp $(CASES)/layout_voltage/VSS.voltage.csv $(SELFTEST)/voltage_high/
	@grep -v '^u_sensor,' $(CASES)/layout_voltage/VDD.voltage.csv > $(SELFTEST)/voltage_moved/VDD.voltage.csv
	@grep -v '^u_sensor,' $(CASES)/layout_voltage/VSS.voltage.csv > $(SELFTEST)/voltage_moved/VSS.voltage.csv
	@sed -e 's/^  BUFx2_ASAP7_75t_R middle_buffer_2 /  INVx1_ASAP7_75t_R middle_buffer_2 /' $(CASES)/feedthrough_small.v > $(SELFTEST)/feedthrough_inverter.v
	@sed -e 's/\.SI(east_q_n_2)/.SI(core_q)/' -e 's/scan_out_buffer_0 (\.A(ft_out\[3\])/scan_out_buffer_0 (.A(east_q_n_2)/' \
	  -e 's/assign scan_out\[1\] = core_q;/assign scan_out[1] = ft_out[3];/' $(CASES)/feedthrough_small.v > $(SELFTEST)/feedthrough_off_chain.v
	@sed -e 's/M3 ( 12099 2727 ) ( \* 19000 )/M3 ( 25011 2727 ) ( * 19000 )/' $(CASES)/keepout_small.def > $(SELFTEST)/keepout_across.def
	@sed -e 's/M4 ( 19899 7302 ) ( 20012 \* )/M4 ( 19899 7302 ) ( 20300 * )/' $(CASES)/keepout_small.def > $(SELFTEST)/keepout_deep.def
	@grep -v '^    - hold6 ' $(CASES)/hold_small.def | sed -e 's/^COMPONENTS 16 ;/COMPONENTS 15 ;/' > $(SELFTEST)/hold_missing.def
	@sed -e 's/hold4 (.A(logic_out),/hold4 (.A(logic_out) +,/' $(CASES)/hold_small.v > $(SELFTEST)/hold_garbled.v
	@sed -e 's/u_sensor_if._3_ BUFx2_ASAP7_75t_R + PLACED ( 12000 2700 )/u_sensor_if._3_ BUFx2_ASAP7_75t_R + PLACED ( 33000 2970 )/' \
	  $(CASES)/keepout_small.def > $(SELFTEST)/keepout_halo.def
	@passed=0; failed=0; \
	$(call expect,pass,scan_small,check-scan SCAN_CHAINS=$(CASES)/scan_small.tsv $(SMALL_SCAN) SCAN_DIR=$(SELFTEST)/scan_small); \
	$(call expect,fail,scan_swapped,check-scan SCAN_CHAINS=$(CASES)/scan_small_swapped.tsv $(SMALL_SCAN) SCAN_DIR=$(SELFTEST)/scan_swapped); \
	$(call expect,fail,scan_long,scan-shift SCAN_PLUSARGS=$(CASES)/scan_small_long.f $(SMALL_SCAN) SCAN_DIR=$(SELFTEST)/scan_long); \
	$(call expect,fail,reset_unreset,reset-x-netlist RESET_NETLIST=$(CASES)/reset_x_unreset.sv RESET_DIR=$(SELFTEST)/reset_unreset); \
	$(call expect,pass,layout_small,check-layout $(LAYOUT_SELFTEST)); \
	$(call expect,fail,layout_slvt,check-layout $(LAYOUT_SELFTEST) LAYOUT_DEF=$(SELFTEST)/layout_slvt.def); \
	$(call expect,fail,layout_drop,check-layout $(LAYOUT_SELFTEST) IR_DIR=$(SELFTEST)/voltage_high); \
	$(call expect,fail,layout_no_row,check-layout $(LAYOUT_SELFTEST) IR_DIR=$(SELFTEST)/voltage_moved); \
	$(call expect,fail,clock_no_spef,check-clock-tree CLOCK_DEF=$(CASES)/layout_small.def CLOCK_SPEF_DIR=$(SELFTEST)/no_spef CHECK_DIR=$(SELFTEST)); \
	$(call expect,pass,feedthrough_small,check-feedthrough $(SMALL_FEEDTHROUGH) FEEDTHROUGH_NETLIST=$(CASES)/feedthrough_small.v); \
	$(call expect,fail,feedthrough_inverter,check-feedthrough $(SMALL_FEEDTHROUGH) FEEDTHROUGH_NETLIST=$(SELFTEST)/feedthrough_inverter.v); \
	$(call expect,fail,feedthrough_off_chain,check-feedthrough $(SMALL_FEEDTHROUGH) FEEDTHROUGH_NETLIST=$(SELFTEST)/feedthrough_off_chain.v); \
	$(call expect,pass,keepout_small,check-keepout KEEPOUT_DEF=$(CASES)/keepout_small.def); \
	$(call expect,fail,keepout_across,check-keepout KEEPOUT_DEF=$(SELFTEST)/keepout_across.def); \
	$(call expect,fail,keepout_deep,check-keepout KEEPOUT_DEF=$(SELFTEST)/keepout_deep.def); \
	$(call expect,pass,keepout_wide_opening,check-keepout KEEPOUT_DEF=$(SELFTEST)/keepout_deep.def KEEPOUT_OPENING=0.4); \
	$(call expect,fail,keepout_halo,check-keepout KEEPOUT_DEF=$(SELFTEST)/keepout_halo.def); \
	$(call expect,pass,hold_small,hold-cells HOLD_NETLIST=$(CASES)/hold_small.v HOLD_DEF=$(CASES)/hold_small.def); \
	$(call expect,fail,hold_missing,hold-cells HOLD_NETLIST=$(CASES)/hold_small.v HOLD_DEF=$(SELFTEST)/hold_missing.def); \
	$(call expect,fail,hold_garbled,hold-cells HOLD_NETLIST=$(SELFTEST)/hold_garbled.v HOLD_DEF=$(CASES)/hold_small.def); \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
