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

# Run ORFS one target at a time: its floorplan recipe writes the .sdc beside
# the .odb without naming it, which races under a parallel parent make.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place cts route final clean-flow FORCE

# Content stamps
# Every stage after synthesis runs alone (do-*): the flow's own date checks
# would start synthesis again after any edit of its settings, while the stamps
# already decide when a stage is due.
# A stage depends on the hash of its inputs, not on their dates, because a new
# checkout gives every file a new date while build/ may come back from a cache.
STAMPS = $(FLOW_WORK)/stamps
# Each stage hashes its own settings file; a stage's result depends on the
# result before it, so a change re-runs that stage and every later one.
SYNTH_INPUTS = design.json $(RTL_FILES) constraints/func.sdc flow/config.mk flow/synth.mk flow/scan_replace.tcl
FLOORPLAN_INPUTS = flow/floorplan.mk flow/floorplan.tcl flow/pdn.tcl constraints/func.sdc
PLACE_INPUTS = flow/place.mk flow/scan_stitch.tcl flow/place_resize.tcl
REPORT_INPUTS = flow/report_place.tcl scripts/flow_paths.py scripts/flow_picture.py
CTS_INPUTS = flow/cts.mk flow/cts.tcl flow/icg_clone.tcl flow/cts_repair.tcl flow/rename_bracketed.tcl \
  constraints/func.sdc
ROUTE_INPUTS = flow/route.mk flow/route_place.tcl
DETAIL_ROUTE_INPUTS = flow/route.mk
FINAL_INPUTS = flow/final.mk flow/layer_rc.tcl

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(INPUTS_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

INPUTS_synth = $(SYNTH_INPUTS)
INPUTS_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_place = $(PLACE_INPUTS)
INPUTS_report = $(REPORT_INPUTS)
INPUTS_cts = $(CTS_INPUTS)
INPUTS_route = $(ROUTE_INPUTS)
INPUTS_detail_route = $(DETAIL_ROUTE_INPUTS)
INPUTS_final = $(FINAL_INPUTS)

synth: $(FLOW_RESULTS)/1_synth.odb $(FLOW_REPORTS)/cell_count.txt
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_REPORTS)/cell_count.txt $(FLOW_REPORTS)/place_summary.txt
cts: $(FLOW_REPORTS)/clock_report.txt
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.gds

