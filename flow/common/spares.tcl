# Cells of one group in their order along the row, each master replaceable by
# a SPARE_<KIND> setting. Sizes are the smallest that the flow may use. The
# xp and x1p sizes are on the list of cells not to use, which a fix made with
# the flow's repair could neither choose nor resize. BUFx2 is the smallest
# buffer outside that list, and XOR2x2 is smaller than the kit's XOR2x1
# (0.160 against 0.175 um2) and loads its inputs less.
proc spare_group_cells {} {
  set masters [dict create \
    NAND2 NAND2x1_ASAP7_75t_R NOR2 NOR2x1_ASAP7_75t_R INV INVx1_ASAP7_75t_R BUF BUFx2_ASAP7_75t_R \
    AOI22 AOI22x1_ASAP7_75t_R OAI22 OAI22x1_ASAP7_75t_R XOR2 XOR2x2_ASAP7_75t_R \
    FLOP SDFHx1_ASAP7_75t_R TIE_LOW TIELOx1_ASAP7_75t_R TIE_HIGH TIEHIx1_ASAP7_75t_R]
  set order {
    nand2_0 NAND2 nand2_1 NAND2 nor2_0 NOR2 nor2_1 NOR2 inv_0 INV tie_low TIE_LOW
    tie_high TIE_HIGH inv_1 INV buf BUF aoi22 AOI22 oai22 OAI22 xor2 XOR2 flop FLOP
  }
  set cells {}
  foreach {role kind} $order {
    set name [dict get $masters $kind]
    if {[info exists ::env(SPARE_$kind)]} {
      set name $::env(SPARE_$kind)
    }
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name for $kind"
    }
    lappend cells $role $master
  }
  return $cells
}

# free stretches of every row in sites, as {row {{first last} ...}} with the
# last site excluded, around fixed cells, macros and hard placement blockages
proc spare_free_rows {} {
  set block [ord::get_db_block]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      lappend obstacles [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend obstacles [$blockage getBBox]
    }
  }

  # rows by their lower edge, which lies on the row pitch from the core's
  set base [[$block getCoreArea] yMin]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set by_y [dict create]
  foreach row [$block getRows] {
    dict lappend by_y [[$row getBBox] yMin] $row
  }
  set taken [dict create]
  foreach box $obstacles {
    set first [expr {int(floor(([$box yMin] - $base) / double($height)))}]
    set last [expr {int(ceil(([$box yMax] - $base) / double($height)))}]
    for {set line $first} {$line < $last} {incr line} {
      set y [expr {$base + $line * $height}]
      if {![dict exists $by_y $y]} {
        continue
      }
      foreach row [dict get $by_y $y] {
        dict lappend taken $row [list [$box xMin] [$box xMax]]
      }
    }
  }

  set free {}
  foreach row [$block getRows] {
    set origin [lindex [$row getOrigin] 0]
    set site [[$row getSite] getWidth]
    set spans [list [list 0 [$row getSiteCount]]]
    if {[dict exists $taken $row]} {
      foreach interval [dict get $taken $row] {
        lassign $interval x0 x1
        set first [expr {int(floor(($x0 - $origin) / double($site)))}]
        set last [expr {int(ceil(($x1 - $origin) / double($site)))}]
        set kept {}
        foreach span $spans {
          lassign $span a b
          if {$last <= $a || $first >= $b} {
            lappend kept $span
            continue
          }
          if {$first > $a} {
            lappend kept [list $a $first]
          }
          if {$last < $b} {
            lappend kept [list $last $b]
          }
        }
        set spans $kept
      }
    }
    lappend free $row $spans
  }
  return $free
}

# the free place nearest a point for a strip of the given width in sites,
# with the strip's centre at most reach_x and reach_y from the point, as
# {row first_site distance} or an empty list
proc spare_nearest_place {free x y sites reach_x reach_y} {
  set candidates {}
  foreach {row spans} $free {
    set dy [expr {abs([[$row getBBox] yMin] + [[$row getSite] getHeight] / 2.0 - $y)}]
    if {$dy <= $reach_y} {
      lappend candidates [list $dy $row $spans]
    }
  }
  set best {}
  set best_distance Inf
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate dy row spans
    if {$dy >= $best_distance} {
      break
    }
    set origin [lindex [$row getOrigin] 0]
    set site [[$row getSite] getWidth]
    set wanted [expr {round(($x - $origin) / double($site) - $sites / 2.0)}]
    set lowest [expr {int(ceil(($x - $reach_x - $origin) / double($site) - $sites / 2.0))}]
    set highest [expr {int(floor(($x + $reach_x - $origin) / double($site) - $sites / 2.0))}]
    foreach span $spans {
      lassign $span a b
      set low [expr {max($a, $lowest)}]
      set high [expr {min($b - $sites, $highest)}]
      if {$high < $low} {
        continue
      }
      set first [expr {max($low, min($high, $wanted))}]
      set dx [expr {abs($origin + ($first + $sites / 2.0) * $site - $x)}]
      set distance [expr {hypot($dx, $dy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $row $first $distance]
      }
    }
  }
  return $best
}

