# Clock tree cells for scripts/flow_picture.py

read_db $::env(CLOCK_CELLS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes [open $::env(CLOCK_CELLS_OUT) w]
set die [$block getDieArea]
puts $boxes "die 0 0 [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]"

# Sort every cell by its part of the core clock tree
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind sram
  } elseif {[regexp {^clk_(trunk|root|node[0-9])_} $name]} {
    set kind tree
  } elseif {[regexp {^clk_leaf_} $name]} {
    set kind leaf_buffer
  } elseif {[regexp {^clk_level_} $name]} {
    set kind level_buffer
  } elseif {[string match "ICG*" $master]} {
    set kind [expr {[string match "*_leaf*" $name] ? "leaf_gate" : "gate_copy"}]
  } elseif {[[$inst getMaster] isSequential]} {
    set kind register
  } else {
    continue
  }
  dict incr counts $kind

  # Draw tree cells at least 1.5 um wide, so that they show at 2 pixels a um
  set box [$inst getBBox]
  set grow [expr {$kind in {register sram} ? 0 : 750}]
  puts $boxes [format "%s %.3f %.3f %.3f %.3f" $kind [expr {double([$box xMin] - $grow) / $dbu}] \
    [expr {double([$box yMin] - $grow) / $dbu}] [expr {double([$box xMax] + $grow) / $dbu}] \
    [expr {double([$box yMax] + $grow) / $dbu}]]
}
close $boxes
dict for {kind count} $counts {
  puts "clock cells: $count $kind"
}