# OpenSTA's netlist reader takes no 'signed' on a port, which Yosys writes for
# signed RTL ports, so it is taken out before the netlist is read.
$(FLOW_RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" $(FLOW_RESULTS)/1_2_yosys.v
	sed -i -E 's/^(\s*(input|output|inout|wire))\s+signed\b/\1/' $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scan_replace.tcl RUN_LOG_NAME_STEM=1_3_scan run

$(FLOW_REPORTS)/cell_count.txt: $(FLOW_RESULTS)/1_synth.odb scripts/count_cells.py
	$(PYTHON) scripts/count_cells.py $(FLOW_RESULTS)/1_2_yosys.v | tee $@

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	$(ORFS) clean_floorplan
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	$(ORFS) clean_place
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-place

$(FLOW_REPORTS)/place_summary.txt: $(FLOW_RESULTS)/3_place.odb $(STAMPS)/report.sha
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report run
	sed -n '/Final congestion report/,/Total wirelength/p' $(FLOW_WORK)/logs/asap7/map_detector/base/3_report.log >> $@
	$(PYTHON) scripts/flow_paths.py $(addprefix $(FLOW_REPORTS)/3_worst_,paths.json sram_paths.json \
	  output_paths.json gate_paths.json) | tee -a $@
	$(PYTHON) scripts/flow_picture.py $(FLOW_REPORTS)/3_cells.txt $(FLOW_WORK)/place.png

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(ORFS) clean_cts
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-cts

# Measure the tree at SS
$(FLOW_REPORTS)/clock_report.txt: $(FLOW_RESULTS)/4_cts.odb scripts/clock_report.tcl
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	  RUN_LOG_NAME_STEM=4_clock_report run
	grep -E "^(clk|pclk|CLOCK CHECK|  )" $(FLOW_WORK)/logs/asap7/map_detector/base/4_clock_report.log > $@.new
	mv $@.new $@
	cat $@
	grep -q "^CLOCK CHECK PASS" $@

# Global route with repair and antennas, then detailed route and fill cells
# Routing runs on ROUTE_CORES threads, pinned so that a run repeats exactly.
# Detailed route peaked at 36 GB at 8 threads (run route-2). The two halves
# have stamps of their own, so that a change to the detailed route alone
# starts from the global route's database.
ROUTE_CORES ?= 12
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(STAMPS)/route.sha
	$(ORFS) clean_route
	$(ORFS) NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-5_1_grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(STAMPS)/detail_route.sha
	rm -f $(addprefix $(FLOW_RESULTS)/,5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc)
	$(ORFS) NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Metal fill, final report with parasitics, netlist and GDS
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(STAMPS)/final.sha
	$(ORFS) clean_finish
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-finish
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-gds

# ECO on the routed database
# Its result is the signed-off design: make signoff builds it, and the own
# checks, the views and the sign-off configuration read it.
include mk/eco.mk

# Release 1.2's functional ECO (mk/eco1.mk, flow/eco1.tcl and the patches in
# eco/) runs at commit 84de944 and is not part of the build.

# Show that the clock check fails on flops taken off the tree
.PHONY: check-clock-selftest
check-clock-selftest: $(FLOW_RESULTS)/4_cts.odb
	mkdir -p $(CHECKS)/clock_fault
	CLOCK_FAULT_IN=$< CLOCK_FAULT_OUT=$(CHECKS)/clock_fault/4_cts.odb \
	  openroad -no_init -no_splash -exit scripts/clock_fault.tcl > $(CHECKS)/clock_fault.log 2>&1
	if $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	  RUN_LOG_NAME_STEM=4_clock_selftest CLOCK_ODB=$(CURDIR)/$(CHECKS)/clock_fault/4_cts.odb run \
	  > $(CHECKS)/clock_selftest.log 2>&1; then echo "clock check passed a broken tree"; exit 1; fi
	grep "^CLOCK CHECK FAIL" $(CHECKS)/clock_selftest.log
	grep -q "not reached from clk or pclk" $(CHECKS)/clock_selftest.log
	@echo "clock check selftest: the broken tree failed as it must"

clean-flow:
	rm -rf $(FLOW_WORK)

# Checks of every landing
SIGNOFF_CONFIG = signoff/map_detector.toml
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
.PHONY: ci check-function check-early check-floorplan check-floorplan-selftest

# CI placement
# CI places globally in a flow variant of its own (ci), with a stamp of its
# own, so that its database is never taken for the result of make place. The
# floorplan is the base variant's, copied in. Scan chains are stitched at the
# end of global placement, so the database and its netlist hold them.
CI_VARIANT = ci
CI_RESULTS = $(FLOW_WORK)/results/asap7/map_detector/$(CI_VARIANT)
CI_REPORTS = $(FLOW_WORK)/reports/asap7/map_detector/$(CI_VARIANT)
CI_LOGS = $(FLOW_WORK)/logs/asap7/map_detector/$(CI_VARIANT)
CI_ODB = $(CI_RESULTS)/3_3_place_gp.odb
CI_LEGAL_ODB = $(CI_RESULTS)/3_3_place_gp_legal.odb
CI_NETLIST = $(CI_RESULTS)/3_3_place_gp.v
CI_CHECKS = build/checks/ci
GLOBAL_PLACE_INPUTS = flow/place.mk flow/scan_stitch.tcl
INPUTS_global_place = $(GLOBAL_PLACE_INPUTS)

# CI threads
# The flow, the function checks and the four-state RTL run share 15 cores.
# The early check starts after the flow has ended and takes its share.
CI_FLOW_CORES ?= 8
CI_FUNCTION_JOBS ?= 6
CI_EARLY_JOBS ?= 8
CI_MACRO_JOBS ?= 2
CI_PARTS = check-function ci-fourstate-rtl ci-early ci-floorplan ci-macros ci-fourstate ci-scan ci-shares
.PHONY: $(filter ci-%,$(CI_PARTS))

# Run every part to its end (-k), so that one log shows every failure
ci:
	$(MAKE) --no-print-directory -k -j $(words $(CI_PARTS)) NUM_CORES=$(CI_FLOW_CORES) \
	  FUNCTION_JOBS=$(CI_FUNCTION_JOBS) $(CI_PARTS)
	@echo "ci: every check passed"

# Place globally from the base floorplan
$(CI_ODB): $(FLOW_RESULTS)/2_floorplan.odb $(STAMPS)/global_place.sha
	rm -rf $(CI_RESULTS) $(CI_REPORTS) $(CI_LOGS)
	mkdir -p $(CI_RESULTS)
	cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc $(CI_RESULTS)/
	$(ORFS) FLOW_VARIANT=$(CI_VARIANT) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Write the globally placed netlist
$(CI_NETLIST): $(CI_ODB)
	PLACED_ODB=$< PLACED_NETLIST=$@.new \
	  openroad -no_init -no_splash -exit tests/scan/write_netlist.tcl > $(CI_LOGS)/3_3_netlist.log 2>&1
	mv $@.new $@

# Hold the constraints and taps of the CI database to the limits
ci-early: $(CI_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(CI_ODB) -j $(CI_EARLY_JOBS) --out build/signoff/early

# Legalize a copy for the floorplan, macro and grid checks
# Global placement leaves cells inside the SRAM halos until detailed placement
# moves them into the cut rows, so the keep-out item of the check needs a
# legal copy. A bare detailed_placement takes seconds here, and no stage
# reads the copy. The supply pins of the cells that the flow added after the
# floorplan are tied as the later stages tie them.
$(CI_LEGAL_ODB): $(CI_ODB)
	printf '%s\n' "read_db $<" detailed_placement "check_placement -verbose" global_connect "write_db $@.new" \
	  | openroad -no_init -no_splash -exit /dev/stdin 2>&1 | tee $(CI_LOGS)/3_3_legalize.log
	mv $@.new $@

# Hold the CI database and the flow settings to the floorplan and scan targets
ci-floorplan: $(CI_LEGAL_ODB)
	mkdir -p $(CI_REPORTS)
	FLOORPLAN_ODB=$(CI_RESULTS)/2_floorplan.odb PLACED_ODB=$(CI_LEGAL_ODB) FLOW_CONFIG=flow/config.mk \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(CI_REPORTS)/check_floorplan.txt

# Hold the SRAMs and the supplies of the CI database to the limits
# --early judges no supply and no macro overlap, and the command's macro and
# grid checks do, on the database that -D odb names.
ci-macros: $(CI_LEGAL_ODB)
	signoff run $(SIGNOFF_CONFIG) --only macros,grid -D odb=$(CI_LEGAL_ODB) -j $(CI_MACRO_JOBS) \
	  --out build/signoff/ci-macros

# Simulate the RTL from unknown flops
ci-fourstate-rtl:
	mkdir -p $(CI_CHECKS)
	$(PYTHON) scripts/fourstate_sim.py 2>&1 | tee $(CI_CHECKS)/fourstate_rtl.log

# Simulate the globally placed netlist from unknown flops
ci-fourstate: $(CI_NETLIST)
	mkdir -p $(CI_CHECKS)
	$(PYTHON) scripts/fourstate_sim.py --netlist $< 2>&1 | tee $(CI_CHECKS)/fourstate.log

# Shift through every chain of the globally placed netlist
ci-scan: $(CI_NETLIST)
	mkdir -p $(CI_CHECKS)
	$(PYTHON) scripts/scan_shift_sim.py --netlist $< --work $(CI_CHECKS)/scan 2>&1 | tee $(CI_CHECKS)/scan.log

# Count gated flops and SLVT cells before the resizer
ci-shares: $(CI_NETLIST)
	mkdir -p $(CI_CHECKS)
	$(PYTHON) scripts/check_shares.py --netlist $< --work $(CI_CHECKS)/shares 2>&1 | tee $(CI_CHECKS)/shares.log

# Run the bench, coverage and mutants on the RTL
FUNCTION_JOBS ?= 6
check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out build/signoff/function

# Hold the placed design's constraints and taps to the limits
check-early: $(PLACED_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/early

# Hold the placed design and the flow settings to the floorplan and scan targets
check-floorplan: $(PLACED_ODB)
	FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb PLACED_ODB=$(PLACED_ODB) FLOW_CONFIG=flow/config.mk \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_REPORTS)/check_floorplan.txt

# Show that the floorplan check fails on a turned SRAM
check-floorplan-selftest: $(PLACED_ODB)
	mkdir -p build/checks
	openroad -no_init -no_splash -exit scripts/floorplan_fault.tcl
	if FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb PLACED_ODB=build/checks/turned_sram.odb FLOW_CONFIG=flow/config.mk \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > build/checks/floorplan_selftest.log 2>&1; then \
	  echo "floorplan check passed a turned SRAM"; exit 1; fi
	grep -E "^FAIL" build/checks/floorplan_selftest.log
	@echo "floorplan check selftest: the turned SRAM failed as it must"

# own checks
# They read the flow's results and never start the flow, so a missing netlist
# or database fails the check. CHECK_NETLIST is the final netlist once it
# exists, else the netlist written from the placed database.
CHECKS = build/checks
PLACED_NETLIST = $(CHECKS)/placed.v
# The signed design is the ECO stage's result on the routed database.
SIGNED_RESULTS = $(ECO_RESULTS)
FINAL_NETLIST = $(SIGNED_RESULTS)/6_final.v
CHECK_NETLIST ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(PLACED_NETLIST))
OWN_CHECKS = fourstate scan shares
.PHONY: placed-netlist check-own check-own-selftest $(addprefix check-,$(OWN_CHECKS)) \
  $(addsuffix -selftest,$(addprefix check-,$(OWN_CHECKS)))

ifeq ($(CHECK_NETLIST),$(PLACED_NETLIST))
NETLIST_STEP = placed-netlist
endif

placed-netlist:
	mkdir -p $(CHECKS)
	test -f $(PLACED_ODB)
	PLACED_ODB=$(PLACED_ODB) PLACED_NETLIST=$(PLACED_NETLIST) \
	  openroad -no_init -no_splash -exit tests/scan/write_netlist.tcl > $(CHECKS)/placed_netlist.log 2>&1

check-own:
	status=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory check-$$check || status=1; done; exit $$status

check-own-selftest:
	status=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory check-$$check-selftest || status=1; done; \
	  exit $$status

# Simulate the RTL and a netlist from unknown flops through both resets
check-fourstate: $(NETLIST_STEP)
	mkdir -p $(CHECKS)
	( status=0; $(PYTHON) scripts/fourstate_sim.py || status=1; \
	  $(PYTHON) scripts/fourstate_sim.py --netlist $(CHECK_NETLIST) || status=1; exit $$status ) \
	  2>&1 | tee $(CHECKS)/fourstate.log

check-fourstate-selftest: $(NETLIST_STEP)
	mkdir -p $(CHECKS)
	( status=0; $(PYTHON) scripts/fourstate_sim.py --selftest || status=1; \
	  $(PYTHON) scripts/fourstate_sim.py --selftest --netlist $(CHECK_NETLIST) || status=1; \
	  exit $$status ) \
	  2>&1 | tee $(CHECKS)/fourstate_selftest.log

# Shift through every scan chain
check-scan: $(NETLIST_STEP)
	mkdir -p $(CHECKS)
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(CHECK_NETLIST) 2>&1 | tee $(CHECKS)/scan.log

check-scan-selftest: $(NETLIST_STEP)
	mkdir -p $(CHECKS)
	$(PYTHON) scripts/scan_shift_sim.py --selftest --netlist $(CHECK_NETLIST) 2>&1 | tee $(CHECKS)/scan_selftest.log

# Count gated flops and SLVT cells
check-shares: $(NETLIST_STEP)
	mkdir -p $(CHECKS)
	$(PYTHON) scripts/check_shares.py --netlist $(CHECK_NETLIST) 2>&1 | tee $(CHECKS)/shares.log

check-shares-selftest: $(NETLIST_STEP)
	mkdir -p $(CHECKS)
	$(PYTHON) scripts/check_shares.py --selftest --netlist $(CHECK_NETLIST) 2>&1 | tee $(CHECKS)/shares_selftest.log

# Checks of the final database
FINAL_ODB = $(SIGNED_RESULTS)/6_final.odb
FINAL_SPEF = $(SIGNED_RESULTS)/6_final.spef
.PHONY: check-floorplan-final check-clock-final

# Hold the routed design to the floorplan, pin and utilization targets
check-floorplan-final:
	test -f $(FINAL_ODB)
	mkdir -p $(CHECKS)
	FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb PLACED_ODB=$(FINAL_ODB) FLOW_CONFIG=flow/config.mk \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS)/floorplan_final.txt

