# netlist edits of ECO 1 (port enable), found by query on the routed top

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no cell $name"
  }
  return $master
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# names as written in the netlist, without the database's escapes
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# the one instance whose name matches, such as a flop of a bus bit
proc eco_find {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# A new cell starts at its target and is legalized later. Its output net is
# named after it.
proc eco_cell {master name target inputs} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [eco_master $master] $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  lassign $target x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend ::eco_new_cells $inst
  return $inst
}

proc eco_output {inst pin net_name} {
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  [$inst findITerm $pin] connect $net
  return $net
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [inst_xy $inst] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} [$master getName]] || [$master isBlock]}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# register pins that a net reaches through logic, by kind
proc reached_kinds {net port} {
  set key "[$net getId]/$port"
  if {[info exists ::eco_reach($key)]} {
    return $::eco_reach($key)
  }
  set ::eco_reach($key) {}
  set kinds {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend kinds [register_kind $inst [[$iterm getMTerm] getName] $port]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend kinds {*}[reached_kinds [$output getNet] $port]
      }
    }
  }
  set ::eco_reach($key) [lsort -unique $kinds]
  return $::eco_reach($key)
}

# The place's own valid flops and clock gates keep the ungated valid. Every
# other register that the valid reaches sees the port through the grant.
proc register_kind {inst pin port} {
  if {$pin eq "SI"} {
    return scan
  }
  set name [plain_name $inst]
  if {[string match "u_record_places.g_port\\\[$port\\\].*_valid_q*" $name]
      || [string match "u_record_places.g_port\\\[$port\\\].u_*_gate*" $name]} {
    return place
  }
  return grant
}

# register kinds that a load of the valid reaches
proc load_kinds {iterm port} {
  set inst [$iterm getInst]
  if {[is_register $inst]} {
    return [list [register_kind $inst [[$iterm getMTerm] getName] $port]]
  }
  set kinds {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend kinds {*}[reached_kinds [$output getNet] $port]
    }
  }
  return [lsort -unique $kinds]
}

# Loads of a valid flop's output with the polarity that each reads (1 where
# it reads the valid itself) and the register kinds behind it. A repeater
# whose loads all lie behind the grant counts as one load, so that it is
# gated whole and stays in use; one that also serves the place is split.
proc valid_loads {net polarity port} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kinds [load_kinds $iterm $port]
    if {[is_repeater $inst] && ![is_register $inst] && ("place" in $kinds || "scan" in $kinds)} {
      set inverting [string match INV* [[$inst getMaster] getName]]
      lappend loads {*}[valid_loads [pin_net $inst Y] [expr {$polarity ^ $inverting}] $port]
    } else {
      lappend loads [list $iterm $polarity $kinds]
    }
  }
  return $loads
}

# nets of a repeater tree with the polarity of the root
proc tree_nets {net polarity} {
  set nets [list [list $net $polarity]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst] && ![is_register $inst]} {
      set inverting [string match INV* [[$inst getMaster] getName]]
      lappend nets {*}[tree_nets [pin_net $inst Y] [expr {$polarity ^ $inverting}]]
    }
  }
  return $nets
}

# the tree net of the wanted polarity whose driver stands nearest
proc nearest_tree_net {nets polarity target} {
  lassign $target x y
  set best NULL
  set best_distance 0
  foreach entry $nets {
    lassign $entry net net_polarity
    if {$net_polarity != $polarity} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [inst_xy [$driver getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco: no net of polarity $polarity in the tree"
  }
  return $best
}

# the top's core-clock chain whose flops pass nearest to the given flops
proc nearest_chain {flops} {
  set best {}
  foreach chain $::env(ECO_SCAN_CHAINS) {
    lassign [scan_chain_flops $chain] head chain_flops
    set total 0
    foreach flop $flops {
      set total [expr {$total + [lindex [nearest_of $chain_flops $flop] 1]}]
    }
    puts "eco: chain $chain passes [expr {$total / [llength $flops]}] dbu from the new flops on average"
    if {$best eq {} || $total < [lindex $best 1]} {
      set best [list $chain $total]
    }
  }
  return [lindex $best 0]
}

# the flop nearest to another, on its leaf clock net where the list has one
proc nearest_of {flops flop} {
  lassign [inst_xy $flop] x y
  set leaf [[$flop findITerm CLK] getNet]
  set best {}
  foreach candidate $flops {
    lassign [inst_xy $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {[[$candidate findITerm CLK] getNet] ne $leaf} {
      set distance [expr {$distance + 1000000000}]
    }
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $candidate $distance]
    }
  }
  return [list [lindex $best 0] [expr {[lindex $best 1] % 1000000000}]]
}

proc nearest_chain_flop {chain flop} {
  lassign [scan_chain_flops $chain] head chain_flops
  return [lindex [nearest_of $chain_flops $flop] 0]
}

# a new flop goes into the chain just ahead of a chain flop
proc scan_insert_before {successor flop} {
  set scan_in [$successor findITerm SI]
  set old [$scan_in getNet]
  $scan_in disconnect
  $scan_in connect [pin_net $flop QN]
  [$flop findITerm SI] connect $old
  puts "eco: [$flop getName] goes into the chain ahead of [$successor getName]"
}
