# Liberty model of one corner in a parent, timed at the hand-off SDC's port budgets
set top $::env(TOP)
set stage $::env(STAGE_DIR)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)

# Kit Liberty warnings, as the platform silences them in OpenROAD
suppress_msg 1212
foreach lib [concat $::env(VIEWS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_liberty $stage/raw/${top}_${corner}_shifted.lib
read_verilog $stage/raw/parent.v
link_design ${top}_parent
read_sdc $stage/$top.$mode.$corner.sdc

source flow/views_slack.tcl
write_slacks $stage/raw/slack_${mode}_${corner}_model.txt
