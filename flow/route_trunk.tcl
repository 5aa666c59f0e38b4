# Clock tree's upper nets first, then the rest (PRE_DETAIL_ROUTE_TCL)
#
# Runs route-3 and route-4 (releases 1.0 and 1.1): the global route gives
# the upper clock nets M6 and M7 guides (flow/route_place.tcl), but the
# detailed route left 7 of the 43 nets with the rule clock_trunk under 90% on
# M6 and M7 in release 1.1 (make check-clock-wires), up to 17.0 um of a net
# on M4 or M5 where its guide was M6 or M7.
#
# Laying the upper nets alone first, with every other net's guides set aside
# (run route-5, first session), left as many of the 43 under 90% and some
# worse (clk_node1_1423_net ran 34.1 um on M3 beside its M7 guide), so
# competition was not the cause: the detailed router weighs wire length,
# vias and rule checks, not resistance, and where a pin's via stack to M6 is
# long or hemmed in by the M5 and M6 straps, a lower layer is its cheaper
# path; a guide's layer is only a preference. The lower layers are therefore
# closed to these nets in their own detailed route: obstructions on M2 to M5
# cover every M6 and M7 guide of theirs, widened by route_trunk_corridor_gcells
# global-route cells on each side, except a window of route_trunk_pin_window
# um round each of their cells, where the via stacks go. With 3.0 um windows
# 3 of the 43 nets stayed under 90%, each on a run inside a window (second
# session); with 1.5 um, none (third session).

# The obstructions are then removed, the other nets' guides made again, the
# wide wires shown at their full width (flow/wide_wires.tcl), and the flow's
# detailed route lays every other net around them: nets that keep their
# wires are read as routed and are not ripped up in the first iterations (as
# in the ECO's detailed route, flow/eco_route.tcl).

source [file join [file dirname [file normalize [info script]]] wide_wires.tcl]

# Corridor widening on each side, in global-route cells, and the window
# round each pin's cell (um on each side). A window of 1.5 um still holds a
# free M5 track and a free M6 track, since the strap pairs of both repeat
# every 5.4 um and span under 0.7 um.
set ::route_trunk_corridor_gcells 3
set ::route_trunk_pin_window 1.5
set ::route_trunk_pattern {^clk(_(trunk|root|node[123])_[0-9]+_net)?$}

