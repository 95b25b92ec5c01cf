# CI: global placement on the power grid's database, then the checks that gate a landing
source flow/common.tcl
read_db $build/pdn/$top.odb
read_flow_sdc
set_flow_rc
set failures 0

proc verdict {passed message} {
  upvar failures failures
  if {$passed} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

# Supply pins: every instance's VDD and VSS on their nets, and the grid reaching macros and taps
set block [ord::get_db_block]
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
verdict [expr {[llength $floating] == 0}] "every supply pin on its net ([llength $floating] floating [lrange $floating 0 2])"
foreach net {VDD VSS} {
  verdict [expr {![catch {check_power_grid -net $net} message]}] "grid $net connected to every placed supply pin"
}

# Macros inside the core, on the manufacturing grid, apart from each other
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set apart 1
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$near xMin] < [$box xMax] && [$box xMin] < [$near xMax]
        && [$near yMin] < [$box yMax] && [$box yMin] < [$near yMax]} {
      set apart 0
    }
  }
  verdict [expr {$inside && $on_grid && $apart && [$inst isFixed]}] "macro [$inst getName] legal (inside $inside, on grid $on_grid, apart $apart)"
}

# Global placement as in the place stage
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
unset_dont_use {HB*_ASAP7*}
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1
unset_dont_touch [get_nets scan_en]
estimate_parasitics -placement
write_db $::env(STAGE_DIR)/$top.odb

# Every endpoint constrained, no loop, no unclocked register
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops \
  -generated_clocks > $::env(STAGE_DIR)/check_setup.txt
set file [open $::env(STAGE_DIR)/check_setup.txt]
set findings [string trim [read $file]]
close $file
puts $findings
verdict [expr {$findings eq ""}] "check_setup clean"
report_checks -unconstrained -group_path_count 5 -format end
report_worst_slack -max
report_worst_slack -min

if {$failures} {
  error "$failures CI check(s) failed"
}
