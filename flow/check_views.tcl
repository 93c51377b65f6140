source flow/settings.tcl
set view_dir $::env(VIEW_DIR)
set corners $::env(VIEW_CORNERS)

set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

# PORTS OF THE NETLIST
# Ports that no cell reads or drives have no arc in any model.
set channel [open $view_dir/$design.v]
set netlist [read $channel]
close $channel
set ports {}
set body [string range $netlist 0 [string first "\n wire " $netlist]]
foreach {- direction msb lsb name} [regexp -all -inline -line {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $body] {
    if {$msb eq ""} {
        dict set ports $name $direction
    } else {
        for {set bit $lsb} {$bit <= $msb} {incr bit} { dict set ports "$name\[$bit\]" $direction }
    }
}
if {![dict size $ports]} { fail "no port declarations found in $design.v" }
set connected [dict create]
foreach {- net} [regexp -all -inline {\.\w+\(\s*([^()\s]+)\s*\)} $netlist] { dict set connected $net 1 }
set unconnected [lmap port [dict keys $ports] { if {[dict exists $connected $port]} continue; set port }]
puts "views check: $design.v has [dict size $ports] ports, unconnected: [expr {[llength $unconnected] ? $unconnected : "none"}]"
unset netlist connected

# ABSTRACT
read_lef $tech_lef
read_lef $view_dir/$design.lef
set master NULL
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findMaster $design] ne "NULL"} { set master [$lib findMaster $design] }
}
if {$master eq "NULL"} {
    fail "$design.lef holds no macro $design"
} else {
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set width [$master getWidth]
    set height [$master getHeight]
    if {[$master getType] ne "BLOCK"} { fail "$design.lef: class [$master getType], not BLOCK" }
    set edges [dict create north 0 south 0 east 0 west 0]
    set no_antenna {}
    set lef_ports {}
    foreach term [$master getMTerms] {
        set name [$term getName]
        set type [$term getSigType]
        set layers {}
        set boxes 0
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                incr boxes
                lappend layers [[$box getTechLayer] getName]
                if {$type ne "SIGNAL"} continue
                if {[$box yMax] == $height} {
                    dict incr edges north
                } elseif {[$box yMin] == 0} {
                    dict incr edges south
                } elseif {[$box xMin] == 0} {
                    dict incr edges west
                } elseif {[$box xMax] == $width} {
                    dict incr edges east
                } else {
                    fail "$design.lef: pin $name is not on the block's edge"
                }
            }
        }
        set layers [lsort -unique $layers]
        if {!$boxes} { fail "$design.lef: pin $name has no shape" }

        # Antenna figures, without which the chip's router takes the pin as free of gates and drivers
        if {$type eq "SIGNAL" && $name ni $unconnected} {
            set gate 0.0
            if {[$term hasDefaultAntennaModel]} {
                foreach {area -} [join [[$term getDefaultAntennaModel] getGateArea]] { set gate [expr {$gate + $area}] }
            }
            set diffusion 0.0
            foreach {area -} [join [$term getDiffArea]] { set diffusion [expr {$diffusion + $area}] }
            if {[$term getIoType] eq "INPUT" && $gate <= 0} {
                lappend no_antenna $name
            } elseif {[$term getIoType] eq "OUTPUT" && $diffusion <= 0} {
                lappend no_antenna $name
            }
        }
        if {$type eq "SIGNAL"} {
            lappend lef_ports $name
        } elseif {$type in {POWER GROUND}} {
            if {$layers ne $top_layer} { fail "$design.lef: supply pin $name on $layers, not on $top_layer alone" }
            puts [format "views check: supply pin %s (%s) on %s, %d shapes" $name $type $layers $boxes]
        } else {
            fail "$design.lef: pin $name of use $type"
        }
    }
    foreach supply {VDD VSS} {
        if {[$master findMTerm $supply] eq "NULL"} { fail "$design.lef: no supply pin $supply" }
    }
    if {[llength $no_antenna]} {
        fail "$design.lef: [llength $no_antenna] signal pins without antenna gate or diffusion area, such as [lrange $no_antenna 0 4]"
    }
    set missing [lmap port [dict keys $ports] { if {$port in $lef_ports} continue; set port }]
    set extra [lmap port $lef_ports { if {[dict exists $ports $port]} continue; set port }]
    if {[llength $missing]} { fail "$design.lef lacks ports [lrange $missing 0 9]" }
    if {[llength $extra]} { fail "$design.lef has pins that the netlist lacks: [lrange $extra 0 9]" }
    set blocked [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        if {$layer ni $blocked} { fail "$design.lef: no obstruction on $layer" }
    }
    if {"TopMetal2" in $blocked} { fail "$design.lef: an obstruction on TopMetal2, which the chip keeps" }
    puts [format "views check: %s.lef block %.2f x %.2f um, %d signal pins (north %d, south %d, east %d, west %d), obstructions on %s" \
        $design [expr {$width / $dbu}] [expr {$height / $dbu}] [llength $lef_ports] \
        [dict get $edges north] [dict get $edges south] [dict get $edges east] [dict get $edges west] $blocked]
}

