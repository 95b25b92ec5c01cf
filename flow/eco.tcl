# Timing ECO on the routed database, with extracted parasitics
source flow/common.tcl
read_db $build/route/$top.odb
set ::clock_tree_built 1

# scan_en stays under its case analysis here. Left free, repair_design rebuffered its 9,400-flop tree
# on extracted parasitics, and the rerouting of those nets left 1.2 million markers in the first pass
# of the detailed route. Sign-off times the scan-in hold paths in this mode all the same.
read_sdc $::env(SDC_FUNC)
set_flow_rc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
unset_dont_use {HB*_ASAP7*}

# Extracted parasitics, one read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/routed.spef
read_spef -corner slow $::env(STAGE_DIR)/routed.spef
read_spef -corner fast $::env(STAGE_DIR)/routed.spef
write_metric routed_setup_wns_slow_ps [format %.1f [worst_slack -max -corner slow]]
write_metric routed_hold_wns_fast_ps [format %.1f [worst_slack -min -corner fast]]

# Net pins before the repair. A net whose pins change afterwards, or that reaches a moved or resized
# cell, loses its wires and is routed again.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

set block [ord::get_db_block]
remove_fillers
set pins_before [net_pins $block]
set places_before [cell_places $block]

# Repair. Cells that the repair leaves alone are locked while the new and resized ones are legalized.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [dict get $places_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of the changed nets
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
}
dict for {name names} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
    dict set changed $name 1
  }
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_metric eco_rerouted_nets [dict size $changed]
write_metric eco_new_cells [expr {[llength [$block getInsts]] - [dict size $places_before]}]
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

# Detailed route of the changed nets, then fill
detailed_route \
  -output_drc $::env(STAGE_DIR)/drc.rpt \
  -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(STAGE_DIR)/$top.odb

set markers 0
if {[file exists $::env(STAGE_DIR)/drc.rpt]} {
  set file [open $::env(STAGE_DIR)/drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
write_metric drc_markers $markers
