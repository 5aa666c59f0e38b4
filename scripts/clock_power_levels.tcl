# Clock power by tree level

proc fail {message} {
  puts "CLOCK LEVELS FAIL ($message)"
  exit 1
}

proc say {message} {
  puts [format "clock levels: %s: %s (%.0f s)" $::env(CLOCK_LEVELS_RUN) $message \
    [expr {([clock milliseconds] - $::start_time) / 1000.0}]]
  flush stdout
}

set start_time [clock milliseconds]
foreach name {CLOCK_LEVELS_RUN CLOCK_LEVELS_LIBERTY CLOCK_LEVELS_NETLIST CLOCK_LEVELS_TOP CLOCK_LEVELS_SDC
              CLOCK_LEVELS_SPEF CLOCK_LEVELS_VCD CLOCK_LEVELS_SCOPE CLOCK_LEVELS_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(CLOCK_LEVELS_LIBERTY) $::env(CLOCK_LEVELS_NETLIST) $::env(CLOCK_LEVELS_SDC) \
                $::env(CLOCK_LEVELS_SPEF) $::env(CLOCK_LEVELS_VCD)] {
  if {![file isfile $path]} {
    fail "missing input $path"
  }
}

# Load the design as the power check does
foreach liberty $::env(CLOCK_LEVELS_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(CLOCK_LEVELS_NETLIST)
link_design $::env(CLOCK_LEVELS_TOP)
read_sdc $::env(CLOCK_LEVELS_SDC)
set_propagated_clock [all_clocks]
say "design linked"

read_spef $::env(CLOCK_LEVELS_SPEF)
report_parasitic_annotation
say "parasitics read"

read_vcd -scope $::env(CLOCK_LEVELS_SCOPE) $::env(CLOCK_LEVELS_VCD)
report_activity_annotation
say "activity read"

# Read the supply voltage of the standard cells
# The voltage only enters the capacitance cross-check and the gate clock pin
# shares below. OpenSTA takes its own from the same Liberty.
set liberty_path [lindex $::env(CLOCK_LEVELS_LIBERTY) 0]
set channel [open $liberty_path rb]
if {[string match "*.gz" $liberty_path]} {
  zlib push gunzip $channel
}
set header [read $channel 200000]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> voltage]} {
  fail "no nom_voltage in $liberty_path"
}

# Report the power groups
set scene [sta::cmd_scene]
report_power -digits 6
set group_names {Total Sequential Combinational Clock Macro Pad}
set design_figures [sta::design_power $scene]
if {[llength $design_figures] != 24} {
  fail "design_power returned [llength $design_figures] figures, not 24"
}
say "power found"

# Walk a clock from its port
# Each visit is a load pin with its depth in cells below the port and whether
# a clock gate stands above it. Buffers and inverters pass the clock on, a
# clock gate passes it on from its clock pin only.
proc clock_visits {port_name} {
  set port [get_ports -quiet $port_name]
  if {$port eq ""} {
    fail "no port $port_name"
  }
  set net [[[sta::get_port_pin $port] term] net]
  if {$net eq "NULL"} {
    fail "no net on port $port_name"
  }
  set visits {}
  set queue [list [list $net 0 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net depth gated
    if {[dict exists $seen $net]} {
      fail "net [get_full_name $net] is reached twice from $port_name"
    }
    dict set seen $net 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [$pin instance]
      lappend visits [list $pin [expr {$depth + 1}] $gated]
      set passes 0
      if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
        set passes 1
        set next_gated $gated
      } elseif {[get_property $inst is_clock_gate]} {
        if {[get_property $pin lib_pin_name] ne "CLK"} {
          fail "clock net [get_full_name $net] reaches [get_full_name $pin], not a gate clock pin"
        }
        set passes 1
        set next_gated 1
      }
      if {$passes} {
        foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
          set next [$output net]
          if {$next ne "NULL"} {
            lappend queue [list $next [expr {$depth + 1}] $next_gated]
          }
        }
      }
    }
  }
  return $visits
}

