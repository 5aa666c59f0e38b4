# Routed-database ECO

# The ECO is a flow variant of its own. It reads the routed database of base
# and writes the variant's 6_1_fill.odb, from which the flow's own final steps
# write 6_final.odb, .v, .spef, .sdc and .gds. Detailed routing is held to
# ECO_THREADS, which bounds its memory as well.
ECO_VARIANT = eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/map_detector/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_WORK)/reports/asap7/map_detector/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/asap7/map_detector/$(ECO_VARIANT)
ECO_THREADS ?= 12
ECO_FINAL = $(addprefix $(ECO_RESULTS)/6_final.,odb gds v spef sdc)
INPUTS_eco = mk/eco.mk flow/eco.tcl flow/eco_route.tcl flow/rename_bracketed.tcl flow/wide_wires.tcl \
  flow/wide_wire_rects.awk flow/spef_keep.py

ECO_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(ECO_THREADS) \
  FLOW_VARIANT=$(ECO_VARIANT) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"
# The stage repairs when a corner's hold slack is under this guard, or on
# any other miss (flow/eco.tcl).
ECO_HOLD_GUARD_PS = 2
# Hold repair aims at the flow's own hold margin (HOLD_SLACK_MARGIN, 10 ps),
# to which the tree and global-route repairs already brought every path. At
# 16 ps, release 1.1's clean build found 6,143 endpoints under the margin on
# the extracted database (415 under 10 ps) and inserted 5,913 hold buffers,
# mostly on scan inputs, which would have cost the power that the release is
# for; it was stopped before its route.
ECO_HOLD_MARGIN_PS = 10
# Setup repair on the routed database only resizes cells and swaps their
# threshold voltage. Its other moves trace nets through the global routes,
# and on a routed database they stopped the repair with RSZ-0074.
ECO_SETUP_MOVES = vt_swap,sizeup
ECO_SESSION = $(ECO_ORFS) \
  ECO_ODB=$(FLOW_RESULTS)/5_route.odb ECO_SDC=$(FLOW_RESULTS)/5_route.sdc \
  ECO_NAMED_ODB=$(ECO_RESULTS)/5_4_eco_named.odb ECO_SPEF=$(ECO_RESULTS)/5_4_eco_before.spef \
  ECO_HOLD_GUARD_PS=$(ECO_HOLD_GUARD_PS) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) \
  ECO_SETUP_MOVES=$(ECO_SETUP_MOVES)

# Detailed route, tried again on a pin without access point
# The ECO's detailed route can stop with DRT-1231 on a pin of a net that the
# ECO neither changed nor moved, and whose wire it kept (run release-1.1, on
# a scan-enable pin). Each such pin is then listed in ECO_REROUTE, whose
# nets flow/eco_route.tcl lays anew from their guides in the next session.
# The loop stops on any other failure, on a pin named twice, and after
# ECO_ROUTE_MAX_TRIES sessions. Each failed session's log is kept beside the
# last one.
ECO_ROUTE_MAX_TRIES = 5
ECO_REROUTE = $(ECO_RESULTS)/5_5_eco_reroute.txt
define ECO_ROUTE_TRIES
rm -f $(ECO_REROUTE); touch $(ECO_REROUTE); \
	for try in $$(seq 1 $(ECO_ROUTE_MAX_TRIES)); do \
	  if $(ECO_SESSION) RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl ECO_REROUTE=$(ECO_REROUTE) \
	    RUN_LOG_NAME_STEM=5_5_eco_route run; then exit 0; fi; \
	  cp $(ECO_LOGS)/5_5_eco_route.log $(ECO_LOGS)/5_5_eco_route_try$$try.log; \
	  sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' \
	    $(ECO_LOGS)/5_5_eco_route.log > $(ECO_REROUTE).new; \
	  if [ ! -s $(ECO_REROUTE).new ]; then echo "eco: detailed route failed (try $$try)"; exit 1; fi; \
	  if grep -qxF -f $(ECO_REROUTE).new $(ECO_REROUTE); then \
	    echo "eco: pin without access point again: $$(cat $(ECO_REROUTE).new)"; exit 1; fi; \
	  cat $(ECO_REROUTE).new >> $(ECO_REROUTE); \
	  echo "eco: try $$try stopped on a pin without access point: $$(cat $(ECO_REROUTE).new)"; \
	done; \
	echo "eco: detailed route failed after $(ECO_ROUTE_MAX_TRIES) tries"; exit 1
endef

.PHONY: eco

eco: $(ECO_RESULTS)/6_final.gds

# Extract, repair and route globally, then route in detail
# Each step is a session of its own. The constraints are those of base, so
# they are copied for the final steps.
$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/5_route.odb $(STAMPS)/eco.sha
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS)
	$(ECO_SESSION) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_STEP=extract RUN_LOG_NAME_STEM=5_4_eco_extract run
	$(ECO_SESSION) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_STEP=repair RUN_LOG_NAME_STEM=5_4_eco run
	$(ECO_ROUTE_TRIES)
	mkdir -p $(ECO_REPORTS)
	grep -hE "^eco( before repair| after repair| after route)?:" $(ECO_LOGS)/5_4_eco.log $(ECO_LOGS)/5_5_eco_route.log \
	  | tee $(ECO_REPORTS)/eco_summary.txt
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	mv $(ECO_RESULTS)/5_4_eco.odb $@

# Final report with parasitics, netlist and GDS of the variant
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb $(STAMPS)/final.sha
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds
	ls -l $(ECO_FINAL)

$(filter-out %.gds,$(ECO_FINAL)): $(ECO_RESULTS)/6_final.gds