# Measure the routed tree at SS with the final parasitics
check-clock-final:
	test -f $(FINAL_ODB) && test -f $(FINAL_SPEF)
	mkdir -p $(CHECKS)
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	  RUN_LOG_NAME_STEM=6_clock_report CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$(FINAL_SPEF) run
	grep -E "^(design|clk|pclk|CLOCK CHECK|  )" $(FLOW_WORK)/logs/asap7/map_detector/base/6_clock_report.log \
	  | tee $(CHECKS)/clock_final.txt
	grep -q "^CLOCK CHECK PASS" $(CHECKS)/clock_final.txt

# The same figures at FF, reported only, for the integration notes
.PHONY: clock-report-ff
clock-report-ff:
	test -f $(FINAL_ODB) && test -f $(FINAL_SPEF)
	mkdir -p $(CHECKS)
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	  RUN_LOG_NAME_STEM=6_clock_report_ff CLOCK_CORNER=ff CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$(FINAL_SPEF) run
	grep -E "^(design|clk|pclk|CLOCK REPORT|  )" $(FLOW_WORK)/logs/asap7/map_detector/base/6_clock_report_ff.log \
	  | tee $(CHECKS)/clock_final_ff.txt
	grep -q "^CLOCK REPORT ONLY" $(CHECKS)/clock_final_ff.txt

