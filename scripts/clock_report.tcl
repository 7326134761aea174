# kit cells and macros at one corner
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(FLAT_CORNER)
foreach vt {RVT LVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$version.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# both levels linked from the top, the partition's parasitics once for each copy
read_verilog $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $::env(FLAT_INSTANCES) {
  read_spef -path $instance $::env(FLAT_PORT_SPEF)
}
puts "REPORT corner $corner"

# The top's constraints give the clocks, the mode's case analysis and the port
# drive. Path exceptions and port delays cannot move a clock arrival, so the
# exceptions are dropped and the port delays are not placed at the mean arrival.
set ::clock_tree_built 0
namespace eval ::top {
  foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    proc $command {args} {}
  }
}

proc side_of {name} {
  foreach instance $::env(FLAT_INSTANCES) {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

proc cell_kind {reference} {
  foreach {pattern kind} {{^(BUF|HB)} buffer {^INV} inverter {^ICG} gate} {
    if {[regexp $pattern $reference]} {
      return $kind
    }
  }
  return other
}

# Both modes are timed in one run, because loading the flat design takes most
# of it. Each mode's clocks and case analysis replace those of the one before.
foreach mode $::env(FLAT_MODES) {
  foreach clock [all_clocks] {
    delete_clock $clock
  }
  set held [get_ports -quiet {scan_clk clk_core reg_clk rx_clk_* scan_mode scan_en}]
  if {[llength $held] > 0} {
    unset_case_analysis $held
  }
  foreach sdc $::env(FLAT_TOP_SDC_$mode) {
    namespace eval ::top [list ::source $sdc]
  }
  set_propagated_clock [all_clocks]

  # The kit's clock gate has only a falling arc under its enabled condition, so
  # with scan_en held at 1 the timer drops the rising edge at every gated flop.
  # scan_en selects no clock, so it is released here.
  set scan_enable [get_ports -quiet scan_en]
  if {[llength $scan_enable] > 0} {
    unset_case_analysis $scan_enable
  }

  # insertion delay and skew belong to the tree, so they are read without the variation derates
  unset_timing_derate
  with_output_to_variable unused {report_worst_slack -max}
  puts "REPORT mode $mode"

  # walk each clock from its pin: sinks by side, tree cells by side and level, slew at every pin
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set port [lindex [$clock sources] 0]
    set worst_slew [get_property $port slew_max]
    set worst_pin [get_full_name $port]
    set sinks {}
    set unclocked {}
    set cells {}
    set entries {}
    set seen {}
    set queue [list [list [get_nets [get_full_name $port]] top 0]]
    while {[llength $queue] > 0} {
      set queue [lassign $queue item]
      lassign $item net side level
      if {[dict exists $seen [get_full_name $net]]} {
        continue
      }
      dict set seen [get_full_name $net] 1
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set pin_name [get_full_name $pin]
        if {[$pin is_hierarchical]} {
          set inner [get_nets -quiet $pin_name]
          if {$inner ne "" && ![dict exists $seen $pin_name]} {
            lappend queue [list $inner $side $level]
            if {[side_of $pin_name] ne $side} {
              dict set entries $pin_name $inner
            }
          }
          continue
        }
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
          set worst_slew $slew
          set worst_pin $pin_name
        }
        set cell [$pin instance]
        set cell_side [side_of $pin_name]
        set cell_level [expr {$cell_side eq $side ? $level + 1 : 1}]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
          set arrival [get_property $pin arrival_max_rise]
          if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
            dict lappend sinks sram $arrival
          } else {
            dict incr unclocked sram
          }
          continue
        }
        set outputs {}
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          if {[sta::is_clock $output]} {
            lappend outputs $output
          }
        }
        if {[llength $outputs] == 0} {
          if {[get_property $pin is_register_clock]} {
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
              dict lappend sinks $cell_side $arrival
            } else {
              dict incr unclocked $cell_side
            }
          }
          continue
        }
        dict incr cells [list $cell_side $cell_level [cell_kind [get_property $cell ref_name]]]
        foreach output $outputs {
          set slew [get_property $output slew_max]
          if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $output]
          }
          lappend queue [list [get_nets -of_objects $output] $cell_side $cell_level]
        }
      }
    }

    dict for {group count} $unclocked {
      puts "REPORT unclocked $clock_name $group $count"
    }
    dict for {group arrivals} $sinks {
      set arrivals [lsort -real $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts [format "REPORT sinks %s %s count %d min %.2f mean %.2f max %.2f" \
        $clock_name $group [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end]]
    }

    # a partition pin has no arrival of its own, so the cells behind it stand for it
    dict for {pin_name inner} $entries {
      set arrivals {}
      foreach load [get_pins -quiet -of_objects $inner] {
        if {[$load is_leaf] && [get_property $load direction] eq "input"} {
          lappend arrivals [get_property $load arrival_max_rise]
        }
      }
      if {[llength $arrivals] == 0} {
        puts "REPORT noload $clock_name $pin_name"
        continue
      }
      set arrivals [lsort -real $arrivals]
      puts [format "REPORT entry %s %s min %.2f max %.2f" $clock_name $pin_name [lindex $arrivals 0] [lindex $arrivals end]]
    }

    dict for {key count} $cells {
      puts "REPORT cells $clock_name [join $key] $count"
    }
    puts [format "REPORT slew %s %.2f %s" $clock_name $worst_slew $worst_pin]
  }
}
puts "REPORT DONE"
