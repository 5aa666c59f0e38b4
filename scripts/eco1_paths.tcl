# ECO 1 changed paths

# Load the final database of a stage with its parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATHS_ODB)
read_sdc $::env(PATHS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(PATHS_SPEF)
}

# Report the port registers' D pins at each corner
# A database without the edit has no new cells, so only the D pins are timed.
set d_pins [get_pins -hierarchical */llr_out*_SDFF_PP0_/D]
set new_cells [get_cells -hierarchical *eco1_symmetric_*]
if {[llength $d_pins] != 384} {
  error "eco1 paths: [llength $d_pins] port-register D pins found, 384 expected"
}
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    puts "eco1 paths: $corner $side, worst port-register D pin"
    report_checks -corner $corner -to $d_pins -path_delay $side -group_path_count 1 -format end
  }
}
puts "eco1 paths: [llength $new_cells] new cells"
if {[llength $new_cells] > 0} {
  set outputs [get_pins -of_objects $new_cells -filter "direction == output"]
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      puts "eco1 paths: $corner $side, worst path through a new cell"
      report_checks -corner $corner -through $outputs -path_delay $side -group_path_count 1 -format end
      report_checks -corner $corner -through $outputs -path_delay $side -group_path_count 1 -format full
    }
  }
}
