# Routed-database ECO: detailed route

# Load the globally routed ECO database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Lay anew the nets of pins that an earlier try could not reach
# An earlier session of this step stopped with DRT-1231 on each pin listed in
# ECO_REROUTE (mk/eco.mk). The wire of each pin's net is destroyed, so that
# the router lays the net from its global-route guides, which the database
# keeps for every net.
if {[info exists ::env(ECO_REROUTE)] && [file exists $::env(ECO_REROUTE)]} {
  set channel [open $::env(ECO_REROUTE)]
  set pins [split [string trim [read $channel]] "\n"]
  close $channel
  foreach pin $pins {
    if {$pin eq ""} {
      continue
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: pin $pin to route again is not in the database"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getGuides]] == 0} {
      error "eco: pin $pin has no net with global-route guides"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: [$net getName] routed again, for pin $pin"
  }
}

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

# Show the router the full width of the wide clock wires (flow/wide_wires.tcl)
source [file join [file dirname $::env(RUN_SCRIPT)] wide_wires.tcl]

if {$unrouted > 0} {
  show_wide_wires $block $::env(RESULTS_DIR)/5_5_eco_wide_wires.def eco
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
