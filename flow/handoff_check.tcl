set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF_DIR)
set checks $::env(CHECK_DIR)
set corner $::env(CORNER)
set corner_name [dict get {SS slow TT typical FF fast} $corner]
set mode $::env(MODE)
set level jamun_crd

# SRAMS OF BOTH LEVELS
source flow/$level.cfg.tcl
set blocks $hard_blocks
set srams $sram_masters
foreach block $blocks {
  source flow/$block.cfg.tcl
  lappend srams {*}$sram_masters
}

# LIBRARIES
# The kit's cells and SRAMs at this corner; each level comes as its netlist. Where the kit holds two releases
# of a library, the older one is read, as sign-off does.
set libraries {}
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libraries [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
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
  read_verilog $handoff/$block/$block.v
}
read_verilog $handoff/$level/$level.v
link_design $level

# CONSTRAINTS
# One mode a session, because with both modes loaded on the flat top the timer stopped with a segmentation
# fault in its first timing update, twice in two runs. Read ahead of the parasitics, because a port load set
# after them is not timed until they are read again.
read_sdc $handoff/$level/$level.$mode.sdc

# PARASITICS
# Each level's own file, and every copy of a block gets the block's file under its instance, read in full.
# Reduced as they were read (read_spef -reduce), the wires across the top read faster than sign-off reads
# them: on r24 functional setup at SS came out 6.3 ps better (-1.6 against -7.9 ps in full) and shift setup
# 10.0 ps better, which failed the comparison. Read in full they took 9.5 GB instead of 6.5.
read_spef $handoff/$level/$level.$corner_name.spef
foreach block $blocks {
  set copies [get_cells -filter "ref_name == $block" *]
  if {![llength $copies]} {
    error "no instance of $block in $level"
  }
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $handoff/$block/$block.$corner_name.spef
  }
}

# SLACK
set prefix $checks/$mode.$corner_name
set summary [open $prefix.slack.part w]
puts $summary "# ps"
foreach {side delay} {setup max hold min} {
  report_checks -path_delay $delay -group_path_count 5 -fields {slew capacitance} > $prefix.$side.rpt
  set source [open $prefix.$side.rpt]
  set text [read $source]
  close $source
  set slacks {}
  foreach {match slack} [regexp -all -inline {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text] {
    lappend slacks $slack
  }
  if {![llength $slacks]} {
    error "no $side path in $mode at $corner_name"
  }
  puts $summary "$side [tcl::mathfunc::min {*}$slacks]"
}
close $summary
check_setup -verbose > $prefix.check_setup.rpt

# PARASITICS ANNOTATION
# A driver without parasitics counts as loaded where its net reaches another pin. The full adders' unused
# carry outputs have nets that reach nothing, and no wires.
report_parasitic_annotation -report_unannotated > $prefix.parasitics.rpt
set source [open $prefix.parasitics.rpt]
set section ""
set loaded {}
foreach line [split [read $source] \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
    set section [expr {$partly eq "" ? "whole" : "partial"}]
  } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      error "unannotated driver $name not found"
    }
    if {[llength $net] && $net ne "NULL"
        && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    }
  }
}
close $source
set report [open $prefix.parasitics.rpt a]
puts $report "loaded unannotated drivers: [llength $loaded]"
foreach name $loaded {
  puts $report "  $name"
}
close $report
file rename -force $prefix.slack.part $prefix.slack
