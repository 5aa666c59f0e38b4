# Functional ECO 1: symmetric LLR saturation

# Load release 1.1's final database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO1_ODB)
read_sdc $::env(ECO1_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO1_SPEF)
}

proc report_eco1 {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts [format "eco1 %s: %s %s worst slack %.1f ps, TNS %.1f ps" $label $corner $check $worst $total]
    }
  }
  puts [format "eco1 %s: %d slew and %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_eco1 "before edit"

# Note each cell's place and master, and each net's pins
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set pins_before [$net getName] [lsort $pins]
}

# Take out the fillers and open an incremental global route
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Find the port register of each LLR bit
# Every decoder has twelve, llr_out[0] to llr_out[5] for I and llr_out[6] to
# llr_out[11] for Q. The edit assumes that each flop's D pin carries the
# port's value, that is, its QN reaches its fec_llr port through exactly one
# inverter and any number of buffers, so this is checked first.
proc port_inversions {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [list [$bterm getName] 0]
  }
  if {$depth == 8} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      continue
    }
    set inverted [string match INV* $master]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach item [port_inversions [$output getNet] [expr {$depth + 1}]] {
        lappend found [list [lindex $item 0] [expr {[lindex $item 1] + $inverted}]]
      }
    }
  }
  return $found
}

set decoders {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*u_decoder)/llr_out\\\[0\\\]\$_SDFF_PP0_$} [$inst getName] -> decoder]} {
    lappend decoders $decoder
  }
}
set decoders [lsort $decoders]
if {[llength $decoders] != 32} {
  error "eco1: [llength $decoders] decoders found, 32 expected"
}

# Fold a detect of 100000 into bit 0 of each LLR
# The clamp of release 1.1 gives 100000 (-32) for every value at or below
# -32, and no other value has bit 5 set with bits 1 to 4 clear and bit 0
# clear. So bit 0 is set exactly there, which gives 100001 (-31). A disabled
# lane, reset and every other value leave D unchanged, since they give 0 or a
# value that the detect rejects.
set nor_master [[ord::get_db] findMaster NOR2x1_ASAP7_75t_L]
set ao_master [[ord::get_db] findMaster AO31x2_ASAP7_75t_L]
set added {}
set load_flop [dict create]
foreach decoder $decoders {
  foreach dimension {0 1} {
    set d {}
    for {set k 0} {$k < 6} {incr k} {
      set bit [expr {6 * $dimension + $k}]
      set name "$decoder/llr_out\\\[$bit\\\]\$_SDFF_PP0_"
      set flop [$block findInst $name]
      if {$flop eq "NULL" || ![string match SDFH* [[$flop getMaster] getName]]} {
        error "eco1: no scan flop $name"
      }
      set ports [port_inversions [[$flop findITerm QN] getNet] 0]
      if {[llength $ports] != 1 || [lindex $ports 0 1] != 1
          || ![string match {fec_llr_[iq]\[*\]} [lindex $ports 0 0]]} {
        error "eco1: $name does not reach one fec_llr port through one inverter: $ports"
      }
      lappend d [[$flop findITerm D] getNet]
      if {$k == 0} {
        set flop0 $flop
      }
    }
    # Name the nets apart from their cells, since a Verilog netlist has one
    # name space for both
    set prefix "$decoder/eco1_symmetric_d$dimension"
    set low [odb::dbInst_create $block $nor_master ${prefix}_low]
    set high [odb::dbInst_create $block $nor_master ${prefix}_high]
    set merge [odb::dbInst_create $block $ao_master ${prefix}_bit0]
    set low_net [odb::dbNet_create $block ${prefix}_low_net]
    set high_net [odb::dbNet_create $block ${prefix}_high_net]
    set bit0_net [odb::dbNet_create $block ${prefix}_bit0_net]

    # Connect: low = ~(d1 | d2), high = ~(d3 | d4), D0 = d0 | (d5 & low & high)
    [$low findITerm A] connect [lindex $d 1]
    [$low findITerm B] connect [lindex $d 2]
    [$low findITerm Y] connect $low_net
    [$high findITerm A] connect [lindex $d 3]
    [$high findITerm B] connect [lindex $d 4]
    [$high findITerm Y] connect $high_net
    [$merge findITerm A1] connect [lindex $d 5]
    [$merge findITerm A2] connect $low_net
    [$merge findITerm A3] connect $high_net
    [$merge findITerm B] connect [lindex $d 0]
    [$merge findITerm Y] connect $bit0_net
    [$flop0 findITerm D] disconnect
    [$flop0 findITerm D] connect $bit0_net

    # Start the new cells on the flop of bit 0, their load
    foreach inst [list $low $high $merge] {
      $inst setLocation {*}[$flop0 getLocation]
      $inst setPlacementStatus PLACED
      lappend added $inst
      dict set load_flop [$inst getName] $flop0
    }
  }
}
global_connect
puts "eco1: [llength $added] cells added in [llength $decoders] decoders"

# Time the edit with the start's wires on every net that kept its pins
# The new and changed nets have no parasitics until they are routed.
proc changed_nets {block pins_before} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins]} {
      lappend names $name
    }
  }
  return $names
}
set changed [changed_nets $block $pins_before]
set kept_spef $::env(RESULTS_DIR)/5_4_eco_kept.spef
set channel [open $kept_spef.nets w]
puts $channel [join $changed "\n"]
close $channel
puts [exec python3 [file join [file dirname $::env(RUN_SCRIPT)] spef_keep.py] \
  $::env(ECO1_SPEF) $kept_spef.nets $kept_spef]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $kept_spef
}
file delete $kept_spef $kept_spef.nets
puts "eco1: [llength $changed] nets changed by the edit"
report_eco1 "after edit"

# Stop on anything that the edit breaks
# The changed paths had at least 184 ps of setup slack at SS in release 1.1,
# so the plan expects no repair. A miss is reported with its worst paths and
# stops the stage, since a repair on this database must be planned for the
# path it finds.
set misses {}
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  if {[sta::worst_slack_scene $scene max] < 0} {
    lappend misses "$corner setup"
  }
  if {[sta::worst_slack_scene $scene min] < 0} {
    lappend misses "$corner hold"
  }
}
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  lappend misses "slew or capacitance"
}
set new_pins {}
foreach inst $added {
  lappend new_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
}
report_checks -through [concat {*}$new_pins] -path_delay max -group_path_count 3 -format end
report_checks -through [concat {*}$new_pins] -path_delay min -group_path_count 3 -format end
if {[llength $misses] > 0} {
  report_checks -path_delay max -group_path_count 5
  report_checks -path_delay min -group_path_count 5
  error "eco1: the edit breaks [join $misses {, }]"
}

# Place the new cells on free sites near their loads
# Every cell of the start is locked, so that none moves and its wires stay
# valid.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
  lassign [$inst getLocation] x y
  lassign [[dict get $load_flop [$inst getName]] getLocation] fx fy
  set displacement [expr {(abs($x - $fx) + abs($y - $fy)) / double([$block getDbUnitsPerMicron])}]
  puts [format "eco1: %s at %.3f %.3f um, %.2f um from its flop's origin" [$inst getName] \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}] $displacement]
}

# Destroy the wires of every net whose pins changed
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Route the changed nets globally
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
    incr unrouted
  }
}
puts "eco1: $unrouted nets to route in detail"

# Keep the global routes for the detailed route (flow/eco_route.tcl)
write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
