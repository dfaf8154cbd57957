SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp

SIGNOFF = signoff run signoff/coral_cc.toml
CELLS_DIR = build/cells

.PHONY: all cells cell-report function ci early signoff clean

all: ci

include flow/flow.mk

# approved cell list
cells: $(CELLS_DIR)/approved.txt

$(CELLS_DIR)/approved.txt $(CELLS_DIR)/dont_use.txt: scripts/approved_cells.tcl
	tclsh scripts/approved_cells.tcl -out $(CELLS_DIR)

CELL_REPORT_DB ?= $(FLOW_RESULTS)/3_place.odb

cell-report: $(CELLS_DIR)/approved.txt
	CELL_REPORT_ARGS="-odb $(CELL_REPORT_DB) -approved $(CELLS_DIR)/approved.txt -out $(CELLS_DIR)/cell_report.txt" \
	    openroad -no_init -exit -threads 1 scripts/cell_report.tcl

# sign-off tool on the sources
function:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/function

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

# the same run on a copy whose ready register has lost its reset must fail
fourstate-bad: $(FOURSTATE_DIR)/cells.v
	rm -rf $(FOURSTATE_DIR)/bad
	mkdir -p $(FOURSTATE_DIR)/bad/rtl
	cp rtl/*.v $(FOURSTATE_DIR)/bad/rtl/
	sed -i -f tests/cases/fourstate/ready_without_reset.sed $(FOURSTATE_DIR)/bad/rtl/coral_request.v
	! $(MAKE) --no-print-directory fourstate FOURSTATE_DIR=$(FOURSTATE_DIR)/bad FOURSTATE_RTL_DIR=$(FOURSTATE_DIR)/bad/rtl \
	    >$(FOURSTATE_DIR)/bad.log 2>&1
	grep -q 'FOURSTATE unknown' $(FOURSTATE_DIR)/bad/run.log