proc spare_take_sites {free row first sites} {
  set updated {}
  foreach {candidate spans} $free {
    if {$candidate eq $row} {
      set kept {}
      foreach span $spans {
        lassign $span a b
        if {$first >= $a && $first + $sites <= $b} {
          if {$first > $a} {
            lappend kept [list $a $first]
          }
          if {$first + $sites < $b} {
            lappend kept [list [expr {$first + $sites}] $b]
          }
        } else {
          lappend kept $span
        }
      }
      set spans $kept
    }
    lappend updated $candidate $spans
  }
  return $updated
}

# the clock net ahead of any clock gates
proc spare_ungated_net {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  error "spares: clock gates nested deeper than eight on [$net getName]"
}

# scan flops of the allowed domains, each as {x y ungated_net domain}
proc spare_domain_flops {domains} {
  set flops {}
  set skipped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {[$clock getNet] eq "NULL"} {
      continue
    }
    set net [spare_ungated_net [$clock getNet]]
    set roots {}
    foreach port [net_clock_ports $net 0] {
      if {$port in $domains} {
        lappend roots $port
      }
    }
    if {[llength $roots] != 1} {
      incr skipped
      continue
    }
    lappend flops [list {*}[inst_center $inst] $net [lindex $roots 0]]
  }
  puts "spares: [llength $flops] flops on {$domains}, $skipped on other clocks"
  return $flops
}

# the ungated clock net that most of the nearest flops take, the nearer one
# on a tie, and its domain
proc spare_clock_choice {flops x y count} {
  set near {}
  foreach flop $flops {
    lassign $flop fx fy
    lappend near [list [expr {hypot($fx - $x, $fy - $y)}] $flop]
  }
  set nearest [lrange [lsort -real -index 0 $near] 0 [expr {$count - 1}]]
  set votes [dict create]
  foreach item $nearest {
    dict incr votes [lindex $item 1 2]
  }
  set most [tcl::mathfunc::max {*}[dict values $votes]]
  foreach item $nearest {
    lassign [lindex $item 1] fx fy net domain
    if {[dict get $votes $net] == $most} {
      return [list $net $domain]
    }
  }
}

proc spare_build_group {index cells row first clock_net scan_en} {
  set block [ord::get_db_block]
  set site [[$row getSite] getWidth]
  set x [expr {[lindex [$row getOrigin] 0] + $first * $site}]
  set y [[$row getBBox] yMin]
  set low [odb::dbNet_create $block spare_${index}_low]
  set area 0
  foreach {role master} $cells {
    set name spare_${index}_$role
    if {[$block findInst $name] ne "NULL"} {
      error "spares: $name exists already"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]

    # the high tie drives nothing yet; a fix takes its constant from it
    switch $role {
      tie_low {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $low
          }
        }
      }
      tie_high {}
      flop {
        [$inst findITerm D] connect $low
        [$inst findITerm SE] connect $scan_en
        [$inst findITerm CLK] connect $clock_net
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
      }
    }

    # The tree builder and the chain reorder reconnect the flop's clock and
    # scan input, which a dont_touch instance would refuse.
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
  }

  # Placement's tie fanout repair would otherwise give every input a tie
  # cell of its own, outside the group.
  $low setDoNotTouch 1
  return $area
}

