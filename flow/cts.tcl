# Clock tree setup

# Give the scan port buffers names that a SPEF reader maps back
source [file join [file dirname $::env(PRE_CTS_TCL)] rename_bracketed.tcl]
rename_bracketed [ord::get_db_block]

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

source [file join [file dirname $::env(PRE_CTS_TCL)] icg_clone.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The core clock gets a tree of its own here, and the builder is left with
# pclk. The builder's leaves stood up to 110 um from their gates, and its
# levels took 30 to 80 ps each (run cts-4). This tree has the same depth to
# every sink: a trunk from the port to the core centre, an H-tree of four
# levels over equal regions, and leaves of at most six sinks.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc group_centre {items} {
  set sx 0
  set sy 0
  foreach item $items {
    incr sx [lindex $item 1]
    incr sy [lindex $item 2]
  }
  return [list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]]
}

# Place a clock buffer that drives the given pins, and return its input pin
proc clock_buffer {master_name x y loads prefix} {
  set block [ord::get_db_block]
  set name "${prefix}_$::clock_buffer_count"
  incr ::clock_buffer_count
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach load $loads {
    set iterm [lindex $load 0]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  return [list [$inst findITerm A] $x $y]
}

# Move a point that falls on an SRAM to the nearest side of it
proc clear_of_macros {x y} {
  foreach box $::clock_macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list \
        [list [expr {$x - $x0}] [expr {$x0 - 1500}] $y] \
        [list [expr {$x1 - $x}] [expr {$x1 + 1500}] $y] \
        [list [expr {$y - $y0}] $x [expr {$y0 - 1500}]] \
        [list [expr {$y1 - $y}] $x [expr {$y1 + 1500}]]]
      return [lrange [lindex [lsort -integer -index 0 $moves] 0] 1 2]
    }
  }
  return [list $x $y]
}

# Split pins in two at the median of the longer side
proc halve {items} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Put a copy of a gate at a leaf, and return its clock pin
proc leaf_gate {gate x y loads} {
  set block [ord::get_db_block]
  lassign [dict get $::leaf_gate_pins $gate] enable test
  dict incr ::leaf_gate_copies $gate
  set name "${gate}_leaf[dict get $::leaf_gate_copies $gate]"
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm ENA] connect $enable
  [$inst findITerm SE] connect $test
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm GCLK] connect $net
  foreach load $loads {
    set iterm [lindex $load 0]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  return [list [$inst findITerm CLK] $x $y]
}

# Pick a leaf's master by its load
# A leaf with an ICGx8DC copy keeps BUFx16f. A leaf of ICGx5 copies and level
# buffers carries a third of that pin load or less, and BUFx12f reaches its
# sinks sooner there, with a quarter less power.
proc leaf_master {group} {
  foreach item $group {
    if {[[[[lindex $item 0] getInst] getMaster] getName] eq "ICGx8DC_ASAP7_75t_SL"} {
      return BUFx16f_ASAP7_75t_SL
    }
  }
  return BUFx12f_ASAP7_75t_SL
}

# Build the H-tree below one region and return the input pins of its drivers
# Each node sits at its region's centre and drives the four quarters through
# two buffers, one for each half, which took 15 ps off the upper levels. The
# last level's node drives the leaves of its whole region: leaf gates of one
# gate each, and leaf buffers for the rest. Over a quarter of that region a
# leaf gate averaged 2.2 level buffers and a leaf buffer 2.1 sinks (run
# cts-5).
proc region_tree {items x0 y0 x1 y1 depth} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [clear_of_macros [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] x y
  set children {}
  if {$depth == [llength $::clock_level_masters] - 1} {
    set classes [dict create]
    foreach item $items {
      dict lappend classes [lindex $item 3] $item
    }
    dict for {gate members} $classes {
      foreach group [icg_split $members 6 1000 $dbu] {
        lassign [clear_of_macros {*}[group_centre $group]] gx gy
        if {$gate eq ""} {
          lappend children [clock_buffer [leaf_master $group] $gx $gy $group clk_leaf]
        } else {
          lappend children [leaf_gate $gate $gx $gy $group]
        }
      }
    }
  } else {
    set xm [expr {($x0 + $x1) / 2}]
    set ym [expr {($y0 + $y1) / 2}]
    foreach box [list [list $x0 $y0 $xm $ym] [list $xm $y0 $x1 $ym] [list $x0 $ym $xm $y1] [list $xm $ym $x1 $y1]] {
      lassign $box bx0 by0 bx1 by1
      set inside {}
      foreach item $items {
        lassign $item iterm ix iy
        if {$ix >= $bx0 && $ix < $bx1 && $iy >= $by0 && $iy < $by1} {
          lappend inside $item
        }
      }
      if {[llength $inside] > 0} {
        lappend children {*}[region_tree $inside $bx0 $by0 $bx1 $by1 [expr {$depth + 1}]]
      }
    }
  }
  set master [lindex $::clock_level_masters $depth]
  set prefix [expr {$depth == 0 ? "clk_root" : "clk_node$depth"}]
  if {[llength $children] < 3} {
    return [list [clock_buffer $master $x $y $children $prefix]]
  }
  set drivers {}
  foreach half [halve $children] {
    lappend drivers [clock_buffer $master $x $y $half $prefix]
  }
  return $drivers
}

