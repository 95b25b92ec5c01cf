# Hand-off constraints of one mode and corner, read in OpenSTA with the views alone
set top $::env(TOP)
set stage $::env(STAGE_DIR)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)

# Kit Liberty warnings, as the platform silences them in OpenROAD
suppress_msg 1212
foreach lib [concat $::env(VIEWS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $stage/$top.v
link_design $top
read_spef $::env(VIEWS_SPEF)
read_sdc $stage/$top.$mode.$corner.sdc
read_spef $::env(VIEWS_SPEF)

source flow/views_slack.tcl
write_slacks $stage/raw/slack_${mode}_${corner}_handoff.txt
