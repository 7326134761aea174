proc name_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# swap every plain flop for its scan twin, with the same drive and Vt
proc scan_swap_flops {scan_en_port exclude} {
  set block [ord::get_db_block]
  set scan_en [[$block findBTerm $scan_en_port] getNet]
  set swapped 0
  set excluded 0
  set other 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
      if {[regexp {^(DFF|SDF)} $master]} {
        incr other
      }
      continue
    }
    set name [$inst getName]
    if {[name_matches $name $exclude]} {
      incr excluded
      continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
  }
  puts "scan: $swapped flops swapped, $excluded excluded by name, $other other registers left as they are"
}

# Clock gates that synthesis inferred have their test enable tied low: put
# them on scan_en, so that shift mode clocks every flop behind them.
proc scan_open_clock_gates {scan_en_port} {
  set block [ord::get_db_block]
  set scan_en [[$block findBTerm $scan_en_port] getNet]
  set opened 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq $scan_en} {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [[[$iterm getInst] getMaster] getName]
      }
    }
    if {[llength $drivers] != 1 || ![string match TIELO* [lindex $drivers 0]]} {
      error "[$inst getName]: test enable on [$net getName], driven by {$drivers}"
    }
    $enable disconnect
    $enable connect $scan_en
    incr opened
  }
  puts "scan: $opened clock gates moved from a tie cell to $scan_en_port"
}

# input ports that reach a net through buffers, gates and clock gates
proc net_clock_ports {net depth} {
  set id [$net getId]
  if {[info exists ::clock_port_cache($id)]} {
    return $::clock_port_cache($id)
  }
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || $depth > 16} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set inputs [list [$inst findITerm CLK]]
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      continue
    } else {
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
    }
    foreach input $inputs {
      if {[$input getNet] ne "NULL"} {
        lappend ports {*}[net_clock_ports [$input getNet] [expr {$depth + 1}]]
      }
    }
  }
  set ports [lsort -unique $ports]
  set ::clock_port_cache($id) $ports
  return $ports
}

# scan flops by the one domain clock that reaches each
proc scan_flops_by_domain {clocks} {
  set domains [dict create]
  set unclocked 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set roots {}
    foreach port [net_clock_ports [[$inst findITerm CLK] getNet] 0] {
      if {$port in $clocks} {
        lappend roots $port
      }
    }
    if {[llength $roots] != 1} {
      puts "scan: [$inst getName] is clocked by {$roots}"
      incr unclocked
      continue
    }
    dict lappend domains [lindex $roots 0] $inst
  }
  if {$unclocked > 0} {
    error "$unclocked scan flops have no single domain clock"
  }
  return $domains
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine through bands of the given height, north to south or back
proc serpentine {flops band downward} {
  set keyed {}
  foreach flop $flops {
    lassign [inst_center $flop] x y
    set row [expr {$y / $band}]
    if {$downward} {
      set row [expr {-$row}]
    }
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# down the west half and back up the east half, so that both ends lie north
proc scan_order {flops} {
  set by_x {}
  foreach flop $flops {
    lappend by_x [list [lindex [inst_center $flop] 0] $flop]
  }
  set half [expr {[llength $flops] / 2}]
  set west {}
  set east {}
  set index 0
  foreach item [lsort -integer -index 0 $by_x] {
    if {$index < $half} {
      lappend west [lindex $item 1]
    } else {
      lappend east [lindex $item 1]
    }
    incr index
  }
  set band [dbu 2.16]
  return [concat [serpentine $west $band 1] [serpentine $east $band 0]]
}

# a synchronizer's first stage is followed by its own second stage, so that
# its output reaches no other flop and no chain ends on it
proc second_stage {flop first_stage} {
  set name [$flop getName]
  if {[string first $first_stage $name] < 0} {
    return NULL
  }
  set second [[ord::get_db_block] findInst [string map [list $first_stage sync_q] $name]]
  if {$second eq "NULL"} {
    error "scan: no second stage for $name"
  }
  return $second
}

proc scan_pair_synchronizers {flops first_stage} {
  set ordered {}
  foreach flop $flops {
    lappend ordered $flop
    set second [second_stage $flop $first_stage]
    if {$second ne "NULL"} {
      lappend ordered $second
    }
  }
  return $ordered
}

# drive an output port from a net through a buffer of its own
proc drive_port {port_name net name} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]] || [string match BUF* [[$driver getMaster] getName]]} {
        set connected 0
        foreach other [$driver getITerms] {
          if {[$other getNet] ne "NULL" && [$other isOutputSignal]} {
            incr connected
          }
        }
        if {$connected == 0} {
          odb::dbInst_destroy $driver
        }
      }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
}

