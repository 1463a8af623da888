# KIT VIEWS
set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
source flow/outline.tcl
source flow/kit.tcl
source flow/$level.cfg.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_masters {
  read_lef $platform/lef/$macro.lef
}
foreach block $hard_blocks {
  read_lef [file dirname $results]/$block/views/$block.lef
}

# One corner a session: the slow one (SS) up to placement, others only where a view is written.
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set corner_name [dict get {SS slow TT typical FF fast} $corner]
foreach library [kit_cell_libraries $platform $corner] {
  read_liberty $library
}
foreach macro $sram_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach block $hard_blocks {
  read_liberty [file dirname $results]/$block/views/$block.$corner_name.lib
}

# PORT CELLS
# The cells at each port, found by their connections, since repairs and placement rename and replace them:
# the buffers and delay cells behind an input, and the driver of an output. With the port's own net they
# stand for the port, so a repair must neither take them out nor resize them nor put cells on that net. In
# r18 hold repair made the buffer that drove eg_beat[1] a delay cell, and its path missed setup by 15 ps.
proc port_objects {} {
  set objects {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in {clk_core clk_ring scan_en} || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lappend objects $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[$bterm getIoType] eq "INPUT" && ([string match BUF* $cell] || [string match HB* $cell])} {
        lappend objects $inst
      } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
        lappend objects $inst
      }
    }
  }
  return $objects
}

# Runs a script in the caller's frame with the given cells and nets held from every change, and lets them
# go again afterwards, also when the script fails.
proc with_objects_held {objects body} {
  foreach object $objects {
    $object setDoNotTouch 1
  }
  set code [catch {uplevel 1 $body} result options]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  return -options $options $result
}

# Setup and hold repair with the port cells and nets held. Held for the whole flow, slew repair could not
# buffer the long nets behind the port buffers either.
proc repair_timing_keeping_ports {args} {
  with_objects_held [port_objects] [list repair_timing {*}$args]
}

# PORT BUFFERS, RESTORED
# Timing-driven global placement rebuffers nets, port nets too, and then may leave a port that meets logic
# with no buffer between (r15: up_out1_ready). Holding the port nets through it instead added some 4,400 hold
# cells to the channel (r18). So after each global placement every input port whose net reaches a cell other
# than a buffer or a hold delay cell gets a buffer of its own again, at its pin. Legalization follows in the
# same stage or the next.
proc restore_port_buffers {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set core [$block getCoreArea]
  set index 0
  set restored {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $name in {clk_core clk_ring scan_en}
        || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set logic {}
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {![$iterm isOutputSignal] && ![string match BUF* $cell] && ![string match HB* $cell]} {
        lappend logic $iterm
      }
    }
    if {[llength $logic] == 0} {
      continue
    }
    while {[$block findInst input_restored$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master input_restored$index]
    set inner [odb::dbNet_create $block net_input_restored$index]
    foreach iterm $logic {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend restored $name
  }
  puts "port buffers restored: [llength $restored] [lrange $restored 0 9]"
  return $restored
}

# Timing-driven global placement, then the port buffers that it took away.
proc global_placement_restoring_ports {args} {
  global_placement {*}$args
  restore_port_buffers
}

# Slew and load limits hold in every mode, also on the nets that a mode's case analysis holds constant:
# the scan_en tree is constant in both modes, so the timer gave it no slew and repair left it alone, while
# sign-off read up to 0.35 ns on it (r15). For slew and load repair the case analysis on scan_en is lifted
# in every mode that the session has loaded, and set back after.
proc repair_design_all_modes {args} {
  set modes [dict create func 0 shift 1]
  dict for {mode value} $modes {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
  repair_design {*}$args
  dict for {mode value} $modes {
    set_mode $mode
    set_case_analysis $value [get_ports scan_en]
  }
  set_scene func_slow
}
