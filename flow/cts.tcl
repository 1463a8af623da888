source flow/setup.tcl
source flow/scenes.tcl
open_stage placed.odb

# CLOCK TREES
# The register files' clock pins sit behind their own clock gates and are sinks of the register tree,
# balanced with the flops. The builder keeps no separate macro tree, and the check below holds it to that.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_skew_target
set ::clock_tree_built 1
estimate_parasitics -placement

# Rising-edge arrival at a pin, midway between early and late, in ps.
proc arrival_at {pin scene clock} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# Arrivals at the flop clock pins of a clock in a scene.
proc register_arrivals {clock scene} {
  set times {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      lappend times [arrival_at $pin $scene $clock]
    }
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# RING TREE
# The scan clock drives both clock pins in shift, so a ring tree far ahead of the core tree would turn
# every path from ring to core registers into a hold repair. The ring root is delayed until the two
# means agree within a buffer's delay.
set ring_port [get_ports -quiet clk_ring]
set ring_delays 0
if {[llength $ring_port]} {
  set block [ord::get_db_block]
  set ring_net [[$block findBTerm clk_ring] getNet]
  lassign [lindex [[lindex [[$block findBTerm clk_ring] getBPins] 0] getBoxes] 0] box
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - 2.0}]
  set core_mean [mean [register_arrivals clk_core func_slow]]
  set ring_mean [mean [register_arrivals clk_ring func_slow]]
  puts [format "clock means before ring delay: clk_core %.1f ps, clk_ring %.1f ps" $core_mean $ring_mean]
  while {$ring_mean < $core_mean - 10.0 && $ring_delays < 24} {
    insert_buffer -net [get_nets [$ring_net getName]] -buffer_cell $clock_ring_delay_cell \
      -buffer_name clk_ring_delay -net_name clk_ring_delayed -location [list $port_x $port_y]
    incr ring_delays
    estimate_parasitics -placement
    set ring_mean [mean [register_arrivals clk_ring func_slow]]
  }
  puts [format "clock means after %d ring delay buffers: clk_core %.1f ps, clk_ring %.1f ps" $ring_delays $core_mean $ring_mean]
}

# SKEW SCHEDULE
# Each scheduled pin gets delay buffers on its own branch until it arrives its planned offset after the mean
# of the clock's registers, within half a buffer. The schedule is a table of glob patterns shared with the
# clock tree check.
set schedule [open constraints/skew_schedule.csv]
gets $schedule
set scheduled {}
set skew_buffers 0
while {[gets $schedule line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line ,] pattern offset
  set core_mean [mean [register_arrivals clk_core func_slow]]
  set macro_pins {}
  foreach sram [[ord::get_db_block] getInsts] {
    if {[[$sram getMaster] getName] in $sram_masters} {
      lappend macro_pins {*}[get_pins -of_objects [get_cells [$sram getName]]]
    }
  }
  foreach pin $macro_pins {
    set name [get_full_name $pin]
    if {![sta::is_clock $pin] || ![string match $pattern $name]} {
      continue
    }
    lappend scheduled $name
    set inserted 0
    while {[arrival_at $pin func_slow clk_core] < $core_mean + $offset - 8.0 && $inserted < 12} {
      incr inserted
      insert_buffer -load_pins [list $pin] -buffer_cell $clock_offset_cell \
        -buffer_name skew_[incr skew_buffers] -net_name skew_net_$skew_buffers
      estimate_parasitics -placement
    }
    puts [format "scheduled %s: %+.1f ps planned, %+.1f ps after %d buffers" $name $offset \
      [expr {[arrival_at $pin func_slow clk_core] - $core_mean}] $inserted]
  }
}
close $schedule

