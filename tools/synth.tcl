# Usage: gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR THREADS [BLACK_BOX ..]
lassign $argv top file_list sdc out_dir threads
set black_boxes [lrange $argv 5 end]
set_thread_count $threads

# LIBRARIES
# Slow corner, LVT first so that its time unit (ps) holds and flops and clock buffers come from it.
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_lef $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# CELLS KEPT OUT
# Every flop must have a scan twin with the same pins (DFFHQN to SDFH), so the Q-output,
# set/reset and negative-edge flops are barred, and only LVT flops are allowed. Scan flops and
# latches come in later at the scan stage. The small xp cells are barred as in the kit's flow.
set_dont_use {
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* SDF* DHL* DLL*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
  *x1p*_ASAP7* *xp*_ASAP7*
}

# SOURCES
set files {}
set include_dirs {}
set list_dir [file dirname $file_list]
foreach line [split [read [open $file_list]] \n] {
  set line [string trim [regsub {(//|#).*$} $line {}]]
  if {$line eq ""} continue
  if {[regexp {^\+incdir\+(.*)$} $line -> dir]} {
    lappend include_dirs [string trimright $dir +]
    continue
  }
  if {![file exists $line] && [file exists $list_dir/$line]} {
    set line $list_dir/$line
  }
  lappend files $line
}
set rtl_options [list -top $top]
foreach dir $include_dirs {
  lappend rtl_options -include $dir
}
foreach box $black_boxes {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$files

# REGISTERS AND POLARITY
# Registers keep their names, stay single and keep their polarity, so that the scan stage,
# the equivalence check and the netlist simulation see the RTL's registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# Clock gates stay even where their enable is constant.
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# SYNTHESIS
synthesize

# RESULTS
file mkdir $out_dir
write_netlist $out_dir/synth.v
report_results > $out_dir/synth_results.rpt
report_estimate -path_count 4 > $out_dir/synth_estimate.rpt
report_design_area > $out_dir/synth_area.rpt
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt
report_wns > $out_dir/synth_wns.rpt
report_tns > $out_dir/synth_tns.rpt
