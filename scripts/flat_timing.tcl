# kit cells and macros at one corner
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(FLAT_CORNER)
foreach vt {RVT LVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$version.lib.gz
  }
  read_liberty $::env(FLAT_SEQ_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# both levels' netlists, linked from the top
read_verilog $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

# A hard partition's pins are leaf pins at the top but module pins in the flat design, where
# they cannot start or end a path. Exceptions that name them there take them as -through.
proc module_pin {object} {
  return [expr {![catch {$object is_hierarchical} result] && $result}]
}

proc flat_exception {command arguments} {
  set converted {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word ni {-from -to}} {
      lappend converted $word
      continue
    }
    incr index
    set objects [lindex $arguments $index]
    set kinds [lmap object $objects {module_pin $object}]
    if {1 ni $kinds} {
      lappend converted $word $objects
    } elseif {0 ni $kinds} {
      lappend converted -through $objects
    } else {
      error "$command $word mixes module pins with other objects"
    }
  }
  eval [list ::$command] $converted
}

set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}

# parasitics of both levels, the partition's once for each copy
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $::env(FLAT_INSTANCES) {
  read_spef -path $instance $::env(FLAT_PORT_SPEF)
}

# The top's constraints are read on the built trees with their parasitics, so
# that its port budgets count from the registers' mean arrival, as in sign-off.
set ::clock_tree_built 1
namespace eval ::top {
  foreach command $::exception_commands {
    proc $command {args} "::flat_exception $command \$args"
  }
}
foreach sdc $::env(FLAT_TOP_SDC) {
  namespace eval ::top [list ::source $sdc]
}
set_propagated_clock [all_clocks]

# The partition's exceptions are replayed on each copy. Its clocks, port delays,
# derates and case analysis are left out, because the top's reach it through its pins.
namespace eval ::partition {
  variable instance ""
  variable clock_names {}

  foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                   set_clock_transition set_propagated_clock set_case_analysis set_input_delay
                   set_output_delay set_load set_driving_cell set_input_transition set_timing_derate
                   set_max_transition set_max_fanout set_max_capacitance set_clock_groups source} {
    proc $command {args} {}
  }

  foreach command $::exception_commands {
    proc $command {args} "::flat_exception $command \$args"
  }

  proc at_mean_arrival {clock} {
    return [list -clock [get_clocks $clock]]
  }

  proc prefixed {patterns} {
    variable instance
    return [lmap pattern $patterns {string cat $instance / $pattern}]
  }

  proc get_cells {args} {
    return [::get_cells {*}[lrange $args 0 end-1] [prefixed [lindex $args end]]]
  }

  proc get_pins {args} {
    return [::get_pins {*}[lrange $args 0 end-1] [prefixed [lindex $args end]]]
  }

  proc get_nets {args} {
    return [::get_nets {*}[lrange $args 0 end-1] [prefixed [lindex $args end]]]
  }

  proc get_ports {args} {
    return [::get_pins {*}[lrange $args 0 end-1] [prefixed [lindex $args end]]]
  }

  proc all_inputs {args} {
    variable instance
    return [::get_pins $instance/* -filter "direction == input"]
  }

  proc all_outputs {args} {
    variable instance
    return [::get_pins $instance/* -filter "direction == output"]
  }

  proc get_clocks {args} {
    variable clock_names
    set names {}
    foreach pattern [lindex $args end] {
      dict for {inner outer} $clock_names {
        if {[string match $pattern $inner]} {
          lappend names $outer
        }
      }
    }
    return [::get_clocks [lsort -unique $names]]
  }
}

# read again, since port loads set after parasitics are timed wrongly until then
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $::env(FLAT_INSTANCES) {
  read_spef -path $instance $::env(FLAT_PORT_SPEF)
}

# drivers without parasitics count only where their net has a load; unconnected outputs have none
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  incr unannotated
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    lappend loaded $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend loaded $name
  }
}
puts "FLAT annotation [llength $loaded] of $unannotated [lindex $loaded 0]"

# which top clock reaches each clock port of a copy, seen on the cells that the port drives
with_output_to_variable unused {report_worst_slack -max}
proc partition_clock_names {instance} {
  set names {}
  foreach pin [get_pins $instance/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $instance/$port]] {
      if {[$load is_leaf]} {
        foreach clock [get_property $load clocks] {
          dict set names $port [get_name $clock]
        }
      }
    }
  }
  return $names
}

foreach instance $::env(FLAT_INSTANCES) {
  set ::partition::instance $instance
  set ::partition::clock_names [partition_clock_names $instance]
  foreach sdc $::env(FLAT_PORT_SDC) {
    namespace eval ::partition [list ::source $sdc]
  }
  puts "FLAT exceptions $instance clocks [join [dict values $::partition::clock_names] ,]"
}

# every flop must see its clock rise, or its paths go untimed
set unclocked 0
set example -
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    incr unclocked
    set example [get_full_name $pin]
  }
}
puts "FLAT unclocked $unclocked $example"

# worst setup and hold slack by the capturing clock
foreach clock [all_clocks] {
  foreach {check min_max} {setup max hold min} {
    set paths [find_timing_paths -to $clock -path_delay $min_max -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      puts "FLAT slack [get_name $clock] $check none -"
      continue
    }
    set worst [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0]
    lassign $worst slack path
    puts [format "FLAT slack %s %s %.2f %s" [get_name $clock] $check $slack [get_full_name [get_property $path endpoint]]]
  }
}
# every failing setup endpoint, where asked for
if {[info exists ::env(FLAT_ENDPOINTS)]} {
  source [file dirname [info script]]/endpoints.tcl
  write_endpoints $::env(FLAT_ENDPOINTS)
}
puts "FLAT DONE"
