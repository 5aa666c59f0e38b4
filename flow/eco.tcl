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
source [file join [file dirname $::env(RUN_SCRIPT)] rename_bracketed.tcl]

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

# Repair only a design that misses
# The clock tree and its masters come from the tree step (flow/cts.tcl), so
# this stage repairs what the extracted wires still miss: setup or hold under
# the guard at any corner, slew or capacitance, or a scan output without its
# buffer. A design that misses nothing keeps its routed database as it is,
# since any change costs a detailed route over the whole die (2 h 12 min at 4
# threads in run eco-1).
set guard [expr {$::env(ECO_HOLD_GUARD_PS) * 1e-12}]
set needed {}
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  if {[sta::worst_slack_scene $scene max] < 0} {
    lappend needed "$corner setup"
  }
  if {[sta::worst_slack_scene $scene min] < $guard} {
    lappend needed "$corner hold"
  }
}
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  lappend needed "slew or capacitance"
}
proc unbuffered_scan_outputs {block} {
  set ports {}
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
    lappend ports [list $bterm $driver]
  }
  return $ports
}
if {[llength [unbuffered_scan_outputs $block]] > 0} {
  lappend needed "scan output buffers"
}
if {[llength $needed] == 0} {
  puts "eco: nothing to repair, the routed database is kept"
  report_eco "after repair"
  write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
  exit
}
puts "eco: repairing [join $needed {, }]"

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
# The global route's own hook (flow/route_place.tcl) gives the clock layers,
# the legalisation reach and the long-wire split of repair_design.
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Time the changed nets without a parasitics source
# Reading a SPEF sets no parasitics source, so the resizer times each net that
# it touches without wires (EST-0027). Placement as the source was tried in
# release 1.1's first ECO (run eco-2): every touched net, even one that repair
# tried and put back, took a Steiner estimate that lay about half above its
# extracted capacitance (a bank's chip-enable QN net: 16.9 fF against 11.1
# fF), hold read better than routed, and a chip-enable pin was left 3.1 ps
# short at FF after the route. Without a source, repair's own view was still
# off: in release 1.1's clean build, hold stood at -17.2 ps once the untouched
# nets were read back after the first pass, where repair had reached 10 ps.
# The passes below correct that view, so no source is set.

# Buffer each scan output that its chain's last flop drives directly
# The chains are stitched after the flow buffers its ports, so that flop can
# drive the port and functional logic at once.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach item [unbuffered_scan_outputs $block] {
  lassign $item bterm driver
  set net [$bterm getNet]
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

# Repair slew and capacitance, then setup, then hold
# Design repair takes the global route's slew margin and, through its hook,
# the long-wire split. Setup repair keeps to the moves in ECO_SETUP_MOVES.
log_cmd repair_design -verbose -slew_margin $::env(SLEW_MARGIN)
log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -sequence $::env(ECO_SETUP_MOVES) -verbose
log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -verbose

# Time the nets that repair left unchanged on their extracted wires again
# Repair loses the extracted parasitics of every net that it touches, even one
# whose pins it puts back as they were, so its view of hold is not the
# extracted one. After each pass, the extracted parasitics of every net whose
# pins are unchanged are read back, only the new and changed nets stay without
# them, and hold is repaired again until it meets the margin on that view.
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
proc worst_hold {} {
  set worst 1
  foreach corner $::env(CORNERS) {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] min])}]
  }
  return $worst
}
set margin [expr {$::env(ECO_HOLD_MARGIN_PS) * 1e-12}]
set kept_spef $::env(RESULTS_DIR)/5_4_eco_kept.spef
for {set pass 1} {1} {incr pass} {
  set changed [changed_nets $block $pins_before]
  set channel [open $kept_spef.nets w]
  puts $channel [join $changed "\n"]
  close $channel
  puts [exec python3 [file join [file dirname $::env(RUN_SCRIPT)] spef_keep.py] \
    $::env(ECO_SPEF) $kept_spef.nets $kept_spef]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $kept_spef
  }
  set worst [worst_hold]
  puts [format "eco: hold pass %d, %d nets changed, worst hold slack %.1f ps with the others extracted" \
    $pass [llength $changed] [expr {$worst * 1e12}]]
  if {$worst >= $margin - 1e-12} {
    break
  }
  if {$pass == 4} {
    if {$worst < $guard} {
      error "eco: hold still misses after $pass passes"
    }
    break
  }
  log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -verbose
}
file delete $kept_spef $kept_spef.nets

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
detailed_placement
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
