set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
set checks $::env(CHECK_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set corner_name [dict get {SS slow TT typical FF fast} $corner]
set build [file dirname $results]

# SRAMS OF BOTH LEVELS
source flow/$level.cfg.tcl
set blocks $hard_blocks
set srams $sram_masters
foreach block $blocks {
  source flow/$block.cfg.tcl
  lappend srams {*}$sram_masters
}

# LIBRARIES
# No LEF is read, so the design links from Liberty alone. The channel's own timing view is left out,
# because its routed netlist takes its place.
set libraries {}
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libraries [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*] 0]
  }
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach macro [lsort -unique $srams] {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
  read_liberty $library
}

# NETLISTS
foreach block $blocks {
  read_verilog $build/$block/final.v
}
read_verilog $results/final.v
link_design -hier $level

# PARASITICS
# Each level is extracted on its own, and every copy of a block gets the block's file under its instance.
proc read_parasitics {} {
  global checks level blocks corner_name
  read_spef $checks/spef/$level.$corner_name.spef
  foreach block $blocks {
    set copies [get_cells -filter "ref_name == $block" *]
    if {![llength $copies]} {
      error "no instance of $block in $level"
    }
    foreach copy $copies {
      read_spef -path [get_full_name $copy] $checks/spef/$block.$corner_name.spef
    }
  }
}

# CONSTRAINTS
# The constraints are read once to make the scene and again with the tree built, so that the port
# delays count from the flat design's mean clock arrival. The parasitics are read once more after
# that, because a port load set after them is not timed until they are read again.
read_sdc constraints/$level.$mode.sdc
define_scene ${mode}_$corner_name -mode default -liberty $libraries
read_parasitics
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
read_parasitics

# SLACK
set prefix $checks/flat/$mode.$corner_name
file mkdir [file dirname $prefix]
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
report_parasitic_annotation > $prefix.parasitics.rpt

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
