SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp

SIGNOFF = signoff run signoff/coral_cc.toml $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))
SIGNOFF_ECO1 = signoff run signoff/coral_cc_eco1.toml $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))
CELLS_DIR = build/cells

.PHONY: all cells cell-report function eco1-function ci early signoff signoff-own clean

all: ci

include flow/flow.mk
include flow/eco1.mk

# approved cell list
cells: $(CELLS_DIR)/approved.txt

$(CELLS_DIR)/approved.txt $(CELLS_DIR)/dont_use.txt: scripts/approved_cells.tcl
	tclsh scripts/approved_cells.tcl -out $(CELLS_DIR)

CELL_REPORT_DB ?= $(FLOW_PLACED)
CELL_REPORT_OUT ?= $(CELLS_DIR)/cell_report.txt

cell-report: $(CELLS_DIR)/approved.txt
	CELL_REPORT_ARGS="-odb $(CELL_REPORT_DB) -approved $(CELLS_DIR)/approved.txt -out $(CELL_REPORT_OUT)" \
	    openroad -no_init -exit -threads 1 scripts/cell_report.tcl

# sign-off tool on the sources, of the release and of ECO 1
function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

eco1-function: eco1-sources
	$(SIGNOFF_ECO1) --only lock,design,bench,coverage,mutants --out build/signoff/eco1_function

clean:
	rm -rf build/flow build/signoff build/cells

