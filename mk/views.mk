# map_detector hand-off views

# inputs
# Give a database from before routing, with an empty VIEWS_SPEF, to try the
# views out. Its parasitics are then estimated from placement, which every
# session log states.
VIEWS = build/views
VIEWS_WORK = $(VIEWS)/work
VIEWS_LOGS = $(VIEWS)/logs
VIEWS_ODB ?= $(FINAL_ODB)
VIEWS_SPEF ?= $(FINAL_SPEF)
VIEWS_GDS ?= $(SIGNED_RESULTS)/6_final.gds
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/asap7
VIEWS_THREADS ?= 4
VIEWS_FILES = $(addprefix $(VIEWS)/map_detector,.gds .lef _ss.lib _ff.lib .v .spef _func.sdc _shift.sdc)

VIEWS_OPENROAD = VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_WORK=$(VIEWS_WORK) \
  VIEWS_PLATFORM=$(VIEWS_PLATFORM) VIEWS_THREADS=$(VIEWS_THREADS) openroad -no_init -no_splash -exit

.PHONY: views views-gds views-lef views-lib-ss views-lib-ff views-netlist views-spef views-sdc FORCE

# Build the views one at a time, since each session runs on VIEWS_THREADS
views:
	for view in gds lef lib-ss lib-ff netlist spef sdc; do $(MAKE) -j1 --no-print-directory views-$$view || exit 1; done
	( echo "database $(abspath $(VIEWS_ODB))"; echo "parasitics $(abspath $(VIEWS_SPEF))"; \
	  cd $(VIEWS) && sha256sum $(notdir $(VIEWS_FILES)) ) > $(VIEWS)/manifest.txt
	cat $(VIEWS)/manifest.txt

views-gds: $(VIEWS)/map_detector.gds
views-lef: $(VIEWS)/map_detector.lef
views-lib-ss: $(VIEWS)/map_detector_ss.lib
views-lib-ff: $(VIEWS)/map_detector_ff.lib
views-netlist: $(VIEWS)/map_detector.v
views-spef: $(VIEWS)/map_detector.spef
views-sdc: $(VIEWS)/map_detector_func.sdc $(VIEWS)/map_detector_shift.sdc

# Rebuild every view when other inputs are named or an input changes
# Dates alone would keep views from a development database once the final
# one is named, since that can be the older file. The views never name the
# flow's results as prerequisites: with a stale stage stamp, make would run
# the flow again from that stage before writing a single view.
$(VIEWS_WORK)/inputs.txt: FORCE
	@mkdir -p $(VIEWS_WORK)
	@for input in $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_GDS); do \
	  test -s $$input || { echo "views: input $$input is missing"; exit 1; }; done
	@stat -L -c "%n %s %Y" $(abspath $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_GDS)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: inputs changed"; fi

# Copy the layout and the parasitics
$(VIEWS)/map_detector.gds: $(VIEWS_WORK)/inputs.txt
	cp $(VIEWS_GDS) $@.new
	mv $@.new $@

$(VIEWS)/map_detector.spef: $(VIEWS_WORK)/inputs.txt
	@if [ -z "$(VIEWS_SPEF)" ]; then echo "views: VIEWS_SPEF is empty, so there is no extracted SPEF to hand off"; exit 1; fi
	cp $(VIEWS_SPEF) $@.new
	mv $@.new $@

# Abstract and netlist
$(VIEWS)/map_detector.lef: flow/views.tcl $(VIEWS_WORK)/inputs.txt
	mkdir -p $(VIEWS_LOGS)
	VIEWS_VIEW=lef VIEWS_OUTPUT=$@.new $(VIEWS_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_LOGS)/lef.log
	mv $@.new $@

$(VIEWS)/map_detector.v: flow/views.tcl $(VIEWS_WORK)/inputs.txt
	mkdir -p $(VIEWS_LOGS)
	VIEWS_VIEW=netlist VIEWS_OUTPUT=$@.new $(VIEWS_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_LOGS)/netlist.log
	mv $@.new $@

