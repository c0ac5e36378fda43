# Synthesis (gatesyn) and equivalence (eqcheck)

SYNTH_DIR := build/synth
N_SLOTS ?= 5
SYNTH_SDC := constraints/mansoura_ae_func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/mansoura_ae.v
SIGNOFF_HELPER := /opt/signoff/sdc.tcl

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# Slow-corner Liberty in the order that synthesis reads it, macros last.
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_CELL_LIBS = $(foreach vt,LVT RVT SLVT,\
  $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
  $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib))
ASAP7_MACRO_LIBS = $(addprefix $(ASAP7_LIB_DIR)/,fakeram_256x64.lib fakeram_256x128.lib fakeram7_256x256.lib)
ASAP7_LIBS = $(ASAP7_CELL_LIBS) $(ASAP7_MACRO_LIBS)

# A stamp changes only when the content of its inputs does, so stages
# rerun on edits and not on dates.
define update_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: synth eqcheck FORCE
FORCE:

synth: $(SYNTH_NETLIST)

SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SDC) constraints/mansoura_ae_common.sdc \
  tools/synth.tcl $(SIGNOFF_HELPER)

$(SYNTH_DIR)/synth.sha256: FORCE
	$(call update_stamp,$(SYNTH_INPUTS),N_SLOTS=$(N_SLOTS) $(ASAP7_LIBS) $(shell gatesyn --version))

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.sha256
	rm -rf $(SYNTH_DIR)/stages $@
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(N_SLOTS) $(SYNTH_SDC) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(SUMMARY|Note: \[FLOW-040\])' $(SYNTH_DIR)/synth.log

# Equivalence
# eqcheck refuses inputs in its working folder and paths through a link, so
# each job runs in the real folder with its inputs in in/ below it. The scan
# outputs are taken off both sides, since the flow stitches them later.
# Another netlist of the flow: make eqcheck EQCHECK_NETLIST=FILE EQCHECK_NAME=NAME
EQCHECK_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_NAME ?= synth
EQCHECK_DIR = $(SYNTH_DIR)/eqcheck/$(EQCHECK_NAME)
EQCHECK_BUDGET_S ?= 3600
EQCHECK_THREADS := 4
synth_empty :=
synth_space := $(synth_empty) $(synth_empty)
EQCHECK_LIBERTY = $(subst $(synth_space),$(strip ,) ,$(strip $(foreach lib,$(ASAP7_LIBS),'$(lib)')))

eqcheck: $(EQCHECK_DIR)/pass

$(EQCHECK_DIR)/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call update_stamp,$(EQCHECK_NETLIST) $(SYNTH_DIR)/stages/hints.lec $(DESIGN_JSON) $(RTL_FILES) \
	  tools/eqcheck/job.yaml.in tools/eqcheck/drop_ports.tcl,N_SLOTS=$(N_SLOTS) $(EQCHECK_BUDGET_S) $(ASAP7_LIBS))

$(EQCHECK_DIR)/pass: $(EQCHECK_DIR)/inputs.sha256
	rm -rf $(EQCHECK_DIR)/in $@
	mkdir -p $(EQCHECK_DIR)/in
	gatesyn ref --top mansoura_ae $(addprefix --lib ,$(ASAP7_LIBS)) -G N_SLOTS=$(N_SLOTS) \
	  --remove-port scan_out --findings $(EQCHECK_DIR)/in/findings.txt -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	tclsh tools/eqcheck/drop_ports.tcl $(EQCHECK_NETLIST) $(EQCHECK_DIR)/in/net.v mansoura_ae scan_out
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
	  -e "s|@BUDGET@|$(EQCHECK_BUDGET_S)|" \
	  tools/eqcheck/job.yaml.in > $(EQCHECK_DIR)/job.yaml
	job=$$(realpath $(EQCHECK_DIR)) && cd $$job && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' $$job/run.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck exit $$status on $(EQCHECK_NETLIST)"; exit 1; fi
	touch $@

# The last netlist of the CI flow (global placement, chains stitched)
# against the RTL, and the bad case that must fail.
FLOW_EQUIVALENCE_ODB ?= build/flow/7_stitch.odb
FLOW_EQUIVALENCE_NETLIST := $(SYNTH_DIR)/flow_netlist/mansoura_ae.v

.PHONY: equivalence-flow equivalence-case

$(FLOW_EQUIVALENCE_NETLIST): $(FLOW_EQUIVALENCE_ODB)
	@mkdir -p $(@D)
	SCAN_ODB=$< SCAN_NETLIST=$@ laypnr -threads $(EQCHECK_THREADS) -no_splash -exit scripts/scan_shift_sim.tcl \
	  > $(@D)/write.log 2>&1 || { tail -20 $(@D)/write.log; exit 1; }

equivalence-flow: $(FLOW_EQUIVALENCE_NETLIST) $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory eqcheck EQCHECK_NETLIST=$(FLOW_EQUIVALENCE_NETLIST) EQCHECK_NAME=flow

equivalence-case: $(SYNTH_NETLIST)
	@mkdir -p $(SYNTH_DIR)/cases
	tclsh tests/cases/equivalence_xor_swapped.tcl $(SYNTH_NETLIST) $(SYNTH_DIR)/cases/xor_swapped.v
	@if $(MAKE) --no-print-directory eqcheck EQCHECK_NETLIST=$(SYNTH_DIR)/cases/xor_swapped.v \
	  EQCHECK_NAME=xor_swapped; then echo "equivalence passed a netlist with a swapped gate"; exit 1; \
	  else echo "equivalence failed on the swapped gate, as it must"; fi
