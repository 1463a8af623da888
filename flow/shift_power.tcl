# SHIFT POWER ESTIMATE
# Sign-off's power runs the functional workload on the final netlist with the scan inputs held, so it cannot
# give the power of scan shift. This session estimates it from the hand-off at TT in the shift constraints
# (clk_scan at 10 ns on both clock pins): every register's output changes on half of the shift cycles, as
# random patterns do, the scan inputs as often, the other inputs are held, and the timer carries the activity
# through the logic by its functions. Glitches are not counted. A second reading with every register held
# gives the part that does not depend on the patterns (the clock trees, leakage and the SRAMs' clocks).
set checks $::env(CHECK_DIR)
source flow/handoff_read.tcl

set registers [all_registers -output_pins]
set scan_inputs [get_ports -quiet scan_in*]
if {![llength $registers] || ![llength $scan_inputs]} {
  error "no register outputs or no scan inputs in $level"
}
set report $checks/shift.$corner_name.power.rpt
set out [open $report.part w]
puts $out "# shift power estimate at $corner, [llength $registers] register outputs"
close $out
set_power_activity -input -activity 0.0 -duty 0.5
set_power_activity -input_ports $scan_inputs -activity 0.5 -duty 0.5
foreach {reading activity} {patterns 0.5 held 0.0} {
  set_power_activity -pins $registers -activity $activity -duty 0.5
  set out [open $report.part a]
  puts $out "## $reading: register outputs at $activity transitions a cycle"
  close $out
  report_power >> $report.part
  report_power -instances [get_cells -filter "ref_name == [lindex $blocks 0]" *] >> $report.part
}

# Both readings must have their totals.
set source [open $report.part]
set text [read $source]
close $source
if {[llength [regexp -all -inline -line {^Total\s+\S+\s+\S+\s+\S+\s+\S+} $text]] != 2} {
  error "$report.part lacks a total of each reading"
}
file rename -force $report.part $report
