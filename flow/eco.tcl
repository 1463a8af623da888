source flow/setup.tcl
source flow/scenes.tcl
source flow/droute.tcl
source flow/extraction.tcl
set ::clock_tree_built 1
open_stage routed.odb
set block [ord::get_db_block]

# EXTRACTED TIMING
# The last misses are small and show only on extracted wires, so the repair reads the routed layout's own
# parasitics rather than estimates.
remove_fillers
extract_routed eco_start
# The port budgets count from the mean clock arrival, which the constraints find when they are read. Read
# before extraction, they took it from the tree without wires: in r18 the reference pin was then 45 ps
# earlier than the registers on the routed layout, and every output budget 45 ps too tight.
read_modes
with_output_to_variable before [list report_worst_slack -max -digits 2]
with_output_to_variable before_hold [list report_worst_slack -min -digits 2]
puts "before the repair: $before, $before_hold"

# PORT NETS IN THE ROUNDS
# In r24 the first round's slew repair split the port nets of 15 outputs with BUFx2 cells up to 47 um from
# their drivers and made the drivers smaller; with the port cells held, setup repair could then not win back
# the 46 ps it had cost (dn_out1_beat[226] from -17.9 to -64 ps). In the rounds, slew and setup repair
# therefore leave every port net as it is, while setup repair may resize the cells at the ports. Hold repair
# holds those cells too, so that none becomes a delay cell.
proc with_port_nets_held {body} {
  set nets {}
  foreach object [port_objects] {
    if {[string match *dbNet $object]} {
      lappend nets $object
    }
  }
  if {![llength $nets]} {
    error "no port net to hold"
  }
  uplevel 1 [list with_objects_held $nets $body]
}

# A held output port net can still break the slew limit where its driver stands far from the pin (r24:
# eg_beat[126], a BUFx2 117 um away, 433 ps against 320). Such a driver is made stronger, step by step in
# its own family and threshold voltage, until the pin is within the slew margin or the family ends.
set port_driver_steps {
  BUF {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f}
  INV {x1 x2 x3 x4 x5 x6 x8 x11 x13}
}
set port_slew_limit 320.0             ;# ps, set_max_transition on every output in both modes' constraints
proc size_port_drivers {} {
  global eco_slew_margin port_driver_steps port_slew_limit
  set target [expr {(1.0 - $eco_slew_margin / 100.0) * $port_slew_limit}]
  set sized 0
  foreach port [all_outputs] {
    set drivers [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      continue
    }
    set inst [[lindex $drivers 0] instance]
    while {[get_property $port slew_max] > $target} {
      set cell [get_property $inst ref_name]
      if {![regexp {^(BUF|INV)(x[0-9]+f?)(_ASAP7_75t_\w+)$} $cell -> family size suffix]} {
        puts "the driver [get_full_name $inst] of [get_full_name $port] is a $cell, left as it is"
        break
      }
      set steps [dict get $port_driver_steps $family]
      set next [expr {[lsearch -exact $steps $size] + 1}]
      if {$next == 0 || $next >= [llength $steps]} {
        break
      }
      replace_cell $inst $family[lindex $steps $next]$suffix
      incr sized
    }
  }
  puts "port drivers made stronger: $sized steps"
  return $sized
}

# Cells as routed: master and place of each.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# One round: repair on the extracted layout, legalize what changed, and route its nets again. A round
# with skew first clocks the last failing registers later (LAST ENDS BY CLOCK SKEW below).
proc eco_round {round {skew 0}} {
  global results hold_cells eco_setup_margin eco_hold_margin eco_slew_margin route_repair_rounds
  set block [ord::get_db_block]
  set routed_cells [cell_states]

  # REPAIR
  global_route -start_incremental
  restore_port_buffers
  if {$skew} {
    skew_last_ends $round
  }
  with_port_nets_held {
    repair_design_all_modes -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    repair_timing -setup -skip_buffer_removal -setup_margin $eco_setup_margin
  }
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing_keeping_ports -hold -hold_margin $eco_hold_margin -skip_buffer_removal
  set_dont_use [get_lib_cells $hold_cells]
  # Setup and hold repair load nets and string buffers on them, which left six pins over the slew limit in
  # r15, so slew and load are repaired once more at the end.
  with_port_nets_held {
    repair_design_all_modes -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  }
  size_port_drivers
  restore_port_buffers

  # LEGALIZATION
  # Only new and resized cells move: every other cell is locked while the placer makes room.
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed_cells $name] && [lindex [dict get $routed_cells $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # ROUTES OF CHANGED NETS
  # Every net on a new, resized or moved cell loses its wires and is routed again, a clock net too where a
  # delay cell now stands on one of its pins.
  set changed_nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq $state} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco round $round: [dict size $changed_nets] nets routed again"
  global_route -end_incremental -congestion_report_file $results/eco_congestion.rpt

  set summary [open $results/eco_summary.rpt a]
  puts $summary "round $round: nets routed again [dict size $changed_nets]"
  close $summary
  route_with_repair $results/eco_drc.rpt $results/eco_summary.rpt $route_repair_rounds
}

