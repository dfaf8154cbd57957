# ECO 1 on the final database of the base layout
ECO1_DIR = build/eco1
ECO1_RTL = $(sort $(wildcard $(ECO1_DIR)/rtl/*.v))

.PHONY: eco1-sources eco1-synth

# the patched copies of the RTL, and of the testbench and reference model
$(ECO1_DIR)/rtl.stamp: eco/rtl.patch $(wildcard rtl/*.v)
	rm -rf $(ECO1_DIR)/rtl
	mkdir -p $(ECO1_DIR)
	cp -r rtl $(ECO1_DIR)/
	patch -p1 -d $(ECO1_DIR) < eco/rtl.patch
	touch $@

$(ECO1_DIR)/bench.stamp: eco/bench.patch $(wildcard tb/*.sv) $(wildcard model/*.sv)
	rm -rf $(ECO1_DIR)/tb $(ECO1_DIR)/model
	mkdir -p $(ECO1_DIR)/model
	cp -r tb $(ECO1_DIR)/
	cp model/*.sv $(ECO1_DIR)/model/
	patch -p1 -d $(ECO1_DIR) < eco/bench.patch
	touch $@

eco1-sources: $(ECO1_DIR)/rtl.stamp $(ECO1_DIR)/bench.stamp

# the patched RTL through the release's synthesis script and settings, in a flow folder of its own
ECO1_SYNTH_WORK = $(ECO1_DIR)/orfs
ECO1_SYNTH = $(ECO1_SYNTH_WORK)/results/asap7/coral_cc/base/1_2_yosys.v

$(ECO1_SYNTH): $(ECO1_DIR)/rtl.stamp $(FLOW_CELLS) flow/coral_cc/config.mk flow/coral_cc/synth_keep.tcl
	rm -rf $(ECO1_SYNTH_WORK)
	$(FLOW_ORFS) WORK_HOME=$(CURDIR)/$(ECO1_SYNTH_WORK) CORAL_RTL="$(abspath $(ECO1_RTL))" $(CURDIR)/$@

eco1-synth: $(ECO1_SYNTH)

# the ECO stage on the final database, as the flow's variant eco1
ECO1_RESULTS = $(FLOW_WORK)/results/asap7/coral_cc/eco1
ECO1_FINAL = $(ECO1_RESULTS)/6_final.odb
ECO1_GDS = $(ECO1_RESULTS)/6_final.gds
# The new cells are LVT, whose use is free. A setup miss through the changed nets is repaired by threshold swaps of
# the new cells alone; the hold floor keeps the margin that the repair stage of the release gave.
ECO1_FLAVOUR = L
ECO1_SETUP_MARGIN = 20
ECO1_HOLD_MARGIN = 5
# A fill size term whose tap keeps less setup slack than this takes a buffer beside the tap's driver: in run
# signoff-16's first ECO run, the changed nets read 16.7 ps on the global route's estimate, on the path of such a tap,
# and -3.9 ps on the routed wires.
ECO1_TAP_SLACK = 25
ECO1_CORES = 14

.PHONY: eco1 eco1-handoff

# Hand-off views of the ECO's database and their checks (ECO1_VIEWS=1): the release's hand-off targets, pointed at
# the variant eco1 and folders of their own, with the LEF's pins held to the base layout's abstract.
ifdef ECO1_VIEWS
FLOW_FINAL := $(ECO1_FINAL)
FLOW_ECO_RESULTS := $(ECO1_RESULTS)
FLOW_GDS := $(ECO1_GDS)
HANDOFF_DIR := build/handoff_eco1
HANDOFF_WORK := build/handoff_eco1_work
MODEL_COMPARE_DIR := build/handoff_compare_eco1
CHIP_DIR := build/handoff_chip_eco1
HANDOFF_REFERENCE := --reference build/handoff/coral_cc.lef
else
$(ECO1_FINAL): $(FLOW_GDS) flow/coral_cc/eco1.tcl flow/coral_cc/eco1_finish.tcl
	rm -rf $(ECO1_RESULTS)
	mkdir -p $(ECO1_RESULTS)
	$(call FLOW_RUN,eco1,flow/coral_cc/eco1.tcl,FLOW_VARIANT=eco1 ECO1_IN=$(CURDIR)/$(FLOW_FINAL) \
	  ECO1_SPEF=$(CURDIR)/$(FLOW_ECO_RESULTS)/6_final.spef ECO1_OUT=$(CURDIR)/$(ECO1_RESULTS)/6_1_fill.odb \
	  ECO1_FLAVOUR=$(ECO1_FLAVOUR) ECO1_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) ECO1_HOLD_MARGIN=$(ECO1_HOLD_MARGIN) \
	  ECO1_TAP_SLACK=$(ECO1_TAP_SLACK) \
	  ECO1_ROUTED=$(CURDIR)/$(ECO1_RESULTS)/6_0_routed.odb ECO1_SWAPS=$(CURDIR)/$(ECO1_RESULTS)/eco1_masters.txt \
	  NUM_CORES=$(ECO1_CORES))
	$(call FLOW_RUN,eco1_finish,flow/coral_cc/eco1_finish.tcl,FLOW_VARIANT=eco1 \
	  ECO1_ROUTED=$(CURDIR)/$(ECO1_RESULTS)/6_0_routed.odb ECO1_SWAPS=$(CURDIR)/$(ECO1_RESULTS)/eco1_masters.txt \
	  ECO1_OUT=$(CURDIR)/$(ECO1_RESULTS)/6_1_fill.odb)
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO1_RESULTS)/6_final.sdc
	$(FLOW_ORFS) FLOW_VARIANT=eco1 do-6_report

# The GDS is streamed from the final DEF. The router ended some wires of the ECO's route with a segment shorter than
# the wire's width and an explicit extension, which KLayout's DEF reader joins into the path before it, so that the
# GDS lacked the corner's extension that the database draws (run signoff-13: sign-off's lvs found 4 such shapes on M2
# missing from the GDS, and the merge log named them). Each such segment is written as a path of its own first, and a
# merge log that still reports a joined path stops the target.
ECO1_MERGE_LOG = $(FLOW_WORK)/logs/asap7/coral_cc/eco1/6_1_merge.log

$(ECO1_GDS): $(ECO1_FINAL) scripts/def_short_ends.py
	python3 scripts/def_short_ends.py $(ECO1_RESULTS)/6_final.def
	$(FLOW_ORFS) FLOW_VARIANT=eco1 do-gds
	@if grep "Joining path" $(ECO1_MERGE_LOG); then \
	  echo "eco1: the GDS stream joined the paths above, so the GDS differs from the database"; rm -f $@; exit 1; \
	fi
endif

eco1: $(ECO1_GDS)

# picture of the ECO's final database, the ECO's cells (named eco1_) in orange
.PHONY: eco1-picture
eco1-picture: $(ECO1_GDS)
	@mkdir -p build/flow/picture
	$(call FLOW_RUN,write_def,flow/coral_cc/write_def.tcl,DEF_IN=$(CURDIR)/$(ECO1_FINAL) DEF_OUT=$(CURDIR)/build/flow/picture/eco1.def)
	$(PYTHON_EXE) flow/coral_cc/picture.py build/flow/picture/eco1.def build/flow/picture/eco1.png 480 eco1_

ECO1_HANDOFF = handoff handoff-check handoff-check-cases eco1-lef-cases handoff-compare handoff-compare-cases \
	handoff-chip handoff-chip-cases

# The ECO's abstract is compared with the release's, so the release's views come first.
eco1-handoff: $(ECO1_GDS)
	test -s build/handoff/coral_cc.lef || $(MAKE) --no-print-directory handoff
	@failed=""; \
	for step in $(ECO1_HANDOFF); do $(MAKE) --no-print-directory $$step ECO1_VIEWS=1 || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "ECO hand-off checks failed:$$failed"; exit 1; fi; \
	echo "ECO hand-off checks passed: $(ECO1_HANDOFF)"

# Each case damages a copy of the ECO's abstract, and the check against the release's abstract must fail on the items
# that the case names in its first line.
eco1-lef-cases:
	@mkdir -p build/handoff_cases
	set -e; for case in tests/cases/lef_eco/*.sed; do \
	  name=$$(basename $$case .sed); \
	  sed -f $$case $(HANDOFF_DIR)/coral_cc.lef > build/handoff_cases/$$name.lef; \
	  if cmp -s $(HANDOFF_DIR)/coral_cc.lef build/handoff_cases/$$name.lef; then \
	    echo "case $$name: the case left the LEF unchanged"; exit 1; \
	  fi; \
	  if $(call HANDOFF_CHECK,build/handoff_cases/$$name.lef) > build/handoff_cases/$$name.log 2>&1; then \
	    echo "case $$name: check_lef passed a bad input"; exit 1; \
	  fi; \
	  grep -E "^FAIL" build/handoff_cases/$$name.log | sed "s/^/case $$name: /"; \
	  wanted=$$(sed -n '1s/^# fails: //p' $$case); \
	  test -n "$$wanted" || { echo "case $$name: names no item that it must fail"; exit 1; }; \
	  for item in $$wanted; do \
	    grep -q "^FAIL $$item " build/handoff_cases/$$name.log \
	      || { echo "case $$name: item $$item did not fail"; exit 1; }; \
	  done; \
	done

# own checks on the ECO's database and its patched RTL
ECO1_SCAN_DIR = build/scansim/eco1
ECO1_FOURSTATE_DIR = build/fourstate/eco1
ECO1_OWN = eco1-check eco1-cell-report eco1-scan eco1-fourstate eco1-fourstate-netlist eco1-scan-enable
ECO1_NETLIST_SIM = iverilog -g2012 -o $(1)/sim -s coral_cc_fourstate_tb tests/fourstate/coral_cc_fourstate_tb.v $(2) \
	model/sram/*.v $(ECO1_SCAN_DIR)/cells.v && vvp -n $(1)/sim +netlist > $(1)/run.log

.PHONY: eco1-own $(ECO1_OWN)

eco1-check: $(ECO1_GDS)
	$(call FLOW_CHECK,check_eco1,$(ECO1_FINAL),final)

eco1-cell-report: $(ECO1_GDS)
	$(MAKE) --no-print-directory cell-report CELL_REPORT_DB=$(ECO1_FINAL) CELL_REPORT_OUT=$(CELLS_DIR)/cell_report_eco1.txt

eco1-scan: $(ECO1_GDS)
	$(MAKE) --no-print-directory scan-shift scan-shift-bad SCAN_DB=$(ECO1_FINAL) SCAN_DIR=$(ECO1_SCAN_DIR)

eco1-scan-enable: $(ECO1_GDS)
	mkdir -p $(FLOW_SCAN_ENABLE_DIR)
	$(foreach corner,SS FF,$(call FLOW_SCAN_ENABLE,eco1_$(corner),$(corner),$(ECO1_FINAL), \
	  $(ECO1_RESULTS)/6_final.spef,constraints/coral_cc_shift.sdc) &&) true
	cat $(FLOW_SCAN_ENABLE_DIR)/eco1_SS.txt $(FLOW_SCAN_ENABLE_DIR)/eco1_FF.txt

eco1-fourstate: $(ECO1_DIR)/rtl.stamp
	$(MAKE) --no-print-directory fourstate FOURSTATE_DIR=$(ECO1_FOURSTATE_DIR) FOURSTATE_RTL_DIR=$(ECO1_DIR)/rtl

# The same four-state run on the ECO's netlist, and on a copy whose ready register takes an unknown next state, which
# must fail with the bench's own message. A simulation that does not build or run stops the target.
eco1-fourstate-netlist: eco1-scan
	rm -rf $(ECO1_FOURSTATE_DIR)/netlist $(ECO1_FOURSTATE_DIR)/netlist_bad
	mkdir -p $(ECO1_FOURSTATE_DIR)/netlist $(ECO1_FOURSTATE_DIR)/netlist_bad
	$(call ECO1_NETLIST_SIM,$(ECO1_FOURSTATE_DIR)/netlist,$(ECO1_SCAN_DIR)/netlist.v)
	tail -n 2 $(ECO1_FOURSTATE_DIR)/netlist/run.log
	grep -q '^FOURSTATE PASS' $(ECO1_FOURSTATE_DIR)/netlist/run.log
	sed -f tests/cases/fourstate/netlist_ready_unknown.sed $(ECO1_SCAN_DIR)/netlist.v \
	  > $(ECO1_FOURSTATE_DIR)/netlist_bad/netlist.v
	! cmp -s $(ECO1_SCAN_DIR)/netlist.v $(ECO1_FOURSTATE_DIR)/netlist_bad/netlist.v
	$(call ECO1_NETLIST_SIM,$(ECO1_FOURSTATE_DIR)/netlist_bad,$(ECO1_FOURSTATE_DIR)/netlist_bad/netlist.v)
	tail -n 1 $(ECO1_FOURSTATE_DIR)/netlist_bad/run.log
	grep -q '^FOURSTATE unknown core-side control output' $(ECO1_FOURSTATE_DIR)/netlist_bad/run.log
	! grep -q '^FOURSTATE PASS' $(ECO1_FOURSTATE_DIR)/netlist_bad/run.log

eco1-own:
	@failed=""; \
	for step in $(ECO1_OWN); do $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "ECO own checks failed:$$failed"; exit 1; fi; \
	echo "ECO own checks passed: $(ECO1_OWN)"