# Hold the trunk and the top tree levels to their rule and to M6 and M7
FINAL_DEF = $(SIGNED_RESULTS)/6_final.def
.PHONY: check-clock-wires check-clock-wires-selftest
check-clock-wires:
	test -f $(FINAL_DEF)
	mkdir -p $(CHECKS)
	$(PYTHON) scripts/clock_wires.py $(FINAL_DEF) 2>&1 | tee $(CHECKS)/clock_wires.txt; exit $${PIPESTATUS[0]}

# Show that the wire check fails on trunk nets without their rule
check-clock-wires-selftest:
	test -f $(FINAL_DEF)
	mkdir -p $(CHECKS)
	sed -E '/^ *- clk_root_[0-9]+_net /s/ \+ NONDEFAULTRULE clock_trunk//' $(FINAL_DEF) > $(CHECKS)/no_rule.def
	if $(PYTHON) scripts/clock_wires.py $(CHECKS)/no_rule.def > $(CHECKS)/clock_wires_selftest.log 2>&1; then \
	  echo "clock wire check passed root nets without their rule"; exit 1; fi
	grep -E "clk_root_[0-9]+_net .*rule None" $(CHECKS)/clock_wires_selftest.log
	rm -f $(CHECKS)/no_rule.def
	@echo "clock wire check selftest: the root nets without their rule failed as they must"

# Sign-off
# Builds every result from the committed files through the ECO stage to its
# GDS, then runs the command and every own check side by side, and fails if
# any of them failed (-k runs both to their end). The command's figures land
# in build/signoff/map_detector, the own checks' in build/checks.
SIGNOFF_JOBS ?= 6
OWN_FINAL = check-fourstate check-scan check-shares check-power check-clock-final check-clock-wires \
  check-floorplan-final
.PHONY: signoff signoff-run signoff-own

signoff:
	$(MAKE) eco
	$(MAKE) --no-print-directory -j2 -k signoff-run signoff-own

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

signoff-own:
	status=0; for check in $(OWN_FINAL); do \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "own check $$check FAILED"; }; done; \
	exit $$status

# hand-off views and power ratios
include mk/views.mk
include mk/power.mk
