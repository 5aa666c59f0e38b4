# Scan flop replacement

# Run on the synthesised database before any stage reads the constraints, so
# that the constraints find the scan flops under the flops' names.
read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "scan: port scan_en is missing or drives nothing"
}
set scan_enable [$scan_enable_port getNet]

# Replace each flop by the scan flop of the same drive and Vt. DFFHQN and SDFH
# both give QN = !D in capture, so the connections carry over unchanged. The
# masters differ in pin count, so the cell is recreated under its own name.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([1-4])_ASAP7_75t_(L|SL|R)$} $master_name -> drive flavour]} {
    set scan_name SDFHx${drive}_ASAP7_75t_$flavour
    set scan_master [[ord::get_db] findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      error "scan: no $scan_name for [$inst getName]"
    }
    set name [$inst getName]
    set connections {}
    foreach pin {CLK D QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    dict incr swapped $scan_name
    continue
  }
  if {[regexp {^(DFF|ASYNC|DHL|DLL|SDFL)} $master_name]} {
    error "scan: [$inst getName] is a $master_name, which has no scan twin here"
  }
}

# report
set total 0
dict for {name count} $swapped {
  puts "scan: $count flops now $name"
  incr total $count
}
puts "scan: $total flops replaced"

write_db $::env(RESULTS_DIR)/1_synth.odb
