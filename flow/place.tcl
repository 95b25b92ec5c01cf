# Placement and repair at both corners
source flow/common.tcl
read_db $build/pdn/$top.odb
read_flow_sdc
set_flow_rc

# Cells for repair. The platform bars the weakest sizes, but its hold-buffer cells (HB*) are
# freed because they fix a hold miss with one cell where buffers take several.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
unset_dont_use {HB*_ASAP7*}

# Global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1
write_db $::env(STAGE_DIR)/global.odb

# Tie cells beside their loads
repair_tie_fanout -separation 0.5 [lindex $::env(TIEHI_CELL) 0]/[lindex $::env(TIEHI_CELL) 1]
repair_tie_fanout -separation 0.5 [lindex $::env(TIELO_CELL) 0]/[lindex $::env(TIELO_CELL) 1]

# Port buffers
# Every switching port gets a buffer of its own. buffer_ports leaves out inputs held by case
# analysis, so scan_en, which reaches every flop, gets its buffer by hand and its tree from repair_design.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)
insert_buffer -net scan_en -buffer_cell $::env(PORT_BUFFER_CELL) -buffer_name scan_en_port_buffer \
  -net_name scan_en_port

# Slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Setup at the slow corner. Hold is repaired at the fast corner on ideal clocks, which mainly
# covers the register files' inputs.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 0

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

source flow/report_timing.tcl
write_db $::env(STAGE_DIR)/$top.odb
write_def $::env(STAGE_DIR)/$top.def
