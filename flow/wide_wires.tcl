# Wide clock wires read back at their full width
# Sourced by flow/eco_route.tcl before the ECO's detailed route.

# The folder of this file, for flow/wide_wire_rects.awk beside it.
set ::wide_wires_dir [file dirname [file normalize [info script]]]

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
# block: the database block; def: the DEF to write them to; prefix: the
# stage name that starts each message.
proc show_wide_wires {block def prefix} {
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
        error "$prefix: two non-default rules with different widths on $name"
      }
      dict set widths $name [$layer_rule getWidth]
    }
  }
  if {[dict size $widths] == 0} {
    puts "$prefix: no wide non-default rule, wires read as they are"
    return
  }
  write_def $def.all
  set awk [file join $::wide_wires_dir wide_wire_rects.awk]
  set failed [catch {exec awk -v "widths=[lmap {name width} $widths {string cat $name = $width}]" \
    -f $awk $def.all > $def 2> $def.log} message]
  set channel [open $def.log]
  puts [string trim [read $channel]]
  close $channel
  if {$failed} {
    error "$prefix: wide_wire_rects.awk failed: $message"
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
      error "$prefix: the wire of $name was not read back"
    }
  }
  puts "$prefix: [llength $names] wires with a non-default rule read back with their full width"
}

