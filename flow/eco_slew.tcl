# Slew swaps on the ECO's routed database: the driver of each net over the slew limit takes its SLVT
# twin, which has the same footprint and pins, so every wire stays
source flow/common.tcl
source flow/extract.tcl
read_db $build/eco/$top.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_flow_rc

extract_and_read $::env(STAGE_DIR)/routed.spef
write_metric start_slew_misses [sta::max_slew_violation_count]
report_check_types -max_slew -violators

# The split clones of P13 loaded their source nets, and two clone inputs ended 4 ps over the limit.
# The source buffer's SLVT twin took them to 310 ps on the same wires.
set block [ord::get_db_block]
set swaps 0
set limit [sta::max_slew_check_limit]
foreach net [get_nets *] {
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set worst 0.0
  foreach pin $loads {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  if {$worst <= $limit} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "slew: [get_full_name $net] reads [format %.1f $worst] ps and has no single driving pin"
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  set master [$inst getMaster]
  set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] _ASAP7_75t_SL]]
  if {$twin eq "NULL" || $twin eq $master || [$twin getWidth] != [$master getWidth]} {
    puts "slew: [get_full_name $net] reads [format %.1f $worst] ps and its driver [$inst getName] has no SLVT twin to take"
    continue
  }
  $inst swapMaster $twin
  incr swaps
  puts "slew: [get_full_name $net] read [format %.1f $worst] ps, [$inst getName] from [$master getName] to [$twin getName]"
}
write_metric slew_threshold_swaps $swaps

write_metric slew_misses [sta::max_slew_violation_count]
write_metric slew_setup_wns_slow_ps [format %.1f [worst_slack -max -corner slow]]
write_metric slew_hold_wns_fast_ps [format %.1f [worst_slack -min -corner fast]]
report_check_types -max_slew -max_capacitance -violators

# Extraction drops the router's patches from this session's wires, so flow/eco_apply.py carries the
# swaps over to the ECO's routed database
write_db $::env(STAGE_DIR)/swapped.odb
