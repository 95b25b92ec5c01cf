# Wires that the ECO's detailed route lays again: those of the nets that the router could not reach
# through their kept wires (DRT-1231), by net or by pin, or every signal net's where ECO_ROUTE_ALL
# is set. Guides stay.
read_db $::env(ECO_IN)
set block [ord::get_db_block]

set names {}
if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      lappend names [$net getName]
    }
  }
} else {
  set file [open $::env(ECO_ROUTE_NETS)]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend names $line
    }
  }
  close $file
  if {[info exists ::env(ECO_ROUTE_PINS)] && [file exists $::env(ECO_ROUTE_PINS)]} {
    set file [open $::env(ECO_ROUTE_PINS)]
    foreach line [split [read $file] \n] {
      set line [string trim $line]
      if {$line eq ""} continue
      set slash [string last / $line]
      set inst [$block findInst [string range $line 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "no instance for pin $line"
      }
      set iterm [$inst findITerm [string range $line [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "no net on pin $line"
      }
      lappend names [[$iterm getNet] getName]
    }
    close $file
  }
}

set cleared 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "ECO route: $cleared wires cleared"
write_db $::env(ECO_OUT)
