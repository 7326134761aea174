# grid of a layer's tracks across its preferred direction, in microns: {origin step}
proc track_grid {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set coords [$grid getGridX]
  } else {
    set coords [$grid getGridY]
  }
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {[lindex $coords 0] / double($dbu)}] \
              [expr {([lindex $coords 1] - [lindex $coords 0]) / double($dbu)}]]
}

proc snap_to_track {value layer_name} {
  lassign [track_grid $layer_name] origin step
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# pins in the given order along one edge, centred on a point of that edge
proc place_pin_row {names edge layer center pitch} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set first [expr {$center - ([llength $names] - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set along [snap_to_track [expr {$first + $index * $pitch}] $layer]
    switch $edge {
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc bus_bits {name width {first 0}} {
  set bits {}
  for {set i $first} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# every port has its place before the placer runs
proc check_pins_placed {} {
  set missing 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      puts "pin not placed: [$bterm getName]"
      incr missing
    }
  }
  if {$missing > 0} {
    error "$missing pins have no place"
  }
}

# A buffer at every port, placed at the pin and kept from later repair, so that
# no port meets logic or a partition pin directly. Clock ports are left to the
# tree.
proc buffer_ports_at_pins {buffer_cell skipped} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $buffer_cell]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [name_matches [$bterm getName] $skipped]} {
      continue
    }
    if {[llength [$net getITerms]] == 0} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$box yMin] + [$box yMax]) / 2))}]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name port_buffer -net_name port_net
    incr count
  }
  foreach inst [$block getInsts] {
    if {[string match port_buffer* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  puts "ports: $count buffers at the ports"
}
