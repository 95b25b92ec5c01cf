# Timing and size figures of a placed database
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns
report_worst_slack -max
report_worst_slack -min

write_metric setup_wns_slow_ps [format %.1f [worst_slack -max -corner slow]]
write_metric setup_tns_slow_ps [format %.1f [total_negative_slack -max -corner slow]]
write_metric hold_wns_fast_ps [format %.1f [worst_slack -min -corner fast]]
write_metric hold_tns_fast_ps [format %.1f [total_negative_slack -min -corner fast]]

# Worst path of each group
proc report_group {name args} {
  puts "\n==== $name"
  if {[catch {report_checks -corner slow -path_delay max -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 {*}$args} message]} {
    puts "no path: $message"
  }
}
report_group "worst setup"
report_group "gradient lanes" -to [get_cells -quiet *u_grad.*]
report_group "staging read trees" -from [get_cells -quiet *u_stage_rf.*]
report_group "packer loop" -from [get_cells -quiet *u_packer.*] -to [get_cells -quiet *u_packer.*]
report_group "lane-origin read to banks" -from [get_cells -quiet *u_lot*u_macro]
report_group "input ports" -from [all_inputs]
report_group "output ports" -to [all_outputs]
report_group "worst hold at fast" -corner fast -path_delay min

# Cells, area and threshold mix
set block [ord::get_db_block]
set cells 0
set area 0.0
set slvt 0
set taps 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
write_metric cells $cells
write_metric taps $taps
write_metric cell_area_um2 [format %.1f $area]
write_metric slvt_pct [format %.1f [expr {100.0 * $slvt / max(1, $cells)}]]
write_metric utilization_pct [format %.1f [expr {100.0 * [rsz::utilization]}]]
