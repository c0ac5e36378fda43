SHELL := bash
.DELETE_ON_ERROR:

BUILD := build
DESIGN_JSON ?= design.json
SYNTH_BUILD ?= $(BUILD)/synth
FLOW_BUILD ?= $(BUILD)/flow
NETLIST ?= $(SYNTH_BUILD)/mansoura_ae.v
SDC_FUNC ?= constraints/mansoura_ae_func.sdc
SDC_COMMON ?= constraints/mansoura_ae_common.sdc
SDC_SHIFT ?= constraints/mansoura_ae_shift.sdc

# Content stamps. A stamp is rewritten only when the sum of its file
# changes, so stages rerun on new content and not on a new date.
SUMS = $(FLOW_BUILD)/sums
sum = $(addprefix $(SUMS)/,$(addsuffix .sum,$(1)))

$(SUMS)/%.sum: % FORCE
	@mkdir -p $(@D)
	@new=$$(sha1sum < $<); [ -f $@ ] && [ "$$(cat $@)" = "$$new" ] || echo "$$new" > $@

FORCE:

FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(SDC_COMMON)

include tools/tools.mk

# Bench copies. The release 1.4 model and bench are locked, so release 1.5's
# intake tests stay the patches in eco/, and every bench run reads copies of
# the locked files with those patches applied. The two patches also hold the
# other benches' changes, which tb/ already has, so only the locked files'
# sections are applied.
BENCH_COPY := $(BUILD)/bench
BENCH_LOCKED := model/mae_model.sv tb/mae_tb_pkg.sv tb/mansoura_ae_tb.sv
BENCH_FILES := $(addprefix $(BENCH_COPY)/,$(BENCH_LOCKED))

.PHONY: bench-src

bench-src: $(BENCH_FILES)

$(BENCH_FILES) &: $(BENCH_LOCKED) eco/model.patch eco/tb.patch scripts/select_patch.py
	@rm -rf $(BENCH_COPY) && mkdir -p $(BENCH_COPY)/model $(BENCH_COPY)/tb
	@cp model/mae_model.sv $(BENCH_COPY)/model/
	@cp tb/mae_tb_pkg.sv tb/mansoura_ae_tb.sv $(BENCH_COPY)/tb/
	@python3 scripts/select_patch.py eco/model.patch model/mae_model.sv | patch -s -p1 -d $(BENCH_COPY) \
	  && python3 scripts/select_patch.py eco/tb.patch tb/mae_tb_pkg.sv tb/mansoura_ae_tb.sv | patch -s -p1 -d $(BENCH_COPY) \
	  || { rm -rf $(BENCH_COPY); echo "bench copies: the patches do not apply"; exit 1; }
	@echo "bench copies: $(BENCH_LOCKED) patched in $(BENCH_COPY)"

.PHONY: check-period check-period-case lef-compare lef-compare-case synth floorplan scan place cts route final gds views clock-report clock-report-case routed-picture unit-picture signoff ci-flow picture check-floorplan check-floorplan-case bump-sources clean

synth: $(NETLIST)

floorplan: $(FLOW_BUILD)/4_pdn.odb

scan: $(FLOW_BUILD)/7_stitch.odb

place: $(FLOW_BUILD)/8_place.odb

cts: $(FLOW_BUILD)/9_cts.odb

route: $(FLOW_BUILD)/12_route.odb

final: $(FLOW_BUILD)/mansoura_ae.def

gds: $(FLOW_BUILD)/mansoura_ae.gds

# The whole sign-off: every stage from synthesis to GDS and the views,
# the sign-off command, then the project's own checks on the final layout.
# Every check runs, and the target fails if any of them failed.
SIGNOFF_OUT := $(BUILD)/signoff/mansoura_ae
OWN_CHECKS := check-period check-period-case bench bench-4state check-floorplan check-floorplan-case clock-report clock-report-case \
  slvt-share slvt-share-case scan-sim scan-sim-case xcheck xcheck-fault xcheck-synth xcheck-final \
  bench-unit-faults sdc-compare sdc-compare-case lib-budgets lib-budgets-case picture-case \
  lef-compare lef-compare-case bench-reset-write bench-reset-write-fault bench-reset-write-clock-faults bench-reset-write-period-sweep \
  sequential-equivalence sequential-equivalence-case macro-model-equivalence macro-model-equivalence-case \
  check-spares check-spares-case bench-reset-write-handshake-fault

