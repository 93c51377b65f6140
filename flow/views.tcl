source flow/settings.tcl
set view $::env(VIEW)
set view_dir $::env(VIEW_DIR)

# ABSTRACT
# Every layer that the block uses is closed over its whole area, which leaves TopMetal2 to the chip. The
# TopMetal1 straps stay supply pins.
if {$view eq "abstract"} {
    read_db $::env(VIEW_DB)
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    exit
}

# TIMING MODEL
# One corner a session, because with several loaded every model takes the slow corner's clock-to-output.
# The SRAM's fast view is characterized at -55 C.
set corner $view
set sram_corner [string map {m40C m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_$sram_corner.lib
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# The port delays refer to a register at the mean clock arrival, so the parasitics are read first.
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_file

# Mean arrival at the registers, from which the port budgets count
foreach clock {clk reg_clk} {
    puts [format "%s: %s mean arrival at the registers %.3f ns" $corner $clock [mean_clock_arrival $clock]]
}

# The model leaves out the exceptions that name a clock with -to. These are the crossings
# between clk and reg_clk, which join registers inside the block and bound no port.
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
