# Placement and routing with laypnr; pictures with openroad, which cannot
# read laypnr's databases and so draws from a DEF, cut down to eight colours
# by ImageMagick

PNR := laypnr
PNR_THREADS := 8
PICTURE := openroad
QUANTIZE := convert

# Each stage reads the previous database and writes its own; the log lands
# in logs/ and its tail is shown when the stage fails.
define pnr_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo "flow: $(1)"
	@FLOW_BUILD=$(abspath $(FLOW_BUILD)) FLOW_NETLIST=$(abspath $(NETLIST)) \
	  FLOW_SDC=$(abspath $(SDC_FUNC)) FLOW_SDC_SHIFT=$(abspath $(SDC_SHIFT)) FLOW_HOOKS=$(abspath tools/hooks) \
	  $(PNR) -threads $(PNR_THREADS) -no_splash -exit $(2) \
	  > $(FLOW_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
endef

$(FLOW_BUILD)/1_floorplan.odb: $(call sum,flow/floorplan.tcl $(FLOW_COMMON) $(NETLIST) $(SDC_FUNC))
	$(call pnr_stage,1_floorplan,flow/floorplan.tcl)
	@grep '^outline:' $(FLOW_BUILD)/logs/1_floorplan.log

$(FLOW_BUILD)/2_macros.odb: $(call sum,flow/macros.tcl $(FLOW_COMMON) $(SDC_FUNC) $(FLOW_BUILD)/1_floorplan.odb)
	$(call pnr_stage,2_macros,flow/macros.tcl)

$(FLOW_BUILD)/3_pins.odb: $(call sum,flow/pins.tcl $(FLOW_COMMON) $(SDC_FUNC) $(FLOW_BUILD)/2_macros.odb)
	$(call pnr_stage,3_pins,flow/pins.tcl)

$(FLOW_BUILD)/4_pdn.odb: $(call sum,flow/pdn.tcl $(FLOW_COMMON) $(SDC_FUNC) $(FLOW_BUILD)/3_pins.odb)
	$(call pnr_stage,4_pdn,flow/pdn.tcl)

$(FLOW_BUILD)/5_scan.odb: $(call sum,flow/scan_insert.tcl $(FLOW_COMMON) $(SDC_FUNC) $(FLOW_BUILD)/4_pdn.odb)
	$(call pnr_stage,5_scan,flow/scan_insert.tcl)
	@grep '^scan:' $(FLOW_BUILD)/logs/5_scan.log

$(FLOW_BUILD)/6_gplace.odb: $(call sum,flow/global_place.tcl $(FLOW_COMMON) $(SDC_FUNC) $(FLOW_BUILD)/5_scan.odb)
	$(call pnr_stage,6_gplace,flow/global_place.tcl)

$(FLOW_BUILD)/7_stitch.odb $(FLOW_BUILD)/scan_chains.txt &: $(call sum,flow/scan_stitch.tcl $(FLOW_COMMON) $(SDC_FUNC) $(FLOW_BUILD)/6_gplace.odb)
	$(call pnr_stage,7_stitch,flow/scan_stitch.tcl)
	@grep '^scan:' $(FLOW_BUILD)/logs/7_stitch.log

$(FLOW_BUILD)/7_stitch.def: $(call sum,flow/ci_checks.tcl $(FLOW_COMMON) $(SDC_FUNC) $(FLOW_BUILD)/7_stitch.odb)
	$(call pnr_stage,ci_checks,flow/ci_checks.tcl)
	@grep '^ci checks:' $(FLOW_BUILD)/logs/ci_checks.log

$(FLOW_BUILD)/8_place.odb $(FLOW_BUILD)/8_place.def &: $(call sum,flow/place.tcl $(FLOW_COMMON) $(SDC_FUNC) $(FLOW_BUILD)/7_stitch.odb)
	$(call pnr_stage,8_place,flow/place.tcl)
	@grep -E '^place:|GRT-9041' $(FLOW_BUILD)/logs/8_place.log

$(FLOW_BUILD)/bump_sources.toml: $(call sum,scripts/bump_sources.tcl $(FLOW_BUILD)/4_pdn.odb)
	@FLOW_BUILD=$(abspath $(FLOW_BUILD)) $(PNR) -threads 1 -no_splash -exit scripts/bump_sources.tcl \
	  > $(FLOW_BUILD)/logs/bump_sources.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/bump_sources.log; exit 1; }
	@echo "bump sources: $@"

