# Release 1.5 ECO on the 1.4 database, kept for rebuilding release 1.5 at
# commit f7a0568, where tools.mk includes it. Release 1.6 lays the merged RTL
# out anew, so the build no longer reads this file.
# Patched copies of the RTL, model and
# benches, gatesyn on the patched RTL, the ECO in laypnr, its views and the
# project's own checks on the ECO layout

ECO_BUILD := $(BUILD)/eco
ECO_JSON := eco/design.json
ECO_NETLIST := $(ECO_BUILD)/synth/mansoura_ae.v
ECO_THREADS := 4

# Stamps of the ECO's own, so that nothing is written under the flow's
# folder. The 1.4 database is read as it stands and has no rule here, so the
# ECO never starts the flow; a missing file fails it.
ECO_SUMS := $(ECO_BUILD)/sums
eco_sum = $(addprefix $(ECO_SUMS)/,$(addsuffix .sum,$(1)))
ECO_START := $(FLOW_BUILD)/mansoura_ae.odb $(FLOW_BUILD)/mansoura_ae.def

$(ECO_SUMS)/%.sum: % FORCE
	@mkdir -p $(@D)
	@new=$$(sha1sum < $<); [ -f $@ ] && [ "$$(cat $@)" = "$$new" ] || echo "$$new" > $@

.PHONY: eco eco-src eco-synth eco-views eco-signoff-checks

# patched copies
eco-src: $(ECO_BUILD)/rtl/patched $(ECO_BUILD)/bench.patched

