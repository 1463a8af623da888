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

# Cells as routed: master and place of each.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# One round: repair on the extracted layout, legalize what changed, and route its nets again.
proc eco_round {round} {
  global results hold_cells eco_setup_margin eco_hold_margin eco_slew_margin route_repair_rounds
  set block [ord::get_db_block]
  set routed_cells [cell_states]

  # REPAIR
  global_route -start_incremental
  restore_port_buffers
  repair_design_all_modes -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  repair_timing_keeping_ports -setup -skip_buffer_removal -setup_margin $eco_setup_margin
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing_keeping_ports -hold -hold_margin $eco_hold_margin -skip_buffer_removal
  set_dont_use [get_lib_cells $hold_cells]
  # Setup and hold repair load nets and string buffers on them, which left six pins over the slew limit in
  # r15, so slew and load are repaired once more at the end.
  repair_design_all_modes -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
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
  # Every net on a new, resized or moved cell loses its wires and is routed again.
  set changed_nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq $state} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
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

# ROUNDS
# Each round's new buffers are placed and routed only at its end, and the router's clean-up moves some of
# the nets around them, so a round can leave misses that its repair did not see: in r20 eight pins over
# the slew limit, in r22 a reset net that round 2 detoured, which took the worst path from -14 to -37 ps.
# Rounds go on, each on the extraction of the last, until setup and hold meet, at most eco_rounds of them.
proc worst_slack {side} {
  with_output_to_variable text [list report_worst_slack -$side -digits 2]
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
    error "no worst $side slack in: $text"
  }
  return $slack
}

set eco_rounds 4
file delete $results/eco_summary.rpt
for {set round 1} {$round <= $eco_rounds} {incr round} {
  eco_round $round
  extract_routed eco_round$round
  read_modes
  set setup [worst_slack max]
  set hold [worst_slack min]
  with_output_to_variable slew_report [list report_check_types -max_slew -violators]
  set slews [regexp -all {VIOLATED} $slew_report]
  puts "after round $round: setup $setup ps, hold $hold ps, $slews slew violations"
  set summary [open $results/eco_summary.rpt a]
  puts $summary "after round $round: setup $setup ps, hold $hold ps, slew violations $slews"
  close $summary
  if {$setup >= 0 && $hold >= 0 && $slews == 0} {
    break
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
