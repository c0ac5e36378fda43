# Placement, routing and views with laypnr; the placement picture with
# openroad, which cannot read laypnr's databases and so draws from a DEF,
# cut down to eight colours by ImageMagick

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

$(FLOW_BUILD)/5_spares.odb $(FLOW_BUILD)/spares.txt &: $(call sum,flow/spares.tcl $(FLOW_COMMON) $(FLOW_BUILD)/5_scan.odb)
	$(call pnr_stage,5_spares,flow/spares.tcl)
	@grep '^spares:' $(FLOW_BUILD)/logs/5_spares.log

$(FLOW_BUILD)/6_gplace.odb: $(call sum,flow/global_place.tcl $(FLOW_COMMON) $(SDC_FUNC) $(FLOW_BUILD)/5_spares.odb)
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

$(FLOW_BUILD)/13_eco.odb: $(call sum,flow/eco.tcl flow/routed.tcl tools/hooks/eco.tcl $(FLOW_COMMON) $(SDC_FUNC) $(FLOW_BUILD)/12_route.odb)
	$(call pnr_stage,13_eco,flow/eco.tcl)
	@grep -E '^eco: ' $(FLOW_BUILD)/logs/13_eco.log

$(FLOW_BUILD)/mansoura_ae.odb $(FLOW_BUILD)/mansoura_ae.def $(FLOW_BUILD)/mansoura_ae.v &: $(call sum,flow/eco_shift.tcl flow/routed.tcl tools/hooks/eco_shift.tcl $(FLOW_COMMON) $(SDC_SHIFT) $(FLOW_BUILD)/13_eco.odb)
	$(call pnr_stage,14_eco_shift,flow/eco_shift.tcl)
	@grep -E '^eco_shift: ' $(FLOW_BUILD)/logs/14_eco_shift.log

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

# Hand-off views of the final database, one session a corner and one for
# the views without a corner. Their stamps and logs stay beside the views.
VIEW_DIR := $(BUILD)/views
VIEW_THREADS := 4
VIEW_BUILD ?= $(FLOW_BUILD)
VIEW_DB := $(VIEW_BUILD)/mansoura_ae.odb
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_SUMS = $(VIEW_DIR)/sums
view_sum = $(addprefix $(VIEW_SUMS)/,$(addsuffix .sum,$(1)))
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/mansoura_ae_$(corner).spef)
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/mansoura_ae_$(corner).lib)
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/mansoura_ae_$(mode).sdc)
VIEWS = $(addprefix $(VIEW_DIR)/mansoura_ae,.gds .lef .v .pins _spares.txt) $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS)

$(VIEW_SUMS)/%.sum: % FORCE
	@mkdir -p $(@D)
	@new=$$(sha1sum < $<); [ -f $@ ] && [ "$$(cat $@)" = "$$new" ] || echo "$$new" > $@

# $(1): log name, $(2): variables, $(3): script
define view_session
	@mkdir -p $(VIEW_DIR)/logs
	@FLOW_BUILD=$(abspath $(VIEW_BUILD)) VIEW_DIR=$(abspath $(VIEW_DIR)) $(2) \
	  $(PNR) -threads $(VIEW_THREADS) -no_splash -exit $(3) > $(VIEW_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/logs/$(1).log; exit 1; }
	@grep '^views:' $(VIEW_DIR)/logs/$(1).log
endef

$(VIEW_DIR)/mansoura_ae.lef $(VIEW_DIR)/mansoura_ae.v $(VIEW_DIR)/mansoura_ae.pins $(VIEW_DIR)/mansoura_ae_spares.txt &: $(call view_sum,flow/views.tcl flow/settings.tcl $(VIEW_DB))
	$(call view_session,views_abstract,VIEW_CORNER=abstract,flow/views.tcl)

