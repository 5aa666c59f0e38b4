# Functional ECO 1: symmetric LLR saturation

# Patched copy of the sources
# The RTL and testbench of the main tree stay release 1.1's. The change lives
# in the patches under eco/, which are applied in order to a copy of the
# sources, the model and the vectors. The ECO's sign-off configuration, its
# synthesis and its checks read the copy.
ECO1_TREE = build/eco1/tree
ECO1_PATCHES = eco/symmetric_saturation.patch eco/symmetric_saturation_cases.patch
ECO1_SOURCES = design.json $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/README.rst tests/cases/*/*)
INPUTS_eco1_tree = mk/eco1.mk $(ECO1_PATCHES) $(ECO1_SOURCES)

.PHONY: eco1-tree eco1-synth eco1 check-eco1-cases check-eco1-model

eco1-tree: $(ECO1_TREE)/applied.sha

$(ECO1_TREE)/applied.sha: $(STAMPS)/eco1_tree.sha
	rm -rf $(ECO1_TREE)
	mkdir -p $(ECO1_TREE)
	cp --parents $(ECO1_SOURCES) $(ECO1_TREE)/
	for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; patch -p1 --forward --no-backup-if-mismatch -d $(ECO1_TREE) < $$patch || exit 1; done
	cp $< $@

# Check the copy's vectors and model
check-eco1-cases: $(ECO1_TREE)/applied.sha
	cd $(ECO1_TREE) && $(PYTHON) model/gen_cases.py --check

check-eco1-model: $(ECO1_TREE)/applied.sha
	cd $(ECO1_TREE) && $(PYTHON) -m unittest discover -s model

# Synthesis of the patched RTL
# It is the ECO's reference netlist, against which the sign-off's equivalence
# check proves the edited layout, and runs the flow's own synthesis steps in a
# flow variant of its own.
ECO1_SYNTH_VARIANT = eco1_synth
ECO1_SYNTH_RESULTS = $(FLOW_WORK)/results/asap7/map_detector/$(ECO1_SYNTH_VARIANT)
ECO1_SYNTH_NETLIST = $(ECO1_SYNTH_RESULTS)/1_2_yosys.v

eco1-synth: $(ECO1_SYNTH_NETLIST)

$(ECO1_SYNTH_NETLIST): $(ECO1_TREE)/applied.sha $(STAMPS)/synth.sha
	$(ORFS) FLOW_VARIANT=$(ECO1_SYNTH_VARIANT) clean_synth
	$(ORFS) FLOW_VARIANT=$(ECO1_SYNTH_VARIANT) VERILOG_FILES="$(addprefix $(CURDIR)/$(ECO1_TREE)/,$(RTL_FILES))" \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" $@
	sed -i -E 's/^(\s*(input|output|inout|wire))\s+signed\b/\1/' $@

# Edit of release 1.1's final database
# The stage starts from the final database of the release, which the ECO
# stage of mk/eco.mk rebuilds, and is a flow variant of its own. The edit
# and the global route run in one session (flow/eco1.tcl), the detailed route
# in the next, with the release ECO's own script and its tries on a pin
# without access point (flow/eco_route.tcl, ECO_ROUTE_TRIES in mk/eco.mk).
# The route variables are given to this target alone (private), so that the
# release's ECO keeps its own when make builds it on the way.
ECO1_VARIANT = eco1
ECO1_RESULTS = $(FLOW_WORK)/results/asap7/map_detector/$(ECO1_VARIANT)
ECO1_REPORTS = $(FLOW_WORK)/reports/asap7/map_detector/$(ECO1_VARIANT)
ECO1_LOGS = $(FLOW_WORK)/logs/asap7/map_detector/$(ECO1_VARIANT)
ECO1_FINAL = $(addprefix $(ECO1_RESULTS)/6_final.,odb gds v spef sdc def)
INPUTS_eco1 = mk/eco1.mk flow/eco1.tcl flow/eco_route.tcl flow/wide_wires.tcl flow/wide_wire_rects.awk \
  flow/spef_keep.py

ECO1_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(ECO_THREADS) \
  FLOW_VARIANT=$(ECO1_VARIANT) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

eco1: $(ECO1_RESULTS)/6_final.gds

# Stop on a routed edit that misses
# The route session reports the extracted timing of the routed edit at both
# corners but stops only on routing violations. Any negative setup or hold
# slack, any slew or capacitance violation, or a missing report line stops
# the stage here.
ECO1_ROUTED_CHECK = awk '/^eco after route: (slow|fast) (setup|hold) worst slack/ { lines++; if ($$8 + 0 < 0) bad++ } \
  /^eco after route: [0-9]+ slew and [0-9]+ capacitance violations/ { lines++; if ($$4 + $$7 > 0) bad++ } \
  END { if (lines != 5 || bad) { printf "eco1: routed edit misses (%d of 5 report lines, %d misses)\n", lines, bad; exit 1 } \
  print "eco1: routed edit meets setup, hold, slew and capacitance at both corners" }'

$(ECO1_RESULTS)/6_1_fill.odb: private ECO_SESSION = $(ECO1_ORFS) ECO_SDC=$(ECO_RESULTS)/6_final.sdc
$(ECO1_RESULTS)/6_1_fill.odb: private ECO_LOGS = $(ECO1_LOGS)
$(ECO1_RESULTS)/6_1_fill.odb: private ECO_REROUTE = $(ECO1_RESULTS)/5_5_eco_reroute.txt
$(ECO1_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.gds $(STAMPS)/eco1.sha
	rm -rf $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS)
	mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS)
	$(ECO1_ORFS) ECO1_ODB=$(ECO_RESULTS)/6_final.odb ECO1_SDC=$(ECO_RESULTS)/6_final.sdc \
	  ECO1_SPEF=$(ECO_RESULTS)/6_final.spef RUN_SCRIPT=$(CURDIR)/flow/eco1.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$(ECO_ROUTE_TRIES)
	$(ECO1_ROUTED_CHECK) $(ECO1_LOGS)/5_5_eco_route.log
	grep -hE "^eco1? [a-z ]*:|^eco1?: " $(ECO1_LOGS)/5_4_eco.log \
	  $(ECO1_LOGS)/5_5_eco_route.log | grep -v " at .* from its flop" | tee $(ECO1_REPORTS)/eco1_summary.txt
	cp $(ECO_RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_route.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	mv $(ECO1_RESULTS)/5_4_eco.odb $@

# Final report with parasitics, netlist and GDS of the variant
$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_1_fill.odb $(STAMPS)/final.sha
	$(ECO1_ORFS) do-6_final.sdc do-6_report do-gds
	ls -l $(ECO1_FINAL)

$(filter-out %.gds,$(ECO1_FINAL)): $(ECO1_RESULTS)/6_final.gds
