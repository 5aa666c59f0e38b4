# Clock tree report

# Stop with a failure on any error
proc fail {message} {
  puts "CLOCK CHECK FAIL ($message)"
  exit 1
}

# Return an environment variable or a default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set odb_file [setting CLOCK_ODB [file join [setting RESULTS_DIR ""] 4_cts.odb]]
set sdc_file [setting CLOCK_TREE_SDC ""]
set latency_limit [setting CLOCK_LATENCY_LIMIT 350]
set skew_limit [setting CLOCK_SKEW_LIMIT 80]

# Load the SS corner and the database
if {[catch {
  foreach lib [setting [expr {[setting CLOCK_CORNER ss] eq "ff" ? "FAST_LIB_FILES" : "SLOW_LIB_FILES"}] ""] {
    read_liberty $lib
  }
  read_db $odb_file
  source [file join $::env(PLATFORM_DIR) setRC.tcl]
  set_wire_rc -clock -layer M5
  set spef_file [setting CLOCK_SPEF ""]
  if {$spef_file eq ""} {
    estimate_parasitics -placement
  } else {
    read_spef $spef_file
  }
  set ::clock_tree_built 1
  source $sdc_file
  set_propagated_clock [all_clocks]
} message]} {
  fail "cannot load the design: $message"
}
puts "design $odb_file at [string toupper [setting CLOCK_CORNER ss]], constraints $sdc_file, parasitics [expr {$spef_file eq "" ? "estimated from placement" : $spef_file}]"
report_worst_slack -max -digits 1

set block [ord::get_db_block]

# Walk the clock network from a port
# Buffers and inverters pass the state on, a clock gate marks its branch as
# gated. Returns a dictionary of sink pins (odb) to gated or free.
proc clock_sinks {port_name} {
  global block
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no net on port $port_name"
  }
  set sinks {}
  set queue [list [list [$port getNet] free]]
  set seen {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net state
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next $state]
        }
      } elseif {[string match "ICG*" $master]} {
        if {[[$load getMTerm] getName] eq "CLK"} {
          lappend queue [list [[$inst findITerm GCLK] getNet] gated]
        }
      } else {
        dict set sinks $load $state
      }
    }
  }
  return $sinks
}

# Return the late SS clock latency at a pin in ps
proc latency {iterm clock_name} {
  set pin [get_pins [$iterm getName]]
  set vertex [lindex [$pin vertices] 0]
  set worst ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "* $clock_name ^ (clock prop)*" [$path tag]]} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {$worst eq "" || $time > $worst} {
      set worst $time
    }
  }
  $paths finish
  return $worst
}

# Summarise a list of latencies
proc summary {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low [expr {$sum / [llength $values]}] $high]
}

# Measure one clock
proc measure {clock_name port_name} {
  set all {}
  set by_state {gated {} free {}}
  set missing 0
  set sram_pins 0
  dict for {iterm state} [clock_sinks $port_name] {
    set master [[$iterm getInst] getMaster]
    set time [latency $iterm $clock_name]
    if {$time eq ""} {
      incr missing
      continue
    }
    incr sram_pins [$master isBlock]
    lappend all $time
    dict lappend by_state $state $time
  }
  if {[llength $all] == 0} {
    fail "$clock_name reaches no clock pin"
  }
  if {$missing > 0} {
    puts "$clock_name: $missing sinks carry no arrival of $clock_name"
  }
  lassign [summary $all] low mean high
  puts [format "%s: %d sinks (%d SRAM), insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
    $clock_name [llength $all] $sram_pins $low $mean $high [expr {$high - $low}]]
  set means {}
  foreach state {gated free} {
    set values [dict get $by_state $state]
    if {[llength $values] == 0} {
      puts "$clock_name $state: no sinks"
      continue
    }
    lassign [summary $values] state_low state_mean state_high
    dict set means $state $state_mean
    puts [format "%s %s: %d sinks, min %.1f mean %.1f max %.1f ps" \
      $clock_name $state [llength $values] $state_low $state_mean $state_high]
  }
  if {[dict size $means] == 2} {
    puts [format "%s gated against free: mean spread %.1f ps" \
      $clock_name [expr {[dict get $means gated] - [dict get $means free]}]]
  }
  return [list $low $high $missing]
}

# Reject a database without a tree
set root [[$block findBTerm clk] getNet]
set direct [llength [$root getITerms]]
puts "clk port drives $direct pins directly"
if {$direct > 4} {
  fail "no clock tree, the clk port drives $direct pins"
}

# Check that every register and SRAM clock pin hangs on a clock port
set reached [expr {[dict size [clock_sinks clk]] + [dict size [clock_sinks pclk]]}]
set expected 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ([$master isSequential] && ![string match "ICG*" [$master getName]])} {
    incr expected
  }
}
puts "clock pins reached from the ports: $reached of $expected registers and SRAMs"
if {$reached != $expected} {
  fail "[expr {$expected - $reached}] register or SRAM clock pins are not reached from clk or pclk"
}