# Liberty of each corner, as the flow reads it
VIEWS_FLOW_LIBS_ss = SLOW_LIB_FILES
VIEWS_FLOW_LIBS_ff = FAST_LIB_FILES
$(VIEWS_WORK)/ss.libs $(VIEWS_WORK)/ff.libs: $(VIEWS_WORK)/%.libs: flow/config.mk
	mkdir -p $(VIEWS_WORK)
	$(ORFS) print-$(VIEWS_FLOW_LIBS_$*) | sed -n 's/^$(VIEWS_FLOW_LIBS_$*): *//p' | tr -s ' ' '\n' > $@.new
	ls -l $$(cat $@.new) > /dev/null
	grep -q fakeram7_256x256 $@.new
	mv $@.new $@

# Constraints for the timing models
# write_timing_model counts a port's driving cell into every arc, the clock's
# too, so the models are written without set_driving_cell. With a SPEF read,
# set_load went into the model as well, as 10 fF more on every input pin and 13
# to 21 ps more clock-to-output at FF, so it is left out too.
$(VIEWS_WORK)/model_func.sdc: constraints/func.sdc mk/views.mk
	mkdir -p $(VIEWS_WORK)
	sed -E '/^\s*(set_driving_cell|set_load)\b/d' $< > $@.new
	if grep -nE 'set_driving_cell|set_load' $@.new; then echo "views: port drivers or loads left in $@.new"; exit 1; fi
	mv $@.new $@

# Timing model of each corner, each in a session of its own
$(VIEWS)/map_detector_%.lib: $(VIEWS_WORK)/%.libs $(VIEWS_WORK)/model_func.sdc \
    flow/views.tcl $(VIEWS_WORK)/inputs.txt
	mkdir -p $(VIEWS_LOGS)
	VIEWS_VIEW=lib VIEWS_CORNERS=$* VIEWS_SDC=$(VIEWS_WORK)/model_func.sdc VIEWS_OUTPUT=$@.new \
	  $(VIEWS_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_LOGS)/lib_$*.log
	mv $@.new $@

# Constraints of each mode, with both corners loaded as in the flow
$(VIEWS)/map_detector_%.sdc: constraints/%.sdc $(VIEWS_WORK)/ss.libs $(VIEWS_WORK)/ff.libs \
    flow/views.tcl $(VIEWS_WORK)/inputs.txt
	mkdir -p $(VIEWS_LOGS)
	VIEWS_VIEW=sdc VIEWS_CORNERS="ss ff" VIEWS_SDC=$< VIEWS_OUTPUT=$@.new \
	  $(VIEWS_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_LOGS)/sdc_$*.log
	mv $@.new $@

# view checks
# They read the views as they stand in $(VIEWS) and never build them, so a
# missing view fails its check. Name other files to check with VIEWS_CHECK_*.
VIEWS_CHECK_DIR = $(VIEWS)/check
VIEWS_PORTS = $(VIEWS_CHECK_DIR)/ports.txt
VIEWS_CHECK_LEF ?= $(VIEWS)/map_detector.lef
VIEWS_CHECK_LIB_ss ?= $(VIEWS)/map_detector_ss.lib
VIEWS_CHECK_LIB_ff ?= $(VIEWS)/map_detector_ff.lib
VIEWS_CHECK_LIBS ?= $(VIEWS_CHECK_LIB_ss) $(VIEWS_CHECK_LIB_ff)
VIEWS_CHECK_NETLIST ?= $(VIEWS)/map_detector.v
VIEWS_CHECK_SDC ?= $(VIEWS)/map_detector_func.sdc $(VIEWS)/map_detector_shift.sdc
VIEWS_CHECK_SPEF ?= $(VIEWS)/map_detector.spef
VIEWS_CHECK_GDS ?= $(VIEWS)/map_detector.gds
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_CHECKS = lef lib arcs netlist sdc spef gds
VIEWS_STA = VIEWS_PORTS=$(VIEWS_PORTS) VIEWS_CELL_LIBS=$(VIEWS_WORK)/ss.libs VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) \
  VIEWS_CHECK_LIBS="$(VIEWS_CHECK_LIBS)" VIEWS_CHECK_NETLIST=$(VIEWS_CHECK_NETLIST) \
  VIEWS_CHECK_SDC="$(VIEWS_CHECK_SDC)" VIEWS_CHECK_SPEF=$(VIEWS_CHECK_SPEF) sta -no_init -no_splash -exit
.PHONY: views-check views-check-selftest $(addprefix views-check-,$(VIEWS_CHECKS))

