# Stand-alone constraints of one mode at one corner, with the port budgets as numbers
set top $::env(TOP)
set stage $::env(STAGE_DIR)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set sdc $::env(VIEWS_SDC)
set_thread_count $::env(NUM_THREADS)

# The project's constraints on the final layout, as sign-off reads them
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(VIEWS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(BUILD)/final/$top.odb
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $sdc

# A load set by the SDC reaches the reduced wire models only when the parasitics are read again
read_spef $::env(VIEWS_SPEF)

source flow/views_slack.tcl
write_slacks $stage/raw/slack_${mode}_${corner}_project.txt

# The SDC's commands one by one, each kept, dropped or rewritten
set file [open $sdc]
set source_text [read $file]
close $file
set commands {}
set command ""
foreach line [split [string trimright $source_text \n] \n] {
  append command $line
  if {[info complete $command]} {
    lappend commands $command
    set command ""
  } else {
    append command \n
  }
}

# Each port budget counts from the clock arrival at the register that at_mean_arrival picks. OpenSTA
# takes the late arrival there for -max and the early one for -min, on inputs and outputs alike.
set references {}
set notes {}
set lines {}
foreach command $commands {
  if {[regexp {^\s*source\s+\S+/sdc\.tcl\s*$} $command]} {
    continue
  } elseif {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $command -> variable clock]} {
    set words [at_mean_arrival $clock]
    if {[lindex $words 2] ne "-reference_pin"} {
      error "$clock has no register at its mean arrival, so its budgets have no reference"
    }
    set pin [lindex $words 3]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {!($early > 0 && $late >= $early)} {
      error "$clock arrives at [get_full_name $pin] from $early to $late ps"
    }
    dict set references $variable [list $clock $early $late]
    lappend notes "# $clock: [get_full_name $pin], [format %.3f $early] ps early and [format %.3f $late] ps late"
    continue
  } elseif {[regexp {^\s*if\s+\{[^\n]*clock_tree_built[^\n]*\}\s*\{\n(.*)\n\}\s*$} $command -> body]
             && ![string match "*\n\}*" "\n$body"]} {
    foreach line [split $body \n] {
      lappend lines [string trim $line]
    }
    continue
  } elseif {[regexp {^(\s*set_(input|output)_delay\s+)\{\*\}\$(\w+)\s+-(max|min)\s+(-?[0-9.]+)(\s.*)$} $command \
               -> head direction variable side value rest]} {
    if {![dict exists $references $variable]} {
      error "\$$variable is no at_mean_arrival result: $command"
    }
    lassign [dict get $references $variable] clock early late
    set arrival [expr {$side eq "max" ? $late : $early}]
    set delay [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
    lappend lines "${head}-clock $clock -$side [format %.3f $delay]$rest"
    continue
  } elseif {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|clock_tree_built|\{\*\}} $command]} {
    error "no rule to write this command with plain numbers: $command"
  }
  lappend lines $command
}

# Hand-off file, without the runs of blank lines that the dropped commands leave
set text "# Written by flow/views_sdc.tcl from $sdc at [string toupper $corner] for run $::env(VIEWS_RUN)\n"
append text "# The port delays below count from these registers' clock arrival on the final layout:\n"
append text [join $notes \n]\n
append text [regsub -all {\n{3,}} [join $lines \n] "\n\n"]\n
set file [open $stage/$top.$mode.$corner.sdc w]
puts -nonewline $file $text
close $file
