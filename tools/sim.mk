# Simulation: the testbench in Verilator and in Poppy, and the four-state reset check

SIM_DIR     := build/tb
SIM_THREADS := 4
SIM_JSON    = python3 -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); print(*eval(sys.argv[1]), sep="\n")'
# the core clock's period, as design.json states it
SIM_PERIOD  := $(shell $(SIM_JSON) '[c["period_ns"] for c in d["clocks"] if c["port"] == "clk"]')
SIM_RTL     := $(shell $(SIM_JSON) 'd["files"]')
SIM_BENCH   := $(shell $(SIM_JSON) 'd["bench"]["files"]')
SIM_MODELS  := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/fakeram7_256x256.v \
               tb/cells/ICGx4_ASAP7_75t_L.v

# -fno-const-bit-op-tree: Verilator 5.046 otherwise drops the bench's null
# tests on its source queue in drain and in the core_reset run's arming of a
# reset after the second input beat (verification document, "Counts that
# differ between the two simulators").
VERILATOR_FLAGS := --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps --x-initial unique --x-assign unique \
                   -fno-const-bit-op-tree \
                   --output-split-cfuncs 1000 --output-groups $(SIM_THREADS) -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY
POPPY_FLAGS     := --timescale 1ns/1ps --threads 1 --build-threads $(SIM_THREADS)

.PHONY: bench bench-4state xcheck xcheck-fault

$(SIM_DIR)/runs.txt: $(DESIGN_JSON)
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

# The registers run at every core period from SWEEP_FROM_PS to SWEEP_TO_PS in steps
# of SWEEP_STEP_PS, on one build of the Verilator bench, each run judged as above.
# It is outside sign-off. It writes one line per period to $(SIM_DIR)/period_sweep/summary.txt
# and fails if any run fails.
SWEEP_FROM_PS := 800
SWEEP_TO_PS   := 1200
SWEEP_STEP_PS := 10
SWEEP_ARGS    := +test=registers +seed=1

.PHONY: bench-period-sweep

bench-period-sweep: $(SIM_DIR)/verilator/bench
	@status=0; passed=0; failed=0; dir=$(SIM_DIR)/period_sweep; summary=$$dir/summary.txt; \
	rm -rf $$dir && mkdir -p $$dir || exit 1; \
	echo "$(SWEEP_ARGS) at core periods $(SWEEP_FROM_PS) to $(SWEEP_TO_PS) ps in steps of $(SWEEP_STEP_PS) ps" | tee $$summary; \
	for ps in $$(seq $(SWEEP_FROM_PS) $(SWEEP_STEP_PS) $(SWEEP_TO_PS)); do \
	    period=$$(printf '%d.%03d' $$((ps / 1000)) $$((ps % 1000))); log=$$dir/registers_$$ps.log; \
	    start=$$(date +%s.%N); \
	    $(SIM_DIR)/verilator/bench $(SWEEP_ARGS) +period_ns=$$period > $$log 2>&1 < /dev/null; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); args="$$ps ps"; \
	    { $(sim_judge); } > $$dir/judged.txt; \
	    cat $$dir/judged.txt | tee -a $$summary; \
	    if [ $$verdict = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	rm -f $$dir/judged.txt; \
	echo "sweep: $$passed passed, $$failed failed" | tee -a $$summary; \
	exit $$status

# XCHECK_RTL lets the fault cases run the same check on a damaged copy
XCHECK_RTL ?= $(SIM_RTL)
XCHECK_LOG ?= $(SIM_DIR)/xcheck.log
XCHECK_TB  ?= tb/mae_xcheck_tb.sv

# A run passes on exit 0 with XCHECK PASS and no failure or error line.
define xcheck_judge
	grep '^XCHECK\|^ERROR\|^Error' $(1) | head -12; \
	[ $$code -eq 0 ] && grep -q '^XCHECK PASS' $(1) && ! grep -q '^XCHECK FAIL\|^ERROR\|^Error' $(1)
endef

xcheck: $(SIM_MODELS) $(XCHECK_RTL) $(XCHECK_TB)
	@mkdir -p $(dir $(XCHECK_LOG))
	@poppy sim $(POPPY_FLAGS) $(SIM_MODELS) $(XCHECK_RTL) $(XCHECK_TB) --top mae_xcheck_tb --seed 1 \
	    > $(XCHECK_LOG) 2>&1 < /dev/null; code=$$?; \
	$(call xcheck_judge,$(XCHECK_LOG))

# Netlist runs, with the kit's cell models (built as for the scan shift
# simulation), the macro models, and paths and timing checks off. The kit's
# clock gates replace the one in tb/cells, which the netlist does not need.
XCHECK_NETLIST   ?= $(SYNTH_NETLIST)
XCHECK_NAME      ?= synth
XCHECK_CELLS     := $(SIM_DIR)/xcheck/cells.v
XCHECK_MACROS    := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/fakeram7_256x256.v
XCHECK_KIT_CELLS  = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v)

