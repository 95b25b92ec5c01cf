# Worst setup and hold slack in ps, of the whole block and through each port
proc write_slacks {file_name} {
  set lines {}
  foreach port [get_ports *] {
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]

    # A port held by case analysis (scan_en in the functional mode) starts no timed path, but its
    # slack still sets its own arrival against a required time of zero, so it is written as untimed.
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
      set setup INF
      set hold INF
    }
    lappend lines "[get_full_name $port] $setup $hold"
  }
  set file [open $file_name w]
  puts $file "worst [format %.3f [worst_slack -max]] [format %.3f [worst_slack -min]]"
  puts $file [join [lsort $lines] \n]
  close $file
}