$(ECO_BUILD)/rtl.sha1: FORCE
	@mkdir -p $(@D)
	@sha1sum eco/rtl.patch rtl/*.v > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO_BUILD)/rtl/patched: $(ECO_BUILD)/rtl.sha1
	@rm -rf $(ECO_BUILD)/rtl
	@cp -r rtl $(ECO_BUILD)/
	@patch -s -p1 --no-backup-if-mismatch -d $(ECO_BUILD) < eco/rtl.patch \
	  || { echo "eco: eco/rtl.patch does not apply"; exit 1; }
	@touch $@
	@echo "eco: RTL patched in $(ECO_BUILD)/rtl"

$(ECO_BUILD)/bench.sha1: FORCE
	@mkdir -p $(@D)
	@sha1sum eco/model.patch eco/tb.patch model/* $$(find tb -type f | sort) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO_BUILD)/bench.patched: $(ECO_BUILD)/bench.sha1
	@rm -rf $(ECO_BUILD)/model $(ECO_BUILD)/tb
	@cp -r model tb $(ECO_BUILD)/
	@patch -s -p1 --no-backup-if-mismatch -d $(ECO_BUILD) < eco/model.patch \
	  || { echo "eco: eco/model.patch does not apply"; exit 1; }
	@patch -s -p1 --no-backup-if-mismatch -d $(ECO_BUILD) < eco/tb.patch \
	  || { echo "eco: eco/tb.patch does not apply"; exit 1; }
	@touch $@
	@echo "eco: model and benches patched in $(ECO_BUILD)"

# synthesis of the patched RTL, by the rules of synth.mk
eco-synth: $(ECO_BUILD)/rtl/patched
	@$(MAKE) --no-print-directory $(ECO_NETLIST) DESIGN_JSON=$(ECO_JSON) SYNTH_DIR=$(ECO_BUILD)/synth

# start: a copy of the 1.4 final database, its DEF and the hold-cell lists
# that the clock report reads beside a database
$(ECO_BUILD)/start.sha1: FORCE
	@mkdir -p $(@D)
	@sha1sum $(ECO_START) $(FLOW_BUILD)/hold_cells_*.txt > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO_BUILD)/start.odb $(ECO_BUILD)/start.def &: $(ECO_BUILD)/start.sha1
	cp $(FLOW_BUILD)/mansoura_ae.odb $(ECO_BUILD)/start.odb
	cp $(FLOW_BUILD)/mansoura_ae.def $(ECO_BUILD)/start.def
	cp $(FLOW_BUILD)/hold_cells_*.txt $(ECO_BUILD)/

# the ECO
ECO_OUTPUTS := $(addprefix $(ECO_BUILD)/mansoura_ae,.odb .def .v) $(ECO_BUILD)/spares_used.txt

$(ECO_OUTPUTS) &: $(call eco_sum,eco/pause.tcl flow/setup.tcl flow/routed.tcl $(FLOW_COMMON) $(SDC_FUNC)) \
  $(ECO_BUILD)/start.odb
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@echo "eco: pause ECO on $(ECO_BUILD)/start.odb"
	@FLOW_BUILD=$(abspath $(ECO_BUILD)) FLOW_SDC=$(abspath $(SDC_FUNC)) ECO_THREADS=$(ECO_THREADS) \
	  ECO_START_DB=$(abspath $(ECO_BUILD)/start.odb) \
	  $(PNR) -threads $(ECO_THREADS) -no_splash -exit eco/pause.tcl > $(ECO_BUILD)/logs/eco.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/logs/eco.log; exit 1; }
	@grep -E '^eco: ' $(ECO_BUILD)/logs/eco.log

$(ECO_BUILD)/mansoura_ae.gds: $(call eco_sum,flow/gds.py $(ECO_BUILD)/mansoura_ae.def)
	$(PYTHON_EXE) flow/gds.py $(ECO_BUILD)/mansoura_ae.def $@ > $(ECO_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }
	@grep '^gds:' $(ECO_BUILD)/logs/gds.log

eco: $(ECO_BUILD)/mansoura_ae.gds

# hand-off views of the ECO layout, by the rules of pnr.mk, and the spare
# list with the used cells marked
ECO_VIEWS := $(ECO_BUILD)/views

eco-views: eco
	@$(MAKE) --no-print-directory views VIEW_BUILD=$(ECO_BUILD) VIEW_DIR=$(ECO_VIEWS)
	@awk 'NR == FNR { if ($$1 !~ /^#/) used[$$1] = 1; next } \
	  /^#/ { print; next } { print $$0, ($$1 in used ? "used" : "free") }' \
	  $(ECO_BUILD)/spares_used.txt $(ECO_VIEWS)/mansoura_ae_spares.txt > $(ECO_VIEWS)/mansoura_ae_spares_marked.txt
	@echo "eco: $$(grep -c ' used$$' $(ECO_VIEWS)/mansoura_ae_spares_marked.txt) of $$(grep -vc '^#' $(ECO_VIEWS)/mansoura_ae_spares_marked.txt) spare cells marked as used"

# Benches on the patched copies, by the rules of sim.mk
ECO_SIM_DIR := $(ECO_BUILD)/tb

.PHONY: eco-bench eco-bench-4state eco-bench-reset-write eco-xcheck eco-xcheck-synth eco-xcheck-final

eco-bench: eco-src
	@$(MAKE) --no-print-directory bench DESIGN_JSON=$(ECO_JSON) SIM_DIR=$(ECO_SIM_DIR)

eco-bench-4state: eco-src
	@$(MAKE) --no-print-directory bench-4state DESIGN_JSON=$(ECO_JSON) SIM_DIR=$(ECO_SIM_DIR)

eco-bench-reset-write: eco-src
	@$(MAKE) --no-print-directory bench-reset-write DESIGN_JSON=$(ECO_JSON) SIM_DIR=$(ECO_SIM_DIR) \
	  RESET_WRITE_TB=$(ECO_BUILD)/tb/mae_reset_write_tb.sv

# four-state reset check on the patched RTL, its synthesis and the ECO netlist
eco-xcheck: eco-src
	@$(MAKE) --no-print-directory xcheck DESIGN_JSON=$(ECO_JSON) SIM_DIR=$(ECO_SIM_DIR) \
	  XCHECK_TB=$(ECO_BUILD)/tb/mae_xcheck_tb.sv XCHECK_LOG=$(ECO_SIM_DIR)/xcheck.log

eco-xcheck-synth: eco-src
	@$(MAKE) --no-print-directory xcheck-netlist DESIGN_JSON=$(ECO_JSON) SIM_DIR=$(ECO_SIM_DIR) \
	  XCHECK_TB=$(ECO_BUILD)/tb/mae_xcheck_tb.sv XCHECK_NETLIST=$(ECO_NETLIST) XCHECK_NAME=synth

eco-xcheck-final: eco-src
	@$(MAKE) --no-print-directory xcheck-netlist DESIGN_JSON=$(ECO_JSON) SIM_DIR=$(ECO_SIM_DIR) \
	  XCHECK_TB=$(ECO_BUILD)/tb/mae_xcheck_tb.sv XCHECK_NETLIST=$(ECO_BUILD)/mansoura_ae.v XCHECK_NAME=final

# Layout checks of the ECO database: scan shift through every chain, the
# clock report, the SLVT share and the spare check with the used cells
.PHONY: eco-scan-sim eco-clock-report eco-slvt-share eco-check-spares eco-check-spares-case eco-lef-compare

eco-scan-sim:
	@$(MAKE) --no-print-directory scan-sim SCAN_DIR=$(ECO_BUILD)/scan SCAN_ODB=$(ECO_BUILD)/mansoura_ae.odb \
	  SCAN_CHAINS=$(FLOW_BUILD)/scan_chains.txt

# The clock report reads the hold-cell lists beside its database, which the
# start step copies into the ECO's folder.
eco-clock-report:
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@CLOCK_DB=$(abspath $(ECO_BUILD)/mansoura_ae.odb) CLOCK_FIGURES=$(abspath $(ECO_BUILD)/reports/clock.txt) \
	  CLOCK_GATES=$(abspath $(ECO_BUILD)/reports/clock_gates.txt) \
	  CLOCK_LIMITS=scripts/clock_limits.tcl FLOW_BUILD=$(abspath $(ECO_BUILD)) FLOW_SDC=$(abspath $(SDC_FUNC)) \
	  $(CLOCK_REPORT) > $(ECO_BUILD)/logs/clock_report.log 2>&1; status=$$?; \
	  grep '^clock report' $(ECO_BUILD)/logs/clock_report.log || tail -20 $(ECO_BUILD)/logs/clock_report.log; exit $$status

eco-slvt-share:
	@$(MAKE) --no-print-directory slvt-share SCAN_DIR=$(ECO_BUILD)/scan SCAN_DEF=$(ECO_BUILD)/mansoura_ae.def

eco-check-spares:
	@$(CHECK_SPARES) --def $(ECO_BUILD)/mansoura_ae.def --chains $(FLOW_BUILD)/scan_chains.txt \
	  --spares $(FLOW_BUILD)/spares.txt --used $(ECO_BUILD)/spares_used.txt

# the ECO's abstract, pins and pin order against release 1.4's
eco-lef-compare:
	@python3 scripts/compare_lef.py $(BUILD)/views/mansoura_ae.lef $(ECO_VIEWS)/mansoura_ae.lef
	@cmp $(BUILD)/views/mansoura_ae.pins $(ECO_VIEWS)/mansoura_ae.pins && echo "eco: pins and pin order equal to release 1.4's"

# The spare check on the ECO layout must fail with a used cell left off the
# list and with an unused cell put on it.
eco-check-spares-case:
	@mkdir -p $(ECO_BUILD)/spares_case
	@grep -v '^spare_g49_nor2_0 ' $(ECO_BUILD)/spares_used.txt > $(ECO_BUILD)/spares_case/missing.txt
	@{ cat $(ECO_BUILD)/spares_used.txt; echo "spare_g00_nand2_0 NAND2x1_ASAP7_75t_L"; } > $(ECO_BUILD)/spares_case/extra.txt
	@! cmp -s $(ECO_BUILD)/spares_case/missing.txt $(ECO_BUILD)/spares_used.txt || { echo "eco spares case: nothing left off"; exit 1; }
	@for case in 'missing|spare_g49_nor2_0/A is on' 'extra|spare_g00_nand2_0 is listed as used and drives nothing'; do \
	  name=$${case%%|*}; message=$${case#*|}; \
	  ! $(CHECK_SPARES) --def $(ECO_BUILD)/mansoura_ae.def --chains $(FLOW_BUILD)/scan_chains.txt --spares $(FLOW_BUILD)/spares.txt \
	    --used $(ECO_BUILD)/spares_case/$$name.txt > $(ECO_BUILD)/spares_case/$$name.log || { echo "eco spares case: $$name passed"; exit 1; }; \
	  grep -qF "$$message" $(ECO_BUILD)/spares_case/$$name.log || { echo "eco spares case: $$name failed without '$$message'"; exit 1; }; \
	done
	@echo "eco spares case: both damaged lists fail"

# Setup and hold of the ends that the ECO touches, before (release 1.4) and
# after, in both modes at every corner, on each layout's own view SPEF
ECO_ENDS := spare_g40_flop_0/D u_hdr_in.ready$$_DFF_P_/D u_reg_port.core_rdata[0]$$_DFF_P_/D \
  u_reg_port.core_rdata[1]$$_DFF_P_/D u_hdr_in.state[0]$$_DFF_P_/D u_hdr_in.state[1]$$_DFF_P_/D
ECO_ENDS_DIR := $(ECO_BUILD)/ends

.PHONY: eco-end-slack

eco-end-slack:
	@mkdir -p $(ECO_ENDS_DIR)
	@for layout in before:$(FLOW_BUILD)/mansoura_ae.odb:$(BUILD)/views after:$(ECO_BUILD)/mansoura_ae.odb:$(ECO_VIEWS); do \
	  name=$${layout%%:*}; rest=$${layout#*:}; db=$${rest%%:*}; views=$${rest#*:}; \
	  for mode in func shift; do for corner in SS TT FF; do \
	    ( END_DB=$(abspath .)/$$db END_SPEF=$(abspath .)/$$views/mansoura_ae_$$corner.spef END_CORNER=$$corner \
	      END_SDC=$(abspath constraints/mansoura_ae_$$mode.sdc) END_PINS='$(ECO_ENDS)' \
	      END_OUT=$(abspath $(ECO_ENDS_DIR))/$${name}_$${mode}_$${corner}.txt \
	      $(PNR) -threads 2 -no_splash -exit scripts/end_slack.tcl > $(ECO_ENDS_DIR)/$${name}_$${mode}_$${corner}.log 2>&1; \
	      grep -q '^end slack: done' $(ECO_ENDS_DIR)/$${name}_$${mode}_$${corner}.log \
	        || { echo "eco: end slack $$name $$mode $$corner failed"; tail -5 $(ECO_ENDS_DIR)/$${name}_$${mode}_$${corner}.log; } ) & \
	  done; wait; done; done
	@set -o pipefail; python3 scripts/end_slack_table.py $(ECO_ENDS_DIR) | tee $(ECO_ENDS_DIR)/table.rst

# Mask layers whose shapes differ from the 1.4 GDS, compared layer by layer
.PHONY: eco-gds-layers eco-picture eco-drc-windows

eco-gds-layers:
	@mkdir -p $(ECO_BUILD)/reports
	@set -o pipefail; $(PYTHON_EXE) scripts/compare_gds_layers.py $(FLOW_BUILD)/mansoura_ae.gds $(ECO_BUILD)/mansoura_ae.gds \
	  | tee $(ECO_BUILD)/reports/gds_layers.txt

# The unit picture of the ECO layout with the used spares framed
eco-picture: runs/units-1-5.png

runs/units-1-5.png: $(call eco_sum,flow/unit_picture.py flow/routed_picture.py $(ECO_BUILD)/mansoura_ae.def $(ECO_BUILD)/spares_used.txt)
	@mkdir -p $(ECO_BUILD)/logs
	@FLOW_DEF=$(abspath $(ECO_BUILD)/mansoura_ae.def) FLOW_USED_SPARES=$(abspath $(ECO_BUILD)/spares_used.txt) \
	  FLOW_PICTURE=$(abspath $@) $(PYTHON_EXE) flow/unit_picture.py \
	  > $(ECO_BUILD)/logs/unit_picture.log 2>&1 || { tail -30 $(ECO_BUILD)/logs/unit_picture.log; exit 1; }
	@grep '^unit picture:' $(ECO_BUILD)/logs/unit_picture.log | tail -6

# DRC windows that the touched nets cross, against the draws of sign-off's
# DRC in the given output folders (ECO_DRC_RUNS)
ECO_DRC_RUNS ?= $(BUILD)/signoff/mansoura_ae_eco

eco-drc-windows:
	@set -o pipefail; $(PYTHON_EXE) scripts/drc_windows.py --start $(ECO_BUILD)/start.def --eco $(ECO_BUILD)/mansoura_ae.def \
	  --nets $(ECO_BUILD)/reports/eco_nets.txt $(ECO_DRC_RUNS) | tee $(ECO_BUILD)/reports/drc_windows.txt

# Further draws of sign-off's DRC, three at a time and at most twelve,
# until every window that a touched net crosses has been drawn. The first
# draw is the whole ECO run's own.
ECO_DRC_BATCHES := 1,2,3 4,5,6 7,8,9 10,11,12

.PHONY: eco-drc-draws

eco-drc-draws:
	@runs="$(BUILD)/signoff/mansoura_ae_eco"; \
	for batch in $(ECO_DRC_BATCHES); do \
	  if $(PYTHON_EXE) scripts/drc_windows.py --all --start $(ECO_BUILD)/start.def --eco $(ECO_BUILD)/mansoura_ae.def \
	      --nets $(ECO_BUILD)/reports/eco_nets.txt $$runs > /dev/null; then break; fi; \
	  for seed in $${batch//,/ }; do \
	    ( signoff run signoff/mansoura_ae_eco.toml --only drc --seed $$seed --out $(BUILD)/signoff/eco_drc_seed$$seed \
	      > $(ECO_BUILD)/logs/drc_seed$$seed.log 2>&1 ) & \
	  done; wait; \
	  for seed in $${batch//,/ }; do \
	    grep -q '^PASS  drc' $(ECO_BUILD)/logs/drc_seed$$seed.log || { echo "eco: DRC draw $$seed did not pass"; exit 1; }; \
	    runs="$$runs $(BUILD)/signoff/eco_drc_seed$$seed"; \
	  done; \
	done; \
	$(MAKE) --no-print-directory eco-drc-windows ECO_DRC_RUNS="$$runs"

# The same table from sign-off's own per-endpoint slack of release 1.4's run
# and the ECO's run
ECO_BEFORE_RUN ?= $(SIGNOFF_OUT)

.PHONY: eco-end-slack-signoff

eco-end-slack-signoff:
	@set -o pipefail; python3 scripts/end_slack_table.py --signoff $(ECO_BEFORE_RUN) $(BUILD)/signoff/mansoura_ae_eco $(foreach end,$(ECO_ENDS),'$(end)') \
	  | tee $(ECO_ENDS_DIR)/table_signoff.rst
