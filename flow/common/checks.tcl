# the flow stops on untimed endpoints, misplaced macros and open supplies
proc check_constraints {} {
  set report $::env(RESULTS_DIR)/reports/unconstrained.rpt
  file mkdir [file dirname $report]
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  if {[file size $report] > 0} {
    error "untimed endpoints or unclocked registers, listed in $report"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  puts "check: [llength $macros] macros fixed inside the core without overlap"
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "open supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}
