# Release 1.1: the patched copy of the sources. The 1.0 RTL, model and
# bench stay as they are; make copies them under build/eco/src and applies
# the patches of eco/ there. The copy is made again whenever the content of
# a patch or of a copied file changes.
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_JSON := eco/design.json
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch eco/xcheck.patch
ECO_COPIED := $(wildcard rtl/*.v model/*.sv tb/*.sv tb/models/*.v tb/cells/*.v tb/scan/*.sv)

.PHONY: eco-src

eco-src: $(ECO_SRC)/patched

$(ECO_SRC)/inputs.sha1: FORCE
	@mkdir -p $(@D)
	@sha1sum $(ECO_PATCHES) $(ECO_COPIED) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sha1
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $@
	@cp -r rtl model tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; done
	@touch $@
	@echo "eco: sources patched in $(ECO_SRC)"

# Own checks of release 1.1, on the patched copy and the ECO's database.
# Each calls the 1.0 check with the ECO's files.
ECO_FLOW_DIR = $(ECO_BUILD)/flow
ECO_VIEWS := $(ECO_BUILD)/views
ECO_XCHECK_TB = $(ECO_SRC)/tb/mae_xcheck_tb.sv
ECO_SUB = $(MAKE) --no-print-directory DESIGN_JSON=$(ECO_JSON)

# Largest clock shift of a 1.0 sink, derived in the floorplan document
ECO_CLOCK_SHIFT_LIMIT := 5.0

ECO_OWN_CHECKS := eco-bench eco-bench-4state eco-xcheck eco-xcheck-synth eco-xcheck-final eco-xcheck-fault \
  eco-scan-sim eco-slvt-share eco-check-floorplan eco-clock-report eco-clock-shift eco-clock-shift-case \
  eco-sdc-compare eco-lib-budgets eco-lef-compare eco-lef-compare-case

.PHONY: eco-signoff eco-views eco-picture $(ECO_OWN_CHECKS)

eco-bench eco-bench-4state: eco-bench%: eco-src
	@$(ECO_SUB) bench$* SIM_DIR=$(ECO_BUILD)/tb

eco-xcheck: eco-src
	@$(ECO_SUB) xcheck XCHECK_TB=$(ECO_XCHECK_TB) XCHECK_LOG=$(ECO_BUILD)/tb/xcheck.log

eco-xcheck-synth: eco-src $(ECO_BUILD)/synth/mansoura_ae.v
	@$(ECO_SUB) xcheck-netlist SIM_DIR=$(ECO_BUILD)/tb XCHECK_TB=$(ECO_XCHECK_TB) \
	  XCHECK_NETLIST=$(ECO_BUILD)/synth/mansoura_ae.v XCHECK_NAME=synth

eco-xcheck-final: eco-src $(ECO_FLOW_DIR)/mansoura_ae.v
	@$(ECO_SUB) xcheck-netlist SIM_DIR=$(ECO_BUILD)/tb XCHECK_TB=$(ECO_XCHECK_TB) \
	  XCHECK_NETLIST=$(ECO_FLOW_DIR)/mansoura_ae.v XCHECK_NAME=final

# The check must fail when the upper halves lose their reset.
eco-xcheck-fault: eco-src
	@copy=$(ECO_BUILD)/xfault; rm -rf $$copy && mkdir -p $$copy && cp -r $(ECO_SRC)/rtl $$copy/ \
	  && (cd $$copy && patch -s -p1 < $(CURDIR)/tests/cases/xcheck_eco_upper_no_reset.patch) \
	  || { echo "eco xcheck fault: the patch does not apply"; exit 1; }; \
	if $(ECO_SUB) -s xcheck XCHECK_TB=$(ECO_XCHECK_TB) XCHECK_LOG=$$copy/xcheck.log \
	    XCHECK_RTL="$$(python3 -c 'import json; print(" ".join(f.replace("$(ECO_SRC)/", "'$$copy'/") for f in json.load(open("$(ECO_JSON)"))["files"]))')" \
	    > $$copy/make.log 2>&1; then echo "eco xcheck fault: the check passed"; exit 1; fi; \
	grep -q 'status register 00004002 read xxxx0000' $$copy/xcheck.log \
	  || { echo "eco xcheck fault: the check failed without the counter message"; exit 1; }; \
	echo "eco xcheck fault: the check fails on upper halves without reset, as it must"

eco-scan-sim: $(ECO_FLOW_DIR)/mansoura_ae.odb
	@$(MAKE) --no-print-directory scan-sim SCAN_DIR=$(ECO_BUILD)/scan SCAN_ODB=$(ECO_FLOW_DIR)/mansoura_ae.odb \
	  SCAN_CHAINS=$(ECO_FLOW_DIR)/scan_chains.txt

eco-slvt-share: $(ECO_FLOW_DIR)/mansoura_ae.def
	@$(MAKE) --no-print-directory slvt-share SCAN_DIR=$(ECO_BUILD)/scan SCAN_DEF=$(ECO_FLOW_DIR)/mansoura_ae.def

eco-check-floorplan: $(ECO_FLOW_DIR)/mansoura_ae.def
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --floorplan-report $(FLOW_BUILD)/reports/floorplan.txt \
	  --chains $(ECO_FLOW_DIR)/scan_chains.txt --def $<

# Clock report of the ECO, and each sink's arrival before and after it
ECO_CLOCK = CLOCK_LIMITS=scripts/clock_limits.tcl FLOW_SDC=$(abspath $(SDC_FUNC)) $(CLOCK_REPORT)

eco-clock-report $(ECO_FLOW_DIR)/reports/clock_sinks.txt: $(ECO_FLOW_DIR)/mansoura_ae.odb
	@mkdir -p $(ECO_FLOW_DIR)/reports $(ECO_FLOW_DIR)/logs
	@CLOCK_DB=$(abspath $<) CLOCK_FIGURES=$(abspath $(ECO_FLOW_DIR))/reports/clock.txt \
	  CLOCK_GATES=$(abspath $(ECO_FLOW_DIR))/reports/clock_gates.txt \
	  CLOCK_SINKS=$(abspath $(ECO_FLOW_DIR))/reports/clock_sinks.txt FLOW_BUILD=$(abspath $(ECO_FLOW_DIR)) \
	  $(ECO_CLOCK) > $(ECO_FLOW_DIR)/logs/clock_report.log 2>&1; status=$$?; \
	  grep '^clock report' $(ECO_FLOW_DIR)/logs/clock_report.log || tail -20 $(ECO_FLOW_DIR)/logs/clock_report.log; exit $$status

$(ECO_BUILD)/clock_start/clock_sinks.txt: $(FLOW_BUILD)/mansoura_ae.odb
	@mkdir -p $(@D)
	@CLOCK_DB=$(abspath $<) CLOCK_FIGURES=$(abspath $(@D))/clock.txt CLOCK_GATES=$(abspath $(@D))/clock_gates.txt \
	  CLOCK_SINKS=$(abspath $@) FLOW_BUILD=$(abspath $(@D)) \
	  $(ECO_CLOCK) > $(@D)/clock_report.log 2>&1 || { tail -20 $(@D)/clock_report.log; exit 1; }

eco-clock-shift: $(ECO_BUILD)/clock_start/clock_sinks.txt $(ECO_FLOW_DIR)/reports/clock_sinks.txt
	@python3 scripts/clock_shift.py --before $< --after $(ECO_FLOW_DIR)/reports/clock_sinks.txt \
	  --limit $(ECO_CLOCK_SHIFT_LIMIT)

# The comparison must fail on sinks moved beyond the limit and on a sink lost.
eco-clock-shift-case:
	@! python3 scripts/clock_shift.py --before tests/cases/clock_shift/before.txt \
	  --after tests/cases/clock_shift/moved.txt --limit $(ECO_CLOCK_SHIFT_LIMIT) > $(ECO_BUILD)/clock_shift_case.log 2>&1 \
	  || { echo "clock shift case: a sink moved by 7 ps passed"; exit 1; }
	@grep -q 'FAIL: a start sink moved by 7.00 ps' $(ECO_BUILD)/clock_shift_case.log \
	  || { echo "clock shift case: failed, but not on the moved sink"; exit 1; }
	@! python3 scripts/clock_shift.py --before tests/cases/clock_shift/before.txt \
	  --after tests/cases/clock_shift/lost.txt --limit $(ECO_CLOCK_SHIFT_LIMIT) > $(ECO_BUILD)/clock_shift_case.log 2>&1 \
	  || { echo "clock shift case: a lost sink passed"; exit 1; }
	@grep -q 'have no arrival after the ECO' $(ECO_BUILD)/clock_shift_case.log \
	  || { echo "clock shift case: failed, but not on the lost sink"; exit 1; }
	@echo "clock shift case: a moved sink and a lost sink fail"

# Views of release 1.1, and the checks on them
ECO_VIEW_VARS = VIEW_BUILD=$(ECO_FLOW_DIR) VIEW_DIR=$(ECO_VIEWS)

eco-views: $(ECO_FLOW_DIR)/mansoura_ae.gds
	@$(MAKE) --no-print-directory views $(ECO_VIEW_VARS)

eco-sdc-compare: eco-views
	@$(MAKE) --no-print-directory sdc-compare $(ECO_VIEW_VARS)

eco-lib-budgets: eco-views
	@$(MAKE) --no-print-directory lib-budgets $(ECO_VIEW_VARS)

# The 1.1 abstract keeps 1.0's outline and pins, and the comparison must
# fail on a moved pin.
eco-lef-compare: eco-views $(BUILD)/views/mansoura_ae.lef
	@python3 scripts/compare_lef.py $(BUILD)/views/mansoura_ae.lef $(ECO_VIEWS)/mansoura_ae.lef

eco-lef-compare-case: eco-views
	@sed -f tests/cases/lef_compare/pin_moved.sed $(ECO_VIEWS)/mansoura_ae.lef > $(ECO_BUILD)/pin_moved.lef
	@! cmp -s $(ECO_BUILD)/pin_moved.lef $(ECO_VIEWS)/mansoura_ae.lef || { echo "lef compare case: the sed changed nothing"; exit 1; }
	@! python3 scripts/compare_lef.py $(ECO_VIEWS)/mansoura_ae.lef $(ECO_BUILD)/pin_moved.lef > $(ECO_BUILD)/lef_case.log \
	  || { echo "lef compare case: a moved pin passed"; exit 1; }
	@grep -q 'pin hdr_in_tdata\[0\] changed' $(ECO_BUILD)/lef_case.log \
	  || { echo "lef compare case: failed, but not on the moved pin"; exit 1; }
	@echo "lef compare case: a moved pin fails"

# Sign-off of release 1.1: the ECO's layout and views, the sign-off
# command on its configuration, then every own check. All checks run, and
# the target fails if any of them failed.
ECO_SIGNOFF_OUT := $(BUILD)/signoff/mansoura_ae_eco

eco-signoff:
	$(MAKE) eco-src
	$(MAKE) $(ECO_BUILD)/synth/mansoura_ae.v DESIGN_JSON=$(ECO_JSON) SYNTH_DIR=$(ECO_BUILD)/synth
	$(MAKE) $(ECO_FLOW_DIR)/mansoura_ae.gds eco-views
	@status=0; \
	  signoff run signoff/mansoura_ae_eco.toml --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	  for check in $(ECO_OWN_CHECKS); do \
	    $(MAKE) $$check || { echo "eco signoff: $$check failed"; status=1; }; \
	  done; \
	  exit $$status

# Picture of the ECO's routed layout, by the same script as 1.0's
eco-picture: runs/12-routed.png

runs/12-routed.png: $(call sum,flow/routed_picture.py $(ECO_FLOW_DIR)/mansoura_ae.def)
	@FLOW_DEF=$(abspath $(ECO_FLOW_DIR)/mansoura_ae.def) FLOW_PICTURE=$(abspath $@) $(PYTHON_EXE) flow/routed_picture.py \
	  > $(ECO_BUILD)/routed_picture.log 2>&1 || { tail -20 $(ECO_BUILD)/routed_picture.log; exit 1; }
	@grep '^routed picture:' $(ECO_BUILD)/routed_picture.log | tail -1
