source flow/settings.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set out_dir $::env(CHECK_DIR)
file mkdir $out_dir

# CHAIN TRACE
# From scan_in through each scan data pin to scan_out, across the buffers, inverters and delay cells that
# repair may have put on the way. The parity counts the inverters.
proc through_cell {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] ne "A"} { return "" }
    if {![regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} [$master getName] -> kind]} { return "" }
    set output [[$iterm getInst] findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
    return [list [$output getNet] [expr {$kind eq "inv"}]]
}

proc next_stage {net port} {
    set pending [list [list $net 0]]
    set found {}
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net parity
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { lappend found [list port $port $parity] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop [$iterm getInst] $parity]
                continue
            }
            set step [through_cell $iterm]
            if {$step ne ""} {
                lassign $step output inverts
                lappend pending [list $output [expr {$parity ^ $inverts}]]
            }
        }
    }
    return $found
}

set chain_flops {}
set lengths {}
set inversions {}
set failures 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port "scan_out\[$chain\]"
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set parity 0
    set flops {}
    set seen [dict create]
    while {1} {
        set found [next_stage $net $port]
        if {[llength $found] != 1} {
            set where [expr {[llength $flops] ? "after [[lindex $flops end] getName]" : "at scan_in"}]
            puts "FAIL scan chain $chain: [llength $found] scan loads $where"
            incr failures
            break
        }
        lassign [lindex $found 0] kind object inverts
        set parity [expr {$parity ^ $inverts}]
        if {$kind eq "port"} break
        if {[dict exists $seen [$object getName]]} {
            puts "FAIL scan chain $chain: loops back to [$object getName]"
            incr failures
            break
        }
        dict set seen [$object getName] 1
        lappend flops $object
        set net [[$object findITerm Q] getNet]
    }
    lappend chain_flops $flops
    lappend lengths [llength $flops]
    lappend inversions $parity
    puts [format "scan chain %2d: %5d flops%s" $chain [llength $flops] [expr {$parity ? ", inverting" : ""}]]
}
if {$failures} { exit 1 }

# CHAIN ORDER
set channel [open $out_dir/scan_chains.txt w]
set chain 0
foreach flops $chain_flops {
    set position 0
    foreach flop $flops {
        puts $channel "$chain $position [$flop getName]"
        incr position
    }
    incr chain
}
close $channel

# Lengths and inversions for the shift bench.
set channel [open $out_dir/check_scan_chains_pkg.sv w]
puts $channel "package check_scan_chains_pkg;"
puts $channel "  localparam int CHAINS = $scan_chains;"
puts $channel "  localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $channel "  localparam bit INVERTS \[CHAINS\] = '{[join $inversions {, }]};"
puts $channel "endpackage"
close $channel

# NETLIST
# A case under tests/cases may spoil the copy that is simulated, after the chains were read from the database.
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
    source $::env(CHECK_DAMAGE)
}
write_verilog $out_dir/scan_netlist.v