.PHONY: xcheck-netlist xcheck-synth xcheck-final

$(XCHECK_CELLS): scripts/scan_shift_sim.py $(XCHECK_KIT_CELLS)
	@mkdir -p $(@D)
	python3 scripts/scan_shift_sim.py cells --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $@

# The netlist is no prerequisite, so that this check never starts a flow stage.
xcheck-netlist: $(XCHECK_CELLS) $(XCHECK_MACROS) $(XCHECK_TB)
	@[ -s $(XCHECK_NETLIST) ] || { echo "xcheck: no netlist at $(XCHECK_NETLIST)"; exit 1; }
	@mkdir -p $(SIM_DIR)/xcheck
	@log=$(SIM_DIR)/xcheck/$(XCHECK_NAME).log; start=$$(date +%s); \
	poppy sim $(POPPY_FLAGS) -nospecify -D XCHECK_NETLIST $(XCHECK_CELLS) $(XCHECK_MACROS) $(XCHECK_NETLIST) $(XCHECK_TB) \
	    --top mae_xcheck_tb --seed 1 > $$log 2>&1 < /dev/null; code=$$?; \
	echo "xcheck on $(XCHECK_NETLIST): $$(( $$(date +%s) - start )) s, exit $$code, log $$log"; \
	$(call xcheck_judge,$$log)

xcheck-synth:
	@$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(SYNTH_NETLIST) XCHECK_NAME=synth

xcheck-final:
	@$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(FLOW_BUILD)/mansoura_ae.v XCHECK_NAME=final

# The check must fail on each damaged copy of the RTL, with the message given
# beside its case: a control flop without its reset, a template write enable
# taken from the unreset write flag, template macros under another name, and
# upper event counter halves without their reset.
XCHECK_FAULTS := 'xcheck_missing_reset|hdr_out_tlast x' \
  'xcheck_template_write_enable|macro u_template_mem.g_half\[0\].u_sram.u_macro: ce_in 0 we_in x' \
  'xcheck_macro_renamed|macro u_template_mem.g_half\[1\].u_sram.u_macro found 0 times' \
  'xcheck_counter_upper_no_reset|status register 00004002 read xxxx0000'

