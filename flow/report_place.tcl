# Placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set summary [open [file join $::env(REPORTS_DIR) place_summary.txt] w]

# Print a line and keep it in the summary.
proc say {text} {
  global summary
  puts $text
  puts $summary $text
}

# count cells and area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set slvt 0
set flops 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match "TAPCELL*" [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    incr slvt [string match "*_SL" [$master getName]]
    incr flops [string match "SDFH*" [$master getName]]
  }
}
say [format "cells %d, of which %d scan flops and %d SLVT (%.1f%%), taps left out" \
  $cells $flops $slvt [expr {100.0 * $slvt / $cells}]]
say [format "core %.2f x %.2f um, %.0f um2" [expr {double([$core dx]) / $dbu}] \
  [expr {double([$core dy]) / $dbu}] $core_area]
say [format "cells %.0f um2, taps %.0f um2, SRAMs %.0f um2, utilisation %.1f%%" $cell_area $tap_area \
  $macro_area [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# slack at each corner
foreach scene [sta::scenes] {
  set worst [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  say [format "%s corner: worst setup slack %.1f ps, WNS %.1f ps, TNS %.0f ps" $scene $worst \
    [expr {min(0.0, $worst)}] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
}
say "setup failing endpoints [sta::endpoint_violation_count max]"

# worst paths, for scripts/flow_paths.py
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format json \
  > [file join $::env(REPORTS_DIR) 3_worst_paths.json]
set sram_cells [get_cells -hierarchical *u_ram]
report_checks -path_delay max -from $sram_cells -group_path_count 10 -endpoint_path_count 1 -format json \
  > [file join $::env(REPORTS_DIR) 3_worst_sram_paths.json]
report_checks -path_delay max -to [all_outputs] -group_path_count 10 -endpoint_path_count 1 -format json \
  > [file join $::env(REPORTS_DIR) 3_worst_output_paths.json]
report_checks -path_delay max -to [get_pins -hierarchical */u_icg/ENA] -group_path_count 10 \
  -endpoint_path_count 1 -format json > [file join $::env(REPORTS_DIR) 3_worst_gate_paths.json]
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} \
  > [file join $::env(REPORTS_DIR) 3_worst_paths.txt]

# crossings left unconstrained show up here
report_checks -path_delay max -from [get_clocks pclk] -to [get_clocks clk] -unconstrained \
  > [file join $::env(REPORTS_DIR) 3_crossings.txt]
report_checks -path_delay max -from [get_clocks clk] -to [get_clocks pclk] -unconstrained \
  >> [file join $::env(REPORTS_DIR) 3_crossings.txt]

# congestion from a global route of the placed cells
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file [file join $::env(REPORTS_DIR) 3_congestion.rpt] \
  -verbose
say "global route congestion"

# cell boxes by unit, for scripts/flow_picture.py
set boxes [open [file join $::env(REPORTS_DIR) 3_cells.txt] w]
set die [$block getDieArea]
puts $boxes "die 0 0 [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind sram
  } elseif {[string match "TAPCELL*" $master]} {
    set kind tap
  } elseif {[regexp {\.u_forward/} $name]} {
    set kind forward
  } elseif {[regexp {\.u_backward/} $name]} {
    set kind backward
  } elseif {[regexp {\.u_decoder/} $name]} {
    set kind decoder
  } elseif {[regexp {u_lane_group/} $name]} {
    set kind group
  } elseif {[regexp {^(u_segment_ctrl|u_settings_sync|u_apb_regs|u_core_reset|u_apb_reset|u_apb_reset_seen)/} $name]} {
    set kind control
  } else {
    set kind other
  }
  set box [$inst getBBox]
  puts $boxes [format "%s %.3f %.3f %.3f %.3f" $kind [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $boxes
close $summary