# Follow a net through at most four buffers or inverters to a port
proc reaches_port {net from depth} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $from || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin [$inst getITerms] {
      set next [$pin getNet]
      if {$next ne "NULL" && $next ne $net && [$next getSigType] eq "SIGNAL"
          && [reaches_port $next $inst [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Tell a port register by its data input or output
proc port_register {inst} {
  foreach pin {D QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [reaches_port [$iterm getNet] $inst 4]} {
      return 1
    }
  }
  return 0
}

set ::clock_buffer_count 0
set ::clock_macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::clock_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core [$block getCoreArea]
set clock_net [$block findNet clk]

# Sort the core clock's gates by what they gate
# A gate whose registers are mostly port registers keeps its copies below the
# leaves, so the input and output port registers stay at the depth and cells
# of release 1.0. Every other gate takes its enable from a register one stage
# ahead, and it moves up to the leaves: its registers hang on level buffers,
# and each leaf over those buffers is a copy of the gate. A closed gate then
# stops its whole subtree, where a copy below a leaf buffer had its clock pin
# toggled in every cycle.
set port_gates {}
set leaf_gates {}
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne $clock_net} {
    continue
  }
  set registers 0
  set ports 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr registers
      incr ports [port_register [$iterm getInst]]
    }
  }
  if {2 * $ports > $registers} {
    lappend port_gates $inst
  } else {
    lappend leaf_gates $inst
  }
}
puts "cts: [llength $port_gates] gates of port registers and [llength $leaf_gates] gates for the leaves"

# Hang each leaf gate's registers on level buffers
# The buffers take the free registers' rule below, at most 16 within 25 um
# on BUFx4f, and keep the gate's enable and test enable for its leaf copies.
set ::leaf_gate_pins [dict create]
set ::leaf_gate_copies [dict create]
set gated_sinks {}
foreach gate $leaf_gates {
  set name [$gate getName]
  set gated_net [[$gate findITerm GCLK] getNet]
  set registers {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend registers [list $iterm {*}[pin_centre $iterm]]
    }
  }
  dict set ::leaf_gate_pins $name [list [[$gate findITerm ENA] getNet] [[$gate findITerm SE] getNet]]
  foreach cluster [icg_split $registers 16 25 $dbu] {
    lassign [group_centre $cluster] x y
    lappend gated_sinks [concat [clock_buffer BUFx4f_ASAP7_75t_SL $x $y $cluster clk_level] [list $name]]
  }
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $gated_net
}
puts "cts: [llength $gated_sinks] level buffers below the leaf gates"

# Clone the port registers' gates by location: at most 32 registers within 40 um each
icg_clone_all $port_gates 32 40

# Size the gate copies by their register count
# With ICGx2 and ICGx4 (LVT) a copy took 20 to 60 ps for 1 to 31 registers,
# and ICGx4 broke the 60 ps clock transition at TT (run route-1). ICGx8DC
# (SLVT) takes under 30 ps for 30 registers, but the clock pin of a DC gate
# loads 6.3 fF against 2.3 fF for ICGx5, and the gate clock pins toggle in
# every cycle, open or not, which kept half-rate power at 58.4% of full load
# in run eco-1. A copy of at most 20 registers therefore takes ICGx5 (SLVT).
# It takes 31.3 ps for 20 registers at SS against 23.5 ps for ICGx8DC with
# 32, and its lighter pin takes up to 9 ps off the leaf (cells without
# wires). Fuller copies keep ICGx8DC, since ICGx5 with 32 registers and their
# wire came 4 to 12 ps later, with up to 62 ps of transition at TT (run
# route-3, Clock gates).
set small_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set large_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set gate_counts {0 0}
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} {
    continue
  }
  set gate_net [[$inst findITerm GCLK] getNet]
  set registers [expr {$gate_net eq "NULL" ? 0 : [llength [$gate_net getITerms]] - 1}]
  if {$registers <= 20} {
    $inst swapMaster $small_gate
    lset gate_counts 0 [expr {[lindex $gate_counts 0] + 1}]
  } else {
    $inst swapMaster $large_gate
    lset gate_counts 1 [expr {[lindex $gate_counts 1] + 1}]
  }
}
puts "cts: [lindex $gate_counts 0] ICGx5 and [lindex $gate_counts 1] ICGx8DC gate copies"