xcheck-fault:
	@status=0; \
	for fault in $(XCHECK_FAULTS); do \
	    name=$${fault%%|*}; message=$${fault#*|}; copy=$(SIM_DIR)/xfault/$$name; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/ || exit 1; \
	    ( cd $$copy && patch -s -p1 < $(CURDIR)/tests/cases/$$name.patch ) || { echo "xcheck: $$name does not apply"; exit 1; }; \
	    if $(MAKE) -s --no-print-directory xcheck XCHECK_RTL="$(addprefix $$copy/,$(SIM_RTL))" \
	            XCHECK_LOG=$$copy/xcheck.log > $$copy/make.log 2>&1; then \
	        echo "xcheck passed on $$name"; status=1; \
	    elif grep -q "$$message" $$copy/xcheck.log; then \
	        echo "xcheck failed on $$name with '$$message', as it must"; \
	    else \
	        echo "xcheck failed on $$name without '$$message'"; status=1; \
	    fi; \
	done; \
	exit $$status

# Unit checks and their fault cases

# The checks bound into mae_execute, mae_realign and the SRAM wrappers join the RTL runs of
# bench and bench-4state.
# They stay out of design.json, because the sign-off command counts a bind as reaching inside
# the design.
SIM_UNIT_CHECKS := tb/mae_unit_checks.sv tb/mae_sram_clock_checks.sv
SIM_BENCH += $(SIM_UNIT_CHECKS)

$(SIM_DIR)/verilator/bench $(SIM_DIR)/poppy.f: $(SIM_UNIT_CHECKS)

# each case: the run that meets the fault, and the message that the run must print
UNIT_FAULTS := execute_early_load realign_extra_credit sram_gate_always_on
unit_fault_run_execute_early_load := +test=short +seed=1
unit_fault_says_execute_early_load := mae_execute check: a load met a bundle that is not the last of its list
unit_fault_run_realign_extra_credit := +test=stalls +seed=1
unit_fault_says_realign_extra_credit := mae_realign check: a load found the input register still holding a header
unit_fault_run_sram_gate_always_on := +test=short +seed=1
unit_fault_says_sram_gate_always_on := a macro clock edge without its enable

.PHONY: bench-unit-faults $(addprefix bench-unit-fault-,$(UNIT_FAULTS))

bench-unit-faults: $(addprefix bench-unit-fault-,$(UNIT_FAULTS))

# Both simulators run the patched copy, and each run must fail with the check's own message.
$(addprefix bench-unit-fault-,$(UNIT_FAULTS)): bench-unit-fault-%: tests/cases/%.patch $(SIM_MODELS) $(SIM_BENCH)
	@dir=$(SIM_DIR)/unit_faults/$*; rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/ \
	    && (cd $$dir && patch -s -p1 < $(CURDIR)/$<)
	@$(MAKE) -s $(SIM_DIR)/unit_faults/$*/verilator/bench SIM_DIR=$(SIM_DIR)/unit_faults/$* \
	    SIM_RTL="$(addprefix $(SIM_DIR)/unit_faults/$*/,$(SIM_RTL))"
	@dir=$(SIM_DIR)/unit_faults/$*; args="$(unit_fault_run_$*)"; status=0; result=0; \
	for simulator in verilator poppy; do \
	    log=$$dir/$$simulator.log; start=$$(date +%s.%N); \
	    if [ $$simulator = verilator ]; then \
	        $$dir/verilator/bench $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1 < /dev/null; \
	    else \
	        poppy sim $(POPPY_FLAGS) $(SIM_MODELS) $(addprefix $$dir/,$(SIM_RTL)) $(SIM_BENCH) \
	            --top mansoura_ae_tb --seed 1 $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1 < /dev/null; \
	    fi; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    $(sim_judge); \
	    if [ $$verdict = PASS ]; then \
	        echo "$* in $$simulator: the run passed on the patched copy"; result=1; \
	    elif ! grep -qF '$(unit_fault_says_$*)' $$log; then \
	        echo "$* in $$simulator: the run failed without '$(unit_fault_says_$*)'"; result=1; \
	    else \
	        echo "$* in $$simulator: the run failed with the check's message, as it must"; \
	    fi; \
	done; \
	exit $$result

# Resets during counter writes: the bench of its own, in both simulators at the
# core period of design.json and at 1,111 ps, and its damaged copy (the lower
# counter gates without their reset term), on which every run must fail.
RESET_WRITE_TB      := tb/mae_reset_write_tb.sv
RESET_WRITE_SEEDS   := 1 2 3
RESET_WRITE_PERIODS := $(SIM_PERIOD) 1.111
RESET_WRITE_FAULT   := reset_write_lower_gate

.PHONY: bench-reset-write bench-reset-write-fault

# $(1) is the run directory, $(2) the RTL and $(3) the bench
define reset_write_build
	verilator $(VERILATOR_FLAGS) --top-module mae_reset_write_tb --Mdir $$dir/verilator -o bench \
	    $(SIM_MODELS) $(2) $(3) > $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; exit 1; }
endef