proc scan_stitch {chain flops} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]

  # The tester's hold budget counts from the mean arrival of scan_clk, and a
  # lane tree can reach its first flop 50 ps later than that mean at FF, so
  # each chain starts behind three delay cells that the repair leaves alone.
  for {set stage 0} {$stage < 3} {incr stage} {
    set held [odb::dbNet_create $block "scan_in_held_${chain}_$stage"]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R] "scan_in_delay_${chain}_$stage"]
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $held
    $delay setDoNotTouch 1
    set net $held
  }

  set index 0
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain_${chain}_$index"]
    }
    set net [$output getNet]
    incr index
  }
  drive_port "scan_out\[$chain\]" $net "scan_out_buffer_$chain"
}

# chains in port order, a domain's flops cut into strips from west to east
# where it has several chains
proc scan_build_chains {domains first_chain first_stage} {
  set flops_by_domain [scan_flops_by_domain [lsort -unique $domains]]
  set chain $first_chain
  foreach domain [lsort -unique $domains] {
    set count [llength [lsearch -all -exact $domains $domain]]
    if {![dict exists $flops_by_domain $domain]} {
      error "scan: no flops on $domain"
    }
    set seconds {}
    foreach flop [dict get $flops_by_domain $domain] {
      set second [second_stage $flop $first_stage]
      if {$second ne "NULL"} {
        dict set seconds [$second getName] 1
      }
    }
    set by_x {}
    foreach flop [dict get $flops_by_domain $domain] {
      if {![dict exists $seconds [$flop getName]]} {
        lappend by_x [list [lindex [inst_center $flop] 0] $flop]
      }
    }
    set by_x [lsort -integer -index 0 $by_x]
    set total [llength $by_x]
    set first [lsearch -exact $domains $domain]
    for {set part 0} {$part < $count} {incr part} {
      set strip {}
      foreach item [lrange $by_x [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]] {
        lappend strip [lindex $item 1]
      }
      set chain [expr {$first_chain + $first + $part}]
      set ordered [scan_pair_synchronizers [scan_order $strip] $first_stage]
      scan_stitch $chain $ordered
      puts "scan: chain $chain on $domain, [llength $ordered] flops"
    }
  }
}

# the enable reaches every scan flop from one root buffer, which the repair
# then splits into a tree; an ideal port would otherwise drive them all
proc scan_buffer_enable {port} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set tree [odb::dbNet_create $block "${port}_tree"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tree
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] "${port}_root"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $tree
  puts "scan: $port drives [llength [$tree getITerms]] pins through ${port}_root"
}

# the chain pin (an SI pin or the scan-out buffer) that a net feeds, looking
# through buffers and through pairs of inverters that the repair may have
# put on the link; an SI pin must see the net's value, while the scan-out
# buffer may see either (the tester learns each chain's polarity)
proc chain_successor {net {parity 0} {depth 0}} {
  if {$depth > 16} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && (($parity == 0 && [[$iterm getMTerm] getName] eq "SI")
                                   || [string match scan_out_buffer_* [[$iterm getInst] getName]])} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst isDoNotTouch]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      set found [chain_successor [[$inst findITerm Y] getNet] $parity [expr {$depth + 1}]]
    } elseif {[string match INV* $master] || [string match CKINV* $master]} {
      set found [chain_successor [[$inst findITerm Y] getNet] [expr {1 - $parity}] [expr {$depth + 1}]]
    } else {
      continue
    }
    if {$found ne "NULL"} {
      return $found
    }
  }
  return NULL
}

