source flow/settings.tcl

# INPUTS
# LOADS_DB is the start's final database and LOADS_SPEF its extraction with the fill as a grounded net, scaled
# for the slow corner. LOADS_OUTPUT gets one line a driver over its Liberty load limit: instance and the master
# that takes its place.
set input $::env(LOADS_DB)
set spef $::env(LOADS_SPEF)
foreach file [list $input $spef] {
    if {![file exists $file]} { error "alarm loads: $file is missing" }
}
read_views
read_db $input
set ::clock_tree_built 1
read_timing
read_spef $spef

# DRIVERS OVER THE LIMIT
# The next drive strength of the same function, by the kit's names (_1, _2, _4, ...)
with_output_to_variable text { report_check_types -max_capacitance -violators -digits 4 }
set block [ord::get_db_block]
set db [ord::get_db]
set channel [open $::env(LOADS_OUTPUT) w]
set count 0
foreach line [split $text "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)$} $line -> name pin limit load]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "alarm loads: no instance $name" }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_(\d+)$} $master -> family strength]} { error "alarm loads: $master has no drive strength" }
    set larger ""
    foreach next {2 4 8 16} {
        if {$next > $strength && [$db findMaster ${family}_$next] ne "NULL"} {
            set larger ${family}_$next
            break
        }
    }
    if {$larger eq ""} { error "alarm loads: no larger cell than $master for $name" }
    puts $channel "$name $larger"
    puts [format "alarm loads: %s/%s %.1f fF over %.1f fF, %s takes %s" $name $pin [expr {$load * 1000}] \
        [expr {$limit * 1000}] $master $larger]
    incr count
}
if {$count == 0 && ![regexp {max capacitance} $text] && [string trim $text] ne ""} {
    error "alarm loads: unread report:\n$text"
}
close $channel
puts "alarm loads: $count drivers over their load limit with fill"