define reset_write_runs
	@status=0; dir=$(1); mkdir -p $$dir && rm -f $$dir/*.log; \
	$(call reset_write_build,$(1),$(2),$(RESET_WRITE_TB)); \
	for period in $(RESET_WRITE_PERIODS); do \
	    ps=$$(awk "BEGIN { printf \"%d\", $$period * 1000 + 0.5 }"); \
	    for seed in $(RESET_WRITE_SEEDS); do \
	        for simulator in verilator poppy; do \
	            args="+seed=$$seed +period_ns=$$period"; log=$$dir/$$simulator.$$ps.$$seed.log; start=$$(date +%s.%N); \
	            if [ $$simulator = verilator ]; then \
	                $$dir/verilator/bench $$args > $$log 2>&1 < /dev/null; \
	            else \
	                poppy sim $(POPPY_FLAGS) $(SIM_MODELS) $(2) $(RESET_WRITE_TB) --top mae_reset_write_tb --seed 1 \
	                    $$args > $$log 2>&1 < /dev/null; \
	            fi; \
	            seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); args="$$simulator $$ps ps +seed=$$seed"; \
	            $(sim_judge); \
	        done; \
	    done; \
	done
endef

bench-reset-write: $(SIM_MODELS) $(SIM_RTL) $(RESET_WRITE_TB)
	$(call reset_write_runs,$(SIM_DIR)/reset_write,$(SIM_RTL)); \
	exit $$status

bench-reset-write-fault: tests/cases/$(RESET_WRITE_FAULT).patch $(SIM_MODELS) $(RESET_WRITE_TB)
	@copy=$(SIM_DIR)/reset_write_fault; rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/ \
	    && (cd $$copy && patch -s -p1 < $(CURDIR)/$<) || { echo "reset write fault: the patch does not apply"; exit 1; }
	$(call reset_write_runs,$(SIM_DIR)/reset_write_fault,$(addprefix $(SIM_DIR)/reset_write_fault/,$(SIM_RTL))); \
	if [ $$status -eq 0 ]; then echo "reset write fault: every run passed on the damaged copy"; exit 1; fi; \
	if grep -L 'BENCH FAIL' $(SIM_DIR)/reset_write_fault/*.log | grep -v build.log | grep -q .; then \
	    echo "reset write fault: some runs passed on the damaged copy"; exit 1; fi; \
	echo "reset write fault: every run fails on the damaged copy, as it must"

# The phase bins of a run's log. A run fails this when its write edges miss a
# bin, or its reset edges miss one at the core period of design.json; binned
# is left at 0 then, with a line saying why.
define reset_write_bins
	binned=1; bins=$$(sed -n 's/^FIGURE phase_bins=\([0-9]*\) write_bins_hit=\([0-9]*\) reset_bins_hit=\([0-9]*\)$$/\1 \2 \3/p' $$log); \
	set -- $$bins; \
	if [ $$# -ne 3 ]; then \
	    binned=0; echo "$$args: no phase bin figure"; \
	elif [ $$2 -ne $$1 ]; then \
	    binned=0; echo "$$args: write edges in $$2 of $$1 phase bins"; \
	elif [ $$ps -eq $$home_ps ] && [ $$3 -ne $$1 ]; then \
	    binned=0; echo "$$args: reset edges in $$3 of $$1 phase bins"; \
	fi
endef

# The bench at every core period from SWEEP_FROM_PS to SWEEP_TO_PS in steps of
# SWEEP_STEP_PS, seeds 1 to 3, in Verilator. Each run is judged as above and by
# its phase bins, and at each period the reset edges of the seeds together must
# hit every bin. One line per run and per period goes to
# $(SIM_DIR)/reset_write_sweep/summary.txt.
.PHONY: bench-reset-write-period-sweep

bench-reset-write-period-sweep: $(SIM_MODELS) $(SIM_RTL) $(RESET_WRITE_TB)
	@status=0; passed=0; failed=0; dir=$(SIM_DIR)/reset_write_sweep; summary=$$dir/summary.txt; \
	rm -rf $$dir && mkdir -p $$dir || exit 1; \
	$(call reset_write_build,$$dir,$(SIM_RTL),$(RESET_WRITE_TB)); \
	home_ps=$$(awk "BEGIN { printf \"%d\", $(SIM_PERIOD) * 1000 + 0.5 }"); \
	echo "seeds $(RESET_WRITE_SEEDS) at core periods $(SWEEP_FROM_PS) to $(SWEEP_TO_PS) ps in steps of $(SWEEP_STEP_PS) ps" | tee $$summary; \
	for ps in $$(seq $(SWEEP_FROM_PS) $(SWEEP_STEP_PS) $(SWEEP_TO_PS)); do \
	    period=$$(printf '%d.%03d' $$((ps / 1000)) $$((ps % 1000))); \
	    for seed in $(RESET_WRITE_SEEDS); do \
	        log=$$dir/$$ps.$$seed.log; start=$$(date +%s.%N); \
	        $$dir/verilator/bench +seed=$$seed +period_ns=$$period > $$log 2>&1 < /dev/null; \
	        seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); args="$$ps ps +seed=$$seed"; \
	        { $(sim_judge); $(reset_write_bins); } > $$dir/judged.txt; \
	        cat $$dir/judged.txt | tee -a $$summary; \
	        if [ $$verdict = PASS ] && [ $$binned = 1 ]; then passed=$$((passed + 1)); \
	        else failed=$$((failed + 1)); status=1; fi; \
	    done; \
	    missed=$$(awk -F': ' '/^reset edges against clk/ { n = split($$2, count, " "); for (i = 1; i <= n; i++) sum[i] += count[i]; bins = n } \
	        END { for (i = 1; i <= bins; i++) if (sum[i] == 0) m++; print bins ? m + 0 : -1 }' $$dir/$$ps.*.log); \
	    if [ "$$missed" = 0 ]; then echo "$$ps ps: the reset edges of all seeds hit every phase bin" | tee -a $$summary; \
	    elif [ "$$missed" = -1 ]; then echo "$$ps ps: no run printed its reset edges" | tee -a $$summary; status=1; \
	    else echo "$$ps ps: the reset edges of all seeds miss $$missed phase bins" | tee -a $$summary; status=1; fi; \
	done; \
	rm -f $$dir/judged.txt; \
	echo "reset write sweep: $$passed runs passed, $$failed failed" | tee -a $$summary; \
	exit $$status

# The bench's clock checks and the phase bins on damaged copies of the bench, in
# Verilator at the core period of design.json, seeds 1 to 3: a management clock
# of fixed period, and one whose periods run 60 ps longer than the bench
# predicts. Every run must fail, and its log with the bin check's lines must
# hold each message given beside its case.
RESET_WRITE_CLOCK_FAULTS := 'reset_write_fixed_mgmt_clock|after it in phase bin|write edges in' \
    'reset_write_mgmt_clock_stretched|where the bench predicts it|over 1% from 4000 ps'

.PHONY: bench-reset-write-clock-faults

bench-reset-write-clock-faults: $(SIM_MODELS) $(SIM_RTL) $(RESET_WRITE_TB)
	@status=0; home_ps=$$(awk "BEGIN { printf \"%d\", $(SIM_PERIOD) * 1000 + 0.5 }"); ps=$$home_ps; \
	for fault in $(RESET_WRITE_CLOCK_FAULTS); do \
	    name=$${fault%%|*}; dir=$(SIM_DIR)/reset_write_clock/$$name; \
	    rm -rf $$dir && mkdir -p $$dir/tb && cp $(RESET_WRITE_TB) $$dir/tb/ \
	        && (cd $$dir && patch -s -p1 < $(CURDIR)/tests/cases/$$name.patch) || { echo "$$name: the patch does not apply"; exit 1; }; \
	    $(call reset_write_build,$$dir,$(SIM_RTL),$$dir/$(RESET_WRITE_TB)); \
	    for seed in $(RESET_WRITE_SEEDS); do \
	        log=$$dir/$$seed.log; args="$$name +seed=$$seed"; start=$$(date +%s.%N); \
	        $$dir/verilator/bench +seed=$$seed +period_ns=$(SIM_PERIOD) > $$log 2>&1 < /dev/null; \
	        seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	        kept=$$status; { $(sim_judge); $(reset_write_bins); } > $$dir/$$seed.judged; status=$$kept; \
	        cat $$log $$dir/$$seed.judged > $$dir/$$seed.seen; \
	        rest=$${fault#*|}; result=ok; \
	        while [ -n "$$rest" ]; do \
	            message=$${rest%%|*}; [ "$$rest" = "$$message" ] && rest= || rest=$${rest#*|}; \
	            grep -qF "$$message" $$dir/$$seed.seen || { echo "$$args: no '$$message'"; result=bad; }; \
	        done; \
	        if [ $$verdict = PASS ]; then echo "$$args: the run passed"; result=bad; fi; \
	        if [ $$result = ok ]; then echo "$$args: failed with every expected message, as it must"; \
	        else status=1; cat $$dir/$$seed.judged; fi; \
	    done; \
	done; \
	exit $$status
