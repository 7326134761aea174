# each chain that the level's own scan step stitched, in shift order, from
# its final database; the layout is only read
source $::env(FLOW_DIR)/common/scan.tcl
read_db $::env(SCAN_DB)

set first $::env(SCAN_FIRST_CHAIN)
set chains {}
for {set chain $first} {$chain < $first + [llength $::env(SCAN_DOMAINS)]} {incr chain} {
  lappend chains $chain
}

set report [open $::env(SCAN_CHAINS_FILE).new w]
foreach chain $chains {
  lassign [scan_chain_flops $chain] head flops
  puts $report "chain $chain: [llength $flops] flops"
  puts "scan: chain $chain holds [llength $flops] flops"
  foreach flop $flops {
    puts $report "  [$flop getName]"
  }
}
close $report
file rename -force $::env(SCAN_CHAINS_FILE).new $::env(SCAN_CHAINS_FILE)
