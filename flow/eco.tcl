# Threshold swaps on the routed database, with extracted parasitics
source flow/common.tcl
source flow/extract.tcl
read_db $::env(STAGE_DIR)/buffered.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_flow_rc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# Extracted parasitics, one read for each corner
extract_and_read $::env(STAGE_DIR)/routed.spef
write_metric swap_start_setup_wns_slow_ps [format %.1f [worst_slack -max -corner slow]]
write_metric swap_start_hold_wns_fast_ps [format %.1f [worst_slack -min -corner fast]]
write_metric swap_start_slew_misses [sta::max_slew_violation_count]
write_metric swap_start_capacitance_misses [sta::max_capacitance_violation_count]
report_check_types -max_slew -max_capacitance -violators

# Setup by threshold swaps alone. An LVT cell and its SLVT twin have the same footprint and pins, so
# the routed wires stay as they are. Added buffers need a detailed route of their own, and on this
# design that route did not finish (P6 and P7), so the ECO makes no other move.
# The resizer's swaps notify the global router, which crashes (addDirtyNet) on a database read
# without its global routes, so they are built again first. The wires are left as they are.
global_route

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -sequence vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp

# Every change must be a swap between threshold twins. Swapping here drops the wires of the touched nets, so
# flow/eco_apply.py carries the swaps over to the routed database.
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "ECO added $name"
  }
  set before [dict get $masters $name]
  set after [[$inst getMaster] getName]
  if {$before ne $after} {
    if {[regsub {_ASAP7_75t_[A-Z]+$} $before ""] ne [regsub {_ASAP7_75t_[A-Z]+$} $after ""]} {
      error "ECO changed $name from $before to $after"
    }
    incr swaps
  }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "ECO removed cells"
}
write_metric eco_threshold_swaps $swaps
write_metric eco_setup_wns_slow_ps [format %.1f [worst_slack -max -corner slow]]
write_metric eco_hold_wns_fast_ps [format %.1f [worst_slack -min -corner fast]]
write_db $::env(STAGE_DIR)/swapped.odb
