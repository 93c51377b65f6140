# TWO FLOPS OF CHAIN 9 SWAPPED
# The 300th and 900th flops of chain 9 trade scan data inputs, so the chain skips the flops between them,
# which shift round in a ring of their own.
set first [lindex $chain_flops 9 300]
set second [lindex $chain_flops 9 900]
set first_pin [$first findITerm SCD]
set second_pin [$second findITerm SCD]
set first_net [$first_pin getNet]
set second_net [$second_pin getNet]
$first_pin disconnect
$second_pin disconnect
$first_pin connect $second_net
$second_pin connect $first_net
puts "damage: chain 9, [$first getName] and [$second getName] trade scan data inputs"
