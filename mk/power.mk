# Power ratio checks

# Idle and half-rate standard-cell power against full load, from the final
# netlist and its SPEF. No placed netlist is written for this check, because
# the placed design has no SPEF to go with it. POWER_ODB names a placed or
# clock-tree database to run on instead, with wires estimated from placement,
# and the results are then marked as estimates.
POWER_CHECKS = $(CHECKS)/power
POWER_SPEF ?= $(FINAL_SPEF)
POWER_ODB ?=
# Each sta session takes about 3 GB.
POWER_SESSIONS ?= 3
ifeq ($(POWER_ODB),)
POWER_INPUTS = --netlist $(CHECK_NETLIST) --spef $(POWER_SPEF)
else
POWER_INPUTS = --odb $(POWER_ODB) --estimate
endif
.PHONY: check-power check-power-selftest

# Simulate the workload, idle and half-rate runs on the netlist and report power
check-power:
	mkdir -p $(POWER_CHECKS)
	$(PYTHON) scripts/power_ratio.py $(POWER_INPUTS) --sessions $(POWER_SESSIONS) 2>&1 | tee $(POWER_CHECKS)/power.log

# Show that the check fails on swapped idle activity and on a missing SPEF
check-power-selftest:
	mkdir -p $(POWER_CHECKS)
	$(PYTHON) scripts/power_ratio.py --selftest $(POWER_INPUTS) --sessions $(POWER_SESSIONS) 2>&1 | tee $(POWER_CHECKS)/power_selftest.log

# Write the power page from the last check's results
# Name the run whose database was measured, as in make power-doc POWER_RUN=route-1.
POWER_RESULTS ?= $(POWER_CHECKS)/$(basename $(notdir $(CHECK_NETLIST)))/power.json
POWER_RUN ?=
.PHONY: power-doc
power-doc:
	@if [ -z "$(POWER_RUN)" ]; then echo "power doc: name the measured run with POWER_RUN"; exit 1; fi
	$(PYTHON) scripts/power_doc.py $(POWER_RESULTS) doc/power.rst --run $(POWER_RUN)

# Break the clock power down by tree level, from the last power check's activity
CLOCK_LEVELS = $(CHECKS)/clock_levels
.PHONY: clock-power-levels
clock-power-levels:
	mkdir -p $(CLOCK_LEVELS)
	$(PYTHON) scripts/clock_power_levels.py --netlist $(CHECK_NETLIST) --spef $(POWER_SPEF) \
	  --activity $(dir $(POWER_RESULTS)) --reference $(POWER_RESULTS) --work $(CLOCK_LEVELS) \
	  2>&1 | tee $(CLOCK_LEVELS)/clock_levels.log
