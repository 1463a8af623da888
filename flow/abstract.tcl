source flow/setup.tcl
set stage $::env(STAGE)
read_db $results/$stage.odb
file mkdir $results/views

# SUPPLY PINS IN PIECES
# The top's drop analysis draws a block's current at the centre of each of its supply pin shapes. Written
# whole, each M6 strap put its share of the channel's current on the channel's centre line, and the top read
# 2.5% on VDD and 3.2% on VSS there (r19). In pieces the same straps take it in along their length, as the
# channel's M5 straps deliver it. The cuts fall midway between the top's M7 straps, so that every via from
# M7 lands inside one piece; the metal is unchanged.
proc split_supply_pins {lef_file piece} {
  global supply_pin_cut_offset supply_pin_cut_pitch
  set source [open $lef_file]
  set text [read $source]
  close $source
  set lines {}
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^\s*PIN (\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
    if {$pin in {VDD VSS} && [regexp {^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;} $line -> indent x1 y1 x2 y2]
        && $x2 - $x1 > $y2 - $y1} {
      # Cuts at every pitch from the offset, in the block's own coordinates, where they are at least half a
      # piece apart from the strap's ends.
      set cuts {}
      set cut [expr {$supply_pin_cut_offset + ceil(($x1 - $supply_pin_cut_offset) / $supply_pin_cut_pitch) * $supply_pin_cut_pitch}]
      while {$cut < $x2} {
        if {$cut - $x1 >= $piece / 2.0 && $x2 - $cut >= $piece / 2.0 && ([llength $cuts] == 0 || $cut - [lindex $cuts end] >= $piece)} {
          lappend cuts $cut
        }
        set cut [expr {$cut + $supply_pin_cut_pitch}]
      }
      set start $x1
      foreach cut [concat $cuts $x2] {
        lappend lines [format "%sRECT %.3f %s %.3f %s ;" $indent $start $y1 $cut $y2]
        set start $cut
      }
      continue
    }
    lappend lines $line
  }
  set sink [open $lef_file w]
  puts -nonewline $sink [join $lines \n]
  close $sink
}

# LAYOUT VIEW
# The channel owns M1 to M6 over its whole area, and the top crosses it on M7 alone.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/views/$level.lef
  split_supply_pins $results/views/$level.lef $supply_pin_piece
}

# TIMING VIEW
# The view is written from a copy of the constraints without the port drivers, since the model would
# otherwise count the clock port's driver into every arc.
set source [open $sdc_file]
set text [read $source]
close $source
set copy [open $results/views/$level.$corner_name.view.sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $copy $line
  }
}
close $copy

# PARASITICS
# A routed channel takes the extraction of its final layout, the one that sign-off reads too; a placed one
# has only estimates. The constraints follow, so that the mean clock arrival is that of the wired tree.
source $platform/setRC.tcl
if {$stage eq "eco"} {
  read_spef $results/final.spef
  set ::clock_tree_built 1
} elseif {$stage eq "placed"} {
  estimate_parasitics -placement
} else {
  error "no parasitics for a view of stage $stage"
}
read_sdc $results/views/$level.$corner_name.view.sdc
write_timing_model -library_name ${level}_$corner_name $results/views/$level.$corner_name.lib
