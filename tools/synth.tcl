set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

# libraries: cells of the slow corner, then the macros
foreach library $env(SYNTH_LIBS) {
    read_liberty $library
}
foreach library $env(SYNTH_MACROS) {
    read_liberty $library
}
set_dont_use $env(SYNTH_DONT_USE)
set_thread_count $env(SYNTH_THREADS)

# registers keep their names and stored values for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the CRC and descrambler are written bit by bit, so rebuild them as XOR trees
set_design_rules -rebuild {parities chains}

# sources
set options {}
foreach parameter $env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}
foreach module $env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $module
}
read_rtl -top $top {*}$options {*}$env(SYNTH_FILES)

foreach sdc $env(SYNTH_SDC) {
    read_sdc -read_dir /opt/signoff $sdc
}

# revision B infers clock gates for registers with enables, and keeps the
# hints that the equivalence job needs to prove them as enables
if {[info exists env(SYNTH_CLOCK_GATE)]} {
    set_clock_gating -cells $env(SYNTH_CLOCK_GATE)
}

synthesize -stages $out/stages

if {[info exists env(SYNTH_CLOCK_GATE)]} {
    write_hints $out/hints
}

# reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv

# threshold voltage shares, counted over standard cells
set counts [dict create LVT 0 RVT 0 SLVT 0]
foreach cell [get_cells *] {
    switch -regexp -- [get_property $cell ref_name] {
        {_ASAP7_75t_SL$} { dict incr counts SLVT }
        {_ASAP7_75t_L$} { dict incr counts LVT }
        {_ASAP7_75t_R$} { dict incr counts RVT }
    }
}
set total 0
dict for {flavour count} $counts {
    incr total $count
}
set report [open $out/vt.txt w]
dict for {flavour count} $counts {
    puts $report [format "%-5s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
close $report

write_netlist -flat $out/synth.v
