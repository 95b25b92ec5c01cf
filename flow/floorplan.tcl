# Floorplan: netlist, outline and tracks
source flow/common.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $build/synth/$top.v
link_design $top
read_sdc $::env(SDC_FUNC)

# Synthesized area of cells and macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline. Before RTL freeze the die is sized at 1.3 wide to 1 tall around a core at the target
# utilization of the synthesized area; the core height is a whole number of eight rows (2.16 um),
# which puts the north core edge on the M4 track grid, so the macros can sit flush against it with
# their pins on track. From freeze the die and core are the fixed outline.
if {$::env(OUTLINE) ne ""} {
  lassign $::env(OUTLINE) die_width die_height core_x core_y core_width core_height
} else {
  set utilization $::env(UTILIZATION)
  set aspect $::env(ASPECT)
  set margin $::env(CORE_MARGIN)
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set a $aspect
  set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
  set c [expr {4.0 * $margin * $margin - $core_area}]
  set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
  set core_height [expr {ceil(($height - 2.0 * $margin) / 2.16) * 2.16}]
  set die_height [expr {$core_height + 2.0 * $margin}]
  set site_width 0.054
  set core_width [expr {round(($aspect * $die_height - 2.0 * $margin) / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2.0 * $margin}]
  set core_x $margin
  set core_y $margin
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

write_metric synth_cell_area_um2 [format %.1f $cell_area]
write_metric synth_macro_area_um2 [format %.1f $macro_area]
write_metric die_um [format "%.3f x %.3f" $die_width $die_height]
write_metric core_um [format "%.3f x %.3f" $core_width $core_height]
write_db $::env(STAGE_DIR)/init.odb
