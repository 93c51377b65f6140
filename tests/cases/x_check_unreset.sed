# The event output's flop loses its reset pin, as in x_check_unreset.patch.
/u_event_gen\.evt_valid\$_DFF/,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
