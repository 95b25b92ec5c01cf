# Buffer nets split in two by location, in the ECO's buffer round.
#
# repair_design works on global-route estimates. On P8 those put net4790 (one BUFx8 to 96 gate inputs)
# under the repair target of 256 ps, and the ECO's new route then took its far loads to 0.334 ns, over
# the 0.32 ns limit; the same route on P12 took a 110-load net to 0.333 ns. A net that reads slow on the
# extracted wires, or that has more loads than ECO_SPLIT_LOADS, gets a clone of its buffer, driven from
# the same input. The loads are cut in two at the median of the longer side of their box, and each
# buffer is put at the centre of its half. The ECO's detailed placement legalises both, and its new
# route wires them.

# Data nets driven by a one-input cell, whose worst load slew at any corner is over the target or whose
# loads are more than the limit
proc slow_buffer_nets {target_ps max_loads} {
  set nets {}
  foreach net [get_nets *] {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] < 2 || [get_property [lindex $loads 0] is_clock]} {
      continue
    }
    set worst 0.0
    foreach pin $loads {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    if {$worst <= $target_ps && [llength $loads] <= $max_loads} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "split: [get_full_name $net] reads [format %.1f $worst] ps but has no single driving pin, left to repair_design"
      continue
    }
    set inst [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    if {[llength $inputs] != 1} {
      puts "split: [get_full_name $net] reads [format %.1f $worst] ps but its driver [get_full_name $inst] is no buffer, left to repair_design"
      continue
    }
    puts "split: [get_full_name $net] reads [format %.1f $worst] ps at [llength $loads] loads of [get_full_name $inst] ([get_property $inst ref_name])"
    lappend nets [get_full_name $net]
  }
  return $nets
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at_centre {inst points} {
  set sx 0
  set sy 0
  foreach point $points {
    lassign $point x y
    incr sx $x
    incr sy $y
  }
  set n [llength $points]
  set master [$inst getMaster]
  $inst setLocation [expr {$sx / $n - [$master getWidth] / 2}] [expr {$sy / $n - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc split_net {name index} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads [concat [list $iterm] [inst_centre [$iterm getInst]]]
    }
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set source [$iterm getNet]
      set input [[$iterm getMTerm] getName]
    }
  }

  # Loads cut at the median of their box's longer side
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  set kept [lrange $sorted 0 [expr {$half - 1}]]
  set moved [lrange $sorted $half end]

  # The clone and its net
  set clone [odb::dbInst_create $block $master eco_split_$index]
  set clone_net [odb::dbNet_create $block eco_split_net_$index]
  [$clone findITerm $input] connect $source
  [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
  foreach load $moved {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $clone_net
  }
  place_at_centre $inst [lmap load $kept {lrange $load 1 2}]
  place_at_centre $clone [lmap load $moved {lrange $load 1 2}]

  # Every load must sit on one of the two nets
  set count [llength [$clone_net getITerms]]
  if {$count != [llength $moved] + 1 || [llength [$net getITerms]] != [llength $kept] + 1} {
    error "split of $name left [expr {$count - 1}] of [llength $moved] loads on eco_split_net_$index"
  }
  puts "split: $name keeps [llength $kept] loads on [$inst getName], eco_split_net_$index takes [llength $moved] on eco_split_$index ([$master getName])"
}
