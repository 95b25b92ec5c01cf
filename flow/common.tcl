# Views and settings shared by the OpenROAD stages
set_thread_count $::env(NUM_THREADS)
set top $::env(TOP)
set build $::env(BUILD)

# Two corners: SS 0.63 V 100 C for setup, FF 0.77 V 0 C for hold. Cell Liberty is read first,
# so that the session's units are its ps and fF.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}

# Wire parasitics for the estimates. The clock trunks run on M5, whose resistance is well under the
# platform's clock figure. M8 and M9 get the extraction rules' resistance, which the platform leaves out.
proc set_flow_rc {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

proc write_metric {name value} {
  set file [open $::env(STAGE_DIR)/metrics.txt a]
  puts $file "$name $value"
  close $file
}

# Functional constraints with scan_en free. Sign-off holds it at 0 in this mode, but the flow times it
# like any core input, so that repair buffers its net to every flop and fixes hold on the shift paths.
proc read_flow_sdc {} {
  read_sdc $::env(SDC_FUNC)
  unset_case_analysis [get_ports scan_en]

  # scan_en changes only between modes, so its setup to every flop is a shift-mode path at 5 ns, which
  # sign-off times in that mode. The flow repairs its net for slew and the shift paths for hold only.
  set_false_path -setup -from [get_ports scan_en]
}