# the flops of a stitched chain in shift order, and the net ahead of the first
proc scan_chain_flops {chain} {
  set block [ord::get_db_block]
  set head [[$block findNet "scan_in_held_${chain}_2"] getName]
  set net [$block findNet $head]
  set flops {}
  set out [$block findInst "scan_out_buffer_$chain"]
  while {1} {
    set pin [chain_successor $net]
    if {$pin eq "NULL" || [$pin getInst] eq $out} {
      break
    }
    set flop [$pin getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  # placement may have replaced the scan-out buffer by its own buffers, or
  # share the last flop's output with a pair of inverters
  if {$pin eq "NULL" && [chain_reaches_port $net "scan_out\[$chain\]" 0 0]} {
    set pin $net
  }
  if {[llength $flops] == 0 || $pin eq "NULL"} {
    error "scan: chain $chain does not end at scan_out_buffer_$chain"
  }
  return [list $head $flops]
}

proc chain_reaches_port {net port depth parity} {
  if {$depth > 16} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {$parity == 0 && [$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set next $parity
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set next [expr {1 - $parity}]
    } else {
      continue
    }
    if {[chain_reaches_port [[$inst findITerm Y] getNet] $port [expr {$depth + 1}] $next]} {
      return 1
    }
  }
  return 0
}

# drop buffers and inverters that a re-stitch left without loads
proc remove_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]] == 0
         && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch]} {
      return
    }
    set master [[[$driver getInst] getMaster] getName]
    if {!([string match BUF* $master] || [string match INV* $master] || [string match HB* $master])} {
      return
    }
    set buffer [$driver getInst]
    set upstream [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Once the tree is built, each chain visits the flops of one leaf clock net
# after another, in the order in which the placement-based chain first
# reaches them. Links then join flops of one leaf, whose clocks arrive
# together, and the few links between leaves are left to hold repair.
proc scan_reorder_by_leaf {chains first_stage} {
  set block [ord::get_db_block]
  set crossings 0
  set removed 0
  foreach chain $chains {
    lassign [scan_chain_flops $chain] head flops
    set units {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set flop [lindex $flops $index]
      if {[string first $first_stage [$flop getName]] >= 0} {
        incr index
        lappend units [list $flop [lindex $flops $index]]
      } else {
        lappend units [list $flop]
      }
    }
    # The last flop keeps its place, since the repair may have let functional
    # loads share the scan-out buffer behind it.
    set last [lindex $units end]
    set units [lrange $units 0 end-1]
    set leaves {}
    set groups [dict create]
    foreach unit $units {
      set leaf [[[[lindex $unit 0] findITerm CLK] getNet] getName]
      if {![dict exists $groups $leaf]} {
        lappend leaves $leaf
      }
      dict lappend groups $leaf $unit
    }
    set ordered {}
    foreach leaf $leaves {
      foreach unit [dict get $groups $leaf] {
        lappend ordered {*}$unit
      }
    }
    lappend ordered {*}$last

    set old_nets {}
    set net [$block findNet $head]
    foreach flop $ordered {
      set si [$flop findITerm SI]
      lappend old_nets [$si getNet]
      $si disconnect
      $si connect $net
      set net [[$flop findITerm QN] getNet]
    }
    foreach old $old_nets {
      incr removed [expr {[llength [$block getInsts]]}]
      remove_unloaded_buffers $old
      incr removed [expr {-[llength [$block getInsts]]}]
    }
    incr crossings [llength $leaves]
    puts "scan: chain $chain reordered over [llength $leaves] leaf nets, [llength $ordered] flops"
  }
  puts "scan: $crossings links between leaf nets, $removed buffers left without loads removed"
}
