# The register port's acknowledge flop takes a constant 0 in place of its next state.
/u_reg_port\.reg_ack\$_DFF/,/;/s/\.D([^)]*)/.D(1'b0)/