runs/placed.png: $(call sum,flow/picture.tcl $(FLOW_BUILD)/8_place.def)
	@QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(abspath $(FLOW_BUILD)) FLOW_DEF=$(abspath $(FLOW_BUILD)/8_place.def) \
	  FLOW_PICTURE=$(abspath $(FLOW_BUILD)/placed.png) $(PICTURE) -threads $(PNR_THREADS) -no_splash -exit flow/picture.tcl \
	  > $(FLOW_BUILD)/logs/picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/picture.log; exit 1; }
	$(QUANTIZE) $(FLOW_BUILD)/placed.png -colors 8 -strip $@

$(FLOW_BUILD)/9_cts.odb: $(call sum,flow/cts.tcl $(FLOW_COMMON) $(SDC_FUNC) $(FLOW_BUILD)/8_place.odb)
	$(call pnr_stage,9_cts,flow/cts.tcl)
	@grep -E '^cts: (setup|hold|[0-9]+ cells|[0-9]+ free)' $(FLOW_BUILD)/logs/9_cts.log

$(FLOW_BUILD)/10_shift.odb: $(call sum,flow/shift_hold.tcl $(FLOW_COMMON) $(SDC_SHIFT) $(FLOW_BUILD)/9_cts.odb)
	$(call pnr_stage,10_shift,flow/shift_hold.tcl)
	@grep -E '^shift: (setup|hold|[0-9]+ cells)' $(FLOW_BUILD)/logs/10_shift.log

$(FLOW_BUILD)/11_grt.odb: $(call sum,flow/grt.tcl $(FLOW_COMMON) $(SDC_FUNC) $(FLOW_BUILD)/10_shift.odb)
	$(call pnr_stage,11_grt,flow/grt.tcl)
	@grep -E '^grt: (setup|hold|[0-9]+ cells)|GRT-9010' $(FLOW_BUILD)/logs/11_grt.log

$(FLOW_BUILD)/12_route.odb $(FLOW_BUILD)/12_route.def &: $(call sum,flow/route.tcl flow/routed.tcl $(FLOW_COMMON) $(SDC_FUNC) $(FLOW_BUILD)/11_grt.odb)
	$(call pnr_stage,12_route,flow/route.tcl)
	@grep -E '^route: ' $(FLOW_BUILD)/logs/12_route.log

$(FLOW_BUILD)/mansoura_ae.odb $(FLOW_BUILD)/mansoura_ae.def $(FLOW_BUILD)/mansoura_ae.v &: $(call sum,flow/eco.tcl flow/routed.tcl tools/hooks/eco.tcl $(FLOW_COMMON) $(SDC_FUNC) $(FLOW_BUILD)/12_route.odb)
	$(call pnr_stage,13_eco,flow/eco.tcl)
	@grep -E '^eco: ' $(FLOW_BUILD)/logs/13_eco.log

# Clock report of the final database, and of the hand-made bad reports,
# which it must fail: the limits for their own reasons, and a report
# without its clock gates
CLOCK_REPORT_DB ?= $(FLOW_BUILD)/mansoura_ae.odb
CLOCK_REPORT = $(PNR) -threads $(PNR_THREADS) -no_splash -exit scripts/clock_report.tcl
CLOCK_CASES := tests/cases/clock_report_bad

