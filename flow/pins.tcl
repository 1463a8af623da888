# PIN PLACEMENT PROCEDURES
suppress_message PPL 70

# Ports matching the patterns, in the order given and by bit index within a bus.
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_full_name $port}]]
    foreach name $found {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

# Evenly spread slots along one edge between two coordinates, alternating between the layers and each
# snapped to its layer's track grid. A slot is {layer coordinate}.
proc edge_slots {count from to layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set step [expr {($to - $from) / double($count)}]
  set slots {}
  for {set i 0} {$i < $count} {incr i} {
    set layer_name [lindex $layers [expr {$i % [llength $layers]}]]
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set lines [$grid getGridY]
    } else {
      set lines [$grid getGridX]
    }
    set origin [lindex $lines 0]
    set pitch [expr {[lindex $lines 1] - $origin}]
    set want [expr {($from + ($i + 0.5) * $step) * $dbu}]
    set snapped [expr {$origin + round(($want - $origin) / $pitch) * $pitch}]
    lappend slots [list $layer_name [expr {double($snapped) / $dbu}]]
  }
  return $slots
}

# Places each port on its slot along the named edge (north, south, east or west).
proc place_on_slots {names slots edge width height} {
  foreach name $names slot $slots {
    lassign $slot layer position
    switch $edge {
      north {set location [list $position $height]}
      south {set location [list $position 0]}
      west {set location [list 0 $position]}
      east {set location [list $width $position]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
}
