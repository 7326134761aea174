# kit cells, extra views, the layout and its parasitics, at one corner
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}

set corner $::env(CHECK_CORNER)
foreach vt {RVT LVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$version.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
source $platform/setRC.tcl

if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  puts "CHECK parasitics extracted"
} else {
  estimate_parasitics -placement
  puts "CHECK parasitics placement"
}

# a clock's sinks (register clock pins and macro pins) and the nets and buffers on the way to them
proc clock_network {clock} {
  set sinks {}
  set buffers 0
  set largest 0
  set seen {}
  set nets {}
  foreach source [[lindex [get_clocks $clock] 0] sources] {
    if {[$source is_top_level_port]} {
      set net [get_nets -quiet [get_full_name $source]]
      if {$net eq ""} {
        error "no net on clock port [get_full_name $source]"
      }
      lappend nets $net
    } else {
      lappend nets [get_nets -of_objects $source]
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "" || $net eq "NULL" || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set largest [expr {max($largest, [llength $loads])}]
    foreach pin $loads {
      if {[$pin is_top_level_port]} {
        continue
      }
      set cell [$pin instance]
      if {[get_property $cell is_macro]} {
        lappend sinks $pin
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
          lappend sinks $pin
        }
        continue
      }
      foreach output $outputs {
        lappend nets [get_nets -of_objects $output]
      }
      if {[llength $outputs] == 1 && [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [get_property $cell ref_name]]} {
        incr buffers
      }
    }
  }
  return [list $sinks $buffers $largest]
}

# clocks are ideal until a tree is built, because an unbuffered net gives arrivals of no meaning
set tree_fanout_limit $::env(CHECK_TREE_FANOUT)
set clock_trees {}
set clock_tree_built 1
foreach clock [all_clocks] {
  lassign [clock_network [get_name $clock]] sinks buffers largest
  dict set clock_trees [get_name $clock] [list $sinks $buffers $largest]
  puts [format "CHECK clock %s sinks %d buffers %d largest_fanout %d" [get_name $clock] [llength $sinks] $buffers $largest]
  if {$largest > $tree_fanout_limit} {
    set clock_tree_built 0
  }
}
set clocks_propagated [expr {$clock_tree_built || $::env(CHECK_PROPAGATE) eq "always"}]
if {$clocks_propagated} {
  set_propagated_clock [all_clocks]
  puts "CHECK clocks propagated"
} else {
  puts "CHECK clocks ideal"
}

# insertion delay and skew are properties of the tree, so they are read without the variation derates
if {$::env(CHECK_DERATES) eq "none"} {
  unset_timing_derate
  puts "CHECK derates none"
}

# arrivals are searched on the first slack query
worst_slack -max
worst_slack -min

# paths that end at a pin, each as {min_max rise_fall start_pin clock_source arrival_ps}
proc paths_at {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} {
      continue
    }
    foreach rise_fall {rise fall} {
      foreach min_max {min max} {
        set iterator [$vertex path_iterator $rise_fall $min_max]
        while {[$iterator has_next]} {
          set path [$iterator next]
          lappend found [list $min_max $rise_fall [get_full_name [[$path start_path] pin]] \
            [get_full_name [lindex [$path pins] end]] [expr {[$path arrival] * 1e12}]]
        }
        $iterator finish
      }
    }
  }
  return $found
}

# rising arrival of one clock source at a clock pin, or at the clock pin of a register; an ideal clock
# arrives at 0, since no latency is set
proc pin_clock_arrival {pin source min_max} {
  if {!$::clocks_propagated} {
    return 0.0
  }
  foreach path [paths_at $pin] {
    lassign $path path_min_max rise_fall start path_source arrival
    if {$path_min_max eq $min_max && $rise_fall eq "rise" && $path_source eq $source} {
      return $arrival
    }
  }
  error "no $min_max arrival of $source at [get_full_name $pin]"
}

proc clock_arrival {cell source min_max} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return [pin_clock_arrival $pin $source $min_max]
    }
  }
  error "no clock pin on [get_full_name $cell]"
}
