# CHAIN 5 CUT
# The flop in the middle of chain 5 loses its scan data input. The chains were traced before this runs.
set flop [lindex $chain_flops 5 [expr {[llength [lindex $chain_flops 5]] / 2}]]
[$flop findITerm SCD] disconnect
puts "damage: chain 5, scan data input of [$flop getName] left open"