# four-state simulation after reset
FOURSTATE_DIR = build/fourstate
FOURSTATE_RTL_DIR ?= rtl
FOURSTATE_RTL = $(sort $(wildcard $(FOURSTATE_RTL_DIR)/*.v))
KIT_SEQ_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: fourstate fourstate-bad

$(FOURSTATE_DIR)/cells.v: $(KIT_SEQ_MODELS)
	mkdir -p $(FOURSTATE_DIR)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

fourstate: $(FOURSTATE_DIR)/cells.v
	iverilog -g2012 -o $(FOURSTATE_DIR)/sim -s coral_cc_fourstate_tb \
	    tests/fourstate/coral_cc_fourstate_tb.v $(FOURSTATE_RTL) model/sram/*.v $(FOURSTATE_DIR)/cells.v
	vvp -n $(FOURSTATE_DIR)/sim | tee $(FOURSTATE_DIR)/run.log
	grep -q '^FOURSTATE PASS' $(FOURSTATE_DIR)/run.log

# The same run on a copy whose ready register has lost its reset must fail in the simulation itself. A negated make
# also passes when the run never started (a redirection into a missing folder, a missing simulator), so the case
# counts only when this run's own log ends in the testbench's verdict after an unknown output.
FOURSTATE_BAD = $(FOURSTATE_DIR)/bad

fourstate-bad: $(FOURSTATE_DIR)/cells.v
	rm -rf $(FOURSTATE_BAD) $(FOURSTATE_DIR)/bad.log
	mkdir -p $(FOURSTATE_BAD)/rtl
	cp rtl/*.v $(FOURSTATE_BAD)/rtl/
	sed -i -f tests/cases/fourstate/ready_without_reset.sed $(FOURSTATE_BAD)/rtl/coral_request.v
	@if cmp -s rtl/coral_request.v $(FOURSTATE_BAD)/rtl/coral_request.v; then \
	  echo "fourstate-bad: the case left coral_request.v unchanged"; exit 1; \
	fi
	if $(MAKE) --no-print-directory fourstate FOURSTATE_DIR=$(FOURSTATE_BAD) FOURSTATE_RTL_DIR=$(FOURSTATE_BAD)/rtl \
	    > $(FOURSTATE_DIR)/bad.log 2>&1; then \
	  echo "fourstate-bad: the copy without the reset passed"; exit 1; \
	fi
	@test $(FOURSTATE_BAD)/run.log -nt $(FOURSTATE_BAD)/rtl/coral_request.v \
	  || { echo "fourstate-bad: the simulation did not run, see $(FOURSTATE_DIR)/bad.log"; exit 1; }
	@grep -q '^FOURSTATE unknown' $(FOURSTATE_BAD)/run.log \
	  || { echo "fourstate-bad: the simulation reported no unknown output"; exit 1; }
	@tail -n 2 $(FOURSTATE_BAD)/run.log | grep '^FOURSTATE FAIL' \
	  || { echo "fourstate-bad: the simulation ended without its verdict"; exit 1; }

# reset window of the memory side: mem_rst_n falling 30 ps before and after the edge of a fill's second beat, with
# the fall reaching the memory port's registers 50 ps after the pins (tests/reset_window)
RESET_WINDOW_DIR = build/reset_window
RESET_WINDOW_RTL_DIR ?= rtl

.PHONY: reset-window reset-window-bad

reset-window: $(FOURSTATE_DIR)/cells.v
	mkdir -p $(RESET_WINDOW_DIR)
	iverilog -g2012 -o $(RESET_WINDOW_DIR)/sim -s coral_mem_reset_window_tb tests/reset_window/coral_mem_reset_window_tb.v \
	    $(RESET_WINDOW_RTL_DIR)/coral_reset_sync.v $(RESET_WINDOW_RTL_DIR)/coral_mem_port.v $(FOURSTATE_DIR)/cells.v
	vvp -n $(RESET_WINDOW_DIR)/sim | tee $(RESET_WINDOW_DIR)/run.log
	tail -n 2 $(RESET_WINDOW_DIR)/run.log | grep -q '^RESET_WINDOW PASS'

# The same run on release 1.2's memory port must fail in the simulation itself, on the fill handed over for a refused
# beat.
RESET_WINDOW_BAD = $(RESET_WINDOW_DIR)/bad

reset-window-bad: $(FOURSTATE_DIR)/cells.v
	rm -rf $(RESET_WINDOW_BAD) $(RESET_WINDOW_DIR)/bad.log
	mkdir -p $(RESET_WINDOW_BAD)/rtl
	cp rtl/coral_reset_sync.v rtl/coral_mem_port.v $(RESET_WINDOW_BAD)/rtl/
	patch -p1 -d $(RESET_WINDOW_BAD) < tests/cases/reset_window/release_1_2.patch
	if $(MAKE) --no-print-directory reset-window RESET_WINDOW_DIR=$(RESET_WINDOW_BAD) \
	    RESET_WINDOW_RTL_DIR=$(RESET_WINDOW_BAD)/rtl > $(RESET_WINDOW_DIR)/bad.log 2>&1; then \
	  echo "reset-window-bad: release 1.2's memory port passed"; exit 1; \
	fi
	@test $(RESET_WINDOW_BAD)/run.log -nt $(RESET_WINDOW_BAD)/rtl/coral_mem_port.v \
	  || { echo "reset-window-bad: the simulation did not run, see $(RESET_WINDOW_DIR)/bad.log"; exit 1; }
	@grep -q 'handed a fill whose second beat the pins refused' $(RESET_WINDOW_BAD)/run.log \
	  || { echo "reset-window-bad: the simulation did not report the fill handed over"; exit 1; }
	@tail -n 2 $(RESET_WINDOW_BAD)/run.log | grep '^RESET_WINDOW FAIL' \
	  || { echo "reset-window-bad: the simulation ended without its verdict"; exit 1; }

# scan shift simulation through every chain of a netlist
SCAN_DIR = build/scansim
SCAN_DB ?= $(FLOW_PLACED)
KIT_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))

.PHONY: scan-shift scan-shift-bad

$(SCAN_DIR)/cells.v: $(KIT_MODELS)
	mkdir -p $(SCAN_DIR)
	for flavour in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(KIT_MODELS); done > $@
	for flavour in R L SL; do for cell in TAPCELL TAPCELL_WITH_FILLER FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do \
	    echo "module $${cell}_ASAP7_75t_$$flavour; endmodule"; done; done >> $@

$(SCAN_DIR)/netlist.v: $(SCAN_DB)
	mkdir -p $(SCAN_DIR)
	echo "read_db $(SCAN_DB); write_verilog $@" | openroad -no_init -exit >$(SCAN_DIR)/netlist.log 2>&1
	test -s $@

scan-shift: $(SCAN_DIR)/cells.v $(SCAN_DIR)/netlist.v
	iverilog -g2012 -o $(SCAN_DIR)/sim -s coral_cc_scan_tb \
	    tests/scan/coral_cc_scan_tb.v $(SCAN_DIR)/netlist.v model/sram/*.v $(SCAN_DIR)/cells.v
	vvp -n $(SCAN_DIR)/sim +flops=$$(grep -cE '^ *SDFHx[0-9]+_ASAP7_75t_[A-Z]+ ' $(SCAN_DIR)/netlist.v) | tee $(SCAN_DIR)/run.log
	grep -q '^SCAN PASS' $(SCAN_DIR)/run.log

# one scan input of the netlist tied low must fail the run
scan-shift-bad: $(SCAN_DIR)/cells.v $(SCAN_DIR)/netlist.v
	mkdir -p $(SCAN_DIR)/bad
	sed -f tests/cases/scan/first_si_tied.sed $(SCAN_DIR)/netlist.v > $(SCAN_DIR)/bad/netlist.v
	cp $(SCAN_DIR)/cells.v $(SCAN_DIR)/bad/cells.v
	! $(MAKE) --no-print-directory scan-shift SCAN_DIR=$(SCAN_DIR)/bad >$(SCAN_DIR)/bad.log 2>&1
	grep -q 'does not shift' $(SCAN_DIR)/bad/run.log

# continuous integration
EARLY_DB ?= $(FLOW_GLOBAL)

early:
	$(SIGNOFF) --early $(EARLY_DB) --out build/signoff/early

ci: cells function eco1-function
	$(MAKE) --no-print-directory fourstate fourstate-bad reset-window reset-window-bad
	$(MAKE) --no-print-directory flow-ci
	$(MAKE) --no-print-directory cell-report CELL_REPORT_DB=$(FLOW_GLOBAL)
	$(MAKE) --no-print-directory early

# whole sign-off from a clean checkout
# Every step runs even when an earlier one fails, so that one run gives every miss. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv.
SIGNOFF_OWN = flow-check-final flow-check-final-cases cell-report scan-shift scan-shift-bad fourstate fourstate-bad \
	reset-window reset-window-bad flow-scan-enable-final \
	flow-clock-cts flow-clock-grt flow-clock-final

signoff: cells
	$(MAKE) --no-print-directory flow-final
	$(MAKE) --no-print-directory eco1-sources eco1-synth eco1; eco=$$?; \
	  $(MAKE) --no-print-directory signoff-own; own=$$?; \
	  $(MAKE) --no-print-directory eco1-own; eco_own=$$?; \
	  $(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/coral_cc; tool=$$?; \
	  $(SIGNOFF_ECO1) $(SIGNOFF_FLAGS) --out build/signoff/coral_cc_eco1; eco_tool=$$?; \
	  echo "ECO stage exit $$eco, own checks exit $$own and $$eco_own, signoff exit $$tool and $$eco_tool"; \
	  test $$eco -eq 0 -a $$own -eq 0 -a $$eco_own -eq 0 -a $$tool -eq 0 -a $$eco_tool -eq 0

signoff-own:
	@failed=""; \
	for step in $(SIGNOFF_OWN); do \
	  $(MAKE) --no-print-directory $$step CELL_REPORT_DB=$(FLOW_FINAL) SCAN_DB=$(FLOW_FINAL) SCAN_DIR=build/scansim/final \
	    || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(SIGNOFF_OWN)"
