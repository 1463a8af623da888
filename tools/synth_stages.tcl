# Usage: gatesyn tools/synth_stages.tcl STAGES_DIR TOP FILE_LIST SDC OUT_DIR THREADS [BLACK_BOX ..]
# The stages only guide eqcheck and leave the netlist as tools/synth.tcl writes it, so the layout's
# netlist can be proved with the stages of this run.
set stages_dir [lindex $argv 0]
set argv [lrange $argv 1 end]

rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain -stages $::stages_dir {*}$args
}

source tools/synth.tcl
