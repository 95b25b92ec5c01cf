# Pictures of a placed or routed layout: cells and pins, and the estimated routing congestion (RUDY)
source flow/common.tcl
read_db $::env(STAGE_DIR)/$top.odb
set_flow_rc
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / 1200.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(STAGE_DIR)/$top.png
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  $::env(STAGE_DIR)/$top.congestion.png
