# READING THE HAND-OFF
# The top as integration reads it from the hand-off alone, both levels' netlists below it, in a standard timer:
# the kit's cells and SRAMs at CORNER, the top's constraints of MODE and both levels' parasitics. Sourced by
# the sessions that read it, with HANDOFF_DIR, PLATFORM_DIR, CORNER (SS, TT or FF) and MODE set.
set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF_DIR)
set corner $::env(CORNER)
set corner_name [dict get {SS slow TT typical FF fast} $corner]
set mode $::env(MODE)
set level jamun_crd

# LIBRARIES
# The kit's cells and the SRAMs of both levels at this corner; each level comes as its netlist.
source flow/kit.tcl
set flat_libraries [read_flat_libraries $platform $corner $level]
set blocks [dict get $flat_libraries blocks]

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
