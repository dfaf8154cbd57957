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
