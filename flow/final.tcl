# Final database and hand-off views
set top $::env(TOP)
set stage $::env(STAGE_DIR)

# Timing model of one corner. It runs in a session of its own with only that corner's Liberty,
# because with both loaded the fast model takes the slow clock-to-output.
if {[info exists ::env(MODEL_CORNER)]} {
  set corner $::env(MODEL_CORNER)
  set_thread_count $::env(NUM_THREADS)
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
  foreach lib [concat $libraries $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_db $stage/$top.odb

  # The model is written from the SDC without set_driving_cell, since the clock port's driver
  # would otherwise be counted into every arc.
  set file [open $::env(SDC_FUNC)]
  set constraints [regsub -all -line {^\s*set_driving_cell.*$} [read $file] ""]
  close $file
  set file [open $stage/model_$corner.sdc w]
  puts $file $constraints
  close $file
  set ::clock_tree_built 1
  read_sdc $stage/model_$corner.sdc
  read_spef $stage/$top.spef

  # The model carries the tree's own latency, not the source's
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${top}_$corner -cell_name $top $stage/${top}_$corner.lib
  exit
}

source flow/common.tcl
source flow/extract.tcl
read_db $build/slew/$top.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_flow_rc

# Layout views, written before extraction drops the router's patches
write_db $stage/$top.odb
write_def $stage/$top.def
write_verilog $stage/$top.v
write_abstract_lef -bloat_occupied_layers $stage/$top.lef
write_sdc $stage/$top.sdc

# Parasitics, read for each corner
extract_and_read $stage/$top.spef

source flow/report_timing.tcl

# Cells without fill
set block [ord::get_db_block]
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill
  }
}
write_metric fill_cells $fill
