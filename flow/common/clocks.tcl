# move the cell that a clock port drives next to the port, so that its tree
# starts at the edge of the block and not wherever the placer left the mux,
# and give it the threshold voltage of the tree; blocks on the net stay put
proc place_at_clock_pin {port_name vt} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set cells [lsort -unique [lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }]]
  foreach inst $cells {
    if {[$inst isBlock]} {
      continue
    }
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $pin_x - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $pin_y - [$master getHeight] / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set flavour [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] "_ASAP7_75t_$vt"]
    $inst swapMaster [[ord::get_db] findMaster $flavour]
    puts "clock: [$inst getName] ([[$inst getMaster] getName]) moved to its pin $port_name"
  }
}

# The tree builder starts each clock at its port and puts a root and a leaf
# buffer ahead of the two clock inputs of the mux, 25 ps each at the slow
# corner, shared by every register of the clock. With the mux at the pin
# the root alone drives both inputs, and it stays as the buffer of the port.
proc trim_port_buffers {port_name} {
  set block [ord::get_db_block]
  set roots {}
  foreach iterm [[[$block findBTerm $port_name] getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend roots [$iterm getInst]
    }
  }
  if {[llength $roots] != 1} {
    puts "clock: $port_name drives [llength $roots] buffers, left as they are"
    return
  }
  set net [[[lindex $roots 0] findITerm Y] getNet]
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
  puts "clock: $removed buffers taken out between $port_name and its mux"
}

proc swap_clock_gates {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster $master
      incr count
    }
  }
  puts "clock: $count clock gates are $master_name"
}
