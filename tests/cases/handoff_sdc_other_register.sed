# The register port's delays counted from the acknowledge register, in place of the one nearest the mean arrival
s/^set reg_clk_reference \[get_pins {[^}]*}\]$/set reg_clk_reference [get_pins {u_reg_port.reg_ack$_DFFE_PN0P_\/CLK}]/
