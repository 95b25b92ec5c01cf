# Timing steps of the release 1.1 ECO: hold repair at FF with setup kept, then fill
source eco/common.tcl
read_step_db $::env(ECO_IN)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
unset_dont_use $::env(HOLD_BUFFER_CELLS)

# Release 1.0's constraints with scan_en free, as the flow repairs them, and scan_en also timed
# against hclk, so that chain 20's scan enable paths get hold repair as in the shift mode
read_flow_sdc
set_input_delay -clock hclk -min 0 -add_delay [get_ports scan_en]
set_input_delay -clock hclk -max 2000 -add_delay [get_ports scan_en]

# Extracted parasitics of the database's own wires. Nets without wires have none and time as ideal
# wires, which sign-off's extraction then corrects.
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

# Where setup is repaired too, the constraints are read again on the extracted wires, because the
# port budgets count from the registers' mean clock arrival as it stands when they are read
if {$::env(ECO_SETUP_REPAIR_PS) ne ""} {
  read_flow_sdc
  set_input_delay -clock hclk -min 0 -add_delay [get_ports scan_en]
  set_input_delay -clock hclk -max 2000 -add_delay [get_ports scan_en]
  read_spef -corner slow $::env(ECO_SPEF)
  read_spef -corner fast $::env(ECO_SPEF)
}

puts "ECO before repair: setup [format %.1f [worst_slack -max -corner slow]] ps SS, hold [format %.1f [worst_slack -min -corner fast]] ps FF"
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay min -corner fast -fields {slew cap input_pins} -digits 1

set before [net_pins]
set cells_before {}
foreach inst [$block getInsts] {
  lappend cells_before [$inst getName]
}
set cells_before [lsort $cells_before]

# Hold repair. Its buffers may not take setup slack below the margin. A routed database has its
# fill taken out first, so that the buffers find free sites.
remove_fillers
global_route -start_incremental

# Setup repair, where asked for, by threshold swaps and pin swaps. A resized cell would move its pins
# under kept wires, so sizing is left out. Buffer removal and buffering are left out too: on a routed
# database repair_timing builds the buffer tree of a buffer's net from the global route of that net,
# and where that route does not reach every pin of the net the tool stops the run (RSZ-0074).
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
if {$::env(ECO_SETUP_REPAIR_PS) ne ""} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_REPAIR_PS) -repair_tns 100 -sequence vt_swap,swap \
    -skip_gate_cloning -skip_size_down -skip_last_gasp
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_TARGET) -setup_margin $::env(ECO_SETUP_KEEP_PS)

# A cell that stays may change only to a master of its own size
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name]} {
    set old [dict get $masters $name]
    set new [$inst getMaster]
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      error "ECO resized $name from [$old getName] to [$new getName]"
    }
  }
}

set added {}
foreach inst [$block getInsts] {
  if {[lsearch -sorted $cells_before [$inst getName]] < 0} {
    lappend added [$inst getName]
  }
}
set_placement_padding -global -left 1 -right 1
place_only $added

set changed [changed_nets $before [net_pins]]
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

puts "ECO after repair: setup [format %.1f [worst_slack -max -corner slow]] ps SS, hold [format %.1f [worst_slack -min -corner fast]] ps FF"
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay min -corner fast -fields {slew cap input_pins} -digits 1
report_checks -path_delay max -corner slow -fields {slew cap input_pins} -digits 1

write_list $::env(STAGE_DIR)/cells_added.txt $added
write_list $::env(STAGE_DIR)/nets_changed.txt $changed
puts "ECO timing step: [llength $added] cells added, [llength $changed] nets changed"

# Fill the rows again, around the new cells of both steps
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(STAGE_DIR)/$top.odb
