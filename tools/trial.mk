# Spare-cell trial on the 1.4 database: patched RTL, gatesyn, and the ECO in laypnr

TRIAL_BUILD := $(BUILD)/trial
TRIAL_RTL := $(TRIAL_BUILD)/rtl
TRIAL_JSON := eco/trial_design.json
TRIAL_PATCH := eco/trial_rtl.patch
TRIAL_NETLIST := $(TRIAL_BUILD)/synth/mansoura_ae.v
TRIAL_THREADS := 4

# Stamps of the trial's own, so that nothing is written under the flow's
# folder. The 1.4 database is read as it stands and has no rule here, so the
# trial never starts the flow; a missing file fails it.
TRIAL_SUMS := $(TRIAL_BUILD)/sums
trial_sum = $(addprefix $(TRIAL_SUMS)/,$(addsuffix .sum,$(1)))
TRIAL_START := $(FLOW_BUILD)/mansoura_ae.odb $(FLOW_BUILD)/mansoura_ae.def

$(TRIAL_SUMS)/%.sum: % FORCE
	@mkdir -p $(@D)
	@new=$$(sha1sum < $<); [ -f $@ ] && [ "$$(cat $@)" = "$$new" ] || echo "$$new" > $@

.PHONY: trial-src trial-synth trial

# patched RTL
trial-src: $(TRIAL_RTL)/patched

$(TRIAL_BUILD)/rtl.sha1: FORCE
	@mkdir -p $(@D)
	@sha1sum $(TRIAL_PATCH) rtl/*.v > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(TRIAL_RTL)/patched: $(TRIAL_BUILD)/rtl.sha1
	@rm -rf $(TRIAL_RTL)
	@cp -r rtl $(TRIAL_BUILD)/
	@patch -s -p1 --no-backup-if-mismatch -d $(TRIAL_BUILD) < $(TRIAL_PATCH) \
	  || { echo "trial: $(TRIAL_PATCH) does not apply"; exit 1; }
	@touch $@
	@echo "trial: RTL patched in $(TRIAL_RTL)"

# synthesis of the patched RTL, by the rules of synth.mk
trial-synth: trial-src
	@$(MAKE) --no-print-directory $(TRIAL_NETLIST) DESIGN_JSON=$(TRIAL_JSON) SYNTH_DIR=$(TRIAL_BUILD)/synth

# start: a copy of the 1.4 final database and its DEF
$(TRIAL_BUILD)/start.sha1: FORCE
	@mkdir -p $(@D)
	@sha1sum $(TRIAL_START) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(TRIAL_BUILD)/start.odb $(TRIAL_BUILD)/start.def &: $(TRIAL_BUILD)/start.sha1
	cp $(FLOW_BUILD)/mansoura_ae.odb $(TRIAL_BUILD)/start.odb
	cp $(FLOW_BUILD)/mansoura_ae.def $(TRIAL_BUILD)/start.def

# the ECO
TRIAL_OUTPUTS := $(addprefix $(TRIAL_BUILD)/mansoura_ae,.odb .def .v)

$(TRIAL_OUTPUTS) &: $(call trial_sum,eco/trial.tcl flow/setup.tcl flow/routed.tcl $(FLOW_COMMON) $(SDC_FUNC)) \
  $(TRIAL_BUILD)/start.odb
	@mkdir -p $(TRIAL_BUILD)/logs $(TRIAL_BUILD)/reports
	@echo "trial: ECO on $(TRIAL_BUILD)/start.odb"
	@FLOW_BUILD=$(abspath $(TRIAL_BUILD)) FLOW_SDC=$(abspath $(SDC_FUNC)) TRIAL_THREADS=$(TRIAL_THREADS) \
	  TRIAL_START_DB=$(abspath $(TRIAL_BUILD)/start.odb) \
	  $(PNR) -threads $(TRIAL_THREADS) -no_splash -exit eco/trial.tcl > $(TRIAL_BUILD)/logs/trial.log 2>&1 \
	  || { tail -30 $(TRIAL_BUILD)/logs/trial.log; exit 1; }
	@grep -E '^trial: ' $(TRIAL_BUILD)/logs/trial.log

$(TRIAL_BUILD)/mansoura_ae.gds: $(call trial_sum,flow/gds.py $(TRIAL_BUILD)/mansoura_ae.def)
	$(PYTHON_EXE) flow/gds.py $(TRIAL_BUILD)/mansoura_ae.def $@ > $(TRIAL_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(TRIAL_BUILD)/logs/gds.log; exit 1; }
	@grep '^gds:' $(TRIAL_BUILD)/logs/gds.log

trial: $(TRIAL_BUILD)/mansoura_ae.gds