views-check:
	status=0; for part in $(VIEWS_CHECKS); do $(MAKE) --no-print-directory views-check-$$part || status=1; done; \
	  exit $$status

# Take the block's ports, pin shapes and wire layers from the database
$(VIEWS_PORTS): flow/views/ports.tcl $(VIEWS_WORK)/inputs.txt
	mkdir -p $(VIEWS_CHECK_DIR)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_PORTS=$@.new openroad -no_init -no_splash -exit flow/views/ports.tcl
	mv $@.new $@

views-check-lef: $(VIEWS_PORTS)
	VIEWS_PORTS=$(VIEWS_PORTS) VIEWS_TECH_LEF=$(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  VIEWS_CHECK_LEF=$(VIEWS_CHECK_LEF) openroad -no_init -no_splash -exit flow/views/check_lef.tcl

views-check-lib views-check-netlist views-check-sdc views-check-spef: views-check-%: $(VIEWS_PORTS) $(VIEWS_WORK)/ss.libs
	VIEWS_CHECK_PART=$* $(VIEWS_STA) flow/views/check.tcl

views-check-gds: $(VIEWS_PORTS)
	$(VIEWS_PYTHON) flow/views/check_gds.py $(VIEWS_CHECK_GDS) $(VIEWS_PORTS)

# Port arcs of the block at each corner, one session each
# The models match the block's nominal arcs to 0.01 ps when both are timed
# alike, so 1 ps leaves room for rounding only.
VIEWS_ARCS_TOLERANCE = 1
$(VIEWS_CHECK_DIR)/arcs_ss.txt $(VIEWS_CHECK_DIR)/arcs_ff.txt: $(VIEWS_CHECK_DIR)/arcs_%.txt: \
    $(VIEWS_WORK)/%.libs flow/views/arcs.tcl flow/views/block_arcs.tcl $(VIEWS_WORK)/inputs.txt
	@if [ -z "$(VIEWS_SPEF)" ]; then echo "views check: VIEWS_SPEF is empty, so the block has no extracted arcs"; exit 1; fi
	mkdir -p $(VIEWS_CHECK_DIR)
	VIEWS_CORNER=$* VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_CELL_LIBS=$(VIEWS_WORK)/$*.libs \
	  VIEWS_PLATFORM=$(VIEWS_PLATFORM) VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_ARCS=$@.new \
	  openroad -no_init -no_splash -exit flow/views/block_arcs.tcl 2>&1 | tee $(VIEWS_CHECK_DIR)/arcs_$*.log
	mv $@.new $@

# Compare the sample arcs of each model with the block's
views-check-arcs: $(VIEWS_PORTS) $(VIEWS_CHECK_DIR)/arcs_ss.txt $(VIEWS_CHECK_DIR)/arcs_ff.txt
	status=0; for corner in ss ff; do \
	  model=$$(if [ $$corner = ss ]; then echo $(VIEWS_CHECK_LIB_ss); else echo $(VIEWS_CHECK_LIB_ff); fi); \
	  VIEWS_CORNER=$$corner VIEWS_CHECK_MODEL=$$model VIEWS_ARCS=$(VIEWS_CHECK_DIR)/arcs_$$corner.txt \
	    VIEWS_ARCS_TOLERANCE=$(VIEWS_ARCS_TOLERANCE) VIEWS_PORTS=$(VIEWS_PORTS) VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) \
	    sta -no_init -no_splash -exit flow/views/check_arcs.tcl || status=1; \
	done; exit $$status

