# Clock gate cloning by location
#
# Synthesis gives one clock gate to each enable, and a gate of the lane
# groups reaches up to 240 registers spread over the whole core. The tree
# builder then builds a deep tree below each gate and levels the gates against
# each other with strings of delay buffers, which cost insertion delay and
# skew (run cts-1). Here the registers behind each gate are split by
# location into clusters, and each cluster gets its own copy of the gate,
# with the same clock, enable and test enable, placed at the cluster's
# centre. The function is unchanged: every copy computes the same gated
# clock. Detailed placement after the tree legalises the copies.
#
# icg_clone_all takes the gates to clone, the largest cluster in register
# clock pins and the largest half-perimeter of a cluster's box in um.

proc icg_split {sinks max_sinks max_span dbu} {
  # sinks: list of {iterm x y}; returns a list of clusters
  set xs {}
  set ys {}
  foreach s $sinks {
    lappend xs [lindex $s 1]
    lappend ys [lindex $s 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $max_sinks && ($width + $height) <= $max_span * $dbu} {
    return [list $sinks]
  }
  # Cut across the longer side at the median, or at the share that keeps
  # both halves near a multiple of the cluster size.
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set n [llength $sorted]
  set parts [expr {int(ceil(double($n) / $max_sinks))}]
  if {$parts < 2} {
    set parts 2
  }
  set cut [expr {int(round(double($n) * ($parts / 2) / $parts))}]
  if {$cut < 1} {
    set cut 1
  }
  return [concat \
    [icg_split [lrange $sorted 0 [expr {$cut - 1}]] $max_sinks $max_span $dbu] \
    [icg_split [lrange $sorted $cut end] $max_sinks $max_span $dbu]]
}

proc icg_clone_all {gates max_sinks max_span} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set small [$db findMaster ICGx2_ASAP7_75t_L]
  set large [$db findMaster ICGx4_ASAP7_75t_L]
  if {$small eq "NULL" || $large eq "NULL"} {
    error "icg_clone: clock gate masters not found"
  }
  set before [llength $gates]
  set copies 0
  set largest 0
  foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      error "icg_clone: [$gate getName] drives nothing"
    }
    set sinks {}
    foreach iterm [$gclk getITerms] {
      if {[$iterm getInst] eq $gate || ![$iterm isInputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] == 0} {
      error "icg_clone: [$gate getName] gates no register"
    }
    set clusters [icg_split $sinks $max_sinks $max_span $dbu]
    set inputs {}
    foreach pin {CLK ENA SE} {
      dict set inputs $pin [[$gate findITerm $pin] getNet]
    }
    set k 0
    foreach cluster $clusters {
      set size [llength $cluster]
      if {$size > $largest} {
        set largest $size
      }
      set master [expr {$size > 12 ? $large : $small}]
      set sx 0
      set sy 0
      foreach s $cluster {
        incr sx [lindex $s 1]
        incr sy [lindex $s 2]
      }
      set cx [expr {$sx / $size}]
      set cy [expr {$sy / $size}]
      if {$k == 0} {
        # the original gate keeps the first cluster
        $gate swapMaster $master
        set inst $gate
        set net $gclk
      } else {
        set name "[$gate getName]_clone$k"
        set inst [odb::dbInst_create $block $master $name]
        dict for {pin net_in} $inputs {
          [$inst findITerm $pin] connect $net_in
        }
        set net [odb::dbNet_create $block "[$gclk getName]_clone$k"]
        $net setSigType CLOCK
        [$inst findITerm GCLK] connect $net
        foreach s $cluster {
          set iterm [lindex $s 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      $inst setLocation $cx $cy
      $inst setPlacementStatus PLACED
      incr k
    }
  }
  global_connect
  puts [format "icg_clone: %d gates became %d, clusters of at most %d registers within %.0f um" \
    $before [expr {$before + $copies}] $largest $max_span]
}

