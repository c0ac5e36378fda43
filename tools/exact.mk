# Exact access-edge checks of the status reads, counted in instrumented copies of the
# bench of release 1.2 and of the current bench (Verilator, registers run)

EXACT_DIR      = $(SIM_DIR)/exact
EXACT_RELEASE  := 872b6e1
EXACT_PERIODS  := 1111 1000 810 890 960 970 980 990 1140
EXACT_SEEDS    := 1 2 3
EXACT_TB       := tb/mansoura_ae_tb.sv
EXACT_SED      := tests/instrument/exact_checks.sed
EXACT_TABLE    := tests/instrument/exact_table.py
EXACT_DAMAGE   := tests/cases/exact_checks_uncounted.sed

.PHONY: exact-checks exact-checks-case

# $(1): copy's folder, $(2): revision for the bench files (empty: the working tree),
# $(3): sed scripts run on the instrumented bench
define exact_build
	@dir=$(1); rm -rf $$dir && mkdir -p $$dir || exit 1; files=; \
	for file in $(SIM_BENCH); do \
	    mkdir -p $$dir/src/$$(dirname $$file) || exit 1; \
	    if [ -n "$(2)" ]; then git show $(2):$$file > $$dir/src/$$file || exit 1; \
	    else cp $$file $$dir/src/$$file || exit 1; fi; \
	    if [ $$file = $(EXACT_TB) ]; then files="$$files $$dir/instrumented.sv"; else files="$$files $$dir/src/$$file"; fi; \
	done; \
	cp $$dir/src/$(EXACT_TB) $$dir/instrumented.sv; \
	for script in $(3); do \
	    sed -f $$script $$dir/instrumented.sv > $$dir/edited.sv && mv $$dir/edited.sv $$dir/instrumented.sv || exit 1; \
	done; \
	added=$$(diff $$dir/src/$(EXACT_TB) $$dir/instrumented.sv | grep -c '^>'); \
	[ $$added -gt 0 ] || { echo "exact checks: the sed scripts changed nothing in $$dir"; exit 1; }; \
	verilator $(VERILATOR_FLAGS) --top-module mansoura_ae_tb --Mdir $$dir/verilator -o bench \
	    $(SIM_MODELS) $(SIM_RTL) $$files > $$dir/build.log 2>&1 || { tail -30 $$dir/build.log; exit 1; }; \
	echo "exact checks: built $$dir ($$added lines added or changed)"
endef

# $(1): copy's folder, $(2): bench name in the table; appends to $(EXACT_DIR)/runs.txt
define exact_runs
	@for ps in $(EXACT_PERIODS); do \
	    for seed in $(EXACT_SEEDS); do \
	        period=$$(printf '%d.%03d' $$((ps / 1000)) $$((ps % 1000))); log=$(1)/registers_$${ps}_$$seed.log; \
	        $(1)/verilator/bench +test=registers +seed=$$seed +period_ns=$$period > $$log 2>&1 < /dev/null; \
	        echo "$(2) $$ps $$seed $$log" >> $(EXACT_DIR)/runs.txt; \
	    done; \
	done
endef

$(EXACT_DIR)/bench_1_2/verilator/bench: $(EXACT_SED) $(SIM_MODELS) $(SIM_RTL)
	$(call exact_build,$(EXACT_DIR)/bench_1_2,$(EXACT_RELEASE),$(EXACT_SED))

$(EXACT_DIR)/bench_current/verilator/bench: $(EXACT_SED) $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH)
	$(call exact_build,$(EXACT_DIR)/bench_current,,$(EXACT_SED))

$(EXACT_DIR)/uncounted/verilator/bench: $(EXACT_SED) $(EXACT_DAMAGE) $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH)
	$(call exact_build,$(EXACT_DIR)/uncounted,,$(EXACT_SED) $(EXACT_DAMAGE))

# Every run goes into the table, passed or failed; the target fails only where the
# counts cannot be trusted (see the table script).
exact-checks: $(EXACT_DIR)/bench_1_2/verilator/bench $(EXACT_DIR)/bench_current/verilator/bench
	@rm -f $(EXACT_DIR)/runs.txt $(EXACT_DIR)/bench_*/registers_*.log
	$(call exact_runs,$(EXACT_DIR)/bench_1_2,1.2)
	$(call exact_runs,$(EXACT_DIR)/bench_current,current)
	@python3 $(EXACT_TABLE) $(EXACT_DIR)/runs.txt --out $(EXACT_DIR)/table.rst

# The copy that never counts its exact checks must fail the table script at 1,111 ps.
exact-checks-case: $(EXACT_DIR)/uncounted/verilator/bench
	@dir=$(EXACT_DIR)/uncounted; log=$$dir/registers_1111_1.log; \
	$$dir/verilator/bench +test=registers +seed=1 +period_ns=1.111 > $$log 2>&1 < /dev/null; \
	echo "uncounted 1111 1 $$log" > $$dir/runs.txt; \
	if python3 $(EXACT_TABLE) $$dir/runs.txt > $$dir/table.log; then \
	    echo "exact checks case: the uncounted copy passed"; exit 1; \
	elif grep -q 'counted no exact check at 1111 ps' $$dir/table.log; then \
	    echo "exact checks case: the uncounted copy fails with no exact check at 1111 ps, as it must"; \
	else \
	    cat $$dir/table.log; echo "exact checks case: failed, but not on the missing exact checks"; exit 1; \
	fi