signoff:
	$(MAKE) synth bench-src
	$(MAKE) final gds views routed-picture unit-picture
	@status=0; \
	  signoff run signoff/mansoura_ae.toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	  for check in $(OWN_CHECKS); do \
	    $(MAKE) $$check SCAN_ODB=$(FLOW_BUILD)/mansoura_ae.odb SCAN_DEF=$(FLOW_BUILD)/mansoura_ae.def \
	      || { echo "signoff: $$check failed"; status=1; }; \
	  done; \
	  exit $$status

# The reset-write bench on a copy whose core reset clears the handshake's
# done level, as before release 1.6: every run must fail.
.PHONY: bench-reset-write-handshake-fault

bench-reset-write-handshake-fault:
	$(MAKE) bench-reset-write-fault RESET_WRITE_FAULT=reset_write_done_cleared

# Synthesis, floorplan and global placement with its gate, and the DEF
# that the early sign-off run reads
ci-flow: $(FLOW_BUILD)/7_stitch.def
	$(CHECK_FLOORPLAN) --def $< --unlegalized

picture: runs/placed.png

routed-picture: runs/routed.png

CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --settings flow/settings.tcl \
  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --floorplan-report $(FLOW_BUILD)/reports/floorplan.txt \
  --chains $(FLOW_BUILD)/scan_chains.txt

check-floorplan: $(FLOW_BUILD)/8_place.def
	$(CHECK_FLOORPLAN) --def $<

# The check must fail on the hand-made bad floorplan.
check-floorplan-case:
	@! python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --def tests/cases/floorplan_bad/placed.def \
	  --chains tests/cases/floorplan_bad/scan_chains.txt

# Spare-cell groups of a placed or final DEF, held to the flow's spare list,
# the scan chains and the 20 um reach. The inputs are read as they stand and
# are not made here, to avoid starting the flow. A missing input fails.
.PHONY: check-spares check-spares-case

SPARES_DEF ?= $(FLOW_BUILD)/mansoura_ae.def
SPARES_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
SPARES_LIST ?= $(FLOW_BUILD)/spares.txt
CHECK_SPARES = python3 scripts/check_spares.py --lef-dir $(FLOW_HOME)/platforms/asap7/lef

check-spares:
	@$(CHECK_SPARES) --def $(SPARES_DEF) --chains $(SPARES_CHAINS) --spares $(SPARES_LIST)

# Four damaged copies of the layout: an open input on a spare gate, a spare
# flop off its chain with its scan input tied, group g30 moved 40 um, and a
# spare flop whose output reaches a functional pin.
# Each must fail on its own message, which the undamaged layout must not show.
SPARES_CASE := $(BUILD)/spares_case
SPARES_CASES := tests/cases/spares

define spares_case
	@! $(CHECK_SPARES) --def $(SPARES_CASE)/$(1) --chains $(2) --spares $(3) > $(SPARES_CASE)/$(basename $(1)).log \
	  || { echo "spares case: $(1) passed"; exit 1; }
	@grep -q '^FAIL $(4)' $(SPARES_CASE)/$(basename $(1)).log \
	  || { echo "spares case: $(1) failed, but not on its own message"; exit 1; }
	@! grep -q '^FAIL $(4)' $(SPARES_CASE)/clean.log \
	  || { echo "spares case: the undamaged layout fails on '$(4)' as well"; exit 1; }
	@echo "spares case: $(1): $$(grep '^FAIL $(4)' $(SPARES_CASE)/$(basename $(1)).log | cut -c1-240)"
endef