# LAST ENDS BY CLOCK SKEW
# The rounds' repair works on data paths only. Where it leaves a register whose data arrives a few ps late
# (r22: eg_ready into u_egress.out_entry[67], -3.6 ps at sign-off, after four rounds), while the paths that
# leave that register have room, a delay cell on the register's own clock pin moves its capture edge later.
# Hold into the register shrinks by as much: the round's hold repair mends that, which costs setup only on
# an input with little of it, so every such input must keep eco_skew_hold_room. A cell that leaves the
# outgoing paths under eco_skew_out_room, or does not lift the end, is taken out again.

# From the second round on, a register whose data still arrives within eco_skew_threshold of its edge gets
# a delay cell on its clock pin, where its outgoing paths keep eco_skew_out_room, and every input with
# little setup keeps eco_skew_hold_room of hold for the repair that follows. The new cell's nets have no
# extracted wires until the round ends, so the session reads them optimistically; hence the room.
set eco_skew_threshold 3              ;# ps; on these ends the flow read within 0.2 ps of sign-off (r22)
# Only a round that follows one within eco_skew_window of meeting setup moves clock edges: in r24 the top's
# second round, after one at -78 ps, put delay cells on 521 clock pins, whose hold repair and routing then
# cost more than they gained (-9 ps, then -62 ps).
set eco_skew_window 10                ;# ps
set eco_skew_cell BUFx2_ASAP7_75t_L
set eco_skew_out_room 25              ;# ps
set eco_skew_hold_room 35             ;# ps; the delay cell moved ends by 17 to 41 ps on r22

# The least setup slack on the paths that leave a register's outputs.
proc worst_output_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

proc skew_last_ends {round} {
  global results eco_skew_threshold eco_skew_cell eco_skew_out_room eco_skew_hold_room
  set report [open $results/eco_skew.rpt a]
  set inserted 0
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack >= $eco_skew_threshold || [get_property [$pin instance] is_macro]} {
      continue
    }
    set inst [$pin instance]
    set name [get_full_name $inst]
    set clock_pins {}
    set out_room [worst_output_slack $inst]
    set hold_room 1e9
    foreach other [get_pins -of_objects $inst] {
      if {[sta::is_clock $other]} {
        lappend clock_pins $other
      } elseif {[get_property $other direction] eq "output"} {
        continue
      } elseif {[get_property $other slack_max] < 100 && [get_property $other slack_min] ne "INF"} {
        set hold_room [expr {min($hold_room, [get_property $other slack_min])}]
      }
    }
    if {[llength $clock_pins] != 1} {
      puts $report [format "round %d %s: %d clock pins, left" $round $name [llength $clock_pins]]
      continue
    }
    if {$hold_room < $eco_skew_hold_room} {
      puts $report [format "round %d %s: setup %.2f ps, hold room %.2f ps, left" $round $name $slack $hold_room]
      continue
    }
    set clock_pin [lindex $clock_pins 0]
    set buffer skew_[get_name $inst]
    regsub -all {[^A-Za-z0-9_]} $buffer _ buffer
    set buffer ${buffer}_$round
    insert_buffer -load_pins [list $clock_pin] -buffer_cell $eco_skew_cell -buffer_name $buffer -net_name ${buffer}_net
    set new_slack [get_property $pin slack_max]
    set new_out [worst_output_slack $inst]
    if {$new_slack <= $slack || $new_out < $eco_skew_out_room} {
      take_out_clock_buffer $clock_pin
      puts $report [format "round %d %s: setup %.2f ps, with a delay cell %.2f ps and out %.2f ps, taken out" \
        $round $name $slack $new_slack $new_out]
      continue
    }
    incr inserted
    puts $report [format "round %d %s: setup %.2f to %.2f ps, out %.2f to %.2f ps, hold room %.2f ps" \
      $round $name $slack $new_slack $out_room $new_out $hold_room]
  }
  puts $report "round $round: delay cells on clock pins $inserted"
  close $report
  return $inserted
}