clock-report: $(CLOCK_REPORT_DB)
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@CLOCK_DB=$(abspath $<) CLOCK_FIGURES=$(abspath $(FLOW_BUILD)/reports/clock.txt) \
	  CLOCK_GATES=$(abspath $(FLOW_BUILD)/reports/clock_gates.txt) \
	  CLOCK_LIMITS=scripts/clock_limits.tcl FLOW_BUILD=$(abspath $(FLOW_BUILD)) FLOW_SDC=$(abspath $(SDC_FUNC)) \
	  $(CLOCK_REPORT) > $(FLOW_BUILD)/logs/clock_report.log 2>&1; status=$$?; \
	  grep '^clock report' $(FLOW_BUILD)/logs/clock_report.log || tail -20 $(FLOW_BUILD)/logs/clock_report.log; exit $$status

clock-report-case:
	@mkdir -p $(FLOW_BUILD)/logs
	@! CLOCK_FIGURES=$(CLOCK_CASES)/clock.txt CLOCK_LIMITS=scripts/clock_limits.tcl $(CLOCK_REPORT) \
	  > $(FLOW_BUILD)/logs/clock_report_case.log 2>&1
	@for message in 'clk macro at slow: insertion 372.0 ps' 'clk at slow: skew 96.4 ps' 'hold buffers take 11.00%'; do \
	  grep -qF "FAIL: $$message" $(FLOW_BUILD)/logs/clock_report_case.log \
	    || { echo "clock report case: no failure on '$$message'"; exit 1; }; done
	@! CLOCK_FIGURES=$(CLOCK_CASES)/no_gates.txt CLOCK_LIMITS=scripts/clock_limits.tcl $(CLOCK_REPORT) \
	  > $(FLOW_BUILD)/logs/clock_report_case_gates.log 2>&1
	@grep -qF 'FAIL: no clock-gate figures for clk' $(FLOW_BUILD)/logs/clock_report_case_gates.log \
	  || { echo "clock report case: a report without clock gates passed"; exit 1; }
	@echo "clock report case: both bad reports fail"

# Hand-off views, one session a corner. Their SDC is the functional one
# without the port drivers.
VIEW_DIR := $(BUILD)/views
VIEW_SDC_DIR := $(VIEW_DIR)/sdc_without_drivers

$(VIEW_DIR)/mansoura_ae_%.lib $(VIEW_DIR)/mansoura_ae_%.spef &: $(call sum,flow/views.tcl flow/settings.tcl $(FLOW_BUILD)/mansoura_ae.odb $(SDC_FUNC) $(SDC_COMMON))
	@mkdir -p $(VIEW_SDC_DIR) $(FLOW_BUILD)/logs
	@for file in $(SDC_FUNC) $(SDC_COMMON); do grep -v '^set_driving_cell' $$file > $(VIEW_SDC_DIR)/$$(basename $$file); done
	@FLOW_BUILD=$(abspath $(FLOW_BUILD)) VIEW_DIR=$(abspath $(VIEW_DIR)) VIEW_CORNER=$* \
	  VIEW_SDC=$(abspath $(VIEW_SDC_DIR))/$(notdir $(SDC_FUNC)) \
	  $(PNR) -threads $(PNR_THREADS) -no_splash -exit flow/views.tcl > $(FLOW_BUILD)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/views_$*.log; exit 1; }
	@grep '^views:' $(FLOW_BUILD)/logs/views_$*.log

views: $(foreach corner,SS TT FF,$(VIEW_DIR)/mansoura_ae_$(corner).lib) $(FLOW_BUILD)/mansoura_ae.gds
	@cp constraints/*.sdc $(FLOW_BUILD)/mansoura_ae.gds $(VIEW_DIR)/
	@ls $(VIEW_DIR)

runs/routed.png: $(call sum,flow/routed_picture.py $(FLOW_BUILD)/mansoura_ae.def)
	FLOW_DEF=$(abspath $(FLOW_BUILD)/mansoura_ae.def) FLOW_PICTURE=$(abspath $(FLOW_BUILD)/routed.png) \
	  $(PYTHON_EXE) flow/routed_picture.py > $(FLOW_BUILD)/logs/routed_picture.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/routed_picture.log; exit 1; }
	$(QUANTIZE) $(FLOW_BUILD)/routed.png -colors 16 -strip $@