# Routed-database ECO: detailed route

# Load the globally routed ECO database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Route the changed nets in detail
# Nets that keep their wires are read as routed and are not ripped up in the
# first iterations, so only the changed nets are routed. A database that the
# repair session kept whole has no net to route, and goes to fill.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [detailed_route_num_drvs]
  puts "eco: $violations routing violations"
  if {$violations > 0} {
    write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
    error "eco: detailed route left $violations violations"
  }
} else {
  puts "eco: no net to route, detailed route skipped"
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# Fill and connect the supplies
# A kept database still has its fillers, so they are taken out first.
remove_fillers
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_4_eco.odb

# Report timing on the new wires
# The database is written first, because extraction rewrites the wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_after.spef
}
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts [format "eco after route: %s %s worst slack %.1f ps, TNS %.1f ps" $corner $check $worst $total]
  }
}
puts [format "eco after route: %d slew and %d capacitance violations" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_check_types -max_slew -max_capacitance -violators
