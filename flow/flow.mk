FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK = build/flow/orfs
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/coral_cc/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/coral_cc/base
FLOW_CORES = 8
# Detailed routing takes most of the run and scales with threads, so the route stage gets 14 of the 15 cores. Each
# count is fixed, since a run repeats exactly only at the same count.
FLOW_ROUTE_CORES = 14
FLOW_RTL ?= $(sort $(wildcard rtl/*.v))
FLOW_CELLS = build/cells/dont_use.txt
FLOW_GLOBAL = $(FLOW_RESULTS)/3_3_place_gp.odb
FLOW_PLACED = $(FLOW_RESULTS)/3_6_place_repair_timing.odb
FLOW_ROUTED = $(FLOW_RESULTS)/6_final.odb
# the repair stage on the routed database (variant eco), the threshold swap (variant vt), then the closing stage
# (variant close), whose database is final
FLOW_REPAIR_RESULTS = $(FLOW_WORK)/results/asap7/coral_cc/eco
FLOW_REPAIRED = $(FLOW_REPAIR_RESULTS)/6_final.odb
FLOW_VT_RESULTS = $(FLOW_WORK)/results/asap7/coral_cc/vt
FLOW_VT = $(FLOW_VT_RESULTS)/6_final.odb
FLOW_CLOSE_RESULTS = $(FLOW_WORK)/results/asap7/coral_cc/close
FLOW_ECO_RESULTS = $(FLOW_CLOSE_RESULTS)
FLOW_FINAL = $(FLOW_ECO_RESULTS)/6_final.odb
FLOW_GDS = $(FLOW_ECO_RESULTS)/6_final.gds

FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/coral_cc/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
	CORAL_ROOT=$(CURDIR) \
	CORAL_RTL="$(abspath $(FLOW_RTL))" \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS="$$(cat $(CURDIR)/$(FLOW_CELLS))"

# an OpenROAD script in the flow's environment: log name, script, then any variables
FLOW_RUN = $(FLOW_ORFS) run RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(CURDIR)/$(2) $(3)

# check_floorplan once for each mode: log name, database, stage
FLOW_CHECK = $(foreach mode,func shift,$(call FLOW_RUN,$(1)_$(mode),scripts/check_floorplan.tcl, \
	CHECK_ODB=$(CURDIR)/$(2) CHECK_STAGE=$(3) CHECK_MODE=$(mode) CHECK_SDC=$(CURDIR)/constraints/coral_cc_$(mode).sdc) &&) true

.PHONY: flow-synth flow-floorplan flow-global-place flow-place flow-check-global flow-check flow-ci \
	flow-check-cases flow-report flow-picture flow-cts flow-route flow-routed flow-final flow-report-final flow-check-final flow-check-final-cases flow-picture-final \
	flow-pictures

# The stock flow tracks neither its hook scripts nor the cell list, so a change in one of them restarts it.
$(FLOW_WORK)/synth.stamp: $(FLOW_CELLS) flow/coral_cc/config.mk flow/coral_cc/synth_keep.tcl
	$(FLOW_ORFS) clean_synth
	@mkdir -p $(@D)
	touch $@

flow-synth: $(FLOW_WORK)/synth.stamp
	$(FLOW_ORFS) synth

FLOW_HOOKS = flow/coral_cc/config.mk flow/coral_cc/outline.tcl flow/coral_cc/floorplan.tcl \
	flow/coral_cc/tapcell.tcl flow/coral_cc/pdn.tcl flow/coral_cc/grid_check.tcl flow/coral_cc/detail_place.tcl \
	flow/coral_cc/dont_use.tcl scripts/scan_swap.tcl scripts/scan_stitch.tcl scripts/scan_trace.tcl

$(FLOW_WORK)/hooks.stamp: $(FLOW_HOOKS)
	$(FLOW_ORFS) clean_floorplan clean_place
	@mkdir -p $(@D)
	touch $@

flow-floorplan: flow-synth $(FLOW_WORK)/hooks.stamp
	$(call FLOW_RUN,outline,flow/coral_cc/outline.tcl)
	$(FLOW_ORFS) floorplan

flow-global-place: flow-floorplan
	$(FLOW_ORFS) $(CURDIR)/$(FLOW_GLOBAL)

flow-place: flow-floorplan
	$(FLOW_ORFS) place place_repair_timing

# Clock tree, routing and the final database start from the placement without its repair step, since the repair
# after the tree times real clocks.
FLOW_LATE_HOOKS = flow/coral_cc/late.mk flow/coral_cc/cts_pre.tcl flow/coral_cc/cts_post.tcl flow/coral_cc/final_report_pre.tcl \
	flow/coral_cc/global_route_pre.tcl scripts/scan_restitch.tcl

$(FLOW_WORK)/late_hooks.stamp: $(FLOW_LATE_HOOKS) $(FLOW_WORK)/hooks.stamp
	$(FLOW_ORFS) clean_cts clean_route clean_finish
	@mkdir -p $(@D)
	touch $@

flow-cts: flow-floorplan $(FLOW_WORK)/late_hooks.stamp
	$(FLOW_ORFS) cts

flow-route: flow-cts
	$(FLOW_ORFS) route NUM_CORES=$(FLOW_ROUTE_CORES)

# The routed database needs only the final report's database and parasitics, since the GDS is streamed after the
# last repair.
flow-routed: flow-route
	$(FLOW_ORFS) $(CURDIR)/$(FLOW_WORK)/logs/asap7/coral_cc/base/6_report.log

# The last timing repair runs on the routed database with its extracted parasitics, routes the block again from its
# guides, and gives the final database and GDS as the flow's variant eco.
# The second route took up to 28 ps from paths that the repair had met (runs eco-1 and signoff-2), and 27 ps against
# a 15 ps margin in signoff-4, which ended at -12.5 ps. The repair aims 35 ps past zero: the largest loss seen and
# 7 ps besides. Hold aims 10 ps past zero: the second route of signoff-5 took it from +5.0 to +0.9 ps, and that of
# signoff-9 took up to 7.1 ps from endpoints near the margin (run hold-2), which leaves about 3 ps for the difference
# between the flow's extraction and sign-off's, not measured.
ECO_SETUP_MARGIN = 35
ECO_HOLD_MARGIN = 10
# slow-corner slew at a register clock pin that keeps the typical corner within its 60 ps
ECO_CLOCK_SLEW = 70
# Which nets the repair stage routes again (eco.tcl): every signal net and the changed clock nets, while the other
# clock nets keep their routed wires. One route with that scope; on DRT-1231 the next route puts every net back to its
# guides. The route of only the changed nets was dropped: it stopped with DRT-1231 on untouched pins (runs eco-1,
# signoff-3, eco-2) and its first pass was slow (trial eco-3).
ECO_ROUTE_SCOPE = signal
ECO_ROUTE_TRIES = 1

flow-final: flow-routed
	$(MAKE) --no-print-directory $(FLOW_GDS)

# The stock flow copies 6_final.sdc from 5_route.sdc only in its finish target, which the routed database skips.
$(FLOW_REPAIRED): $(FLOW_ROUTED) flow/coral_cc/eco.tcl
	rm -rf $(FLOW_REPAIR_RESULTS)
	mkdir -p $(FLOW_REPAIR_RESULTS)
	$(call FLOW_RUN,eco,flow/coral_cc/eco.tcl,FLOW_VARIANT=eco ECO_IN=$(CURDIR)/$(FLOW_ROUTED) \
	  ECO_SPEF=$(CURDIR)/$(FLOW_RESULTS)/6_final.spef ECO_OUT=$(CURDIR)/$(FLOW_REPAIR_RESULTS)/6_1_fill.odb \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) \
	  ECO_ROUTE_TRIES=$(ECO_ROUTE_TRIES) ECO_ROUTE_SCOPE=$(ECO_ROUTE_SCOPE) \
	  NUM_CORES=$(FLOW_ROUTE_CORES))
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_REPAIR_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_REPAIR_RESULTS)/6_final.sdc
	$(FLOW_ORFS) FLOW_VARIANT=eco do-6_report

# The threshold swap (vt_swap.tcl) works on the repaired database and its extraction, changes no wire, and gives the
# variant vt, extracted again by the stock final report. On the final database of run signoff-6 it took setup from
# -10.4 to +17.1 ps with 22 cells, hold unchanged at +3.8 ps (trial vt-1). The target leaves 5 ps for the difference
# between the flow's extraction and sign-off's; the hold floor keeps 2 ps.
VT_SETUP_TARGET = 5
VT_HOLD_FLOOR = 2
VT_ROUNDS = 8
VT_SLVT_SHARE = 20
$(FLOW_VT): $(FLOW_REPAIRED) flow/coral_cc/vt_swap.tcl
	rm -rf $(FLOW_VT_RESULTS)
	mkdir -p $(FLOW_VT_RESULTS)
	$(call FLOW_RUN,vt,flow/coral_cc/vt_swap.tcl,FLOW_VARIANT=vt VT_IN=$(CURDIR)/$(FLOW_REPAIRED) \
	  VT_SPEF=$(CURDIR)/$(FLOW_REPAIR_RESULTS)/6_final.spef VT_OUT=$(CURDIR)/$(FLOW_VT_RESULTS)/6_1_fill.odb \
	  VT_SETUP_TARGET=$(VT_SETUP_TARGET) VT_HOLD_FLOOR=$(VT_HOLD_FLOOR) VT_ROUNDS=$(VT_ROUNDS) VT_SLVT_SHARE=$(VT_SLVT_SHARE))
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_VT_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_VT_RESULTS)/6_final.sdc
	$(FLOW_ORFS) FLOW_VARIANT=vt do-6_report

# The closing stage (close.tcl) works on the threshold swap's database and its extraction: port registers more than
# CLOSE_PORT_LATE after their clock's mean lose the leaf-balancing buffer that their clock pins hang on, setup and
# hold are repaired with small margins, and only the changed nets are routed again. Run signoff-15 put 12 port
# registers of core_clk over sign-off's 45.5 ps, all behind such buffers 25 um from the lane's tree, where the flow's
# own report read 3 ps more than sign-off; the stage takes every port register past 40 ps. Its setup margin of 10 ps
# lies under the repair stage's 35, since only the changed nets are routed again.
CLOSE_PORT_LATE = 40
CLOSE_SETUP_MARGIN = 10
CLOSE_HOLD_MARGIN = 2
CLOSE_ROUTE_TRIES = 3
$(FLOW_FINAL): $(FLOW_VT) flow/coral_cc/close.tcl
	rm -rf $(FLOW_CLOSE_RESULTS)
	mkdir -p $(FLOW_CLOSE_RESULTS)
	$(call FLOW_RUN,close,flow/coral_cc/close.tcl,FLOW_VARIANT=close CLOSE_IN=$(CURDIR)/$(FLOW_VT) \
	  CLOSE_SPEF=$(CURDIR)/$(FLOW_VT_RESULTS)/6_final.spef CLOSE_OUT=$(CURDIR)/$(FLOW_CLOSE_RESULTS)/6_1_fill.odb \
	  CLOSE_PORT_LATE=$(CLOSE_PORT_LATE) CLOSE_SETUP_MARGIN=$(CLOSE_SETUP_MARGIN) CLOSE_HOLD_MARGIN=$(CLOSE_HOLD_MARGIN) \
	  CLOSE_ROUTE_TRIES=$(CLOSE_ROUTE_TRIES) NUM_CORES=$(FLOW_ROUTE_CORES))
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_CLOSE_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_CLOSE_RESULTS)/6_final.sdc
	$(FLOW_ORFS) FLOW_VARIANT=close do-6_report

# The GDS comes from the final DEF, each short wire end written as a path of its own, as for ECO 1's route (eco1.mk).
FLOW_CLOSE_MERGE_LOG = $(FLOW_WORK)/logs/asap7/coral_cc/close/6_1_merge.log
$(FLOW_GDS): $(FLOW_FINAL) scripts/def_short_ends.py
	python3 scripts/def_short_ends.py $(FLOW_CLOSE_RESULTS)/6_final.def
	$(FLOW_ORFS) FLOW_VARIANT=close do-gds
	@if grep "Joining path" $(FLOW_CLOSE_MERGE_LOG); then \
	  echo "close: the GDS stream joined the paths above, so the GDS differs from the database"; rm -f $@; exit 1; \
	fi

# clock report: insertion and port-register deviation at each corner, after the tree (placement estimates) and on the
# final database (its extracted parasitics); a corner runs in a session of its own
FLOW_CLOCK_DIR = build/flow/clock
FLOW_CLOCK = $(foreach corner,SS TT FF,$(call FLOW_RUN,clock_$(1)_$(corner),scripts/clock_report.tcl, \
	CLOCK_ODB=$(CURDIR)/$(2) CLOCK_SPEF=$(if $(3),$(CURDIR)/$(3)) CLOCK_CORNER=$(corner) CLOCK_ESTIMATE=$(4) \
	CLOCK_SDC=$(CURDIR)/constraints/coral_cc_func.sdc CLOCK_OUT=$(CURDIR)/$(FLOW_CLOCK_DIR)/$(1)_$(corner).txt) &&) true

.PHONY: flow-clock-cts flow-clock-grt flow-clock-final

flow-clock-cts: flow-cts
	mkdir -p $(FLOW_CLOCK_DIR)
	$(call FLOW_CLOCK,cts,$(FLOW_RESULTS)/4_cts.odb,,placement)
	cat $(FLOW_CLOCK_DIR)/cts_*.txt

# after global route, on the routes stored in its database: the routed clock wire shows here, where the placement
# estimate of the clock-tree stage priced long clock nets at about half their routed delay
flow-clock-grt: flow-route
	mkdir -p $(FLOW_CLOCK_DIR)
	$(call FLOW_CLOCK,grt,$(FLOW_RESULTS)/5_1_grt.odb,,global_routing)
	cat $(FLOW_CLOCK_DIR)/grt_*.txt

flow-clock-final: flow-final
	mkdir -p $(FLOW_CLOCK_DIR)
	$(call FLOW_CLOCK,final,$(FLOW_FINAL),$(FLOW_ECO_RESULTS)/6_final.spef,)
	cat $(FLOW_CLOCK_DIR)/final_*.txt

# crossing between the two clocks on the final database, one corner a session: worst path to each endpoint by
# launching clock, check and endpoint kind (name of the log, corner, database, report)
FLOW_CROSSING_DIR = build/flow/crossing
FLOW_CROSSING = $(call FLOW_RUN,crossing_$(1),scripts/crossing_report.tcl,CROSSING_ODB=$(3) \
	CROSSING_SPEF=$(CURDIR)/$(FLOW_ECO_RESULTS)/6_final.spef CROSSING_SDC=$(CURDIR)/constraints/coral_cc_func.sdc \
	CORNERS=$(2) CROSSING_OUT=$(4))

.PHONY: flow-crossings flow-crossings-cases

flow-crossings: flow-final
	mkdir -p $(FLOW_CROSSING_DIR)
	$(foreach corner,slow fast, \
	  $(call FLOW_CROSSING,$(corner),$(corner),$(CURDIR)/$(FLOW_FINAL),$(CURDIR)/$(FLOW_CROSSING_DIR)/$(corner).txt) \
	  &&) true
	cat $(FLOW_CROSSING_DIR)/slow.txt $(FLOW_CROSSING_DIR)/fast.txt

# Each case damages a copy of the final database, and the crossing report must stop on it with its own error.
flow-crossings-cases: flow-final
	@mkdir -p build/flow/cases
	set -e; for case in tests/cases/crossing/*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  out=$(CURDIR)/build/flow/cases/$$name.odb; \
	  rm -f $$out; \
	  $(call FLOW_RUN,case_$$name,$$case,CASE_IN=$(abspath $(FLOW_FINAL)) CASE_OUT=$$out) > /dev/null; \
	  if $(call FLOW_CROSSING,$$name,slow,$$out,$(CURDIR)/build/flow/cases/crossing_$$name.txt) \
	       > build/flow/cases/crossing_$$name.log 2>&1; then \
	    echo "case $$name: crossing_report passed a bad input"; exit 1; \
	  fi; \
	  grep -E "crossing_report: no path to a register or macro for" build/flow/cases/crossing_$$name.log \
	    | sed "s/^/case $$name: /" | grep . \
	    || { echo "case $$name: crossing_report stopped for another reason"; exit 1; }; \
	done

# hold buffers by the class of the endpoint they serve, at the fast corner: after the tree, after global route and on
# the final database, each with the parasitics its repair saw
FLOW_HOLD_DIR = build/flow/hold
FLOW_HOLD = $(call FLOW_RUN,hold_$(1),scripts/hold_report.tcl,HOLD_ODB=$(abspath $(2)) HOLD_SPEF=$(if $(3),$(abspath $(3))) \
	HOLD_SDC=$(CURDIR)/constraints/coral_cc_func.sdc HOLD_OUT=$(CURDIR)/$(FLOW_HOLD_DIR)/$(1).txt)

.PHONY: flow-hold flow-hold-cases

flow-hold: flow-final
	mkdir -p $(FLOW_HOLD_DIR)
	$(call FLOW_HOLD,cts,$(FLOW_RESULTS)/4_cts.odb,)
	$(call FLOW_HOLD,grt,$(FLOW_RESULTS)/5_1_grt.odb,)
	$(call FLOW_HOLD,final,$(FLOW_FINAL),$(FLOW_ECO_RESULTS)/6_final.spef)
	cat $(FLOW_HOLD_DIR)/cts.txt $(FLOW_HOLD_DIR)/grt.txt $(FLOW_HOLD_DIR)/final.txt

# Each case damages a copy of the database after the tree, and the hold report must stop on it with its own error.
flow-hold-cases: flow-cts
	@mkdir -p build/flow/cases
	set -e; for case in tests/cases/hold/*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  out=$(CURDIR)/build/flow/cases/$$name.odb; \
	  rm -f $$out; \
	  $(call FLOW_RUN,case_$$name,$$case,CASE_IN=$(abspath $(FLOW_RESULTS)/4_cts.odb) CASE_OUT=$$out) > /dev/null; \
	  if $(call FLOW_RUN,hold_$$name,scripts/hold_report.tcl,HOLD_ODB=$$out \
	       HOLD_SDC=$(CURDIR)/constraints/coral_cc_func.sdc HOLD_OUT=$(CURDIR)/build/flow/cases/hold_$$name.txt) \
	       > build/flow/cases/hold_$$name.log 2>&1; then \
	    echo "case $$name: hold_report passed a bad input"; exit 1; \
	  fi; \
	  grep -E "hold_report: (no hold buffers|[0-9]+ of [0-9]+ hold buffers unclassified)" build/flow/cases/hold_$$name.log \
	    | sed "s/^/case $$name: /" | grep . \
	    || { echo "case $$name: hold_report stopped for another reason"; exit 1; }; \
	done

# scan_en paths to the SE pin of every scan flop and clock gate under the shift constraints, one corner a session
# (name, corner, database, parasitics or empty for ideal clocks and placement estimates, constraints)
FLOW_SCAN_ENABLE_DIR = build/flow/scan_enable
FLOW_SCAN_ENABLE = $(call FLOW_RUN,scan_enable_$(1),scripts/scan_enable_report.tcl,SCAN_ENABLE_ODB=$(abspath $(3)) \
	SCAN_ENABLE_SPEF=$(if $(4),$(abspath $(4))) SCAN_ENABLE_SDC=$(abspath $(5)) SCAN_ENABLE_CORNER=$(2) \
	SCAN_ENABLE_OUT=$(CURDIR)/$(FLOW_SCAN_ENABLE_DIR)/$(1).txt)

.PHONY: flow-scan-enable-global flow-scan-enable-final flow-scan-enable-cases

flow-scan-enable-global: flow-global-place
	mkdir -p $(FLOW_SCAN_ENABLE_DIR)
	$(call FLOW_SCAN_ENABLE,global_SS,SS,$(FLOW_GLOBAL),,constraints/coral_cc_shift.sdc)
	cat $(FLOW_SCAN_ENABLE_DIR)/global_SS.txt

flow-scan-enable-final: flow-final
	mkdir -p $(FLOW_SCAN_ENABLE_DIR)
	$(foreach corner,SS FF,$(call FLOW_SCAN_ENABLE,final_$(corner),$(corner),$(FLOW_FINAL), \
	  $(FLOW_ECO_RESULTS)/6_final.spef,constraints/coral_cc_shift.sdc) &&) true
	cat $(FLOW_SCAN_ENABLE_DIR)/final_SS.txt $(FLOW_SCAN_ENABLE_DIR)/final_FF.txt

# Each case edits a copy of the shift constraints, and the report on the placed database must fail on it with the
# message that the case names in its first line.
flow-scan-enable-cases: flow-global-place
	@mkdir -p build/flow/cases
	set -e; for case in tests/cases/scan_enable/*.sed; do \
	  name=$$(basename $$case .sed); \
	  sdc=build/flow/cases/scan_enable_$$name.sdc; \
	  sed -f $$case constraints/coral_cc_shift.sdc > $$sdc; \
	  if cmp -s constraints/coral_cc_shift.sdc $$sdc; then echo "case $$name: the case left the constraints unchanged"; exit 1; fi; \
	  if $(call FLOW_SCAN_ENABLE,case_$$name,SS,$(FLOW_GLOBAL),,$$sdc) > build/flow/cases/scan_enable_$$name.log 2>&1; then \
	    echo "case $$name: scan_enable_report passed a bad input"; exit 1; \
	  fi; \
	  wanted=$$(sed -n '1s/^# fails: //p' $$case); \
	  test -n "$$wanted" || { echo "case $$name: names no message"; exit 1; }; \
	  grep -F "scan_enable_report: FAIL" build/flow/cases/scan_enable_$$name.log | grep -F "$$wanted" \
	    | sed "s/^/case $$name: /" | grep . \
	    || { echo "case $$name: scan_enable_report stopped for another reason"; exit 1; }; \
	done

flow-check-final: flow-final
	$(call FLOW_CHECK,check_final,$(FLOW_FINAL),final)

flow-check-global: flow-global-place
	$(call FLOW_CHECK,check_global,$(FLOW_GLOBAL),global)

flow-check: flow-place
	$(call FLOW_CHECK,check_placed,$(FLOW_PLACED),placed)

flow-ci: flow-check-global flow-scan-enable-global flow-scan-enable-cases

# Each case damages a copy of the placed database or of the constraints, and check_floorplan must fail on it.
flow-check-cases: flow-place
	@mkdir -p build/flow/cases
	set -e; for case in tests/cases/floorplan/*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  out=$(CURDIR)/build/flow/cases/$$name.odb; \
	  rm -f $$out $$out.sdc; \
	  $(call FLOW_RUN,case_$$name,$$case,CASE_IN=$(CURDIR)/$(FLOW_PLACED) CASE_OUT=$$out) > /dev/null; \
	  sdc=$(CURDIR)/constraints/coral_cc_func.sdc; \
	  if [ -f $$out.sdc ]; then sdc=$$out.sdc; fi; \
	  if $(call FLOW_RUN,check_$$name,scripts/check_floorplan.tcl,CHECK_ODB=$$out CHECK_STAGE=placed CHECK_MODE=func CHECK_SDC=$$sdc) \
	       > build/flow/cases/$$name.log 2>&1; then \
	    echo "case $$name: check_floorplan passed a bad input"; exit 1; \
	  fi; \
	  grep -E "^FAIL" build/flow/cases/$$name.log | sed "s/^/case $$name: /"; \
	  grep -E "^FAIL " build/flow/cases/$$name.log | grep -qv "^FAIL check_floorplan:" \
	    || { echo "case $$name: check_floorplan stopped without a failing item"; exit 1; }; \
	done

# The same on the final database, for what only routing adds.
flow-check-final-cases: flow-final
	@mkdir -p build/flow/cases
	set -e; for case in tests/cases/floorplan_final/*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  out=$(CURDIR)/build/flow/cases/$$name.odb; \
	  rm -f $$out; \
	  $(call FLOW_RUN,case_$$name,$$case,CASE_IN=$(CURDIR)/$(FLOW_FINAL) CASE_OUT=$$out) > /dev/null; \
	  if $(call FLOW_RUN,check_$$name,scripts/check_floorplan.tcl,CHECK_ODB=$$out CHECK_STAGE=final CHECK_MODE=func \
	       CHECK_SDC=$(CURDIR)/constraints/coral_cc_func.sdc) > build/flow/cases/$$name.log 2>&1; then \
	    echo "case $$name: check_floorplan passed a bad input"; exit 1; \
	  fi; \
	  grep -E "^FAIL" build/flow/cases/$$name.log | sed "s/^/case $$name: /"; \
	  grep -E "^FAIL " build/flow/cases/$$name.log | grep -qv "^FAIL check_floorplan:" \
	    || { echo "case $$name: check_floorplan stopped without a failing item"; exit 1; }; \
	done

flow-report: flow-place
	$(call FLOW_RUN,report_timing,flow/coral_cc/report_timing.tcl,REPORT_ODB=$(CURDIR)/$(FLOW_PLACED)) \
	  > $(FLOW_REPORTS)/coral_timing.rpt

# one corner a session, as sign-off times them, in the functional mode (coral_timing_CORNER.rpt) and in shift mode
# (coral_timing_shift_CORNER.rpt)
FLOW_REPORT_FINAL = $(call FLOW_RUN,report_timing_final_$(2)$(1),flow/coral_cc/report_timing.tcl, \
	REPORT_ODB=$(CURDIR)/$(FLOW_FINAL) REPORT_SPEF=$(CURDIR)/$(FLOW_ECO_RESULTS)/6_final.spef CORNERS=$(1) \
	CORAL_SDC=$(CURDIR)/constraints/coral_cc_$(3).sdc) > $(FLOW_ECO_RESULTS)/coral_timing_$(2)$(1).rpt
FLOW_REPORT_MODES = $(call FLOW_REPORT_FINAL,$(1),,func) && $(call FLOW_REPORT_FINAL,$(1),shift_,shift)

flow-report-final: flow-final
	$(foreach corner,slow fast,$(call FLOW_REPORT_MODES,$(corner)) &&) true
	grep -H "^corner" $(foreach report,slow fast shift_slow shift_fast,$(FLOW_ECO_RESULTS)/coral_timing_$(report).rpt)

flow-picture: flow-place
	@mkdir -p build/flow/picture
	$(call FLOW_RUN,write_def,flow/coral_cc/write_def.tcl,DEF_IN=$(CURDIR)/$(FLOW_PLACED) DEF_OUT=$(CURDIR)/build/flow/picture/placed.def)
	$(PYTHON_EXE) flow/coral_cc/picture.py build/flow/picture/placed.def build/flow/picture/placed.png 480

flow-picture-final: flow-final
	@mkdir -p build/flow/picture
	$(call FLOW_RUN,write_def,flow/coral_cc/write_def.tcl,DEF_IN=$(CURDIR)/$(FLOW_FINAL) DEF_OUT=$(CURDIR)/build/flow/picture/final.def)
	$(PYTHON_EXE) flow/coral_cc/picture.py build/flow/picture/final.def build/flow/picture/final.png 480

# pictures for the run records
# They are drawn from the run already in build and rebuild nothing, because the IR maps need the voltage tables of a
# sign-off run. Every input is looked for first, so a missing one stops the target before any picture is drawn.
PICTURES_DIR = build/flow/pictures
PICTURES_DEF = $(FLOW_ECO_RESULTS)/6_final.def
PICTURES_IR = build/signoff/coral_cc/ir
PICTURES = $(PYTHON_EXE) flow/coral_cc/pictures.py

flow-pictures:
	rm -rf $(PICTURES_DIR)
	@for input in $(PICTURES_DEF) $(PICTURES_IR)/VDD.voltage.csv $(PICTURES_IR)/VSS.voltage.csv; do \
	  test -f $$input || { echo "flow-pictures: $$input not found"; exit 1; }; \
	done
	mkdir -p $(PICTURES_DIR)
	$(PICTURES) placement $(PICTURES_DEF) $(PICTURES_DIR)/placement.png
	$(PICTURES) clock $(PICTURES_DEF) $(PICTURES_DIR)/clock_tree.png
	$(PICTURES) ir $(PICTURES_DEF) $(PICTURES_DIR)/ir_VDD.png --voltages $(PICTURES_IR)/VDD.voltage.csv --net VDD --supply 0.7
	$(PICTURES) ir $(PICTURES_DEF) $(PICTURES_DIR)/ir_VSS.png --voltages $(PICTURES_IR)/VSS.voltage.csv --net VSS

# hand-off views
# Liberty comes from one corner a run, from an SDC without driving cells. The SDC of each mode is written back out
# of a session on the final database at each corner, so that it names the reference register of each port budget
# itself and needs no helper script.
HANDOFF_DIR = build/handoff
HANDOFF_WORK = build/handoff_work
HANDOFF_RUN = $(call FLOW_RUN,handoff_$(1),flow/coral_cc/handoff.tcl,HANDOFF_ODB=$(CURDIR)/$(FLOW_FINAL) \
	HANDOFF_SPEF=$(CURDIR)/$(FLOW_ECO_RESULTS)/6_final.spef HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR) \
	HANDOFF_WORK=$(CURDIR)/$(HANDOFF_WORK) $(2))

.PHONY: handoff handoff-check handoff-check-cases handoff-compare

# the kit has one extraction rule set, so the slow and fast parasitics are the same extraction
handoff: flow-final
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_GDS) $(HANDOFF_DIR)/coral_cc.gds
	cp $(FLOW_ECO_RESULTS)/6_final.v $(HANDOFF_DIR)/coral_cc.v
	$(foreach corner,slow fast,cp $(FLOW_ECO_RESULTS)/6_final.spef $(HANDOFF_DIR)/coral_cc_$(corner).spef &&) true
	rm -rf $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_WORK)
	grep -v -e '^set_driving_cell' -e '^set_load' constraints/coral_cc_func.sdc > $(HANDOFF_WORK)/model.sdc
	$(call HANDOFF_RUN,lef,HANDOFF_VIEW=lef)
	$(foreach corner,slow fast,$(call HANDOFF_RUN,$(corner),HANDOFF_VIEW=liberty CORNERS=$(corner) \
	  HANDOFF_SDC=$(CURDIR)/$(HANDOFF_WORK)/model.sdc HANDOFF_CONSTRAINTS=$(CURDIR)/constraints/coral_cc_func.sdc \
	  HANDOFF_LIBS="$(call MODEL_LIBS,$(corner))" HANDOFF_NETLIST=$(CURDIR)/$(HANDOFF_DIR)/coral_cc.v) &&) true
	$(foreach corner,slow fast,$(foreach mode,func shift,$(call HANDOFF_RUN,$(mode)_$(corner),HANDOFF_VIEW=sdc \
	  CORNERS=$(corner) HANDOFF_SDC=$(CURDIR)/constraints/coral_cc_$(mode).sdc) &&)) true
	$(foreach view,coral_cc.lef coral_cc_slow.lib coral_cc_fast.lib coral_cc_slow_min.lib coral_cc_fast_min.lib \
	  coral_cc_func_slow.sdc coral_cc_func_fast.sdc coral_cc_shift_slow.sdc coral_cc_shift_fast.sdc,test -s $(HANDOFF_DIR)/$(view) &&) true
	ls -l $(HANDOFF_DIR)

# LEF read-back: outline, pin edges and west-edge order, supply pins, obstructions
HANDOFF_DIE = $(shell sed -n 's/^export DIE_AREA = //p' flow/coral_cc/config.mk)
HANDOFF_MACRO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
HANDOFF_CHECK = python3 scripts/check_lef.py $(1) --die "$(HANDOFF_DIE)" --def $(FLOW_ECO_RESULTS)/6_final.def $(HANDOFF_REFERENCE) \
	--macro-lef $(HANDOFF_MACRO_LEFS)

# GDS read-back: top cell, outline, layers against the kit's map, the LEF pins drawn, the keep-out
GDS_CHECK = $(PYTHON_EXE) scripts/check_gds.py $(1) --lef $(HANDOFF_DIR)/coral_cc.lef --die "$(HANDOFF_DIE)" \
	--tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

handoff-check:
	$(call HANDOFF_CHECK,$(HANDOFF_DIR)/coral_cc.lef); lef=$$?; \
	  $(call GDS_CHECK,$(HANDOFF_DIR)/coral_cc.gds); gds=$$?; \
	  test $$lef -eq 0 -a $$gds -eq 0

# Each case damages a copy of the LEF abstract, and the check must fail on it in an item that passes on the
# undamaged copy, so that a failure of the hand-off itself or a missing input does not count for the case. A case
# names the items that it must fail in its first line (# fails: ITEM ...).
handoff-check-cases:
	@mkdir -p build/handoff_cases
	$(call HANDOFF_CHECK,$(HANDOFF_DIR)/coral_cc.lef) > build/handoff_cases/undamaged.log 2>&1 || true
	set -e; for case in tests/cases/lef/*.sed; do \
	  name=$$(basename $$case .sed); \
	  sed -f $$case $(HANDOFF_DIR)/coral_cc.lef > build/handoff_cases/$$name.lef; \
	  if cmp -s $(HANDOFF_DIR)/coral_cc.lef build/handoff_cases/$$name.lef; then \
	    echo "case $$name: the case left the LEF unchanged"; exit 1; \
	  fi; \
	  if $(call HANDOFF_CHECK,build/handoff_cases/$$name.lef) > build/handoff_cases/$$name.log 2>&1; then \
	    echo "case $$name: check_lef passed a bad input"; exit 1; \
	  fi; \
	  grep -E "^FAIL" build/handoff_cases/$$name.log | sed "s/^/case $$name: /"; \
	  new=$$(comm -13 <(awk '/^FAIL /{print $$2}' build/handoff_cases/undamaged.log | sort) \
	    <(awk '/^FAIL /{print $$2}' build/handoff_cases/$$name.log | sort)); \
	  test -n "$$new" || { echo "case $$name: check_lef failed no item beyond the undamaged LEF's"; exit 1; }; \
	  wanted=$$(sed -n '1s/^# fails: //p' $$case); \
	  test -n "$$wanted" || { echo "case $$name: names no item that it must fail"; exit 1; }; \
	  for item in $$wanted; do \
	    echo "$$new" | grep -qx "$$item" || { echo "case $$name: item $$item did not fail"; exit 1; }; \
	  done; \
	done
	$(call GDS_CHECK,$(HANDOFF_DIR)/coral_cc.gds) > build/handoff_cases/undamaged_gds.log 2>&1 || true
	set -e; for case in tests/cases/gds/*.py; do \
	  name=$$(basename $$case .py); \
	  CASE_IN=$(CURDIR)/$(HANDOFF_DIR)/coral_cc.gds CASE_OUT=$(CURDIR)/build/handoff_cases/$$name.gds $(PYTHON_EXE) $$case; \
	  if $(call GDS_CHECK,build/handoff_cases/$$name.gds) > build/handoff_cases/$$name.log 2>&1; then \
	    echo "case $$name: check_gds passed a bad input"; exit 1; \
	  fi; \
	  grep -E "^FAIL" build/handoff_cases/$$name.log | sed "s/^/case $$name: /"; \
	  new=$$(comm -13 <(awk '/^FAIL /{print $$2}' build/handoff_cases/undamaged_gds.log | sort) \
	    <(awk '/^FAIL /{print $$2}' build/handoff_cases/$$name.log | sort)); \
	  wanted=$$(sed -n '1s/^# fails: //p' $$case); \
	  test -n "$$wanted" || { echo "case $$name: names no item that it must fail"; exit 1; }; \
	  for item in $$wanted; do \
	    echo "$$new" | grep -qx "$$item" || { echo "case $$name: item $$item did not fail"; exit 1; }; \
	  done; \
	  rm -f build/handoff_cases/$$name.gds; \
	done

# Timing model against the final database. Each corner times every port arc in two sessions under the functional
# constraints, one on the database and one on the model in an empty chip, and the judge compares them arc by arc.
# The model is timed from the database under these same drivers and load, so the two must agree but for the
# rounding of the written values and of the table interpolation: 1 ps, where every arc of run signoff-9 agreed within
# 0.05 ps. MODEL_LIB_DIR can point at a damaged copy of the models (handoff-compare-cases).
MODEL_TOLERANCE = 1
MODEL_LIB_DIR = $(HANDOFF_DIR)
MODEL_COMPARE_DIR = build/handoff_compare
MODEL_LIBS = $(shell $(FLOW_ORFS) print-$(if $(filter slow,$(1)),SLOW,FAST)_LIB_FILES | sed -n 's/^[A-Z_]*: //p')
MODEL_SETTINGS = MODEL_CORNER=$(1) MODEL_SIDE=$(2) MODEL_LIBS="$(call MODEL_LIBS,$(1))" \
	MODEL_SDC=$(CURDIR)/constraints/coral_cc_func.sdc MODEL_WORK=$(abspath $(MODEL_COMPARE_DIR)) \
	MODEL_OUT=$(abspath $(MODEL_COMPARE_DIR))/$(1)_$(2).txt
MODEL_DATABASE = $(call FLOW_RUN,model_$(1)_database,scripts/model_session.tcl,$(call MODEL_SETTINGS,$(1),database) \
	MODEL_ODB=$(CURDIR)/$(FLOW_FINAL) MODEL_SPEF=$(CURDIR)/$(HANDOFF_DIR)/coral_cc_$(1).spef)
MODEL_MODEL = env $(call MODEL_SETTINGS,$(1),model) MODEL_LIB=$(abspath $(MODEL_LIB_DIR))/coral_cc_$(1).lib \
	MODEL_LIB_MIN=$(abspath $(MODEL_LIB_DIR))/coral_cc_$(1)_min.lib MODEL_NETLIST=$(CURDIR)/$(HANDOFF_DIR)/coral_cc.v \
	sta -no_init -exit scripts/model_session.tcl

.PHONY: handoff-compare handoff-compare-database handoff-compare-model handoff-compare-cases

handoff-compare-database:
	@mkdir -p $(MODEL_COMPARE_DIR)
	rm -f $(MODEL_COMPARE_DIR)/*_database.txt
	$(call MODEL_DATABASE,slow) > $(MODEL_COMPARE_DIR)/slow_database.log 2>&1 & \
	$(call MODEL_DATABASE,fast) > $(MODEL_COMPARE_DIR)/fast_database.log 2>&1; fast=$$?; \
	wait $$!; slow=$$?; tail -n 1 $(MODEL_COMPARE_DIR)/slow_database.log $(MODEL_COMPARE_DIR)/fast_database.log; \
	test $$slow -eq 0 -a $$fast -eq 0

handoff-compare-model:
	@mkdir -p $(MODEL_COMPARE_DIR)
	rm -f $(MODEL_COMPARE_DIR)/*_model.txt
	$(foreach corner,slow fast,$(call MODEL_MODEL,$(corner)) > $(MODEL_COMPARE_DIR)/$(corner)_model.log 2>&1 \
	  || { tail -5 $(MODEL_COMPARE_DIR)/$(corner)_model.log; exit 1; } ;) true

handoff-compare: handoff-compare-database handoff-compare-model
	status=0; for corner in slow fast; do \
	  python3 scripts/judge_model.py $(MODEL_COMPARE_DIR)/$${corner}_database.txt $(MODEL_COMPARE_DIR)/$${corner}_model.txt \
	    --corner $$corner --tolerance $(MODEL_TOLERANCE) > $(MODEL_COMPARE_DIR)/$$corner.txt || status=1; \
	  cat $(MODEL_COMPARE_DIR)/$$corner.txt; \
	done; exit $$status

# Each case shifts one arc of a copy of the models, and the judge must fail on that arc and on no other arc that the
# undamaged models pass. It reads the judge's verdict on the undamaged models, so make handoff-compare must have run.
handoff-compare-cases:
	@test -s $(MODEL_COMPARE_DIR)/slow.txt || { echo "handoff-compare-cases: no verdict on the undamaged models"; exit 1; }
	set -e; for case in tests/cases/model/*.py; do \
	  name=$$(basename $$case .py); \
	  rm -rf build/handoff_cases/$$name; mkdir -p build/handoff_cases/$$name; \
	  for model in coral_cc_slow coral_cc_slow_min coral_cc_fast coral_cc_fast_min; do \
	    python3 $$case $(HANDOFF_DIR)/$$model.lib build/handoff_cases/$$name/$$model.lib; \
	  done; \
	  if cmp -s $(HANDOFF_DIR)/coral_cc_slow.lib build/handoff_cases/$$name/coral_cc_slow.lib; then \
	    echo "case $$name: the case left the slow model unchanged"; exit 1; \
	  fi; \
	  $(MAKE) --no-print-directory handoff-compare-model MODEL_LIB_DIR=build/handoff_cases/$$name \
	    MODEL_COMPARE_DIR=build/handoff_cases/$$name > build/handoff_cases/$$name/model.log 2>&1; \
	  if python3 scripts/judge_model.py $(MODEL_COMPARE_DIR)/slow_database.txt build/handoff_cases/$$name/slow_model.txt \
	       --corner slow --tolerance $(MODEL_TOLERANCE) > build/handoff_cases/$$name/slow.txt 2>&1; then \
	    echo "case $$name: the judge passed a damaged model"; exit 1; \
	  fi; \
	  wanted=$$(sed -n '1s/^# fails: //p' $$case); \
	  grep "^FAIL" build/handoff_cases/$$name/slow.txt | sed "s/^/case $$name: /"; \
	  failed=$$(comm -13 <(awk '/^FAIL arc /{print $$3, $$4, $$5}' $(MODEL_COMPARE_DIR)/slow.txt | sort) \
	    <(awk '/^FAIL arc /{print $$3, $$4, $$5}' build/handoff_cases/$$name/slow.txt | sort)); \
	  test "$$failed" = "$$wanted" || { echo "case $$name: failed '$$failed', not '$$wanted'"; exit 1; }; \
	done

# The hand-off views read into a session of their own at each corner and mode, as a chip team reads them, with
# stock commands only. In each mode its worst slack must equal the flow's report on the final database in that mode.
CHIP_DIR = build/handoff_chip
CHIP_SESSION = env CHIP_LIBS="$(call MODEL_LIBS,$(1))" CHIP_NETLIST=$(CURDIR)/$(HANDOFF_DIR)/coral_cc.v \
	CHIP_SPEF=$(CURDIR)/$(HANDOFF_DIR)/coral_cc_$(1).spef CHIP_SDC=$(CURDIR)/$(HANDOFF_DIR)/coral_cc_$(2)_$(1).sdc \
	CHIP_CORNER=$(1) CHIP_MODE=$(2) sta -no_init -exit scripts/chip_timing.tcl > $(CHIP_DIR)/$(1)_$(2).log 2>&1
CHIP_REPORTS = slow fast shift_slow shift_fast
CHIP_FLOW = --flow $(if $(filter shift_%,$(1)),shift,func) $(FLOW_ECO_RESULTS)/coral_timing_$(1).rpt
CHIP_LOGS = $(foreach corner,slow fast,$(foreach mode,func shift,$(CHIP_DIR)/$(corner)_$(mode).log))

.PHONY: handoff-chip handoff-chip-cases

handoff-chip: flow-report-final
	rm -rf $(CHIP_DIR)
	mkdir -p $(CHIP_DIR)
	$(foreach corner,slow fast,$(foreach mode,func shift,$(call CHIP_SESSION,$(corner),$(mode)) \
	  || { tail -5 $(CHIP_DIR)/$(corner)_$(mode).log; exit 1; };))
	grep -h "^views of\|^worst slack" $(CHIP_DIR)/*.log
	python3 scripts/judge_chip.py $(foreach report,$(CHIP_REPORTS),$(call CHIP_FLOW,$(report))) $(CHIP_LOGS)

# Each case moves one figure in a copy of one of the flow's reports (its first lines name the report and the figure,
# # report: REPORT and # fails: CORNER MODE CHECK), and the judge must fail on that figure. It reads the sessions of
# make handoff-chip.
handoff-chip-cases:
	@for log in $(CHIP_LOGS); do test -s $$log || { echo "handoff-chip-cases: no chip session $$log"; exit 1; }; done
	set -e; for case in tests/cases/chip/*.sed; do \
	  name=$$(basename $$case .sed); \
	  report=$$(sed -n '1,2s/^# report: //p' $$case); \
	  wanted=$$(sed -n '1,2s/^# fails: //p' $$case); \
	  test -n "$$report" -a -n "$$wanted" || { echo "case $$name: names no report or no figure"; exit 1; }; \
	  test -s $(FLOW_ECO_RESULTS)/coral_timing_$$report.rpt || { echo "case $$name: no report $$report"; exit 1; }; \
	  sed -f $$case $(FLOW_ECO_RESULTS)/coral_timing_$$report.rpt > $(CHIP_DIR)/$$name.rpt; \
	  if cmp -s $(FLOW_ECO_RESULTS)/coral_timing_$$report.rpt $(CHIP_DIR)/$$name.rpt; then \
	    echo "case $$name: the case left the report unchanged"; exit 1; \
	  fi; \
	  flow=""; for each in $(CHIP_REPORTS); do \
	    path=$(FLOW_ECO_RESULTS)/coral_timing_$$each.rpt; test $$each = $$report && path=$(CHIP_DIR)/$$name.rpt; \
	    mode=func; case $$each in shift_*) mode=shift;; esac; \
	    flow="$$flow --flow $$mode $$path"; \
	  done; \
	  if python3 scripts/judge_chip.py $$flow $(CHIP_LOGS) > $(CHIP_DIR)/$$name.txt 2>&1; then \
	    echo "case $$name: the judge passed a moved figure"; exit 1; \
	  fi; \
	  grep "FAIL" $(CHIP_DIR)/$$name.txt | sed "s/^/case $$name: /"; \
	  awk -v wanted="$$wanted" '$$NF == "FAIL" && $$1 " " $$2 " " $$3 == wanted {found = 1} END {exit !found}' \
	    $(CHIP_DIR)/$$name.txt || { echo "case $$name: the judge failed, but not on $$wanted"; exit 1; }; \
	done

# hold slack of every endpoint at the fast corner after each stage from the tree on, each database with the
# parasitics its repair saw, and what each step took from it by endpoint class
FLOW_HOLD_STAGES_DIR = build/flow/hold_stages
FLOW_HOLD_STAGE = $(call FLOW_RUN,hold_stage_$(1),scripts/hold_stages.tcl,HOLD_ODB=$(abspath $(2)) \
	HOLD_SPEF=$(if $(3),$(abspath $(3))) HOLD_SDC=$(CURDIR)/constraints/coral_cc_func.sdc \
	HOLD_OUT=$(CURDIR)/$(FLOW_HOLD_STAGES_DIR)/$(1).txt)

.PHONY: flow-hold-stages

flow-hold-stages: flow-final
	rm -rf $(FLOW_HOLD_STAGES_DIR)
	mkdir -p $(FLOW_HOLD_STAGES_DIR)
	$(call FLOW_HOLD_STAGE,cts,$(FLOW_RESULTS)/4_cts.odb,)
	$(call FLOW_HOLD_STAGE,grt,$(FLOW_RESULTS)/5_1_grt.odb,)
	$(call FLOW_HOLD_STAGE,routed,$(FLOW_ROUTED),$(FLOW_RESULTS)/6_final.spef)
	$(call FLOW_HOLD_STAGE,repaired,$(FLOW_REPAIRED),$(FLOW_REPAIR_RESULTS)/6_final.spef)
	$(call FLOW_HOLD_STAGE,final,$(FLOW_FINAL),$(FLOW_ECO_RESULTS)/6_final.spef)
	python3 scripts/hold_stages.py --span cts:routed \
	  $(foreach stage,cts grt routed repaired final,$(FLOW_HOLD_STAGES_DIR)/$(stage).txt) > $(FLOW_HOLD_STAGES_DIR)/summary.txt
	cat $(FLOW_HOLD_STAGES_DIR)/summary.txt
