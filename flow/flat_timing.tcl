set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
set checks $::env(CHECK_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set corner_name [dict get {SS slow TT typical FF fast} $corner]
set build [file dirname $results]

# LIBRARIES
# No LEF is read, so the design links from Liberty alone. The channel's own timing view is left out,
# because its routed netlist takes its place.
source flow/kit.tcl
set flat_libraries [read_flat_libraries $platform $corner $level]
set blocks [dict get $flat_libraries blocks]
set srams [dict get $flat_libraries srams]
set libraries [dict get $flat_libraries libraries]

# NETLISTS
foreach block $blocks {
  read_verilog $build/$block/final.v
}
read_verilog $results/final.v
link_design -hier $level

# PARASITICS
# Each level's final extraction, the one that sign-off reads too, and every copy of a block gets the
# block's file under its instance.
proc read_parasitics {} {
  global build level blocks
  read_spef $build/$level/final.spef
  foreach block $blocks {
    set copies [get_cells -filter "ref_name == $block" *]
    if {![llength $copies]} {
      error "no instance of $block in $level"
    }
    foreach copy $copies {
      read_spef -path [get_full_name $copy] $build/$block/final.spef
    }
  }
}

# Every driver that has a load must have parasitics. The extraction writes no net for an output that
# drives nothing (a full adder's unused carry, an SRAM's unused read bits, header bits that no logic reads),
# so those are counted and passed; any other unannotated driver stops the check.
proc check_annotation {file} {
  with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "no count of unannotated drivers"
  }
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> partly] || $partly > 0} {
    error "drivers with part of their parasitics: [expr {[info exists partly] ? $partly : {no count}}]"
  }
  set names [lrange [split [string trim $text] \n] 1 end]
  set names [lsearch -all -inline -not -regexp $names {^\s*$|partially unannotated}]
  if {[llength $names] != $count} {
    error "unannotated drivers: $count counted, [llength $names] listed"
  }
  set loaded {}
  foreach name $names {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      error "unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      lappend loaded $name
    }
  }
  set report [open $file w]
  puts $report "unannotated drivers: $count, with a load: [llength $loaded]"
  foreach name $loaded {
    puts $report "  $name"
  }
  close $report
  if {[llength $loaded]} {
    error "[llength $loaded] drivers with a load have no parasitics, first [lindex $loaded 0]"
  }
}

# CONSTRAINTS
# The port budgets count from the mean arrival at the top's own registers, which is where the top's
# sign-off and its hand-off constraints take them from, since the channels' registers lie inside their
# views there. Read flat, the constraints would take the mean of every register, and the channels'
# 85,000 registers, which the top's tree reached 15 ps before its own (r21), made every port budget
# that much tighter. So the constraints are read once with ideal clocks to make the scene, the wired
# tree is timed, and they are read again with each clock's reference pin put in: the top's register
# nearest that mean. The parasitics are read once more after that, because a port load set after them
# is not timed until they are read again.
proc top_reference {clock} {
  set times {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[string first / [get_full_name $pin]] != [string last / [get_full_name $pin]] || [get_property $cell is_macro]} {
      continue
    }
    if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      dict set times [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  if {![dict size $times]} {
    error "no register of the top takes $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  set nearest [lindex [lsort -real -index 1 [lmap {name time} $times {list $name [expr {abs($time - $mean)}]}]] 0 0]
  puts [format "%s: mean arrival at %d top registers %.1f ps, reference %s" $clock [dict size $times] $mean $nearest]
  return $nearest
}

read_sdc constraints/$level.$mode.sdc
define_scene ${mode}_$corner_name -mode default -liberty $libraries
set_propagated_clock [all_clocks]
read_parasitics
set source [open constraints/$level.$mode.sdc]
set text [read $source]
close $source
foreach {match clock} [regexp -all -inline {\[at_mean_arrival (\S+)\]} $text] {
  set text [string map [list $match "\[list -clock $clock -reference_pin \[get_pins {[top_reference $clock]}\]\]"] $text]
}
file mkdir $checks/flat
set copy [open $checks/flat/$mode.$corner_name.sdc w]
puts -nonewline $copy $text
close $copy
set ::clock_tree_built 1
read_sdc $checks/flat/$mode.$corner_name.sdc
set_propagated_clock [all_clocks]
read_parasitics

# SLACK
set prefix $checks/flat/$mode.$corner_name
set summary [open $prefix.slack w]
puts $summary "# ps"
foreach {side option} {setup -max hold -min} {
  with_output_to_variable worst [list report_worst_slack $option -digits 2]
  with_output_to_variable total [list report_tns $option -digits 2]
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $worst -> worst] || ![regexp {tns \S+ (-?[0-9.]+)} $total -> total]} {
    error "no $side slack in $mode at $corner_name"
  }
  puts $summary "$side worst_slack $worst tns $total"
}
close $summary
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance} > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance} > $prefix.hold.rpt
check_setup -verbose > $prefix.check_setup.rpt
check_annotation $prefix.parasitics.rpt

# CLOCK ARRIVALS
# Arrival of each clock's rising edge at every register and SRAM clock pin, early and late, in ps.
# Clock gates are left out, since they are part of the tree rather than its sinks.
if {$mode eq "func"} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set outputs [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"]
    if {1 ni [lmap output $outputs {sta::is_clock $output}]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  foreach macro [lsort -unique $srams] {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro" *] {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
          dict set sinks [get_full_name $pin] $pin
        }
      }
    }
  }

  set dump [open $prefix.arrivals w]
  puts $dump "pin clock early late"
  dict for {name pin} $sinks {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set pattern {\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)}
    set found 0
    foreach {match clock rise_early rise_late fall_early fall_late} [regexp -all -inline $pattern $text] {
      if {[string is double -strict $rise_early]} {
        puts $dump "$name $clock $rise_early $rise_late"
      } else {
        puts $dump "$name $clock $fall_early $fall_late"
      }
      set found 1
    }
    if {!$found} {
      error "no clock arrival at $name"
    }
  }
  close $dump
  puts "clock arrivals written for [dict size $sinks] pins"
}