# The timing views read the functional constraints without the port
# drivers, a copy for each corner, since the sessions may run side by side.
$(VIEW_DIR)/mansoura_ae_%.lib $(VIEW_DIR)/mansoura_ae_%.spef &: $(call view_sum,flow/views.tcl flow/settings.tcl $(VIEW_DB) $(SDC_FUNC) $(SDC_COMMON))
	@mkdir -p $(VIEW_DIR)/sdc_without_drivers/$*
	@for file in $(SDC_FUNC) $(SDC_COMMON); do \
	  grep -v '^set_driving_cell' $$file > $(VIEW_DIR)/sdc_without_drivers/$*/$$(basename $$file); done
	$(call view_session,views_$*,VIEW_CORNER=$* VIEW_SDC=$(abspath $(VIEW_DIR))/sdc_without_drivers/$*/$(notdir $(SDC_FUNC)),flow/views.tcl)

$(VIEW_DIR)/mansoura_ae_%.sdc: $(call view_sum,flow/views_sdc.tcl flow/settings.tcl $(VIEW_DB) constraints/mansoura_ae_%.sdc $(SDC_COMMON) $(VIEW_SPEFS))
	$(call view_session,views_sdc_$*,VIEW_MODE=$* VIEW_CONSTRAINTS=$(abspath constraints/mansoura_ae_$*.sdc),flow/views_sdc.tcl)

$(VIEW_DIR)/mansoura_ae.gds: $(VIEW_BUILD)/mansoura_ae.gds
	@mkdir -p $(@D)
	cp $< $@

views: $(VIEWS)
	@ls -s $(VIEWS)

# The standalone SDC against the project's constraints, each mode and
# corner in a timing session of its own. $(1): folder of the logs, $(2):
# folder of the SDC files, $(3): modes.
VIEW_TIMING = $(VIEW_DIR)/timing
VIEW_RUNS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_COMPARE = python3 scripts/compare_sdc_timing.py --project $(VIEW_TIMING)/project

define timing_sessions
	@mkdir -p $(1)
	@for mode in $(3); do for corner in $(VIEW_CORNERS); do \
	  log=$(1)/$${mode}_$${corner}.log; echo "sdc timing: $$log"; \
	  FLOW_BUILD=$(abspath $(VIEW_BUILD)) TIMING_CORNER=$$corner TIMING_SDC=$(abspath $(2))/mansoura_ae_$$mode.sdc \
	    TIMING_SPEF=$(abspath $(VIEW_DIR))/mansoura_ae_$$corner.spef \
	    $(PNR) -threads $(VIEW_THREADS) -no_splash -exit scripts/sdc_timing.tcl > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	done; done
endef

$(addprefix $(VIEW_TIMING)/project/,$(addsuffix .log,$(VIEW_RUNS))) &: $(call view_sum,scripts/sdc_timing.tcl $(SDC_FUNC) $(SDC_SHIFT) $(SDC_COMMON) $(VIEW_SPEFS))
	$(call timing_sessions,$(VIEW_TIMING)/project,constraints,$(VIEW_MODES))

$(addprefix $(VIEW_TIMING)/standalone/,$(addsuffix .log,$(VIEW_RUNS))) &: $(call view_sum,scripts/sdc_timing.tcl $(VIEW_SDCS) $(VIEW_SPEFS))
	$(call timing_sessions,$(VIEW_TIMING)/standalone,$(VIEW_DIR),$(VIEW_MODES))

sdc-compare: $(addprefix $(VIEW_TIMING)/project/,$(addsuffix .log,$(VIEW_RUNS))) $(addprefix $(VIEW_TIMING)/standalone/,$(addsuffix .log,$(VIEW_RUNS)))
	@$(VIEW_COMPARE) --standalone $(VIEW_TIMING)/standalone --runs $(VIEW_RUNS)

# Bad inputs: the functional SDC with one budget changed, and with one
# exception on a name that matches nothing. The comparison must fail on
# each, for the reason named after the colon.
VIEW_SDC_CASES := budget_changed:differs unmatched_name:warning

.PRECIOUS: $(VIEW_TIMING)/cases/%/mansoura_ae_func.sdc

$(VIEW_TIMING)/cases/%/mansoura_ae_func.sdc: tests/cases/standalone_sdc/%.sed $(VIEW_DIR)/mansoura_ae_func.sdc
	@mkdir -p $(@D)
	@sed -f $< $(VIEW_DIR)/mansoura_ae_func.sdc > $@
	@! cmp -s $@ $(VIEW_DIR)/mansoura_ae_func.sdc || { echo "$<: changes nothing"; exit 1; }

