# map_detector build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= python3

# physical flow
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/map_detector/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/map_detector/base
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin. SLVT is kept out of synthesis and left to the resizer.
# Settings in flow/config.mk take effect from the floorplan on. Remove the
# build folder to synthesise again after changing a synthesis setting.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place clean-flow

synth: $(FLOW_RESULTS)/1_synth.odb $(FLOW_REPORTS)/cell_count.txt
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_REPORTS)/cell_count.txt $(FLOW_REPORTS)/place_summary.txt

# OpenSTA's netlist reader takes no 'signed' on a port, which Yosys writes for
# signed RTL ports, so it is taken out before the netlist is read.
$(FLOW_RESULTS)/1_synth.odb: $(RTL_FILES) constraints/func.sdc flow/scan_replace.tcl
	$(ORFS) clean_synth
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" $(FLOW_RESULTS)/1_2_yosys.v
	sed -i -E 's/^(\s*(input|output|inout|wire))\s+signed\b/\1/' $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scan_replace.tcl RUN_LOG_NAME_STEM=1_3_scan run

$(FLOW_REPORTS)/cell_count.txt: $(FLOW_RESULTS)/1_synth.odb scripts/count_cells.py
	$(PYTHON) scripts/count_cells.py $(FLOW_RESULTS)/1_2_yosys.v | tee $@

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb flow/config.mk flow/floorplan.tcl flow/pdn.tcl
	$(ORFS) clean_floorplan
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl
	$(ORFS) clean_place
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" place

$(FLOW_REPORTS)/place_summary.txt: $(FLOW_RESULTS)/3_place.odb flow/report_place.tcl scripts/flow_paths.py \
    scripts/flow_picture.py
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report run
	sed -n '/Final congestion report/,/Total wirelength/p' $(FLOW_WORK)/logs/asap7/map_detector/base/3_report.log >> $@
	$(PYTHON) scripts/flow_paths.py $(addprefix $(FLOW_REPORTS)/3_worst_,paths.json sram_paths.json \
	  output_paths.json gate_paths.json) | tee -a $@
	$(PYTHON) scripts/flow_picture.py $(FLOW_REPORTS)/3_cells.txt $(FLOW_WORK)/place.png

clean-flow:
	rm -rf $(FLOW_WORK)