# Groups on a grid of at most the given pitch over the core. A grid point
# off the rows (a macro, a partition or a channel) moves to the nearest free
# stretch of row if that lies within its own grid cell, and is dropped
# otherwise, since its neighbours then cover the rows around it. A moved
# group that would land within half a pitch of another is dropped too, as
# where two grid columns meet in one narrow channel.
proc spare_place_groups {pitch domains} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cells [spare_group_cells]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set sites 0
  foreach {role master} $cells {
    incr sites [expr {[$master getWidth] / $site_width}]
  }
  set scan_en [[$block findBTerm scan_en] getNet]
  set flops [spare_domain_flops $domains]
  if {[llength $flops] == 0} {
    error "spares: no flops on {$domains} to take a clock from"
  }
  set free [spare_free_rows]

  set width [expr {[$core xMax] - [$core xMin]}]
  set height [expr {[$core yMax] - [$core yMin]}]
  set columns [expr {int(ceil($width / double([dbu $pitch])))}]
  set lines [expr {int(ceil($height / double([dbu $pitch])))}]
  set step_x [expr {$width / double($columns)}]
  set step_y [expr {$height / double($lines)}]
  set index 0
  set moved 0
  set dropped 0
  set merged 0
  set centers {}
  set area 0
  set by_domain [dict create]
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
      set y [expr {[$core yMin] + ($line + 0.5) * $step_y}]
      set place [spare_nearest_place $free $x $y $sites [expr {$step_x / 2}] [expr {$step_y / 2}]]
      if {$place eq ""} {
        incr dropped
        continue
      }
      lassign $place row first distance
      set site [[$row getSite] getWidth]
      set center_x [expr {[lindex [$row getOrigin] 0] + ($first + $sites / 2.0) * $site}]
      set center_y [expr {[[$row getBBox] yMin] + [[$row getSite] getHeight] / 2.0}]
      if {$distance > [dbu 2.0]} {
        set near 0
        foreach center $centers {
          if {hypot([lindex $center 0] - $center_x, [lindex $center 1] - $center_y) < [dbu [expr {$pitch / 2.0}]]} {
            set near 1
          }
        }
        if {$near} {
          incr merged
          continue
        }
        incr moved
      }
      lappend centers [list $center_x $center_y]
      lassign [spare_clock_choice $flops $center_x $center_y 8] clock_net domain
      set area [expr {$area + [spare_build_group $index $cells $row $first $clock_net $scan_en]}]
      dict incr by_domain $domain
      set free [spare_take_sites $free $row $first $sites]
      incr index
    }
  }

  set dbu_area [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  puts [format "spares: %d groups on a %d x %d grid of %.2f x %.2f um, %d moved over 2 um to a free row" \
    $index $columns $lines [expr {$step_x / [$block getDbUnitsPerMicron]}] \
    [expr {$step_y / [$block getDbUnitsPerMicron]}] $moved]
  puts "spares: $dropped grid points without a free row in their cell, $merged moved next to another group, dropped"
  puts [format "spares: %d cells, %.2f um2" [expr {$index * [llength $cells] / 2}] [expr {$area / $dbu_area}]]
  dict for {domain count} $by_domain {
    puts "spares: $count flops on $domain"
  }
}

# The placement after the chains are built can move a lane's logic away from a
# spare flop that took that lane's clock. Such a flop takes the clock of its
# neighbours again, leaves its chain and joins a chain of its new domain,
# after the nearest flop there that is not a synchronizer's first stage.
proc spare_rejoin_domains {domains first_stage} {
  set block [ord::get_db_block]
  set flops [spare_domain_flops $domains]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* $name]
        || [string first $first_stage $name] >= 0} {
      continue
    }
    set net [spare_ungated_net [[$inst findITerm CLK] getNet]]
    set roots {}
    foreach port [net_clock_ports $net 0] {
      if {$port in $domains} {
        lappend roots $port
      }
    }
    if {[llength $roots] == 1} {
      lappend candidates [list {*}[inst_center $inst] [lindex $roots 0] $inst]
    }
  }
  set moved 0
  foreach spare [$block getInsts] {
    if {![string match spare_*_flop [$spare getName]]} {
      continue
    }
    lassign [inst_center $spare] x y
    lassign [spare_clock_choice $flops $x $y 8] clock_net domain
    set clock [$spare findITerm CLK]
    if {[$clock getNet] eq $clock_net} {
      continue
    }

    # out of its chain: its successor takes its scan input
    set scan_in [$spare findITerm SI]
    set in_net [$scan_in getNet]
    set out_net [[$spare findITerm QN] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $spare} {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    $scan_in disconnect
    $clock disconnect
    $clock connect $clock_net

    # into the new domain's chain, after the nearest flop with a scan successor
    set near {}
    foreach candidate $candidates {
      lassign $candidate fx fy fdomain inst
      if {$fdomain eq $domain} {
        lappend near [list [expr {hypot($fx - $x, $fy - $y)}] $inst]
      }
    }
    set joined 0
    foreach item [lsort -real -index 0 $near] {
      set previous [lindex $item 1]
      set link [[$previous findITerm QN] getNet]
      set next {}
      foreach iterm [$link getITerms] {
        if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] eq "SI"
                                       || [string match scan_out_buffer_* [[$iterm getInst] getName]])} {
          lappend next $iterm
        }
      }
      if {[llength $next] != 1} {
        continue
      }
      set next [lindex $next 0]
      $next disconnect
      $next connect $out_net
      $scan_in connect $link
      set joined 1
      break
    }
    if {!$joined} {
      error "spares: [$spare getName] found no chain on $domain to join"
    }
    puts "spares: [$spare getName] moved to $domain, after [$previous getName]"
    incr moved
  }
  puts "spares: $moved spare flops moved to the domain of their neighbours after placement"
}