# Return the net that an instance drives, or nothing
# An output left open has a pin without a net (the builder's dummy loads).
proc driven_net {inst} {
  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  if {[llength $outputs] > 1} {
    fail "[get_full_name $inst] has more than one output"
  }
  if {$outputs eq "" || [$outputs net] eq "NULL"} {
    return ""
  }
  return [$outputs net]
}

# Tell a macro, which the SRAM Liberty marks as a memory only
proc is_macro {inst} {
  return [expr {[get_property $inst is_macro] || [get_property $inst is_memory]}]
}

# Name the power group that OpenSTA books an instance in
# This follows Power::power: macros first, then cells whose every output is
# a clock, then sequential cells.
proc power_group {inst} {
  if {[is_macro $inst]} {
    return Macro
  }
  foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if {[get_property $output clocks] eq ""} {
      if {[llength [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]] > 0} {
        return Sequential
      }
      return Combinational
    }
  }
  return Clock
}

# Name the class of the gate that a copy comes from
# The reported names escape the hierarchy separators, so the escapes go first.
proc gate_class {name} {
  set plain [string map {\\ {}} $name]
  foreach {pattern class} {
    *.u_forward/u_input_gate/* input
    *.u_forward/u_engine_gate/* forward_engine
    */u_entry_gate/* entry
    */u_write_gate/* write
    */u_capture_gate/* capture
    *.u_backward/u_engine_gate/* backward_engine
    *.u_decoder/u_decode_gate/* decode
    *.u_decoder/u_output_gate/* output
  } {
    if {[string match $pattern $plain]} {
      return $class
    }
  }
  return control
}

# Trace the core clock
set clk_visits [clock_visits clk]
say "clk reaches [llength $clk_visits] pins"

# Find the trunk as the chain of single loads from the port
# The root is the first level with more than one buffer, and the H-tree
# levels are counted from it, so a buffer added in the trunk by an ECO does
# not shift the levels below.
set buffer_depths [dict create]
set depth_counts [dict create]
foreach visit $clk_visits {
  lassign $visit pin depth gated
  set inst [$pin instance]
  if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
    dict set buffer_depths $inst $depth
    dict incr depth_counts $depth
  }
}
set root_depth 1
while {[dict exists $depth_counts $root_depth] && [dict get $depth_counts $root_depth] == 1} {
  incr root_depth
}
if {$root_depth == 1 || ![dict exists $depth_counts $root_depth]} {
  fail "no trunk and root found below clk"
}
set tree_levels {root node1 node2 node3 leaves}

# Sort the core clock loads into rows
set row_cells [dict create]
set row_nets [dict create]
set row_pins [dict create]
set gate_copies [dict create]
set misnamed 0
foreach visit $clk_visits {
  lassign $visit pin depth gated
  set inst [$pin instance]
  set name [get_full_name $inst]
  if {[dict exists $buffer_depths $inst]} {
    set level [expr {$depth - $root_depth}]
    set net [driven_net $inst]
    if {$level < 0} {
      set row trunk
      set prefix clk_trunk_
    } elseif {$level < [llength $tree_levels]} {
      set row [lindex $tree_levels $level]
      set prefix [dict get {root clk_root_ node1 clk_node1_ node2 clk_node2_ node3 clk_node3_ leaves clk_leaf_} $row]
    } else {
      set row other_buffers
      set prefix clk_level_
      set kinds [dict create]
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[is_macro [$load instance]]} {
          dict set kinds sram 1
        } elseif {[get_property $load is_register_clock]} {
          dict set kinds register 1
        } else {
          dict set kinds other 1
        }
      }
      if {$level == [llength $tree_levels] && [dict keys $kinds] eq "register"} {
        set row level_registers
      } elseif {$level == [llength $tree_levels] && [dict keys $kinds] eq "sram"} {
        set row level_srams
      }
    }
    if {![string match "$prefix*" $name]} {
      incr misnamed
    }
    dict lappend row_cells $row $inst
    if {$net ne ""} {
      dict lappend row_nets $row $net
    }
  } elseif {[get_property $inst is_clock_gate]} {
    dict lappend gate_copies [gate_class $name] $inst
    if {$depth != $root_depth + [llength $tree_levels]} {
      say "gate $name stands at depth $depth, not under a leaf"
    }
  } elseif {[is_macro $inst]} {
    dict lappend row_pins srams $pin
  } elseif {[get_property $pin is_register_clock]} {
    dict lappend row_pins [expr {$gated ? "gated_registers" : "free_registers"}] $pin
  } else {
    fail "clk reaches [get_full_name $pin], which is no buffer, gate, register or SRAM"
  }
}
say "core tree: trunk of [expr {$root_depth - 1}] buffers, $misnamed buffers named off their level"

# Add the port net to the trunk
# OpenSTA books a net's switching power to the instance that drives it, so the
# port net, driven by the port, is counted in no group.
set port_net [[[sta::get_port_pin [get_ports clk]] term] net]
dict lappend row_nets trunk $port_net

# Trace the APB clock
set pclk_visits [clock_visits pclk]
foreach visit $pclk_visits {
  lassign $visit pin depth gated
  set inst [$pin instance]
  if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
    set net [driven_net $inst]
    set row [expr {$net eq "" ? "pclk_loads" : "pclk_buffers"}]
    dict lappend row_cells $row $inst
    if {$net ne ""} {
      dict lappend row_nets $row $net
    }
  } elseif {[get_property $pin is_register_clock]} {
    dict lappend row_pins pclk_registers $pin
  } else {
    fail "pclk reaches [get_full_name $pin], which is no buffer or register"
  }
}
say "pclk reaches [llength $pclk_visits] pins"

# Gated nets below the gate copies
foreach class [dict keys $gate_copies] {
  foreach inst [dict get $gate_copies $class] {
    dict lappend row_nets gated_nets [driven_net $inst]
  }
}

# Open the results
set output [open $::env(CLOCK_LEVELS_OUTPUT).new w]
puts $output "# Generated by scripts/clock_power_levels.tcl (OpenSTA [sta::version]) for run $::env(CLOCK_LEVELS_RUN)"
puts $output "# netlist $::env(CLOCK_LEVELS_NETLIST)"
puts $output "# parasitics $::env(CLOCK_LEVELS_SPEF)"
puts $output "# activity $::env(CLOCK_LEVELS_VCD)"
puts $output "voltage $voltage"
foreach name $group_names index {0 1 2 3 4 5} {
  puts $output [format "design %s internal %.6e switching %.6e leakage %.6e" $name \
    {*}[lrange $design_figures [expr {4 * $index}] [expr {4 * $index + 2}]]]
}

# Sum the capacitance and switching of a list of nets
proc net_figures {nets} {
  global scene voltage
  set wire 0.0
  set pins 0.0
  set expected 0.0
  foreach net $nets {
    set net_wire [$net wire_capacitance $scene max]
    set net_pins [$net pin_capacitance $scene max]
    set wire [expr {$wire + $net_wire}]
    set pins [expr {$pins + $net_pins}]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$drivers eq ""} {
      set drivers [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    set density [lindex [get_property [lindex $drivers 0] activity] 0]
    set expected [expr {$expected + 0.5 * ($net_wire + $net_pins) * $voltage * $voltage * $density}]
  }
  return [list $wire $pins $expected]
}

# Sum the power of a list of instances
proc instance_figures {insts} {
  global scene
  set sums {0.0 0.0 0.0}
  foreach inst $insts {
    lassign [sta::instance_power $inst $scene] internal switching leakage
    set sums [list [expr {[lindex $sums 0] + $internal}] [expr {[lindex $sums 1] + $switching}] \
      [expr {[lindex $sums 2] + $leakage}]]
  }
  return $sums
}

# Name the masters of a list of instances
proc master_counts {insts} {
  set counts [dict create]
  foreach inst $insts {
    dict incr counts [get_property $inst ref_name]
  }
  set text {}
  dict for {master count} $counts {
    lappend text "$master:$count"
  }
  return [join [lsort $text] ,]
}

# Name the one power group of a list of instances
proc row_group {row insts} {
  set groups [lsort -unique [lmap inst $insts {power_group $inst}]]
  if {[llength $groups] != 1} {
    fail "row $row falls in groups [join $groups {, }]"
  }
  return [lindex $groups 0]
}

# Write the buffer rows
set clock_rows {trunk root node1 node2 node3 leaves level_registers level_srams other_buffers pclk_buffers pclk_loads}
foreach row $clock_rows {
  if {![dict exists $row_cells $row]} {
    continue
  }
  set insts [dict get $row_cells $row]
  set nets [expr {[dict exists $row_nets $row] ? [dict get $row_nets $row] : {}}]
  lassign [net_figures $nets] wire pins expected
  lassign [instance_figures $insts] internal switching leakage
  puts $output [format "row %s group %s cells %d nets %d masters %s wire %.6e pins %.6e internal %.6e switching %.6e leakage %.6e expected %.6e" \
    $row [row_group $row $insts] [llength $insts] [llength $nets] [master_counts $insts] $wire $pins $internal $switching \
    $leakage $expected]
}

# Write the port net apart
lassign [net_figures [list $port_net]] wire pins expected
puts $output [format "port clk wire %.6e pins %.6e unbooked %.6e" $wire $pins $expected]
say "buffer rows written"

# Write the gate copies
# A gate copy's switching power is that of the gated net it drives, so it
# goes to the gated-net row, and the copy keeps its internal and leakage power.
set all_gates {}
set gated_switching 0.0
foreach class [lsort [dict keys $gate_copies]] {
  set insts [dict get $gate_copies $class]
  lappend all_gates {*}$insts
  lassign [instance_figures $insts] internal switching leakage
  set gated_switching [expr {$gated_switching + $switching}]
  set nets [lmap inst $insts {driven_net $inst}]
  lassign [net_figures $nets] wire pins expected
  set sources [lsort -unique [lmap inst $insts {regsub {_clone[0-9]+$} [get_full_name $inst] {}}]]
  set registers 0
  foreach net $nets {
    incr registers [llength [get_pins -quiet -of_objects $net -filter "is_register_clock == 1"]]
  }
  puts $output [format "row gate_%s group %s cells %d nets 0 masters %s wire 0 pins 0 internal %.6e switching 0 leakage %.6e expected 0" \
    $class [row_group gate_$class $insts] [llength $insts] [master_counts $insts] $internal $leakage]
  puts $output [format "class %s copies %d sources %d registers %d wire %.6e pins %.6e net_switching %.6e expected %.6e" \
    $class [llength $insts] [llength $sources] $registers $wire $pins $switching $expected]
}
lassign [net_figures [dict get $row_nets gated_nets]] wire pins expected
puts $output [format "row gated_nets group %s cells %d nets %d masters - wire %.6e pins %.6e internal 0 switching %.6e leakage 0 expected %.6e" \
  [row_group gated_nets $all_gates] [llength $all_gates] [llength [dict get $row_nets gated_nets]] $wire $pins \
  $gated_switching $expected]
say "gate rows written"

# Keep the full power of every register and SRAM
set register_power [dict create]
foreach row {gated_registers free_registers pclk_registers srams} {
  foreach pin [dict get $row_pins $row] {
    set inst [$pin instance]
    if {[dict exists $register_power $inst]} {
      fail "[get_full_name $inst] has two clock pins on the trees"
    }
    dict set register_power $inst [sta::instance_power $inst $scene]
  }
}

# Keep the clock pin activity, to check it after the change below
set clock_pins [dict create]
foreach row {gated_registers free_registers pclk_registers srams} {
  foreach pin [dict get $row_pins $row] {
    dict set clock_pins $pin [get_property $pin activity]
  }
}
foreach inst $all_gates {
  set pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
  dict set clock_pins $pin [get_property $pin activity]
}

# Stop every other pin of the registers, gates and SRAMs
# Their densities go to zero and their duties stay, so each cell's internal
# power is then that of its clock pin alone. The Liberty when conditions of
# the clock pin tables read only the duties, and the output tables scale with
# the output density. The internal pins of the registers carry no activity
# of their own.
# Every activity is read before the first is set, because setting one makes
# the next read propagate the activities of the whole design again.
set duties {}
foreach inst [concat [dict keys $register_power] $all_gates] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[dict exists $clock_pins $pin] || [get_property $pin direction] eq "internal"} {
      continue
    }
    lappend duties $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $duties {
  sta::set_power_pin_activity $pin 0.0 $duty
}
say "[expr {[llength $duties] / 2}] data pins stopped"

dict for {pin activity} $clock_pins {
  if {[lindex [get_property $pin activity] 0] != [lindex $activity 0]} {
    fail "the clock pin [get_full_name $pin] changed its activity when the data pins stopped"
  }
}

# Write the clock pin rows
foreach row {gated_registers free_registers pclk_registers srams} {
  set pins [dict get $row_pins $row]
  set insts [lmap pin $pins {$pin instance}]
  lassign [instance_figures $insts] internal switching leakage
  if {$switching != 0.0} {
    fail "row $row keeps switching power with its outputs stopped"
  }
  set capacitance 0.0
  foreach pin $pins {
    set capacitance [expr {$capacitance + [[$pin liberty_port] capacitance $scene max]}]
  }
  puts $output [format "row %s group %s cells %d nets 0 masters %s wire 0 pins 0 internal %.6e switching 0 leakage 0 expected 0 clock_pins %.6e" \
    $row [row_group $row $insts] [llength $pins] [master_counts $insts] $internal $capacitance]

  # Keep the rest of each cell apart
  set rest {0.0 0.0 0.0}
  foreach inst $insts {
    lassign [dict get $register_power $inst] full_internal full_switching full_leakage
    set rest [list [expr {[lindex $rest 0] + $full_internal}] [expr {[lindex $rest 1] + $full_switching}] \
      [expr {[lindex $rest 2] + $full_leakage}]]
  }
  puts $output [format "row %s_rest group %s cells %d nets 0 masters - wire 0 pins 0 internal %.6e switching %.6e leakage %.6e expected 0" \
    $row [row_group $row $insts] [llength $insts] [expr {[lindex $rest 0] - $internal}] [lindex $rest 1] [lindex $rest 2]]
}

# Write the clock pin share of each gate master and class
# A gate's own clock pin also loads its leaf net, whose switching the leaf
# buffer carries. That share is found from the pin capacitance. The clock
# pins of the registers below each copy are summed with it.
set pin_figures [dict create]
foreach class [lsort [dict keys $gate_copies]] {
  foreach inst [dict get $gate_copies $class] {
    set pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
    set capacitance [[$pin liberty_port] capacitance $scene max]
    set density [lindex [get_property $pin activity] 0]
    set internal [lindex [sta::instance_power $inst $scene] 0]
    set load [expr {0.5 * $capacitance * $voltage * $voltage * $density}]
    set registers [lmap register [get_pins -quiet -of_objects [driven_net $inst] -filter "is_register_clock == 1"] {
      $register instance
    }]
    set below [lindex [instance_figures $registers] 0]
    foreach key [list "class $class" "master [get_property $inst ref_name]"] {
      set sums [expr {[dict exists $pin_figures $key] ? [dict get $pin_figures $key] : {0 0.0 0.0 0.0 0.0}}]
      dict set pin_figures $key [list [expr {[lindex $sums 0] + 1}] [expr {[lindex $sums 1] + $capacitance}] \
        [expr {[lindex $sums 2] + $internal}] [expr {[lindex $sums 3] + $load}] [expr {[lindex $sums 4] + $below}]]
    }
  }
}
dict for {key sums} $pin_figures {
  puts $output [format "gate_pins %s copies %d clock_pins %.6e internal %.6e switching %.6e registers %.6e" \
    $key {*}$sums]
}
say "clock pin rows written"

close $output
file rename -force $::env(CLOCK_LEVELS_OUTPUT).new $::env(CLOCK_LEVELS_OUTPUT)
say "results in $::env(CLOCK_LEVELS_OUTPUT)"
puts "CLOCK LEVELS DONE"
