# Floorplan: SRAM rows, channels and pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# find the SRAMs and their groups
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {group[^0-9/]*([0-9]+)} $name -> group] || ![regexp {bank[^0-9/]*([0-9]+)} $name -> bank]} {
    error "floorplan: cannot tell group and bank of SRAM $name"
  }
  dict set srams $group $bank $inst
}
if {[dict size $srams] != 4} {
  error "floorplan: expected 4 lane groups of SRAMs, found [dict size $srams]"
}
set sram_master [[ord::get_db] findMaster fakeram7_256x256]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# Sizes in um, from the first synthesis with scan flops. A channel carries
# the 1,024 read and write wires of its two banks out to its mouths on about
# 1,900 vertical tracks of M3, M5 and M7. The forward engines (about
# 3,800 um2) fill 36% of the west strip and the output stages (about
# 3,000 um2) 48% of the east strip. The backward engines (about 7,000 um2)
# take the middle band between the SRAM rows. The two groups of a half stand
# back to back, where the halos leave no rows.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set channel_width 30.0
set back_gap [expr {2 * $halo_x}]
set east_strip 24.0
set south_band 26.0
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set west_strip [expr {$core_width - 4 * $sram_width - 2 * $channel_width - $back_gap - $east_strip}]
set middle_band [expr {$core_height - 2 * $sram_height - $south_band}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
puts [format "floorplan: west strip %.2f, channels %.2f, back gap %.2f, east strip %.2f um" \
  $west_strip $channel_width $back_gap $east_strip]
puts [format "floorplan: south band %.2f, middle band %.2f um, north row flush" $south_band $middle_band]
if {$west_strip < 14.0 || $middle_band < 14.0} {
  error "floorplan: the SRAM rows do not fit the core"
}

# Place the SRAMs. Group 0 and 1 take the south row, 2 and 3 the north row,
# the even group of a row at the west end. Bank 0 is mirrored (MY) so that
# its pins face east, toward bank 1 (R0, pins west).
set row_y [list [expr {$core_y0 + $south_band}] [expr {$core_y1 - $sram_height}]]
dict for {group banks} $srams {
  set row [expr {$group / 2}]
  set column [expr {$group % 2}]
  set x [expr {$core_x0 + $west_strip + $column * (2 * $sram_width + $channel_width + $back_gap)}]
  set y [lindex $row_y $row]
  set channel_x0 [expr {$x + $sram_width}]
  set channel_x1 [expr {$channel_x0 + $channel_width}]
  place_macro -macro_name [[dict get $banks 0] getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [[dict get $banks 1] getName] -location [list $channel_x1 $y] -orientation R0
  dict set channels $group [list $channel_x0 $y $channel_x1 [expr {$y + $sram_height}]]
  puts [format "floorplan: group %d banks at (%.2f, %.2f) MY and (%.2f, %.2f) R0" $group $x $y $channel_x1 $y]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep logic out of the channels, which carry the banks' wires to their
# mouths. The write and read-capture registers settle at the mouths.
dict for {group box} $channels {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [expr {round(($x0 + $halo_x) * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round(($x1 - $halo_x) * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

# pins
suppress_message PPL 70
set west_pins [list clk]
set east_pins {}
for {set lane 0} {$lane < 32} {incr lane} {
  if {$lane == 16} {
    lappend west_pins cr_valid cr_start
    lappend east_pins fec_valid fec_start
  }
  foreach dimension {i q} {
    for {set bit 0} {$bit < 7} {incr bit} {
      lappend west_pins cr_${dimension}\[[expr {7 * $lane + $bit}]\]
    }
  }
  foreach dimension {i q} {
    for {set bit 0} {$bit < 6} {incr bit} {
      lappend east_pins fec_llr_${dimension}\[[expr {6 * $lane + $bit}]\]
    }
  }
}
set south_pins [list rst_n scan_en]
for {set chain 0} {$chain < 17} {incr chain} {
  lappend south_pins scan_in\[$chain\] scan_out\[$chain\]
}
lappend south_pins pclk presetn psel penable pwrite
foreach {bus width} {paddr 8 pwdata 32 prdata 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend south_pins $bus\[$bit\]
  }
}
lappend south_pins pready pslverr

# Spread the west and east pins over the core height, lane 0 at the south
# end, so each lane's pins sit beside its own slice of the core.
set pitch [expr {($core_height - 2.0) / [llength $west_pins]}]
set y [expr {$core_y0 + 1.0}]
foreach pin $west_pins {
  place_pin -pin_name $pin -layer M4 -location [list $die_x0 $y] -pin_size {0.096 0.024} -force_to_die_boundary
  set y [expr {$y + $pitch}]
}
set pitch [expr {($core_height - 2.0) / [llength $east_pins]}]
set y [expr {$core_y0 + 1.0}]
foreach pin $east_pins {
  place_pin -pin_name $pin -layer M4 -location [list $die_x1 $y] -pin_size {0.096 0.024} -force_to_die_boundary
  set y [expr {$y + $pitch}]
}
set x [expr {$core_x0 + 8.0}]
foreach pin $south_pins {
  place_pin -pin_name $pin -layer M5 -location [list $x $die_y0] -pin_size {0.024 0.096} -force_to_die_boundary
  set x [expr {$x + 1.0}]
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getBPins] eq ""} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: no place for pins $unplaced"
}
puts "floorplan: [llength $west_pins] pins west, [llength $east_pins] east, [llength $south_pins] south"
