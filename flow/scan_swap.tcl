source flow/settings.tcl
set_thread_count $threads
read_views
read_db $build_dir/floorplan.odb

# SCAN FLOPS
# Every other flop takes the scan twin of its own size under its own name. The odb's own swap wants equal pin
# counts, so the twin is made beside it and takes over its nets; the scan data and enable pins are wired
# when the chains are stitched after global placement.
set twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set db [ord::get_db]
set block [ord::get_db_block]

# RESET SYNCHRONIZERS
# The flops that the reset ports clear directly are the reset synchronizers' two stages. They keep
# their plain flops and stay off the chains, so that shifting can never pulse a reset.
set synchronizers {}
foreach port {rst_n reg_rst_n} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] ne "RESET_B"} continue
        set inst [$iterm getInst]
        if {![string match {*stage[12]_q*} [$inst getName]]} {
            error "[$inst getName] is cleared by $port but is no reset synchronizer stage"
        }
        lappend synchronizers [$inst getName]
    }
}
puts "scan swap: [llength $synchronizers] reset synchronizer flops kept out"

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} continue
    if {[$inst getName] in $synchronizers} continue
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        [$twin findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
puts "scan swap: $swapped flops"

set plain 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [dict keys $twins] && [$inst getName] ni $synchronizers} { incr plain }
}
if {$plain} { error "$plain flops without a scan twin" }

write_db $build_dir/scan_swap.odb
report_design_area
