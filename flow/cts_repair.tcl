# Clock tree completion and timing repair

# Collect the register leaves of one clock tree
# Every buffer below the root net belongs to the tree. A leaf counts only when
# it drives registers, because the builder also strings delay buffers ahead of
# the clock gates, and a pin there would arrive early.
proc register_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[string match "BUF*" [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[$master isSequential] && ![string match "ICG*" [$master getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Return the centre of a pin or an instance
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Hang each SRAM clock pin on the nearest register leaf
set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
  lassign $entry pin root_name
  set root [$block findNet $root_name]
  lassign [centre [$pin getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [register_leaves $root] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [centre [[$driver getInst] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $root_name for [[$pin getInst] getName]"
  }
  $pin connect $best
  puts [format "%s clk on %s, %.1f um away" [[$pin getInst] getName] [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Read the constraints against the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

# Repair setup and hold
repair_timing_helper

# Legalise the repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report slack after repair
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts [format "%s %s after repair: worst slack %.1f ps, TNS %.1f ps" $corner $check $worst $total]
  }
}
