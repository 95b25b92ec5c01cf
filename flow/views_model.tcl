# Timing model of the block at one corner, finished and checked by views_liberty.py
set top $::env(TOP)
set stage $::env(STAGE_DIR)
set corner $::env(VIEWS_CORNER)
set_thread_count $::env(NUM_THREADS)

# Only this corner's Liberty is read, because with both the fast model takes the slow clock-to-output
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(VIEWS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(BUILD)/final/$top.odb
read_spef $::env(VIEWS_SPEF)

# Functional constraints without drivers and loads. write_timing_model would count the clock port's
# driver into every arc, and a load set after the parasitics are read stays in the reduced wire
# models of the output nets (7 ps of clock-to-output on drn_last at SS). Scan enable is left free
# so that scan_en and scan_in keep their arcs.
set file [open $::env(SDC_FUNC)]
set constraints [regsub -all -line {^\s*(set_driving_cell|set_load)\s.*$} [read $file] ""]
close $file
set file [open $stage/raw/model_$corner.sdc w]
puts $file $constraints
close $file
set ::clock_tree_built 1
read_sdc $stage/raw/model_$corner.sdc
unset_case_analysis [get_ports scan_en]

# write_timing_model sets the SDC's derates aside, so its arcs stay nominal until views_shift.py moves
# each port's arcs to the flat block's slack
write_timing_model -library_name ${top}_$corner -cell_name $top $stage/raw/${top}_$corner.lib

# Arcs that each port must have: from the netlist, what its timing paths start or end at
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set file [open $stage/raw/ports_$corner.txt w]
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts $file "die [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]"
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set expected {}
  if {$name in $clock_ports} {
    lappend expected clock
  } elseif {$direction eq "input"} {
    foreach end [get_fanout -from $port -endpoints_only] {
      if {[get_full_name $end] eq $name} continue
      lappend expected [expr {[get_property $end is_port] ? "through" : "checked"}]
    }
  } elseif {$direction eq "output"} {
    foreach start [get_fanin -to $port -startpoints_only] {
      if {[get_full_name $start] eq $name} continue
      lappend expected [expr {[get_property $start is_port] ? "through" : "clocked"}]
    }
  }
  puts $file "$name $direction [lsort -unique $expected]"
}
close $file
