source [file dirname [info script]]/layout_load.tcl

# sources and first synchronizer stages by lane and bit
proc registers_by_bit {pattern expression} {
  set found {}
  foreach cell [get_cells $pattern] {
    if {[regexp $expression [get_full_name $cell] -> lane bit]} {
      dict set found $lane $bit $cell
    }
  }
  return $found
}

set buses {
  write {*u_buffer.wr_gray_q*} {gen_lane\[(\d+)\]\.u_buffer\.wr_gray_q\[(\d+)\]}
        {*u_buffer.u_wr_gray_sync.meta_q*} {gen_lane\[(\d+)\]\.u_buffer\.u_wr_gray_sync\.meta_q\[(\d+)\]}
  read  {*u_buffer.rd_gray_q*} {gen_lane\[(\d+)\]\.u_buffer\.rd_gray_q\[(\d+)\]}
        {*u_buffer.u_rd_gray_sync.meta_q*} {gen_lane\[(\d+)\]\.u_buffer\.u_rd_gray_sync\.meta_q\[(\d+)\]}
}

# late and early arrival of each bit at its synchronizer, and the launching edge at the source
foreach {direction source_pattern source_expression sync_pattern sync_expression} $buses {
  set sources [registers_by_bit $source_pattern $source_expression]
  set syncs [registers_by_bit $sync_pattern $sync_expression]
  dict for {lane bits} $sources {
    dict for {bit source} $bits {
      if {![dict exists $syncs $lane $bit]} {
        puts "GRAY missing $direction $lane $bit"
        continue
      }
      set data_pin [get_pins -of_objects [dict get $syncs $lane $bit] -filter "name == D"]
      set late {}
      set early {}
      foreach path [paths_at $data_pin] {
        lassign $path min_max rise_fall start clock_source arrival
        if {[get_full_name [[get_pins $start] instance]] ne [get_full_name $source]} {
          continue
        }
        if {$min_max eq "max"} {
          lappend late [list $arrival $clock_source]
        } else {
          lappend early [list $arrival $clock_source]
        }
      }
      if {$late eq "" || $early eq ""} {
        puts "GRAY nopath $direction $lane $bit"
        continue
      }
      lassign [lindex [lsort -real -index 0 $late] end] late_arrival late_source
      lassign [lindex [lsort -real -index 0 $early] 0] early_arrival early_source
      puts [format "GRAY bit %s %s %s late %.2f early %.2f launch_late %.2f launch_early %.2f clock %s" \
        $direction $lane $bit $late_arrival $early_arrival \
        [clock_arrival $source $late_source max] [clock_arrival $source $early_source min] $late_source]
    }
  }
}

# buffer storage into the core side, worst paths of each lane
set storage {}
foreach cell [get_cells *u_buffer.gen_entry*.mem_q*] {
  if {[regexp {gen_lane\[(\d+)\]} [get_full_name $cell] -> lane]} {
    dict lappend storage $lane $cell
  }
}
dict for {lane cells} $storage {
  set worst -1
  set worst_end ""
  set paths [find_timing_paths -from $cells -to [get_clocks clk_core] -path_delay max \
    -sort_by_slack -group_path_count 50 -endpoint_path_count 1]
  foreach path_end $paths {
    set path [$path_end path]
    set launch [clock_arrival [[get_property $path_end startpoint] instance] [get_full_name [lindex [$path pins] end]] max]
    set delay [expr {[$path arrival] * 1e12 - $launch}]
    if {$delay > $worst} {
      set worst $delay
      set worst_end [get_full_name [get_property $path_end endpoint]]
    }
  }
  if {$worst_end eq ""} {
    puts "GRAY nopath storage $lane -"
    continue
  }
  puts [format "GRAY storage %s cells %d paths %d worst %.2f end %s" $lane [llength $cells] [llength $paths] $worst $worst_end]
}
puts "GRAY DONE"
