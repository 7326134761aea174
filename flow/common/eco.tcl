# where every instance stands and what every net connects, to find what a
# repair touched
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]]
}

proc layout_state {} {
  set block [ord::get_db_block]
  set instances [dict create]
  foreach inst [$block getInsts] {
    dict set instances [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [list $instances $nets]
}

# Nets whose pins changed, or whose cells were resized or moved, lose their
# detailed wires, so that the router connects them again. The other nets
# keep theirs.
proc unroute_touched_nets {before} {
  lassign $before instances nets
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $instances $name] && [dict get $instances $name] eq $state} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      dict set touched $name 1
    }
  }
  set unrouted 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "eco: [dict size $touched] nets touched, $unrouted of them lose their wires"
  return [dict size $touched]
}