# PORT REGISTERS
# The port budgets count from each clock's mean register arrival, so the registers behind every interface
# are held within port_register_window of that mean at the slow corner. One that comes early gets delay
# buffers on its own clock pin; one that comes late stops the flow, since only a new tree could move it.
set report [open $results/cts_ports.rpt w]
set clock_means {}
foreach clock [all_clocks] {
  dict set clock_means [get_name $clock] [mean [register_arrivals [get_name $clock] func_slow]]
}
set port_buffers 0
dict for {interface patterns} $port_interfaces {
  set clock_pins {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $ends {
      if {[$pin is_top_level_port] || [get_property [$pin instance] is_macro]} {
        continue
      }
      foreach clock_pin [get_pins -of_objects [$pin instance] -filter "direction == input"] {
        if {[sta::is_clock $clock_pin]} {
          dict set clock_pins [get_full_name $clock_pin] $clock_pin
        }
      }
    }
  }
  set offsets {}
  dict for {name pin} $clock_pins {
    dict for {clock mean} $clock_means {
      if {[catch {arrival_at $pin func_slow $clock} time]} {
        continue
      }
      set inserted 0
      while {$time < $mean - $port_register_window && $inserted < 4} {
        incr inserted
        insert_buffer -load_pins [list $pin] -buffer_cell $clock_offset_cell \
          -buffer_name port_clock_[incr port_buffers] -net_name port_clock_net_$port_buffers
        estimate_parasitics -placement
        set time [arrival_at $pin func_slow $clock]
      }
      if {$time > $mean + $port_register_window} {
        error [format "%s is clocked %.1f ps after the mean of %s" $name [expr {$time - $mean}] $clock]
      }
      lappend offsets [expr {$time - $mean}]
    }
  }
  if {![llength $offsets]} {
    error "no register behind the $interface ports"
  }
  puts $report [format "%-10s registers %5d, from %+6.1f to %+6.1f ps of their clock's mean" $interface \
    [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
puts $report "delay buffers on port register clock pins: $port_buffers"
close $report

# TREE CHECKS
# Every SRAM clock pin off the schedule must arrive within the flops' window at both corners, and every tree
# within its insertion delay limit at the slow corner. The window gets 5 ps on each side: the check is there
# to catch SRAMs on a tree of their own, which came 150 ps early, and an SRAM pin 2.1 ps after the last flop
# (r18, a window only 17 ps wide) is well inside the 60 ps of skew that a partition is allowed.
set sram_window_margin 5.0
set report [open $results/cts_clocks.rpt w]
foreach scene {func_slow func_fast} {
  foreach clock_name [lmap clock [all_clocks] {get_name $clock}] {
    set times [register_arrivals $clock_name $scene]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $report [format "%-10s %-9s registers %7.1f to %7.1f ps, spread %5.1f ps" $scene $clock_name $low $high [expr {$high - $low}]]
    if {$scene eq "func_slow" && $high > $clock_latency_limit} {
      error "$clock_name reaches its registers at up to $high ps, over $clock_latency_limit ps"
    }
    if {$clock_name ne "clk_core"} {
      continue
    }
    foreach sram [[ord::get_db_block] getInsts] {
      if {[[$sram getMaster] getName] ni $sram_masters} {
        continue
      }
      foreach pin [get_pins -of_objects [get_cells [$sram getName]]] {
        if {![sta::is_clock $pin]} {
          continue
        }
        set time [arrival_at $pin $scene clk_core]
        if {[get_full_name $pin] in $scheduled} {
          puts $report [format "%-10s %-9s %s %7.1f ps, scheduled" $scene macro [get_full_name $pin] $time]
          continue
        }
        puts $report [format "%-10s %-9s %s %7.1f ps" $scene macro [get_full_name $pin] $time]
        if {$time < $low - $sram_window_margin || $time > $high + $sram_window_margin} {
          error "[get_full_name $pin] is clocked at $time ps, outside the flops' $low to $high ps"
        }
      }
    }
  }
}
close $report
report_clock_skew > $results/cts_skew.rpt
report_clock_latency >> $results/cts_skew.rpt

# PORT BUDGETS AFTER THE TREE
# The constraints are read again so that every port delay counts from the mean clock arrival.
read_modes
estimate_parasitics -placement
report_worst_slack -max > $results/cts_tree_slack.rpt
report_worst_slack -min >> $results/cts_tree_slack.rpt

# SETUP REPAIR
repair_timing_keeping_ports -setup

# HOLD REPAIR
# The fast corner binds, in both modes. Hold repair alone may use the delay cells.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing_keeping_ports -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]

# LEGALIZATION
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -path_delay min_max -scene $scene -format end >> $results/cts_scenes.rpt
}
report_wns > $results/cts_wns.rpt
report_tns > $results/cts_tns.rpt
report_worst_slack -min > $results/cts_hold.rpt
report_checks -path_delay max -group_path_count 5 > $results/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 > $results/cts_hold_paths.rpt
report_design_area > $results/cts_area.rpt

# DATABASE
write_db $results/cts.odb
write_def $results/cts.def
