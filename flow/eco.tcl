# Routed-database ECO

# Load the routed database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [expr {$::env(ECO_STEP) eq "extract" ? $::env(ECO_ODB) : $::env(ECO_NAMED_ODB)}]
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc report_eco {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts [format "eco %s: %s %s worst slack %.1f ps, TNS %.1f ps" $label $corner $check $worst $total]
    }
  }
  puts [format "eco %s: %d slew and %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Rename top-level cells and nets with a bracket inside their name
# The scan stitch named its port buffers after the port, as scan_in[7]_buffer.
# A SPEF names such a cell scan_in\[7\]_buffer, which no reader maps back to
# the cell, so its nets got no parasitics in the flow or in sign-off (run
# route-2, parasitics and power). The cells and nets take underscores instead.
proc rename_bracketed {block} {
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first / $name] < 0 && [regexp {\[[0-9]+\].} $name]} {
      $inst rename [regsub -all {\[([0-9]+)\]} $name {_\1}]
      incr renamed
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[string first / $name] < 0 && [regexp {\[[0-9]+\].} $name]} {
      $net rename [regsub -all {\[([0-9]+)\]} $name {_\1}]
      incr renamed
    }
  }
  puts "eco: $renamed cells and nets renamed"
}

# Extract the routed wires
# Extraction re-encodes every net's wire in the database it runs on and drops
# the router's patch shapes. A detailed route in that session then reads every
# net as routed but broken, so extraction runs in a session of its own and the
# repair session only reads its SPEF.
if {$::env(ECO_STEP) eq "extract"} {
  rename_bracketed $block
  write_db $::env(ECO_NAMED_ODB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  exit
}

# Read the parasitics at every corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_eco "before repair"
report_check_types -max_slew -max_capacitance -violators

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
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Shorten the clock trunk and lighten the upper tree levels
# Route-2's extracted tree reached 390.4 ps at SS against 350 ps. Its trunk
# was four BUFx16f at 67 um steps, 115 ps from the port to the root, where
# buffer delay outweighs the M7 wire (12.5 ohm/um). On the same extracted
# wires, two BUFx12f at 135 um steps came 30 ps sooner to the root output,
# and BUFx12f in place of BUFx24 at the root and the first two levels 22 ps
# sooner, since BUFx24 has the larger intrinsic delay (run route-2, Clock
# insertion). Every new master is narrower than the old one, so each cell
# keeps its place.
set_routing_layers -clock M6-M7
proc trunk_chain {block} {
  set chain {}
  set net [[$block findBTerm clk] getNet]
  while {$net ne "NULL"} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clk_trunk_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
  return $chain
}
set trunk_master [[ord::get_db] findMaster $::env(ECO_TRUNK_MASTER)]
set chain [trunk_chain $block]
puts "eco: clock trunk of [llength $chain] buffers"
if {[llength $chain] == 4} {
  lassign $chain t0 t1 t2 t3
  set t0_net [[$t0 findITerm Y] getNet]
  set t1_net [[$t1 findITerm Y] getNet]
  set t2_net [[$t2 findITerm Y] getNet]
  set t3_net [[$t3 findITerm Y] getNet]
  set roots {}
  foreach iterm [$t3_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend roots $iterm
    }
  }
  [$t2 findITerm A] disconnect
  [$t2 findITerm A] connect $t0_net
  foreach iterm $roots {
    $iterm disconnect
    $iterm connect $t2_net
  }
  foreach inst [list $t1 $t3] {
    puts "eco: removed clock trunk buffer [$inst getName]"
    odb::dbInst_destroy $inst
  }
  foreach net [list $t1_net $t3_net] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
  }
  set chain [list $t0 $t2]
}
foreach inst $chain {
  $inst swapMaster $trunk_master
}
set level_master [[ord::get_db] findMaster $::env(ECO_LEVEL_MASTER)]
set swapped 0
foreach inst [$block getInsts] {
  if {[regexp {^clk_(root|node1|node2)_[0-9]+$} [$inst getName]]} {
    $inst swapMaster $level_master
    incr swapped
  }
}
puts "eco: clock trunk [llength $chain] x $::env(ECO_TRUNK_MASTER), $swapped upper level buffers $::env(ECO_LEVEL_MASTER)"

# Buffer each scan output that its chain's last flop drives directly
# The chains are stitched after the flow buffers its ports, so that flop can
# drive the port and functional logic at once.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && [llength [$net getITerms]] == 1
      && [string match {BUF*} [[$driver getMaster] getName]]} {
    continue
  }
  set index [regsub -all {[^0-9]} [$bterm getName] ""]
  set buffer [odb::dbInst_create $block $port_buffer eco_scan_out_buffer_$index]
  set port_net [odb::dbNet_create $block eco_scan_out_$index]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set location [$driver getLocation]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  puts "eco: buffered [$bterm getName]"
}
global_connect

# Repair slew and capacitance, then hold with the flow's margin
repair_design -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalise only new and resized cells
# Every other cell is locked, so that its wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
  if {[lindex [dict get $cells_before $name] 2] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {1000 400}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Destroy the wires of every net whose pins changed or moved
# The incremental global route does this for the nets it saw change. This
# catches the rest.
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    lappend pins $name/[[$iterm getMTerm] getName]
    if {![dict exists $cells_before $name]
        || [lrange [dict get $cells_before $name] 0 1] ne [$inst getLocation]
        || [lindex [dict get $cells_before $name] 2] ne [[$inst getMaster] getName]} {
      set moved 1
    }
  }
  set name [$net getName]
  if {$moved || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins]} {
    incr changed
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "eco: $changed nets changed"

# Route the changed nets globally
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
    incr unrouted
  }
}
puts "eco: $unrouted nets to route in detail"
report_eco "after repair"

# Keep the global routes for the detailed route
# It runs in a session of its own, without the parasitics and timing data of
# this one, which would double its memory.
write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