check-spares-case:
	@mkdir -p $(SPARES_CASE)
	@$(CHECK_SPARES) --def $(SPARES_DEF) --chains $(SPARES_CHAINS) --spares $(SPARES_LIST) > $(SPARES_CASE)/clean.log || true
	@sed -f $(SPARES_CASES)/untied.sed $(SPARES_DEF) > $(SPARES_CASE)/untied.def
	@sed -f $(SPARES_CASES)/off_chain.sed $(SPARES_DEF) > $(SPARES_CASE)/off_chain.def
	@sed -f $(SPARES_CASES)/flop_load.sed $(SPARES_DEF) > $(SPARES_CASE)/flop_load.def
	@sed -f $(SPARES_CASES)/off_chain_chains.sed $(SPARES_CHAINS) > $(SPARES_CASE)/off_chain_chains.txt
	@python3 $(SPARES_CASES)/move_group.py --group g30 --distance 40 --def $(SPARES_DEF) --spares $(SPARES_LIST) \
	  --out-def $(SPARES_CASE)/moved.def --out-spares $(SPARES_CASE)/moved_spares.txt
	@for pair in untied.def:$(SPARES_DEF) off_chain.def:$(SPARES_DEF) flop_load.def:$(SPARES_DEF) off_chain_chains.txt:$(SPARES_CHAINS) \
	    moved.def:$(SPARES_DEF) moved_spares.txt:$(SPARES_LIST); do \
	  ! cmp -s $(SPARES_CASE)/$${pair%%:*} $${pair#*:} || { echo "spares case: $${pair%%:*} is unchanged"; exit 1; }; done
	$(call spares_case,untied.def,$(SPARES_CHAINS),$(SPARES_LIST),ties: .*spare_g01_nand2_0/A is not connected)
	$(call spares_case,off_chain.def,$(SPARES_CASE)/off_chain_chains.txt,$(SPARES_LIST),scan chains: .*spare_g02_flop_1/SI is tied by spare_g02_tielo/L.*spare_g02_flop_1 is on no chain)
	$(call spares_case,moved.def,$(SPARES_CHAINS),$(SPARES_CASE)/moved_spares.txt,reach: )
	$(call spares_case,flop_load.def,$(SPARES_CHAINS),$(SPARES_LIST),hold loops: .*spare_g05_flop_1/QN reaches u_reg_port.addr\[3\]\$$_DFF_P_/SE)

# GDS merge in KLayout, with the kit's cell layouts
PYTHON_EXE ?= python3

$(FLOW_BUILD)/mansoura_ae.gds: $(call sum,flow/gds.py $(FLOW_BUILD)/mansoura_ae.def)
	$(PYTHON_EXE) flow/gds.py $(FLOW_BUILD)/mansoura_ae.def $@ > $(FLOW_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/gds.log; exit 1; }
	@grep '^gds:' $(FLOW_BUILD)/logs/gds.log

bump-sources: $(FLOW_BUILD)/bump_sources.toml
	@cat $<

# The abstract keeps release 1.0's outline and pins (views/release_1_0.lef),
# and the comparison must fail on a moved pin.
LEF_REFERENCE := views/release_1_0.lef

lef-compare: $(BUILD)/views/mansoura_ae.lef
	@python3 scripts/compare_lef.py $(LEF_REFERENCE) $<

lef-compare-case:
	@mkdir -p $(BUILD)/lef_case
	@sed -f tests/cases/lef_compare/pin_moved.sed $(LEF_REFERENCE) > $(BUILD)/lef_case/pin_moved.lef
	@! cmp -s $(BUILD)/lef_case/pin_moved.lef $(LEF_REFERENCE) || { echo "lef compare case: the sed changed nothing"; exit 1; }
	@! python3 scripts/compare_lef.py $(LEF_REFERENCE) $(BUILD)/lef_case/pin_moved.lef > $(BUILD)/lef_case/compare.log \
	  || { echo "lef compare case: a moved pin passed"; exit 1; }
	@grep -q 'pin hdr_in_tdata\[0\] changed' $(BUILD)/lef_case/compare.log \
	  || { echo "lef compare case: failed, but not on the moved pin"; exit 1; }
	@echo "lef compare case: a moved pin fails"

# The core period: design.json, the limits and both modes' constraints agree,
# and a constraint file with another period fails.
CHECK_PERIOD = python3 scripts/check_period.py --design $(DESIGN_JSON)

check-period:
	@$(CHECK_PERIOD) $(SDC_FUNC) $(SDC_SHIFT)

check-period-case:
	@mkdir -p $(BUILD)/period_case
	@sed 's/^set core_period .*/set core_period 1111/' $(SDC_FUNC) > $(BUILD)/period_case/func.sdc
	@! cmp -s $(BUILD)/period_case/func.sdc $(SDC_FUNC) || { echo "check period case: the sed changed nothing"; exit 1; }
	@! $(CHECK_PERIOD) $(BUILD)/period_case/func.sdc $(SDC_SHIFT) > $(BUILD)/period_case/check.log \
	  || { echo "check period case: a func SDC at 1111 ps passed"; exit 1; }
	@grep -q 'FAIL, the statements differ' $(BUILD)/period_case/check.log \
	  || { echo "check period case: failed, but not on the period"; exit 1; }
	@echo "check period case: a func SDC at 1111 ps fails"

clean:
	rm -rf $(FLOW_BUILD)
