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

# Show the router the full width of the wide clock wires
# The detailed router takes a wire that it reads from the database, rather
# than routes itself, at its layer's default width even where the net's
# non-default rule makes it wider. In run route-3 it routed an ECO net at
# 0.032 um beside two 0.16 um M6 clock wires, where the layer's width table
# asks 0.072 um, and reported no violation; check_drc on that database found
# none of the four markers there either, and found all four once each wide
# segment was added to its net as a rectangle of the full width, as a DEF can
# give it. So the wires of the nets with a non-default rule are written out,
# given those rectangles (flow/wide_wire_rects.awk) and read back.
proc show_wide_wires {block} {
  set tech [ord::get_db_tech]
  set widths [dict create]
  foreach rule [$block getNonDefaultRules] {
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL" || [$layer_rule getWidth] <= [$layer getWidth]} {
        continue
      }
      set name [$layer getName]
      if {[dict exists $widths $name] && [dict get $widths $name] != [$layer_rule getWidth]} {
        error "eco: two non-default rules with different widths on $name"
      }
      dict set widths $name [$layer_rule getWidth]
    }
  }
  if {[dict size $widths] == 0} {
    puts "eco: no wide non-default rule, wires read as they are"
    return
  }
  set def $::env(RESULTS_DIR)/5_5_eco_wide_wires.def
  write_def $def.all
  set awk [file join [file dirname $::env(RUN_SCRIPT)] wide_wire_rects.awk]
  set failed [catch {exec awk -v "widths=[lmap {name width} $widths {string cat $name = $width}]" \
    -f $awk $def.all > $def 2> $def.log} message]
  set channel [open $def.log]
  puts [string trim [read $channel]]
  close $channel
  if {$failed} {
    error "eco: wide_wire_rects.awk failed: $message"
  }
  file delete $def.all $def.log
  set names {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      lappend names [$net getName]
      odb::dbWire_destroy [$net getWire]
    }
  }
  read_def -floorplan_initialize $def
  foreach name $names {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "eco: the wire of $name was not read back"
    }
  }
  puts "eco: [llength $names] wires with a non-default rule read back with their full width"
}

if {$unrouted > 0} {
  show_wide_wires $block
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
