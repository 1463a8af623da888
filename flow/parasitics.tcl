set platform $::env(PLATFORM_DIR)

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# VIA RESISTANCE
# The kit gives its cut resistances only to the wire estimates (set_layer_rc -via, in kilohms), and the
# extraction reads them from the technology's layers, where the LEF has none. Without them every via
# was free, and the layout tool's own extraction read 9% more capacitance than this one besides, so that
# the channel's worst path read 7 ps and its view's period 12 ps worse than sign-off's (r22).
set source [open $platform/setRC.tcl]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $source

# EXTRACTION
# The kit's rules hold a single model, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