# TIMING MODELS
# read_liberty proves each file readable. The arcs are then taken from its text as
# {pin related_pin timing_type early first_value}, where early groups carry an sdf_cond and the first value
# is at the smallest slew and load.
proc model_arcs {file} {
    set arcs {}
    set arc {}
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
            if {[llength $arc]} { lappend arcs $arc }
            set arc [expr {[string match *timing* $line] ? [list $pin "" "" 0 ""] : {}}]
            continue
        }
        if {![llength $arc]} continue
        if {[regexp {related_pin : "([^"]+)"} $line -> related]} { lset arc 1 $related }
        if {[regexp {timing_type : (\w+)} $line -> type]} { lset arc 2 $type }
        if {[string match *sdf_cond* $line]} { lset arc 3 1 }
        if {[lindex $arc 4] eq "" && [regexp {values\("\s*([-0-9.eE+]+)} $line -> value]} { lset arc 4 $value }
    }
    if {[llength $arc]} { lappend arcs $arc }
    close $channel
    return $arcs
}

set constant_ports {scan_en scan_mode}   ;# held by case analysis in the functional mode
set clock_to_output [dict create]
set clock_tree [dict create]
foreach corner $corners {
    set file $view_dir/${design}_$corner.lib
    set library ${design}_$corner
    read_liberty $file
    set cell [get_lib_cells -quiet $library/$design]
    if {![llength $cell]} {
        fail "[file tail $file]: no cell $library/$design"
        continue
    }
    set lib_ports [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]
    set missing [lmap port [dict keys $ports] { if {$port in $lib_ports} continue; set port }]
    set extra [lmap port $lib_ports { if {[dict exists $ports $port]} continue; set port }]
    if {[llength $missing]} { fail "[file tail $file] lacks ports [lrange $missing 0 9]" }
    if {[llength $extra]} { fail "[file tail $file] has pins that the netlist lacks: [lrange $extra 0 9]" }

    # Nominal conditions as the corner's name gives them
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {_(\d+)p(\d+)V_(m?)(\d+)C$} $corner -> volts hundredths minus degrees]} {
        fail "corner $corner names no voltage and temperature"
        continue
    }
    set voltage $volts.$hundredths
    set temperature [expr {$minus eq "m" ? -$degrees : $degrees}]
    foreach {key value unit} [list nom_voltage $voltage V nom_temperature $temperature C] {
        if {![regexp "$key : (\[-0-9.\]+)" $text -> nominal]} {
            fail "[file tail $file]: no $key"
        } elseif {$nominal != $value} {
            fail "[file tail $file]: $key $nominal, not $value $unit"
        }
    }
    unset text

    set arcs [model_arcs $file]
    set timed [lsort -unique [lmap arc $arcs { lindex $arc 0 }]]
    set untimed {}
    foreach port [dict keys $ports] {
        if {$port in $timed || $port in $unconnected} continue
        if {$port in $constant_ports} { lappend untimed $port; continue }
        fail "[file tail $file]: port $port has no arc"
    }
    foreach arc $arcs {
        lassign $arc pin related type early value
        if {$value eq ""} {
            fail "[file tail $file]: $type arc of $pin without values"
            continue
        }
        if {$type eq "rising_edge" && !$early} {
            dict set clock_to_output $corner $pin $value
        }
        if {$type eq "max_clock_tree_path"} {
            dict set clock_tree $corner $pin $value
        }
    }
    foreach clock {clk reg_clk} {
        if {![dict exists $clock_tree $corner $clock]} { fail "[file tail $file]: no clock tree path of $clock" }
    }
    set checks [llength [lsearch -all -regexp $arcs {setup_rising|hold_rising}]]
    set outputs [expr {[dict exists $clock_to_output $corner] ? [dict size [dict get $clock_to_output $corner]] : 0}]
    puts [format "views check: %s readable, %d pins, %d arcs (%d setup and hold, %d clock-to-output), clock tree %s, no arcs on %s" \
        [file tail $file] [llength $lib_ports] [llength $arcs] $checks $outputs \
        [expr {[dict exists $clock_tree $corner] ? [dict get $clock_tree $corner] : "none"}] $untimed]
}

# PARASITICS BY CORNER
# Each corner's SPEF carries the typical one's capacitance times that corner's factor, as sign-off scales
# it. The totals of the first nets are compared.
proc net_totals {file count} {
    set totals {}
    set channel [open $file]
    while {[llength $totals] < $count && [gets $channel line] >= 0} {
        if {[string match {\*D_NET *} $line]} { lappend totals [lindex $line 2] }
    }
    close $channel
    return $totals
}

set scales $::env(VIEW_SPEF_SCALES)
set typical [lsearch -inline $corners typ*]
set typical_file $view_dir/${design}_$typical.spef
if {$typical eq "" || ![file exists $typical_file]} {
    fail "no typical parasitics among $corners"
} else {
    set typical_total [tcl::mathop::+ 0.0 {*}[net_totals $typical_file 1000]]
    foreach corner $corners {
        set file $view_dir/${design}_$corner.spef
        if {![file exists $file]} { fail "no parasitics for $corner"; continue }
        if {![dict exists $scales $corner]} { fail "no capacitance factor for $corner"; continue }
        set total [tcl::mathop::+ 0.0 {*}[net_totals $file 1000]]
        if {$typical_total <= 0 || $total <= 0} { fail "[file tail $file]: no net capacitance read"; continue }
        set ratio [expr {$total / $typical_total}]
        if {abs($ratio - [dict get $scales $corner]) > 0.001} {
            fail [format "%s: capacitance %.4f times the typical one's, not %s" [file tail $file] $ratio [dict get $scales $corner]]
        }
        puts [format "views check: %s capacitance %.4f times the typical one's" [file tail $file] $ratio]
    }
}

# CORNERS APART
# Every output is faster at the fast corner than at the slow one, with the typical between, and so is
# each clock's tree. A model written with several corners loaded would show the slow figures throughout.
set slow [lsearch -inline $corners slow*]
set fast [lsearch -inline $corners fast*]
if {$slow eq "" || $fast eq ""} {
    fail "no slow and fast corner among $corners"
} elseif {[dict exists $clock_to_output $slow] && [dict exists $clock_to_output $fast]} {
    set ratios {}
    dict for {pin slow_value} [dict get $clock_to_output $slow] {
        if {![dict exists $clock_to_output $fast $pin]} {
            fail "$pin has a clock-to-output arc at $slow only"
            continue
        }
        set fast_value [dict get $clock_to_output $fast $pin]
        lappend ratios [expr {$fast_value / $slow_value}]
        if {$fast_value >= $slow_value} {
            fail "$pin clock-to-output $fast_value ns at $fast, not below $slow_value ns at $slow"
        }
        if {$typical ne "" && [dict exists $clock_to_output $typical $pin]} {
            set typical_value [dict get $clock_to_output $typical $pin]
            if {$typical_value <= $fast_value || $typical_value >= $slow_value} {
                fail "$pin clock-to-output $typical_value ns at $typical, not between $fast_value and $slow_value ns"
            }
        }
    }
    foreach clock {clk reg_clk} {
        if {[dict exists $clock_tree $fast $clock] && [dict exists $clock_tree $slow $clock] && \
            [dict get $clock_tree $fast $clock] >= [dict get $clock_tree $slow $clock]} {
            fail "$clock tree path [dict get $clock_tree $fast $clock] ns at $fast, not below [dict get $clock_tree $slow $clock] ns"
        }
    }
    if {[llength $ratios]} {
        puts [format "views check: clock-to-output at %s over %s: %.2f to %.2f, %d outputs" $fast $slow \
            [tcl::mathfunc::min {*}$ratios] [tcl::mathfunc::max {*}$ratios] [llength $ratios]]
    }
}

# MINIMUM PERIODS
# Each model's minimum period of each clock is at most that clock's period in the hand-off's functional
# constraints, which the chip's timer reads beside the models. The constraints are run in an interpreter
# of their own where create_clock only notes its name and period, so that their variables and expressions
# count as the timer would read them.
set sdc_file $view_dir/${design}_func.sdc
set periods [dict create]
if {![file exists $sdc_file]} {
    fail "no functional constraints [file tail $sdc_file] to take the clock periods from"
} else {
    set reader [interp create -safe]
    $reader eval {
        set clocks {}
        proc create_clock {args} {
            set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
            set period [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
            lappend ::clocks $name $period
        }
        proc unknown {args} { return "" }
    }
    set channel [open $sdc_file]
    set text [read $channel]
    close $channel
    if {[catch { $reader eval $text } message]} {
        fail "[file tail $sdc_file] did not read: $message"
    } else {
        set periods [$reader eval { set clocks }]
    }
    interp delete $reader
}
foreach clock {clk reg_clk} {
    if {![dict exists $periods $clock] || ![string is double -strict [dict get $periods $clock]]} {
        fail "[file tail $sdc_file] gives no period of $clock"
        dict unset periods $clock
    }
}
# The minimum_period arc of a clock pin, {pin value}, from the model's text
proc minimum_periods {file} {
    set found {}
    set pin ""
    set in_period 0
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { set in_period 0; continue }
        if {[regexp {timing_type : minimum_period} $line]} { set in_period 1; continue }
        if {$in_period && [regexp {values\("\s*([-0-9.eE+]+)} $line -> value]} {
            dict lappend found $pin $value
        }
        if {[regexp {^\s*timing\(\)} $line]} { set in_period 0 }
    }
    close $channel
    return $found
}
foreach corner $corners {
    set file $view_dir/${design}_$corner.lib
    if {![file exists $file]} continue
    set found [minimum_periods $file]
    dict for {clock period} $periods {
        if {![dict exists $found $clock]} {
            fail "[file tail $file]: no minimum period of $clock"
            continue
        }
        set minimum [tcl::mathfunc::max {*}[dict get $found $clock]]
        if {$minimum > $period} {
            fail [format "%s: %s minimum period %.3f ns over its period of %.3f ns" [file tail $file] $clock $minimum $period]
        } else {
            puts [format "views check: %s: %s minimum period %.3f ns within its period of %.3f ns" [file tail $file] \
                $clock $minimum $period]
        }
    }
}

if {$failures} {
    puts "VIEWS CHECK FAIL: $failures faults"
} else {
    puts "VIEWS CHECK PASS"
}
