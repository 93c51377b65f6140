source flow/settings.tcl

# INPUTS
# SLACK_DB is a final database and SLACK_SPEF its extraction, already scaled for the slow corner.
set input $::env(SLACK_DB)
set spef $::env(SLACK_SPEF)
foreach file [list $input $spef] {
    if {![file exists $file]} { error "alarm slack: $file is missing" }
}
read_views
read_db $input
set ::clock_tree_built 1
read_timing
read_spef $spef

# ALARM PATHS
# Each lane's alarm paths end in the event flops that the compare of cycle 9 loads: the push flag and the
# changed and new alarm bits of the event word.
set ends [dict create]
foreach cell [all_registers -cells] {
    set name [string map {\\ ""} [get_full_name $cell]]
    if {[regexp {^gen_lane\[(\d+)\]\.u_lane\.u_bin\.(evt_push|evt_word\[5[0-5]\])} $name -> lane]} {
        dict lappend ends $lane $cell
    }
}
set channel [open $::env(SLACK_OUTPUT) w]
puts $channel "alarm paths: $input with $spef, slow corner"
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
    if {![dict exists $ends $lane]} { error "alarm slack: no event flops in lane $lane" }
    set cells [dict get $ends $lane]
    if {[llength $cells] != 7} { error "alarm slack: lane $lane has [llength $cells] event flops, not 7" }
    set pins [get_pins -of_objects $cells -filter "lib_pin_name==D"]
    set path [lindex [find_timing_paths -to $pins -path_delay max -sort_by_slack] 0]
    if {$path eq ""} { error "alarm slack: no path into the event flops of lane $lane" }
    puts $channel [format "lane %d setup %.3f ns from %s to %s" $lane [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $channel "end"
close $channel
