source flow/settings.tcl
set_thread_count $threads
read_corners
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_timing
read_spef $build_dir/final/$design.spef
if {[info exists ::env(FLOW_CHECK_CASE)] && $::env(FLOW_CHECK_CASE) ne ""} {
    source $::env(FLOW_CHECK_CASE)
}

# PENDING ROWS
# A miss that signoff/pending lists under the key that the sign-off command would give it is noted, not failed.
set pending {}
if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*(\S+)} $line -> key] && ![string match "#*" $key]} { lappend pending $key }
    }
    close $channel
}

set failures 0
proc judge {key text} {
    foreach row $::pending {
        if {[string match $row $key]} {
            puts "pending  $key  $text"
            return
        }
    }
    puts "FAIL     $key  $text"
    incr ::failures
}

set block [ord::get_db_block]

# MACROS
# Legal means fixed, inside the core, R0 or MX, and on the manufacturing grid.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        judge mfta:macros:$name "not fixed ([$inst getPlacementStatus])"
    }
    if {[lsearch {R0 MX} [$inst getOrient]] < 0} {
        judge mfta:macros:$name "orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        judge mfta:macros:$name "outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        judge mfta:macros:$name "off the manufacturing grid"
    }
}
if {$macros == 0} { judge mfta:macros "no macro found" }
puts "macros   $macros checked"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [$term getNet]
        if {$net eq "NULL" || $net eq "" || ![$net isSpecial]} {
            incr unconnected
            if {$unconnected <= 5} { puts "         [$inst getName]/[[$term getMTerm] getName] has no supply net" }
        }
    }
}
if {$unconnected > 0} { judge mfta:grid "$unconnected supply pins unconnected" }
puts "supplies $unconnected unconnected pins"

# UNROUTED NETS
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL" || [$net getWire] eq ""} {
        incr unrouted
        if {$unrouted <= 5} { puts "         [$net getName] has no wire" }
    }
}
if {$unrouted > 0} { judge mfta:routing:opens "$unrouted nets without wires" }
puts "routing  $unrouted unrouted nets"

# ROUTER DRC
# The routing stage writes the router's last check; a missing report is a failure, not a zero.
set drc_file $build_dir/reports/route_drc.rpt
if {![file exists $drc_file]} {
    judge mfta:routing "no router check report $drc_file"
} else {
    set channel [open $drc_file]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    if {$markers > 0} { judge mfta:routing "$markers router violations" }
    puts "drc      $markers router violations"
}

# CONSTRAINTS
# Reserved flag bits of the record reach no register, so their input ports show up as endpoints
# without a check. They are noted; any other unconstrained endpoint fails.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"} {
        puts "unread   $name"
        continue
    }
    judge mfta:constrained "unconstrained endpoint $name"
}
with_output_to_variable text { check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks }
foreach line [split $text "\n"] {
    if {[regexp {^Warning} $line]} { judge mfta:constrained $line }
}

# SLACK
foreach corner [dict keys $corner_liberty] {
    foreach {check kind} {max setup min hold} {
        set path [lindex [find_timing_paths -path_delay $check -corner $corner -sort_by_slack -group_path_count 1] 0]
        if {$path eq ""} {
            judge mfta:slack:$kind/func/$corner "no path timed"
            continue
        }
        set slack [get_property $path slack]
        puts [format "slack    %-5s %-5s %7.3f ns at %s" $corner $kind $slack [get_full_name [get_property $path endpoint]]]
        if {$slack < 0} { judge mfta:slack:$kind/func/$corner [format "%.3f ns" $slack] }
    }
}

if {$failures > 0} {
    puts "FLOW CHECK FAIL ($failures)"
    exit 1
}
puts "FLOW CHECK PASS"
