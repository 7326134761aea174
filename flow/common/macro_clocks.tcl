# take the clock pins of the given macros off their net, so that the tree
# builder leaves them out: {instance pin net} for each
proc detach_clock_pins {master_name pin_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    lappend detached [list [$inst getName] $pin_name [[$iterm getNet] getName]]
    $iterm disconnect
  }
  puts "clock: [llength $detached] $master_name clock pins taken off the clock"
  return $detached
}

proc is_register_clock_pin {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF|ICG)} $master]}]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# number of buffers between a net and the first driver that is not a buffer
proc buffer_level {net} {
  set level 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $level
    }
    incr level
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# the net at which a chain of buffers starts, going up from one buffer
proc buffer_chain_root {buffer} {
  set net [[$buffer findITerm A] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Detached clock pins go back onto the built tree. Pins that lie close
# together (the two pin edges of a facing pair) share a branch of two
# buffers: one beside the registers below, so that the tree's own nets carry
# no long wire, and one beside the pins. The branch is fed from the tree net
# above the nearest leaf buffer whose late arrival at the pins comes closest
# to the target.
proc hang_clock_pins {detached buffer_master prefix clock_name} {
  set block [ord::get_db_block]
  set groups {}
  foreach item $detached {
    lassign $item inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [iterm_center $iterm] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_x group_y members
      if {abs($group_x - $x) < [dbu 20] && abs($group_y - $y) < [dbu 5]} {
        lset groups $index [list $group_x $group_y [concat $members [list $iterm]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $iterm]]
    }
  }

  set root [lindex $detached 0 2]
  set leaves {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[is_register_clock_pin $iterm]} {
        if {[buffer_chain_root [$driver getInst]] eq $root} {
          lappend leaves [$driver getInst]
        }
        break
      }
    }
  }

  set master [[ord::get_db] findMaster $buffer_master]
  set half_width [expr {[$master getWidth] / 2}]
  set index 0
  foreach group $groups {
    lassign $group x y members
    set center_x 0
    set bottom $y
    foreach iterm $members {
      incr center_x [lindex [iterm_center $iterm] 0]
      set bottom [expr {min($bottom, [[[$iterm getInst] getBBox] yMin])}]
    }
    set center_x [expr {$center_x / [llength $members]}]
    set low_y [expr {$bottom - [dbu 2]}]

    set nearest NULL
    set best 0
    foreach leaf $leaves {
      lassign [inst_center $leaf] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $center_x) + abs($leaf_y - $low_y)}]
      if {$nearest eq "NULL" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }

    set low [odb::dbInst_create $block $master ${prefix}_low_$index]
    set high [odb::dbInst_create $block $master ${prefix}_high_$index]
    set middle [odb::dbNet_create $block ${prefix}_branch_$index]
    set net [odb::dbNet_create $block ${prefix}_$index]
    $middle setSigType CLOCK
    $net setSigType CLOCK
    [$low findITerm Y] connect $middle
    [$high findITerm A] connect $middle
    [$high findITerm Y] connect $net
    foreach iterm $members {
      $iterm connect $net
    }
    $low setLocation [expr {$center_x - $half_width}] $low_y
    $high setLocation [expr {$center_x - $half_width}] [expr {$y - [dbu 2]}]
    $low setPlacementStatus PLACED
    $high setPlacementStatus PLACED

    # Walk up from the leaf's input towards the root, keeping the tap whose
    # arrival at the pins comes closest to the registers' mean with the branch
    # in place. The two top nets are left out: a long branch there slows the
    # whole tree.
    set pins [lmap iterm $members { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    set source [[$nearest findITerm A] getNet]
    set chosen NULL
    set chosen_arrival 0
    set chosen_target 0
    while {[buffer_level $source] >= 2} {
      [$low findITerm A] connect $source
      estimate_parasitics -placement
      set arrival [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
      set target [register_arrival $clock_name]
      if {$chosen eq "NULL" || abs($arrival - $target) < abs($chosen_arrival - $chosen_target)} {
        set chosen $source
        set chosen_arrival $arrival
        set chosen_target $target
      }
      [$low findITerm A] disconnect
      set source [[[[$source getFirstOutput] getInst] findITerm A] getNet]
    }
    if {$chosen eq "NULL"} {
      set chosen [[$nearest findITerm A] getNet]
    }
    [$low findITerm A] connect $chosen
    puts [format "clock: %d pins on %s from %s, %.1f ps against %.1f ps" [llength $members] \
      [$net getName] [$chosen getName] $chosen_arrival $chosen_target]
    incr index
  }
  detailed_placement
  estimate_parasitics -placement
}

# mean late clock arrival at the registers of a clock
proc register_arrival {clock_name} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    if {[regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# Clock arrival at register pins, SRAM pins and block pins: early at the
# fast corner and late at the slow one, derates included. A block's own tree
# comes on top of its pin, and the latency report adds it.
proc report_clock_arrivals {stage clock_name} {
  set report $::env(RESULTS_DIR)/reports/${stage}_clock_arrivals.rpt
  set groups [dict create]
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    if {[lsearch -exact [lmap clock [get_property $pin clocks] { get_name $clock }] $clock_name] < 0} {
      continue
    }
    switch -glob [get_property [get_cells -of_objects $pin] ref_name] {
      fakeram* { set group srams }
      dmt_port { set group blocks }
      default { set group registers }
    }
    dict lappend groups $group [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  set stream [open $report w]
  puts $stream "$stage: arrival of $clock_name at clock pins, ps"
  puts $stream [format "%-10s %6s %8s %8s %8s" sinks count early late mean]
  dict for {group values} $groups {
    set late_values [lmap value $values { lindex $value 1 }]
    puts $stream [format "%-10s %6d %8.1f %8.1f %8.1f" $group [llength $values] \
      [tcl::mathfunc::min {*}[lmap value $values { lindex $value 0 }]] [tcl::mathfunc::max {*}$late_values] \
      [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$late_values]] / [llength $late_values]}]]
  }
  close $stream
  foreach scene [scene_names] {
    report_clock_latency -clocks $clock_name -scenes $scene -include_internal_latency -digits 1 >> $report
    report_clock_skew -clocks $clock_name -scenes $scene -include_internal_latency -digits 1 >> $report
  }
  puts [exec cat $report]
}

# take out the buffers between a port and the pins that it feeds
proc remove_port_buffers {port_name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} {
        continue
      }
      set output [[$buffer findITerm Y] getNet]
      $iterm disconnect
      foreach load [$output getITerms] {
        if {[$load getInst] ne $buffer} {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
      set found 1
      break
    }
  }
  return $removed
}
