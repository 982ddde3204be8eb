# Protocol model cases in Verilator and Poppy

CASES_DIR     ?= build/cases
CASES_DESIGN  ?= designs/shinyanga_ddp.json
CASES_TOP     := shinyanga_ddp_cases_tb
CASES_GROUPS  ?= pipeline contexts fence messages
CASES_PERIOD  ?= 1
CASES_JOBS    ?= 4

# The monitor's black box gives way to its model
CASES_RTL     := $(filter-out rtl/thermal_monitor.sv,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CASES_DESIGN)))
CASES_MODELS  := tb/models/thermal_monitor_stimulus.sv tb/models/thermal_monitor.sv \
                 tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv
CASES_BENCH   := tb/ddp_tb_pkg.sv tb/shinyanga_ddp_cases_tb.sv

# The clock gates and tie cells of the RTL are kit cells
FLOW_HOME     ?= /opt/orfs/flow
CASES_CELLS   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                 $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
CASES_SOURCES := $(CASES_CELLS) $(CASES_MODELS) $(CASES_RTL) $(CASES_BENCH)

# A run passes when its last line is BENCH PASS and nothing failed
define cases_verdict
if grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $(1) || \
   [ "$$(grep -v -e '^- ' -e '^ *$$' $(1) | tail -n 1)" != "BENCH PASS" ]; then \
  failed=$$((failed + 1)); echo "FAIL  $$group"; grep -m 1 'BENCH FAIL' $(1); \
else \
  passed=$$((passed + 1)); echo "PASS  $$group  $$(grep -c 'CASE .* PASS' $(1)) cases"; \
fi
endef

$(CASES_DIR)/verilator/cases: $(CASES_SOURCES)
	@mkdir -p $(CASES_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -Wno-UNOPTFLAT -Wno-ZERODLY -Wno-INITIALDLY -Itb --top-module $(CASES_TOP) -Mdir $(CASES_DIR)/verilator \
	  -o cases -j $(CASES_JOBS) $(CASES_SOURCES) > $(CASES_DIR)/verilator/build.log 2>&1 \
	  || { tail -n 20 $(CASES_DIR)/verilator/build.log; exit 1; }

.PHONY: bench-cases bench-cases-four-state

bench-cases: $(CASES_DIR)/verilator/cases
	@passed=0; failed=0; \
	for group in $(CASES_GROUPS); do \
	  log=$(CASES_DIR)/verilator/run.$$group.log; \
	  start=$$(date +%s.%N); \
	  $(CASES_DIR)/verilator/cases +case=$$group +period_ns=$(CASES_PERIOD) > $$log 2>&1; \
	  $(call cases_verdict,$$log); \
	  echo "      $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

$(CASES_DIR)/poppy/files.f: $(CASES_DESIGN)
	@mkdir -p $(CASES_DIR)/poppy
	@printf '%s\n' --timescale 1ns/1ps -Itb $(CASES_SOURCES) > $@

bench-cases-four-state: $(CASES_DIR)/poppy/files.f
	@passed=0; failed=0; \
	for group in $(CASES_GROUPS); do \
	  log=$(CASES_DIR)/poppy/run.$$group.log; \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(CASES_DIR)/poppy/files.f --top $(CASES_TOP) --cache $(CASES_DIR)/poppy/cache \
	    +case=$$group +period_ns=$(CASES_PERIOD) > $$log 2>&1; \
	  $(call cases_verdict,$$log); \
	  echo "      $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
