source flow/setup.tcl
read_db $results/global.odb

set db [ord::get_db]
set block [ord::get_db_block]

# CLOCK DOMAINS
# Each scan flop belongs to the clock port that its clock pin traces back to, through clock gates,
# buffers and inverters.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
      error "scan flop [$inst getName] has a clock that reaches no port"
    }
    dict lappend flops $root $inst
  }
}
set domains [lsort [dict keys $flops]]
foreach domain $domains {
  puts "scan domain $domain: [llength [dict get $flops $domain]] flops"
}

# CHAIN PORTS
# The chains of this level use the scan_in ports that nothing reads yet and the scan_out ports that are
# still tied; the others belong to the partitions below.
set tie_masters {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_SL TIEHIx1_ASAP7_75t_SL}
proc tied {net} {
  global tie_masters
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set master_name [[[$driver getInst] getMaster] getName]
  return [expr {$master_name in $tie_masters}]
}

set chain_inputs {}
set chain_outputs {}
foreach bterm [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[string match {scan_in*} $name]} {
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend chain_inputs $bterm
    }
  } elseif {[string match {scan_out*} $name]} {
    set driver [driver_of $net]
    if {$driver ne "NULL" && ([tied $net] || [tied [[[$driver getInst] findITerm A] getNet]])} {
      lappend chain_outputs $bterm
    }
  }
}
if {[llength $chain_inputs] != $scan_chains || [llength $chain_outputs] != $scan_chains} {
  error "expected $scan_chains free scan_in and tied scan_out ports, found [llength $chain_inputs] and [llength $chain_outputs]"
}

# ORDER BY PLACE
# The main clock's flops are cut into bands of equal count from north to south, and each band is walked
# as a serpentine in rows 5 um high. The other clock's flops follow at the end of the chain whose band
# they sit in, behind a lockup latch, and that chain takes fewer of the main clock's flops.
set serpentine_row 5.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc place_of {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc serpentine {insts row} {
  global dbu
  set keyed {}
  foreach inst $insts {
    lassign [place_of $inst] x y
    set band [expr {int(-$y / ($row * $dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {lindex $item 2}]
}

proc by_height {insts} {
  set keyed [lmap inst $insts {list [lindex [place_of $inst] 1] $inst}]
  return [lmap item [lsort -index 0 -integer -decreasing $keyed] {lindex $item 1}]
}

set sizes [lmap domain $domains {llength [dict get $flops $domain]}]
set main_domain [lindex $domains [lsearch -exact $sizes [tcl::mathfunc::max {*}$sizes]]]
set main [by_height [dict get $flops $main_domain]]
set others [lsearch -all -inline -not -exact $domains $main_domain]
set total 0
foreach domain $domains {
  incr total [llength [dict get $flops $domain]]
}
set target [expr {int(ceil($total / double($scan_chains)))}]

# Chain of each other domain: the band that holds the domain's mean height.
set tail_of {}
foreach domain $others {
  set heights [lmap inst [dict get $flops $domain] {lindex [place_of $inst] 1}]
  set mean [expr {[tcl::mathop::+ {*}$heights] / double([llength $heights])}]
  set above [llength [lmap inst $main {expr {[lindex [place_of $inst] 1] > $mean ? 1 : [continue]}}]]
  set chain [expr {min($scan_chains - 1, $above / $target)}]
  dict lappend tail_of $chain $domain
}

set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set tail {}
  if {[dict exists $tail_of $chain]} {
    foreach domain [dict get $tail_of $chain] {
      lappend tail $domain
    }
  }
  set quota $target
  foreach domain $tail {
    set quota [expr {$quota - [llength [dict get $flops $domain]]}]
  }
  if {$chain == $scan_chains - 1} {
    set band [lrange $main $start end]
  } else {
    set band [lrange $main $start [expr {$start + $quota - 1}]]
  }
  set start [expr {$start + [llength $band]}]
  set order [list [serpentine $band $serpentine_row]]
  foreach domain $tail {
    lappend order [serpentine [dict get $flops $domain] $serpentine_row]
  }
  lappend chains $order
}

# A chain must not end on the first stage of a synchronizer.
proc first_stage {inst} {
  return [regexp {sync_q\W*0\W} [$inst getName]]
}

# STITCH
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set lockups 0

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst other} {
  lassign [place_of $other] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set segments [lindex $chains $chain]
  set last_segment [lindex $segments end]
  while {[llength $last_segment] > 1 && [first_stage [lindex $last_segment end]]} {
    set last_segment [linsert [lrange $last_segment 0 end-1] end-1 [lindex $last_segment end]]
  }
  lset segments end $last_segment

  # Input port buffer, then the first flop
  set in_bterm [lindex $chain_inputs $chain]
  set in_net [$in_bterm getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block [$in_bterm getName]]
    $in_bterm connect $in_net
  }
  set first [lindex $segments 0 0]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $previous
  place_near $buffer $first

  set count 0
  set previous_flop ""
  foreach segment $segments {
    if {$previous_flop ne ""} {
      # Lockup latch, open while the launching clock is low
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $previous
      place_near $latch $previous_flop
      incr lockups
    }
    foreach flop $segment {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop QN]
      set previous_flop $flop
      incr count
    }
  }

  # Output port: its buffer now takes the last flop in place of the tie
  set out_bterm [lindex $chain_outputs $chain]
  set out_net [$out_bterm getNet]
  set driver [driver_of $out_net]
  set driver_inst [$driver getInst]
  if {[string match TIE* [[$driver_inst getMaster] getName]]} {
    $driver disconnect
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $out_net
    [$buffer findITerm A] connect $previous
    place_near $buffer $previous_flop
  } else {
    [$driver_inst findITerm A] disconnect
    [$driver_inst findITerm A] connect $previous
  }
  lappend lengths $count
}

# Ties left without a load go.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $tie_masters} {
    set net [[lindex [$inst getITerms] 0] getNet]
    set loads 0
    if {$net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads == 0} {
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
    }
  }
}

# The new buffers and latches join the supply nets.
global_connect

# RECORD
set record [open $results/scan_chains.txt w]
puts $record "chains $scan_chains"
puts $record "lockups $lockups"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set segments [lindex $chains $chain]
  set last [lindex $segments end end]
  puts $record "chain $chain [[lindex $chain_inputs $chain] getName] [[lindex $chain_outputs $chain] getName] flops [lindex $lengths $chain] last [$last getName]"
}
close $record
puts "scan stitch: $scan_chains chains of [join $lengths {, }] flops, $lockups lockup latches"

# DATABASE
write_db $results/stitched.odb
