source flow/settings.tcl
source flow/routed_timing.tcl

# FILL AS A GROUNDED NET
# The fill rectangles join the final database as one ground net (flow/routed_timing.tcl), which bounds the
# fill's load, and the layout is extracted with the kit's via resistance, as in the final extraction.
read_db $::env(FILL_DB)
add_fill_net $::env(FILL_BOXES)
kit_via_resistance
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(FILL_SPEF)
