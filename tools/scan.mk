# Scan shift simulation of the stitched netlist (laypnr writes it, poppy runs it) and the SLVT share

SCAN_DIR     := build/scan
SCAN_THREADS := 4
SCAN_ODB     ?= $(FLOW_BUILD)/8_place.odb
SCAN_CHAINS  ?= $(FLOW_BUILD)/scan_chains.txt
SCAN_DEF     ?= $(FLOW_BUILD)/8_place.def
SCAN_KIT_CELLS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
                 $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
SCAN_MACROS  := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/fakeram7_256x256.v
SCAN_SEED    ?= 1

.PHONY: scan-sim scan-sim-case slvt-share slvt-share-case

# A stamp is replaced only when the sums of its files change.
define scan_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Inputs copied from the flow
$(SCAN_DIR)/in.sha256: $(SCAN_ODB) $(SCAN_CHAINS) FORCE
	$(call scan_stamp,$(SCAN_ODB) $(SCAN_CHAINS))

$(SCAN_DIR)/in/placed.odb $(SCAN_DIR)/in/scan_chains.txt &: $(SCAN_DIR)/in.sha256
	@mkdir -p $(SCAN_DIR)/in
	cp $(SCAN_ODB) $(SCAN_DIR)/in/placed.odb
	cp $(SCAN_CHAINS) $(SCAN_DIR)/in/scan_chains.txt

# Netlist
$(SCAN_DIR)/netlist.sha256: FORCE
	$(call scan_stamp,scripts/scan_shift_sim.tcl)

$(SCAN_DIR)/mansoura_ae.v: $(SCAN_DIR)/in/placed.odb $(SCAN_DIR)/netlist.sha256
	SCAN_ODB=$(SCAN_DIR)/in/placed.odb SCAN_NETLIST=$@ \
	  laypnr -threads $(SCAN_THREADS) -no_splash -exit scripts/scan_shift_sim.tcl \
	  > $(SCAN_DIR)/netlist.log 2>&1 || { tail -20 $(SCAN_DIR)/netlist.log; exit 1; }

# Cell models and chain map
$(SCAN_DIR)/cells.sha256: FORCE
	$(call scan_stamp,$(SCAN_KIT_CELLS) scripts/scan_shift_sim.py)

$(SCAN_DIR)/cells.v: $(SCAN_DIR)/cells.sha256
	python3 scripts/scan_shift_sim.py cells --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $@

$(SCAN_DIR)/scan_chain_map.svh: $(SCAN_DIR)/mansoura_ae.v $(SCAN_DIR)/in/scan_chains.txt $(SCAN_DIR)/cells.sha256
	python3 scripts/scan_shift_sim.py map --netlist $(SCAN_DIR)/mansoura_ae.v \
	  --chains $(SCAN_DIR)/in/scan_chains.txt --out $@

# Simulation
# The run passes only on exit 0 with SCAN PASS as its last verdict and no
# SCAN FAIL or error line.
SCAN_RUN = poppy sim --timescale 1ns/1ps --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) -nospecify \
  --seed $(SCAN_SEED) +seed=$(SCAN_SEED) --top scan_shift_tb

define scan_judge
	grep -E '^SCAN|rror' $(1) | grep -v '^SCAN FAIL' ; grep '^SCAN FAIL' $(1) | head -12; \
	verdict=$$(grep -E '^SCAN (PASS|FAIL)$$' $(1) | tail -1); \
	[ $$status -eq 0 ] && [ "$$verdict" = "SCAN PASS" ] && ! grep -q '^SCAN FAIL\|rror' $(1)
endef

$(SCAN_DIR)/bench.sha256: FORCE
	$(call scan_stamp,tb/scan/scan_shift_tb.sv $(SCAN_MACROS))

$(SCAN_DIR)/shift/pass: $(SCAN_DIR)/cells.v $(SCAN_DIR)/mansoura_ae.v $(SCAN_DIR)/scan_chain_map.svh $(SCAN_DIR)/bench.sha256
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(SCAN_RUN) -I $(SCAN_DIR) $(SCAN_DIR)/cells.v $(SCAN_MACROS) $(SCAN_DIR)/mansoura_ae.v tb/scan/scan_shift_tb.sv \
	  > $(@D)/sim.log 2>&1 < /dev/null; status=$$?; \
	echo "scan shift: $$(( $$(date +%s) - start )) s, exit $$status, log $(@D)/sim.log"; \
	$(call scan_judge,$(@D)/sim.log)
	@touch $@

scan-sim: $(SCAN_DIR)/shift/pass

# The same run on a chain list with two elements swapped in chain 3 and one
# missing from chain 9, and a netlist in which one macro's ce_in follows
# reg_req. It must report each of the three faults.
SCAN_CASE = $(SCAN_DIR)/case

scan-sim-case: $(SCAN_DIR)/cells.v $(SCAN_DIR)/mansoura_ae.v $(SCAN_DIR)/in/scan_chains.txt
	@rm -rf $(SCAN_CASE) && mkdir -p $(SCAN_CASE)
	@awk -f tests/cases/scan_shift/damage_chains.awk $(SCAN_DIR)/in/scan_chains.txt > $(SCAN_CASE)/scan_chains.txt
	@awk -f tests/cases/scan_shift/damage_netlist.awk $(SCAN_DIR)/mansoura_ae.v > $(SCAN_CASE)/mansoura_ae.v
	@python3 scripts/scan_shift_sim.py map --netlist $(SCAN_CASE)/mansoura_ae.v \
	  --chains $(SCAN_CASE)/scan_chains.txt --out $(SCAN_CASE)/scan_chain_map.svh
	@$(SCAN_RUN) -I $(SCAN_CASE) $(SCAN_DIR)/cells.v $(SCAN_MACROS) $(SCAN_CASE)/mansoura_ae.v tb/scan/scan_shift_tb.sv \
	  > $(SCAN_CASE)/sim.log 2>&1 < /dev/null; status=$$?; \
	if ($(call scan_judge,$(SCAN_CASE)/sim.log)); then \
	  echo "scan shift passed on damaged inputs"; exit 1; fi; \
	for fault in 'chain 9: measured length' 'chain 3 depth 10[01] ' 'u_macro ce_in=1'; do \
	  grep -q "SCAN FAIL .*$$fault" $(SCAN_CASE)/sim.log || { echo "scan shift missed the fault '$$fault'"; exit 1; }; \
	done; \
	echo "scan shift failed on damaged inputs with each expected fault, as it must"

# SLVT share of the placed cells
SLVT_SHARE = python3 scripts/check_slvt_share.py --lef-dir $(FLOW_HOME)/platforms/asap7/lef

slvt-share: $(SCAN_DEF)
	@mkdir -p $(SCAN_DIR)/in
	cp $(SCAN_DEF) $(SCAN_DIR)/in/placed.def
	$(SLVT_SHARE) --def $(SCAN_DIR)/in/placed.def

slvt-share-case:
	@if $(SLVT_SHARE) --def tests/cases/slvt_share_over/placed.def; then \
	  echo "SLVT check passed on a design over its limit"; exit 1; \
	else echo "SLVT check failed on a design over its limit, as it must"; fi