# Hang each SRAM clock pin on a buffer beside the macro
# An SRAM clock pin loads 25 fF, as much as 50 register clock pins.
set sinks {}
set registers {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal] || [string match "ICG*" [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  lassign [pin_centre $iterm] x y
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend registers [list $iterm $x $y]
    continue
  }
  set box [[$iterm getInst] getBBox]
  set bx [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? [$box xMax] + 1000 : [$box xMin] - 2000}]
  set by [expr {min($y, [$core yMax] - 2000)}]
  lappend sinks [clock_buffer BUFx6f_ASAP7_75t_SL $bx $by [list [list $iterm $x $y]] clk_level]
}

# Hang the free registers on level buffers, at most 16 within 25 um each
# A level buffer stands in for a clock gate, so free and gated registers are
# the same depth below the tree. With 16 registers, BUFx4f takes 27.1 ps at
# SS against 29.5 for an ICGx5 gate and 23.8 for BUFx6f (cells without
# wires, run route-3, Clock gates).
foreach cluster [icg_split $registers 16 25 $dbu] {
  lassign [group_centre $cluster] x y
  lappend sinks [clock_buffer BUFx4f_ASAP7_75t_SL $x $y $cluster clk_level]
}
puts "cts: [llength $registers] free registers and [llength $::clock_macro_boxes] SRAM clock pins on [llength $sinks] level buffers"

# Collect the gate clock pins, held inside the core box
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [pin_centre $iterm] x y
    lappend sinks [list $iterm $x $y]
  }
}
set bounded {}
foreach sink [concat $sinks $gated_sinks] {
  lassign $sink iterm x y gate
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
  lappend bounded [list $iterm $x $y $gate]
}

# Build the H-tree of BUFx12f at every level
# BUFx24 has the larger intrinsic delay: on route-2's extracted wires,
# BUFx12f at the root and the first two levels reached the sinks 22 ps sooner
# (run route-2, Routed clock tree), and the ECO of run eco-1 confirmed it.
# Level 3 took BUFx16f until it drove the leaves of its whole region, where
# BUFx12f came 2.6 ps sooner with a quarter less internal power (run cts-6).
set ::clock_level_masters {BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set roots [region_tree $bounded [$core xMin] [$core yMin] [expr {[$core xMax] + 1}] [expr {[$core yMax] + 1}] 0]
lassign [lindex $roots 0] root_pin root_x root_y

# Run the trunk from the port north along the west edge, then east to the root
# Two BUFx12f, at the port and halfway, reached the root 30 ps sooner than
# four BUFx16f on route-2's extracted wires, where buffer delay outweighs the
# 0.16 um M7 wire (run route-2, Routed clock tree; the ECO of run eco-1
# built the same trunk and met insertion).
set port_box [[$block findBTerm clk] getBBox]
set trunk_x [expr {[$core xMin] + 1000}]
set trunk_y [expr {max([$port_box yMin], [$core yMin] + 1000)}]
set rise [expr {$root_y - $trunk_y}]
set length [expr {$rise + abs($root_x - $trunk_x)}]
set loads $roots
for {set k 1} {$k >= 0} {incr k -1} {
  set distance [expr {$length * $k / 2}]
  if {$distance <= $rise} {
    set point [list $trunk_x [expr {$trunk_y + $distance}]]
  } else {
    set point [list [expr {$trunk_x + $distance - $rise}] $root_y]
  }
  set loads [list [clock_buffer BUFx12f_ASAP7_75t_SL {*}$point $loads clk_trunk]]
}
[lindex $loads 0 0] connect $clock_net
global_connect
puts [format "cts: core clock tree of %d buffers and %d leaf gate copies, root at (%.1f, %.1f) um" \
  $::clock_buffer_count [::tcl::mathop::+ 0 {*}[dict values $::leaf_gate_copies]] \
  [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]

# Route the trunk and the top three levels wide
# These nets span 30 to 260 um, where wire resistance sets the insertion
# delay. M6 and M7 take only the widths of their width table (0.032, 0.16,
# 0.288 um and up), and the deck rejects even multiples of the minimum, so the
# rule gives 0.16 um, a fifth of the minimum's resistance, at double spacing.
# The global router keeps every buffer-to-buffer clock net on M6 and M7
# (route_place.tcl), and the nets to the registers stay on the signal layers.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 *2}
set trunk_nets 0
foreach net [$block getNets] {
  if {[regexp {^clk_(trunk|root|node1|node2)_[0-9]+_net$} [$net getName]] || [$net getName] eq "clk"} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "cts: $trunk_nets trunk and upper level nets at double width and spacing"