$(VIEW_TIMING)/cases/%/func_SS.log $(VIEW_TIMING)/cases/%/func_TT.log $(VIEW_TIMING)/cases/%/func_FF.log &: \
  $(VIEW_TIMING)/cases/%/mansoura_ae_func.sdc scripts/sdc_timing.tcl $(VIEW_SPEFS)
	$(call timing_sessions,$(VIEW_TIMING)/cases/$*,$(VIEW_TIMING)/cases/$*,func)

sdc-compare-case: $(addprefix $(VIEW_TIMING)/project/,$(addsuffix .log,$(VIEW_RUNS))) \
  $(foreach case,$(VIEW_SDC_CASES),$(VIEW_TIMING)/cases/$(firstword $(subst :, ,$(case)))/func_SS.log)
	@for case in $(VIEW_SDC_CASES); do name=$${case%%:*}; reason=$${case##*:}; \
	  ! $(VIEW_COMPARE) --standalone $(VIEW_TIMING)/cases/$$name --runs func_SS func_TT func_FF \
	    > $(VIEW_TIMING)/cases/$$name/compare.txt 2>&1 \
	    || { echo "sdc compare case: $$name passed"; exit 1; }; \
	  grep -q "^$$reason " $(VIEW_TIMING)/cases/$$name/compare.txt \
	    || { echo "sdc compare case: $$name failed, but not on a $$reason"; exit 1; }; \
	  echo "sdc compare case: $$name fails ($$reason)"; done

# Liberty views against the port budgets, and three hand-made views: a header
# input that leaves the match stage short must fail; a payload output whose
# port net starts its tables at 30 fF must pass with the tables read at that
# net plus the constraints' load; an output load beyond its table must fail
LIB_BUDGETS = python3 scripts/lib_budgets.py --design $(DESIGN_JSON) --kit $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_CASES = tests/cases/lib_budgets

lib-budgets: $(VIEW_LIBS) $(VIEW_DIR)/mansoura_ae_func.sdc
	@$(LIB_BUDGETS) --arrivals $(VIEW_DIR)/mansoura_ae_func_arrivals.txt $(VIEW_LIBS)

lib-budgets-case:
	@mkdir -p $(VIEW_DIR)/logs
	@! $(LIB_BUDGETS) --arrivals $(LIB_CASES)/arrivals.txt $(LIB_CASES)/mansoura_ae_SS.lib \
	  > $(VIEW_DIR)/logs/lib_budgets_case.log 2>&1 \
	  || { echo "lib budgets case: the short header input passed"; exit 1; }
	@grep -q '^miss SS header in: hdr_in_tdata\[0\] leaves 69.9 ps' $(VIEW_DIR)/logs/lib_budgets_case.log \
	  || { echo "lib budgets case: failed, but not on the header input"; exit 1; }
	@echo "lib budgets case: the short header input fails"
	@$(LIB_BUDGETS) --arrivals $(LIB_CASES)/arrivals.txt $(LIB_CASES)/port_net/mansoura_ae_SS.lib \
	  > $(VIEW_DIR)/logs/lib_budgets_port_net.log 2>&1 \
	  || { echo "lib budgets case: the output with a 30 fF port net failed"; exit 1; }
	@grep -q '^SS  *payload out .* 82\.7  ok .*min clock-to-output   312\.9 at pay_out_data\[0\]$$' \
	  $(VIEW_DIR)/logs/lib_budgets_port_net.log \
	  || { echo "lib budgets case: the output with a 30 fF port net not read at 34 fF"; exit 1; }
	@echo "lib budgets case: the output with a 30 fF port net passes, read at 34 fF"
	@! $(LIB_BUDGETS) --arrivals $(LIB_CASES)/arrivals.txt $(LIB_CASES)/beyond_table/mansoura_ae_SS.lib \
	  > $(VIEW_DIR)/logs/lib_budgets_beyond_table.log 2>&1 \
	  || { echo "lib budgets case: the load beyond its table passed"; exit 1; }
	@grep -q '^miss SS payload out: lookup outside a table: .*total_output_net_capacitance 99 outside' \
	  $(VIEW_DIR)/logs/lib_budgets_beyond_table.log \
	  || { echo "lib budgets case: failed, but not on the load beyond its table"; exit 1; }
	@echo "lib budgets case: the load beyond its table fails"

.PHONY: sdc-compare sdc-compare-case lib-budgets lib-budgets-case

# Pictures of the final DEF, drawn by KLayout's Python module. The scripts
# write their own palette, so the legend keeps its colours.
PICTURE_DEF ?= $(FLOW_BUILD)/mansoura_ae.def

runs/routed.png: $(call sum,flow/routed_picture.py $(PICTURE_DEF))
	@mkdir -p $(FLOW_BUILD)/logs
	@FLOW_DEF=$(abspath $(PICTURE_DEF)) FLOW_PICTURE=$(abspath $@) $(PYTHON_EXE) flow/routed_picture.py \
	  > $(FLOW_BUILD)/logs/routed_picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/routed_picture.log; exit 1; }
	@grep '^routed picture:' $(FLOW_BUILD)/logs/routed_picture.log