# Show that each check fails on a bad view
# Half a file stands for a view cut short, a pin moved north by 10 um for a
# wrong abstract, and a setup arc 5 ps late for a wrong model.
VIEWS_SELFTEST = $(VIEWS_CHECK_DIR)/selftest
views-check-selftest: $(VIEWS_PORTS) $(VIEWS_CHECK_DIR)/arcs_ss.txt
	rm -rf $(VIEWS_SELFTEST)
	mkdir -p $(VIEWS_SELFTEST)
	status=0; \
	for entry in lef:LEF:$(VIEWS_CHECK_LEF) lib:LIBS:$(VIEWS_CHECK_LIB_ss) netlist:NETLIST:$(VIEWS_CHECK_NETLIST); do \
	  IFS=: read part variable view <<< "$$entry"; \
	  cut=$(VIEWS_SELFTEST)/$$(basename $$view); \
	  test -s $$view || { echo "views check selftest: $$view is missing"; status=1; continue; }; \
	  head -c $$(( $$(stat -c %s $$view) / 2 )) $$view > $$cut; \
	  echo "views check selftest: $$part check on $$cut, half of $$view"; \
	  if $(MAKE) --no-print-directory views-check-$$part VIEWS_CHECK_$$variable=$$cut > $$cut.log 2>&1; then \
	    echo "views check selftest: the $$part check passed a truncated file"; status=1; \
	  elif ! grep -E "^FAIL $$part: .*(does not|no macro)" $$cut.log; then \
	    echo "views check selftest: the $$part check failed without naming the truncation, see $$cut.log"; status=1; \
	  fi; \
	done; \
	moved=$(VIEWS_SELFTEST)/moved_pin.lef; \
	echo "views check selftest: lef check on $$moved, cr_i[0] moved"; \
	$(VIEWS_PYTHON) flow/views/bad_view.py moved-pin $(VIEWS_CHECK_LEF) $$moved 'cr_i[0]' 10 || status=1; \
	if $(MAKE) --no-print-directory views-check-lef VIEWS_CHECK_LEF=$$moved > $$moved.log 2>&1; then \
	  echo "views check selftest: the lef check passed a moved pin"; status=1; \
	elif ! grep -F "FAIL lef: pin cr_i[0] has a shape on M4 at" $$moved.log; then \
	  echo "views check selftest: the lef check failed without naming the moved pin, see $$moved.log"; status=1; \
	fi; \
	wrong=$(VIEWS_SELFTEST)/wrong_arc_ss.lib; \
	echo "views check selftest: arcs check on $$wrong, cr_i[0] setup 5 ps late"; \
	$(VIEWS_PYTHON) flow/views/bad_view.py wrong-arc $(VIEWS_CHECK_LIB_ss) $$wrong 'cr_i[0]' setup_rising 5 || status=1; \
	if VIEWS_CORNER=ss VIEWS_CHECK_MODEL=$$wrong VIEWS_ARCS=$(VIEWS_CHECK_DIR)/arcs_ss.txt \
	    VIEWS_ARCS_TOLERANCE=$(VIEWS_ARCS_TOLERANCE) VIEWS_PORTS=$(VIEWS_PORTS) VIEWS_CHECK_DIR=$(VIEWS_SELFTEST) \
	    sta -no_init -no_splash -exit flow/views/check_arcs.tcl > $$wrong.log 2>&1; then \
	  echo "views check selftest: the arcs check passed a wrong arc"; status=1; \
	elif ! grep -E "^FAIL arcs: cr_i\[0\] +clk +setup +rise" $$wrong.log; then \
	  echo "views check selftest: the arcs check failed without naming the wrong arc, see $$wrong.log"; status=1; \
	fi; \
	exit $$status
	@echo "views check selftest: every bad view failed its check"

# Integration pages
# Name the run whose database is read, as in make pins-doc VIEWS_RUN=route-1.
VIEWS_RUN ?=
.PHONY: pins-doc port-timing
pins-doc: $(VIEWS_PORTS)
	@if [ -z "$(VIEWS_RUN)" ]; then echo "pin table: name the run with VIEWS_RUN"; exit 1; fi
	$(VIEWS_PYTHON) scripts/pin_table.py $(VIEWS_PORTS) doc/pins.rst --run $(VIEWS_RUN)

# Time each corner in a session of its own, as sign-off does
port-timing: $(VIEWS_WORK)/inputs.txt $(VIEWS_WORK)/ss.libs $(VIEWS_WORK)/ff.libs
	@if [ -z "$(VIEWS_RUN)" ]; then echo "port timing: name the run with VIEWS_RUN"; exit 1; fi
	$(VIEWS_PYTHON) scripts/port_timing.py --odb $(VIEWS_ODB) --spef $(VIEWS_SPEF) --libs $(VIEWS_WORK) \
	  --platform $(VIEWS_PLATFORM) --threads $(VIEWS_THREADS) --run $(VIEWS_RUN) --work $(VIEWS_CHECK_DIR)/port_timing \
	  --output doc/port_timing.rst
