# Scan chains in clock-leaf order

proc scan_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc scan_next {net} {
  set found {}
  set branches [list $net]
  while {[llength $branches]} {
    set branches [lassign $branches branch]
    foreach iterm [$branch getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[scan_repeater $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend branches $output
        }
      }
    }
  }
  return $found
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [ord::get_db_block]
set links_same_before 0
set links_same_after 0
set links 0
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {

  # Chain as stitched
  set order {}
  set net [$port getNet]
  while {[llength [set next [scan_next $net]]] == 1} {
    lappend order [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  if {[llength $next] > 1} {
    error "scan chain $chain branches after [llength $order] flops"
  }

  # Leaf groups in the order the chain first reaches them. Stitched by location before the tree
  # existed, a chain changes leaf net about every second flop, and at FF such a link misses hold by
  # the skew between the two leaves. The chain keeps its flops and both ends, so the scan stage's
  # chain list still holds.
  set first [lindex $order 0]
  set last [lindex $order end]
  set groups [dict create]
  foreach inst [lrange $order 1 end-1] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set new [list $first]
  dict for {leaf members} $groups {

    # Nearest neighbour within the group, from the flop before it
    while {[llength $members]} {
      lassign [scan_centre [lindex $new end]] x y
      set best 0
      set best_distance -1
      for {set index 0} {$index < [llength $members]} {incr index} {
        lassign [scan_centre [lindex $members $index]] mx my
        set distance [expr {abs($mx - $x) + abs($my - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lappend new [lindex $members $best]
      set members [lreplace $members $best $best]
    }
  }
  lappend new $last

  # Relink: each scan input straight from the new predecessor's output
  for {set index 1} {$index < [llength $new]} {incr index} {
    set previous [lindex $new [expr {$index - 1}]]
    set inst [lindex $new $index]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    set before [lindex $order [expr {[lsearch -exact $order $inst] - 1}]]
    incr links
    incr links_same_before [expr {[[[$before findITerm CLK] getNet] getName] eq $leaf}]
    incr links_same_after [expr {[[[$previous findITerm CLK] getNet] getName] eq $leaf}]
    set scan_pin [$inst findITerm SI]
    set output [[$previous findITerm QN] getNet]
    if {[$scan_pin getNet] ne $output} {
      $scan_pin disconnect
      $scan_pin connect $output
    }
  }
  incr chain
}

# Repeaters left without loads
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![scan_repeater $inst]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set again 1
  }
}
puts "Scan reorder: $chain chains, $links links, $links_same_before on one leaf net before, $links_same_after after, $removed repeaters removed"
write_metric scan_links_same_leaf $links_same_after