runs/units.png: $(call sum,flow/unit_picture.py flow/routed_picture.py $(PICTURE_DEF))
	@mkdir -p $(FLOW_BUILD)/logs
	@FLOW_DEF=$(abspath $(PICTURE_DEF)) FLOW_PICTURE=$(abspath $@) $(PYTHON_EXE) flow/unit_picture.py \
	  > $(FLOW_BUILD)/logs/unit_picture.log 2>&1 || { tail -30 $(FLOW_BUILD)/logs/unit_picture.log; exit 1; }
	@grep '^unit picture:' $(FLOW_BUILD)/logs/unit_picture.log

unit-picture: runs/units.png

# Both pictures must refuse a DEF without routing whose cells have lost
# their RTL names.
picture-case:
	@mkdir -p $(FLOW_BUILD)/logs
	@for script in routed unit; do log=$(FLOW_BUILD)/logs/$${script}_picture_case.log; \
	  ! FLOW_DEF=tests/cases/pictures_bad/placed.def FLOW_PICTURE=$(abspath $(FLOW_BUILD))/$${script}_case.png \
	    $(PYTHON_EXE) flow/$${script}_picture.py > $$log 2>&1 \
	    || { echo "picture case: the $$script picture was drawn"; exit 1; }; \
	  grep "picture: FAIL" $$log || { echo "picture case: the $$script picture failed elsewhere"; tail -5 $$log; exit 1; }; \
	done

.PHONY: unit-picture picture-case
# Endpoints by path class (scripts/path_classes.py): each mode at each
# corner in a session of its own. CLASS_SPEF holds CORNER where the corner
# goes; left empty, each session routes globally and estimates parasitics.
CLASS_DB ?= $(FLOW_BUILD)/mansoura_ae.odb
CLASS_SPEF ?= $(BUILD)/views/mansoura_ae_CORNER.spef
CLASS_DIR ?= $(BUILD)/classes/final
CLASS_THREADS := 4

path-classes:
	@mkdir -p $(CLASS_DIR)
	@for mode in func shift; do for corner in SS TT FF; do \
	  spef=$(if $(CLASS_SPEF),$$(echo $(abspath $(CLASS_SPEF)) | sed "s/CORNER/$$corner/")); \
	  CLASS_DB=$(abspath $(CLASS_DB)) CLASS_SPEF="$$spef" CLASS_CORNER=$$corner \
	    CLASS_SDC=$(abspath constraints/mansoura_ae_$$mode.sdc) CLASS_OUT=$(abspath $(CLASS_DIR))/$${mode}_$${corner}.txt \
	    $(PNR) -threads $(CLASS_THREADS) -no_splash -exit scripts/path_classes.tcl > $(CLASS_DIR)/$${mode}_$${corner}.log 2>&1 \
	    || { tail -20 $(CLASS_DIR)/$${mode}_$${corner}.log; exit 1; }; \
	  grep -q '^path classes: done' $(CLASS_DIR)/$${mode}_$${corner}.log || { echo "path classes: $$mode $$corner did not finish"; exit 1; }; \
	done; done
	@python3 scripts/path_classes.py $(CLASS_DIR) | tee $(CLASS_DIR)/table.rst

.PHONY: path-classes
