# Simulator runs of the project's own checks

CHECK_SIM := timeout 600 poppy sim --timescale 1ns/1ps --threads 4 --build-threads 4 -nospecify

# A run passes on exit 0 with its own PASS line and no FAIL line
define sim_verdict
status=$$?; \
if [ $$status -eq 0 ] && grep -qx '$2 PASS' $1 && ! grep -q '$2 FAIL' $1; then \
  grep -E '^(chain|Function|Shift)' $1; echo "$2 PASS ($1)"; \
else \
  grep -E '^(chain|X |Function|Shift)|rror' $1 | head -20; echo "$2 FAIL: exit $$status ($1)"; exit 1; \
fi
endef

.PHONY: check-scan scan-shift check-reset-x reset-x-rtl reset-x-netlist check-crossing

# Check the chain order, then shift a pattern through every chain
check-scan: cell-models
	@mkdir -p $(SCAN_DIR)
	@test -f $(SCAN_NETLIST) || { echo "FAIL $(SCAN_NETLIST) is missing"; exit 1; }
	python3 scripts/scan_chains.py $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) --expect $(SCAN_COUNT) --plusargs $(SCAN_DIR)/chains.f
	@$(CHECK_SIM) $(CELL_MODELS) $(SIM_MODELS) $(SCAN_NETLIST) tb/scan_shift_tb.sv --top scan_shift_tb \
	  -f $(SCAN_DIR)/chains.f > $(SCAN_DIR)/shift.log 2>&1; $(call sim_verdict,$(SCAN_DIR)/shift.log,SCAN)

# Shift with chain lengths given in a file of plusargs
scan-shift: cell-models
	@mkdir -p $(SCAN_DIR)
	@$(CHECK_SIM) $(CELL_MODELS) $(SIM_MODELS) $(SCAN_NETLIST) tb/scan_shift_tb.sv --top scan_shift_tb \
	  -f $(SCAN_PLUSARGS) > $(SCAN_DIR)/shift.log 2>&1; $(call sim_verdict,$(SCAN_DIR)/shift.log,SCAN)

# Four-state reset run on the RTL and on a netlist
check-reset-x: reset-x-rtl reset-x-netlist

# The RTL's clock gates are kit cells, so the RTL run takes the cell models too.
reset-x-rtl: cell-models
	@mkdir -p $(RESET_DIR)
	@$(CHECK_SIM) $(CELL_MODELS) $(SIM_MODELS) $(SIM_RTL) tb/reset_x_tb.sv --top reset_x_tb \
	  > $(RESET_DIR)/rtl.log 2>&1; $(call sim_verdict,$(RESET_DIR)/rtl.log,RESET X)

reset-x-netlist: cell-models
	@mkdir -p $(RESET_DIR)
	@test -f $(RESET_NETLIST) || { echo "FAIL $(RESET_NETLIST) is missing"; exit 1; }
	@echo "Netlist $(RESET_NETLIST)"
	@$(CHECK_SIM) $(CELL_MODELS) $(SIM_MODELS) $(RESET_NETLIST) tb/reset_x_tb.sv --top reset_x_tb \
	  > $(RESET_DIR)/netlist.log 2>&1; $(call sim_verdict,$(RESET_DIR)/netlist.log,RESET X)

# Monitor controls into sensor_clk, each synchronizer bit resolving one cycle late at random
CROSSING_DIR  ?= $(CHECK_DIR)/crossing
CROSSING_SEED ?= 1
CROSSING_RTL  ?= $(SIM_RTL)

check-crossing: cell-models
	@mkdir -p $(CROSSING_DIR)
	@$(CHECK_SIM) --seed $(CROSSING_SEED) $(CELL_MODELS) $(SIM_MODELS) $(CROSSING_RTL) tb/crossing_skew_tb.sv --top crossing_skew_tb \
	  > $(CROSSING_DIR)/rtl.log 2>&1; status=$$?; \
	grep -E '^(Crossing|Pairs|Random|ERROR|Error)' $(CROSSING_DIR)/rtl.log; \
	if [ $$status -eq 0 ] && grep -qx 'CROSSING PASS' $(CROSSING_DIR)/rtl.log && ! grep -q 'CROSSING FAIL' $(CROSSING_DIR)/rtl.log; then \
	  echo "CROSSING PASS ($(CROSSING_DIR)/rtl.log)"; \
	else echo "CROSSING FAIL: exit $$status ($(CROSSING_DIR)/rtl.log)"; exit 1; fi

# First-write bound of the receive front end over directed, exhaustive and
# random segment lists, with source pauses and backlogs, and its receive rates
ADMISSION_DIR   ?= $(CHECK_DIR)/admission
ADMISSION_RTL   ?= rtl/ddp_header_align.sv rtl/ddp_placement.sv
ADMISSION_SETS  ?= rate burst paused overlong shapes errors gaps pauses random random-pauses backlog stream pressure
ADMISSION_LISTS ?= 200000
ADMISSION_JOBS  ?= 8
ADMISSION_SOURCES = $(SIM_CELLS) rtl/ddp_clock_gate.sv tb/models/fakeregfile_128x64.sv rtl/ddp_regfile_128x64.sv \
                    $(ADMISSION_RTL) rtl/ddp_completion.sv model/admission/admission_cluster.sv model/admission/admission_tb.sv

.PHONY: check-admission

check-admission:
	@rm -rf $(ADMISSION_DIR) && mkdir -p $(ADMISSION_DIR)
	@poppy verilate --binary --timing --timescale 1ns/1ps -O3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -Wno-UNOPTFLAT -Wno-SPECIFYIGN --top-module admission_tb -Mdir $(ADMISSION_DIR)/obj -o bench -j $(ADMISSION_JOBS) \
	  $(ADMISSION_SOURCES) > $(ADMISSION_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(ADMISSION_DIR)/build.log; echo "ADMISSION FAIL: the bench did not build"; exit 1; }
	@model/admission/run_lists.sh $(ADMISSION_DIR) $(ADMISSION_JOBS) $(ADMISSION_LISTS) $(ADMISSION_SETS)
