source flow/settings.tcl

# FILL AS A GROUNDED NET
# The extraction sees only nets of the database, so the fill rectangles join it as the wires of one ground
# net. A grounded piece takes at least the charge of a floating one, so the figures bound the fill's load.
read_db $::env(FILL_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [odb::dbNet_create $block FILL]
$net setSpecial
$net setSigType GROUND
set wire [odb::dbSWire_create $net ROUTED]

set channel [open $::env(FILL_BOXES)]
set squares 0
set layers {}
while {[gets $channel line] >= 0} {
    if {[llength $line] != 5 || ![string is integer -strict [lindex $line 1]]} {
        error "fill extraction: unread line in $::env(FILL_BOXES): $line"
    }
    lassign $line name x0 y0 x1 y1
    if {![dict exists $layers $name]} {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || $layer eq ""} { error "fill extraction: no layer $name in the technology" }
        dict set layers $name $layer
    }
    odb::dbSBox_create $wire [dict get $layers $name] $x0 $y0 $x1 $y1 NONE
    incr squares
}
close $channel
if {$squares == 0} { error "fill extraction: $::env(FILL_BOXES) holds no rectangle" }
puts "fill extraction: $squares rectangles on [dict keys $layers]"

# EXTRACTION
# The kit's via resistance, as in the final extraction
foreach {layer resistance} {Via1 0.020 Via2 0.020 Via3 0.020 Via4 0.020 TopVia1 0.0040 TopVia2 0.0022} {
    set_layer_rc -via $layer -resistance $resistance
}
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(FILL_SPEF)
