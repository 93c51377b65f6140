# Registers whose next state the change gives new logic, as patterns on the synthesized netlist's names
# Drift entries and the bypass register of every lane
gen_lane\[\d+\]\.u_lane\.u_loop\.(flow|bypass)_drift\[\d+\]\$\S*
# CONTROL bit 1 in the read data holder, and the new bit
u_reg_core\.rdata_hold\[1\]\$\S*
u_reg_core\.truncate\$\S*