# Measure both clocks
if {[catch {
  lassign [measure clk clk] low high missing
  measure pclk pclk
} message]} {
  fail "cannot measure: $message"
}

# Trace the latest clk sink back to the port
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

set latest ""
set latest_time ""
dict for {iterm state} [clock_sinks clk] {
  set time [latency $iterm clk]
  if {$time ne "" && ($latest_time eq "" || $time > $latest_time)} {
    set latest $iterm
    set latest_time $time
  }
}
set steps {}
set pin $latest
while {$pin ne "NULL"} {
  lappend steps [list [$pin getName] [latency $pin clk]]
  set driver [driver_of [$pin getNet]]
  if {$driver eq "NULL"} {
    break
  }
  lappend steps [list [$driver getName] [latency $driver clk]]
  set inst [$driver getInst]
  set pin [$inst findITerm [expr {[string match "ICG*" [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}
puts "clk latest sink, from the port:"
foreach step [lreverse $steps] {
  lassign $step name time
  puts [format "  %8.1f ps  %s" $time $name]
}

# Report the spread of the port registers
# These are the clk registers on paths from or to the ports that have a
# budget in the functional mode (lanes, LLRs and scan), found through any
# logic. The sign-off's port skew item holds them within 5% of the period
# of their mean arrival.
proc port_flops {pattern direction} {
  global block
  set flops {}
  set seen {}
  set queue {}
  foreach port [$block getBTerms] {
    if {[string match $pattern [$port getName]] && [$port getIoType] eq $direction} {
      lappend queue [$port getNet]
    }
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {$direction eq "INPUT" && ![$iterm isInputSignal]} {
        continue
      }
      if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} {
        continue
      }
      if {[$master isSequential] || [$master isBlock]} {
        dict set flops [$inst getName] $inst
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND}} {
          continue
        }
        if {($direction eq "INPUT" && [$other isOutputSignal]) || ($direction eq "OUTPUT" && [$other isInputSignal])} {
          lappend queue [$other getNet]
        }
      }
    }
  }
  return $flops
}

set port_times {}
set port_seen {}
set stage_times {cr_* {} fec_* {}}
foreach {pattern direction} {cr_* INPUT fec_* OUTPUT scan_in* INPUT scan_out* OUTPUT} {
  dict for {name inst} [port_flops $pattern $direction] {
    set clock_pin [$inst findITerm [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]]
    if {$clock_pin eq "NULL"} {
      continue
    }
    set time [latency $clock_pin clk]
    if {$time eq ""} {
      continue
    }
    if {[dict exists $stage_times $pattern]} {
      dict lappend stage_times $pattern $time
    }
    if {[dict exists $port_seen $name]} {
      continue
    }
    dict set port_seen $name 1
    lappend port_times $time
  }
}
# The input-stage registers of the lane inputs and the output-stage registers
# of the LLR outputs, for balancing against the neighbours
foreach {pattern label} {cr_* "input-stage (cr_*)" fec_* "output-stage (fec_*)"} {
  set times [dict get $stage_times $pattern]
  if {[llength $times] == 0} {
    fail "no $label registers found"
  }
  lassign [summary $times] stage_low stage_mean stage_high
  puts [format "clk %s registers: %d, insertion min %.1f mean %.1f max %.1f ps" \
    $label [llength $times] $stage_low $stage_mean $stage_high]
}
if {[llength $port_times] > 0} {
  lassign [summary $port_times] port_low port_mean port_high
  set band [expr {0.05 * 889}]
  set over 0
  foreach time $port_times {
    if {abs($time - $port_mean) > $band} {
      incr over
    }
  }
  puts [format "clk port registers: %d, min %.1f mean %.1f max %.1f ps, worst %.1f ps from the mean, %d over %.2f ps" \
    [llength $port_times] $port_low $port_mean $port_high [expr {max($port_high - $port_mean, $port_mean - $port_low)}] $over $band]
}

# Hold the core clock to its limits
# The limits are at SS. At another corner the figures are reported only.
if {[setting CLOCK_CORNER ss] ne "ss"} {
  puts "CLOCK REPORT ONLY (corner [setting CLOCK_CORNER ss], the limits are judged at SS)"
  exit 0
}
set faults {}
if {$missing > 0} {
  lappend faults "$missing clk sinks untimed"
}
if {$high > $latency_limit} {
  lappend faults [format "insertion %.1f ps over %s ps" $high $latency_limit]
}
if {$high - $low > $skew_limit} {
  lappend faults [format "skew %.1f ps over %s ps" [expr {$high - $low}] $skew_limit]
}
if {[llength $faults] > 0} {
  fail [join $faults ", "]
}
puts [format "CLOCK CHECK PASS (clk insertion %.1f ps within %s, skew %.1f ps within %s)" \
  $high $latency_limit [expr {$high - $low}] $skew_limit]