# The delay cell in front of a clock pin comes out again: the pin goes back to the cell's input net, and
# the cell and its output net are deleted.
proc take_out_clock_buffer {clock_pin} {
  set block [ord::get_db_block]
  set drivers [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "[get_full_name $clock_pin] has [llength $drivers] drivers"
  }
  set inst [$block findInst [get_full_name [[lindex $drivers 0] instance]]]
  if {$inst eq "NULL" || ![string match skew_* [$inst getName]]} {
    error "no delay cell in front of [get_full_name $clock_pin]"
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# The worst slack of one side, as the session reads it.
proc worst_slack {side} {
  with_output_to_variable text [list report_worst_slack -$side -digits 2]
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
    error "no worst $side slack in: $text"
  }
  return $slack
}

# The round's figures on the session's extraction, into the log and the summary file.
proc record_round {name} {
  global results
  set setup [worst_slack max]
  set hold [worst_slack min]
  with_output_to_variable slew_report [list report_check_types -max_slew -violators]
  set slews [regexp -all {VIOLATED} $slew_report]
  puts "after $name: setup $setup ps, hold $hold ps, $slews slew violations"
  set summary [open $results/eco_summary.rpt a]
  puts $summary "after $name: setup $setup ps, hold $hold ps, slew violations $slews"
  close $summary
  return [list $setup $hold $slews]
}

file delete $results/eco_summary.rpt $results/eco_skew.rpt
if {[info exists routed_repair_hook]} {
  # THE LAYOUT TOOL'S ROUTED REPAIR
  # A level whose configuration names a hook has its routed layout repaired by the layout tool's own
  # command (tools/routed_repair.tcl), which routes and extracts each round itself and takes back a round
  # that lost. The port cells and nets are held, as in every other repair, and the hold cells are freed.
  source $routed_repair_hook
  unset_dont_use [get_lib_cells $hold_cells]
  with_objects_held [port_objects] {
    routed_repair $eco_setup_margin $eco_hold_margin $eco_slew_margin
  }
  set_dont_use [get_lib_cells $hold_cells]
  routed_violations $results/eco_drc.rpt
  lassign [faulty_nets $results/eco_drc.rpt] violations nets
  set summary [open $results/eco_summary.rpt a]
  puts $summary "router_violations $violations"
  close $summary
  extract_routed eco_repaired
  read_modes
  record_round "the routed repair"
} else {
  # ROUNDS
  # Each round's new buffers are placed and routed only at its end, and the router's clean-up moves some
  # of the nets around them, so a round can leave misses that its repair did not see: in r20 eight pins
  # over the slew limit, in r22 a reset net that round 2 detoured, which took the worst path from -14 to
  # -37 ps. Rounds go on, each on the extraction of the last, until setup and hold meet, at most eco_rounds
  # of them. Six rounds: at the top the worst end still moved by 15 to 60 ps from round to round in the
  # fourth (r23a, r24), and the clock edges move only near the end.
  set eco_rounds 6
  set setup -1e9
  for {set round 1} {$round <= $eco_rounds} {incr round} {
    # From the second round on, a round that starts within eco_skew_window of meeting setup clocks the
    # last ends later first.
    eco_round $round [expr {$round > 1 && $setup < 0 && $setup >= -$eco_skew_window}]
    extract_routed eco_round$round
    read_modes
    lassign [record_round "round $round"] setup hold slews
    if {$setup >= 0 && $hold >= 0 && $slews == 0} {
      break
    }
  }
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# REPORTS
# The routed layout is extracted once more for the record, as final.def and final.spef, which the channel's
# timing views and the flat timing check read.
write_db $results/eco.odb
write_verilog $results/final.v
extract_routed final
read_modes
file delete $results/eco_scenes.rpt
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -path_delay min_max -scene $scene -format end >> $results/eco_scenes.rpt
}
report_wns > $results/eco_wns.rpt
report_tns > $results/eco_tns.rpt
report_worst_slack -min > $results/eco_hold.rpt
report_check_types -max_slew -violators > $results/eco_slew.rpt
report_design_area > $results/eco_area.rpt
