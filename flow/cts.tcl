# Clock tree and timing repair on propagated clocks
source flow/common.tcl
read_db $build/scan/$top.odb
read_sdc $::env(SDC_FUNC)
set_flow_rc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
unset_dont_use $::env(HOLD_BUFFER_CELLS)

# Slew, capacitance and fanout, the new scan nets included. scan_en is freed from its case
# analysis, because repair skips a constant net.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement

# Register-file clock gates. Each drives one macro clock pin across the macro's keep-out, which left
# the ICGx1 at 0.35 ns of slew at SS against the 0.32 ns limit, so they take a stronger gate.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      replace_cell [$inst getName] $::env(MACRO_GATE_CELL)
      break
    }
  }
}
detailed_placement

# Register tree. The clock gates of the staging entries, the gradient stages and the register
# files are its sinks, and -balance_levels gives their branches as many levels as the free ones.
repair_clock_inverters
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf [lindex $::env(CTS_BUFFERS) end] \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets
set_placement_padding -global -left 1 -right 1
detailed_placement
write_db $::env(STAGE_DIR)/tree.odb

# Scan chains in clock-leaf order, where the flow asks for it
if {$::env(SCAN_REORDER)} {
  source flow/scan_reorder.tcl
}

# Propagated clocks: the SDC moves the port budgets onto the tree once this is set. scan_en stays
# free, so that hold repair also covers its paths to the scan flops and clock gates.
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement

# Gated branches. The tree builder leaves the registers behind a clock gate 20 to 30 ps ahead of
# the free ones on average, so each such gate gets delay buffers in front of its clock pin until
# its registers' mean arrival is within half a buffer of the median over all registers.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[clock_sinks $output]
      }
    } else {
      lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

set arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set delays 0
for {set round 0} {$round < 4} {incr round} {
  set added 0
  foreach gate $gates {
    set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
    if {$median - [mean_arrival $sinks] < $::env(GATE_BALANCE_PS)} {
      continue
    }
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] \
      -load_pins [get_pins "[$gate getName]/CLK"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name gate_delay_$delays
    incr delays
    incr added
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
write_metric gate_delay_buffers $delays
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency

# Setup at SS, hold at FF
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Tree figures
report_cts
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
}

# Latency and skew over the flops' and register files' clock pins: late arrivals are the slow
# corner's, early ones the fast corner's
foreach clock {clk hclk} {
  set late {}
  set early {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  foreach {corner values} [list slow [lsort -real $late] fast [lsort -real $early]] {
    set low [lindex $values 0]
    set high [lindex $values end]
    write_metric clock_latency_${clock}_${corner}_ps [format "%.1f to %.1f" $low $high]
    write_metric clock_skew_${clock}_${corner}_ps [format %.1f [expr {$high - $low}]]
  }
}

source flow/report_timing.tcl
write_db $::env(STAGE_DIR)/$top.odb
