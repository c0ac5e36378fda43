# Release 1.1 ECO: the added logic synthesized by gatesyn, the ECO stage on
# the 1.0 final database in laypnr, and its GDS merged in KLayout

ECO_FLOW := $(ECO_BUILD)/flow
ECO_LOGIC_NETLIST := $(ECO_BUILD)/logic/counter_logic.v
ECO_THREADS := 8

$(ECO_LOGIC_NETLIST): $(call sum,eco/counter_logic.v tools/eco_synth.tcl)
	@mkdir -p $(@D)
	gatesyn tools/eco_synth.tcl $@ eco/counter_logic.v > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040' $(@D)/synth.log

$(ECO_FLOW)/mansoura_ae.odb $(ECO_FLOW)/mansoura_ae.def $(ECO_FLOW)/mansoura_ae.v $(ECO_FLOW)/scan_chains.txt &: \
  $(call sum,eco/eco.tcl flow/setup.tcl flow/routed.tcl $(FLOW_COMMON) $(SDC_FUNC) \
    $(FLOW_BUILD)/mansoura_ae.odb $(FLOW_BUILD)/scan_chains.txt $(ECO_LOGIC_NETLIST))
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	@echo "flow: 1.1 eco"
	@FLOW_BUILD=$(abspath $(ECO_FLOW)) FLOW_SDC=$(abspath $(SDC_FUNC)) FLOW_HOOKS=$(abspath tools/hooks) \
	  ECO_START_DB=$(abspath $(FLOW_BUILD)/mansoura_ae.odb) ECO_START_CHAINS=$(abspath $(FLOW_BUILD)/scan_chains.txt) \
	  ECO_LOGIC=$(abspath $(ECO_LOGIC_NETLIST)) \
	  $(PNR) -threads $(ECO_THREADS) -no_splash -exit eco/eco.tcl > $(ECO_FLOW)/logs/eco.log 2>&1 \
	  || { tail -30 $(ECO_FLOW)/logs/eco.log; exit 1; }
	@grep -E '^eco: ' $(ECO_FLOW)/logs/eco.log

$(ECO_FLOW)/mansoura_ae.gds: $(call sum,flow/gds.py $(ECO_FLOW)/mansoura_ae.def)
	$(PYTHON_EXE) flow/gds.py $(ECO_FLOW)/mansoura_ae.def $@ > $(ECO_FLOW)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/gds.log; exit 1; }
	@grep '^gds:' $(ECO_FLOW)/logs/gds.log

.PHONY: eco-logic eco-final eco-gds
eco-logic: $(ECO_LOGIC_NETLIST)
eco-final: $(ECO_FLOW)/mansoura_ae.def
eco-gds: $(ECO_FLOW)/mansoura_ae.gds
