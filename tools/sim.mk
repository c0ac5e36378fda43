# Simulation: the testbench in Verilator and in Poppy, and the four-state reset check

SIM_DIR     := build/tb
SIM_THREADS := 4
SIM_PERIOD  := 1.111
SIM_JSON    = python3 -c 'import json, sys; d = json.load(open("design.json")); print(*eval(sys.argv[1]), sep="\n")'
SIM_RTL     := $(shell $(SIM_JSON) 'd["files"]')
SIM_BENCH   := $(shell $(SIM_JSON) 'd["bench"]["files"]')
SIM_MODELS  := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/fakeram7_256x256.v \
               tb/cells/ICGx4_ASAP7_75t_L.v

VERILATOR_FLAGS := --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps --x-initial unique --x-assign unique \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY
POPPY_FLAGS     := --timescale 1ns/1ps --threads 1 --build-threads $(SIM_THREADS)

.PHONY: bench bench-4state xcheck xcheck-fault

$(SIM_DIR)/runs.txt: design.json
	@mkdir -p $(SIM_DIR)
	@$(SIM_JSON) 'd["bench"]["plusargs"]' > $@

$(SIM_DIR)/verilator/bench: $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH)
	@mkdir -p $(SIM_DIR)/verilator
	verilator $(VERILATOR_FLAGS) --top-module mansoura_ae_tb --Mdir $(SIM_DIR)/verilator -o bench \
	    $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/verilator/build.log 2>&1 \
	    || (tail -30 $(SIM_DIR)/verilator/build.log; exit 1)

$(SIM_DIR)/poppy.f: $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH)
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $@

# Each run is judged as signoff judges it: the last line is BENCH PASS, and no line
# says BENCH FAIL or reports an error.
define sim_judge
	last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|^Error\|Assertion failed' $$log; then \
	    verdict=PASS; else verdict=FAIL; status=1; fi; \
	figures=$$(grep '^FIGURE' $$log | tr '\n' ' '); \
	printf '%-32s %s %6.1f s  %s\n' "$$args" $$verdict $$seconds "$$figures"; \
	[ $$verdict = PASS ] || grep 'BENCH FAIL' $$log | head -5
endef

bench: $(SIM_DIR)/verilator/bench $(SIM_DIR)/runs.txt
	@status=0; \
	while read -r args; do \
	    name=$$(echo $$args | tr -d '+' | tr ' =' '_-'); log=$(SIM_DIR)/verilator/$$name.log; \
	    start=$$(date +%s.%N); \
	    $(SIM_DIR)/verilator/bench $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1 < /dev/null; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    $(sim_judge); \
	done < $(SIM_DIR)/runs.txt; \
	exit $$status

bench-4state: $(SIM_DIR)/poppy.f $(SIM_DIR)/runs.txt
	@status=0; mkdir -p $(SIM_DIR)/poppy; \
	while read -r args; do \
	    name=$$(echo $$args | tr -d '+' | tr ' =' '_-'); log=$(SIM_DIR)/poppy/$$name.log; \
	    start=$$(date +%s.%N); \
	    poppy sim $(POPPY_FLAGS) -f $(SIM_DIR)/poppy.f --top mansoura_ae_tb --seed 1 \
	        $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1 < /dev/null || status=1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    $(sim_judge); \
	done < $(SIM_DIR)/runs.txt; \
	exit $$status

# XCHECK_RTL lets the fault case run the same check on a damaged copy
XCHECK_RTL ?= $(SIM_RTL)
XCHECK_LOG ?= $(SIM_DIR)/xcheck.log

xcheck: $(SIM_MODELS) $(XCHECK_RTL) tb/mae_xcheck_tb.sv
	@mkdir -p $(dir $(XCHECK_LOG))
	@poppy sim $(POPPY_FLAGS) $(SIM_MODELS) $(XCHECK_RTL) tb/mae_xcheck_tb.sv --top mae_xcheck_tb --seed 1 \
	    > $(XCHECK_LOG) 2>&1 < /dev/null; code=$$?; \
	grep 'XCHECK\|Error' $(XCHECK_LOG) | head -8; \
	[ $$code -eq 0 ] && grep -q '^XCHECK PASS' $(XCHECK_LOG)

# The check must fail on a copy of the RTL with a control flop's reset removed
xcheck-fault:
	@rm -rf $(SIM_DIR)/xfault && mkdir -p $(SIM_DIR)/xfault && cp -r rtl $(SIM_DIR)/xfault/
	@cd $(SIM_DIR)/xfault && patch -s -p1 < $(CURDIR)/tests/cases/xcheck_missing_reset.patch
	@if $(MAKE) -s xcheck XCHECK_RTL="$(addprefix $(SIM_DIR)/xfault/,$(SIM_RTL))" \
	        XCHECK_LOG=$(SIM_DIR)/xfault/xcheck.log; then \
	    echo "xcheck passed on RTL with a missing reset"; exit 1; \
	else echo "xcheck failed on RTL with a missing reset, as it must"; fi
