# Floorplan: taps and the floorplan's figures
source flow/common.tcl
read_db $::env(STAGE_DIR)/scan.odb
read_sdc $::env(SDC_FUNC)

# Taps every 25 um at most, and rows cut around the macros' halos
set halo $::env(MACRO_HALO)
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo \
  -halo_width_y $halo

report_design_area
set block [ord::get_db_block]
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr taps
  }
}
write_metric taps $taps
write_metric instances [llength [$block getInsts]]
write_metric utilization_pct [format %.1f [expr {100.0 * [rsz::utilization]}]]
write_db $::env(STAGE_DIR)/$top.odb
