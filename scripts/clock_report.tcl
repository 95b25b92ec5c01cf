# Clock insertion delay and skew of the final database at one corner
set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DB)
set spef $::env(CLOCK_SPEF)
set report $::env(CLOCK_TABLE)

# One corner's Liberty only
set_thread_count $::env(NUM_THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set libraries [dict get {slow SLOW_LIBS fast FAST_LIBS} $corner]
foreach lib [concat $::env($libraries) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# Latencies are nominal. The derates of the constraints are on-chip variation, which the parent
# applies in its own analysis, so they are taken out here.
unset_timing_derate

# Registers are the edge-triggered flops. The register files and the clock gates are left out,
# because they are not sinks of the tree that the parent balances against.
set registers {}
foreach cell [all_registers -cells -edge_triggered] {
  if {[get_property $cell ref_name] ni $::env(MACROS)} {
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
  }
}
set sequential {}
foreach cell [all_registers -cells] {
  dict set sequential [[sta::sta_to_db_inst $cell] getName] 1
}

# Registers on port paths: the first register reached from each data input and the last one before
# each output, through combinational cells only. The scan enable is left out, since it reaches every
# scan flop and is timed in the shift mode alone.
proc port_registers {block registers sequential} {
  set found {}
  set seen {}
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk hclk scan_en}} {
      continue
    }
    if {[$bterm getNet] ne "NULL"} {
      lappend queue [list [$bterm getNet] [$bterm getIoType]]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net direction
    if {[dict exists $seen "[$net getName] $direction"]} {
      continue
    }
    dict set seen "[$net getName] $direction" 1
    foreach iterm [$net getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set forward [expr {$direction eq "INPUT" && [$iterm isInputSignal]}]
      set backward [expr {$direction eq "OUTPUT" && [$iterm isOutputSignal]}]
      if {!$forward && !$backward} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $registers $name]} {
        dict set found $name 1
        continue
      }
      if {[dict exists $sequential $name] || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getSigType] ne "SIGNAL" || [$other getNet] eq "NULL"} {
          continue
        }
        if {($forward && [$other isOutputSignal]) || ($backward && [$other isInputSignal])} {
          lappend queue [list [$other getNet] $direction]
        }
      }
    }
  }
  return $found
}
set on_ports [port_registers [ord::get_db_block] $registers $sequential]

proc summary {latencies} {
  if {![llength $latencies]} {
    return [list 0 - - - -]
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  return [list [llength $latencies] [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f [expr {$high - $low}]]]
}

# Latency from the clock pin of the block to each register's clock pin, at the rising edge. The
# arrival at the first cells on the clock net is the delay of the constraints' driving cell, which
# the parent replaces with its own driver, so it is subtracted.
set rows {}
foreach clock {clk hclk} {
  set source {}
  foreach pin [get_pins -of_objects [get_nets $clock]] {
    if {[get_property $pin direction] eq "input"} {
      lappend source [get_property $pin arrival_max_rise]
    }
  }
  set source [tcl::mathfunc::min {*}$source]
  set all {}
  set ports {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
    set inst [[[sta::sta_to_db_pin $pin] getInst] getName]
    if {![dict exists $registers $inst]} {
      continue
    }
    set latency [expr {[get_property $pin arrival_max_rise] - $source}]
    lappend all $latency
    if {[dict exists $on_ports $inst]} {
      lappend ports $latency
    }
  }
  if {![llength $all]} {
    error "no register found on $clock"
  }
  lappend rows [concat [string toupper [dict get {slow SS fast FF} $corner]] $clock [summary $all] [summary $ports]]
}

# Table
set file [open $report w]
puts $file "# Nominal latency in ps from the clock pin to the registers' clock pins, $database"
set format "%-6s %-5s %9s %8s %8s %8s %8s %9s %8s %8s %8s %8s"
puts $file [format $format corner clock registers min mean max skew on_ports min mean max skew]
foreach row $rows {
  puts $file [format $format {*}$row]
}
close $file
set file [open $report]
puts [read $file]
close $file