# Obstructions on M2 to M5 over the M6 and M7 guides of the named nets,
# widened, less a window round each of their pins; returns the obstructions
proc corridor_obstructions {block names} {
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set pad $::route_trunk_corridor_gcells
  set die [$block getDieArea]

  # The global-route cell: the shortest side of these nets' guides
  set g 0
  foreach name $names {
    foreach guide [[$block findNet $name] getGuides] {
      set box [$guide getBox]
      foreach side [list [$box dx] [$box dy]] {
        if {$side > 0 && ($g == 0 || $side < $g)} {
          set g $side
        }
      }
    }
  }
  if {$g == 0} {
    error "route trunk: no guide to take the global-route cell from"
  }

  set imax [expr {[$die xMax] / $g}]
  set jmax [expr {[$die yMax] / $g}]
  set cells [dict create]
  foreach name $names {
    foreach guide [[$block findNet $name] getGuides] {
      if {[lsearch -exact {M6 M7} [[$guide getLayer] getName]] < 0} {
        continue
      }
      set box [$guide getBox]
      set i0 [expr {max(0, [$box xMin] / $g - $pad)}]
      set i1 [expr {min($imax, ([$box xMax] - 1) / $g + $pad)}]
      set j0 [expr {max(0, [$box yMin] / $g - $pad)}]
      set j1 [expr {min($jmax, ([$box yMax] - 1) / $g + $pad)}]
      for {set j $j0} {$j <= $j1} {incr j} {
        for {set i $i0} {$i <= $i1} {incr i} {
          dict set cells $j $i 1
        }
      }
    }
  }

  # Windows round the pins
  set w [expr {round($::route_trunk_pin_window * $dbu)}]
  set windows 0
  foreach name $names {
    set net [$block findNet $name]
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [[$iterm getInst] getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    foreach box $boxes {
      incr windows
      set i0 [expr {max(0, ([$box xMin] - $w) / $g)}]
      set i1 [expr {([$box xMax] + $w - 1) / $g}]
      set j0 [expr {max(0, ([$box yMin] - $w) / $g)}]
      set j1 [expr {([$box yMax] + $w - 1) / $g}]
      for {set j $j0} {$j <= $j1} {incr j} {
        if {![dict exists $cells $j]} {
          continue
        }
        for {set i $i0} {$i <= $i1} {incr i} {
          dict unset cells $j $i
        }
      }
    }
  }

  # Runs of cells in each row, as obstructions on each lower layer
  set layers [lmap name {M2 M3 M4 M5} {$tech findLayer $name}]
  set obstructions {}
  set area 0
  dict for {j row} $cells {
    set run_start -1
    set previous -2
    foreach i [concat [lsort -integer [dict keys $row]] -1] {
      if {$i != $previous + 1} {
        if {$run_start >= 0} {
          set x0 [expr {$run_start * $g}]
          set x1 [expr {min([$die xMax], ($previous + 1) * $g)}]
          set y0 [expr {$j * $g}]
          set y1 [expr {min([$die yMax], ($j + 1) * $g)}]
          foreach layer $layers {
            lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
          }
          incr area [expr {($x1 - $x0) * ($y1 - $y0)}]
        }
        set run_start $i
      }
      set previous $i
    }
  }
  puts [format "route trunk: M2 to M5 closed over %.0f um2 of corridors (cell %.3f um, %d cells each side), %d pin windows of %.1f um" \
    [expr {$area / double($dbu) / $dbu}] [expr {$g / double($dbu)}] $pad $windows $::route_trunk_pin_window]
  return $obstructions
}

# The upper nets' own detailed route; returns their names
proc route_trunk_first {} {
  set block [ord::get_db_block]

  # Every other net's guides, kept in full to be made again after the first
  # route. read_guides cannot serve: it reads each guide back without its via
  # layer and without the mark of a guide that reaches a pin, and the
  # detailed route of run route-5's third session, on guides read so, stood
  # at 571,695 violations 40% through its first iteration.
  set ::route_trunk_saved {}
  set guides_before 0
  foreach net [$block getNets] {
    if {[regexp $::route_trunk_pattern [$net getName]]} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    if {[llength $guides] > 0} {
      lappend ::route_trunk_saved $net $guides
      incr guides_before [llength $guides]
    }
  }
  if {$guides_before == 0} {
    error "route trunk: the database holds no global-route guides"
  }
  set ::route_trunk_guides_before $guides_before

  # Set aside the guides of every net outside the tree's upper levels
  set first {}
  foreach net [$block getNets] {
    if {[regexp $::route_trunk_pattern [$net getName]]} {
      if {[llength [$net getGuides]] == 0} {
        error "route trunk: [$net getName] has no global-route guides"
      }
      if {[$net getWire] ne "NULL"} {
        error "route trunk: [$net getName] already has a wire"
      }
      lappend first [$net getName]
    } else {
      $net clearGuides
    }
  }
  if {[llength $first] == 0} {
    error "route trunk: no net matches $::route_trunk_pattern"
  }
  puts "route trunk: [llength $first] upper clock nets routed first"

  set obstructions [corridor_obstructions $block $first]
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_trunk_drc.rpt \
    -droute_end_iter 64 -verbose 1
  puts "route trunk: [detailed_route_num_drvs] routing violations after the first route"
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  puts "route trunk: [llength $obstructions] obstructions removed"

  foreach name $first {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "route trunk: $name has no wire after the first route"
    }
  }
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed != [llength $first]} {
    error "route trunk: $routed nets have wires after the first route, [llength $first] were to"
  }
  return $first
}

# Every other net's guides made again, and the wide wires shown at their
# full width
proc route_trunk_restore {first} {
  set block [ord::get_db_block]
  set rect [odb::new_Rect 0 0 0 0]
  set made 0
  foreach {net guides} $::route_trunk_saved {
    if {[llength [$net getGuides]] > 0} {
      error "route trunk: [$net getName] has guides before they are made again"
    }
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested to_pin jumper
      odb::Rect_init $rect $x0 $y0 $x1 $y1
      set made_guide [odb::dbGuide_create $net $layer $via_layer $rect $congested]
      if {$to_pin} {
        $made_guide setIsConnectedToTerm 1
      }
      if {$jumper} {
        $made_guide setIsJumper 1
      }
      incr made
    }
  }
  odb::delete_Rect $rect
  unset ::route_trunk_saved
  if {$made != $::route_trunk_guides_before} {
    error "route trunk: $made guides made again, $::route_trunk_guides_before were kept"
  }
  foreach name $first {
    if {[llength [[$block findNet $name] getGuides]] == 0} {
      error "route trunk: $name lost its guides"
    }
  }
  puts "route trunk: $made guides of the other nets made again, with their via layers and pin marks"
  show_wide_wires $block $::env(RESULTS_DIR)/5_2_route_wide_wires.def "route trunk"
}

# A session that sets route_trunk_define_only calls the procedures itself.
if {![info exists ::route_trunk_define_only]} {
  route_trunk_restore [route_trunk_first]
}
