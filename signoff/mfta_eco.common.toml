# The part of the mfta_eco configuration shared by its whole runs (signoff/mfta_eco.toml) and its full-rule runs
# (signoff/mfta_eco_rules.toml): files, platform, modes, macros, scan, crossings, structure and the rest.
design = "build/mfta_eco/src/design.json"

# The ECO revision: the base's routed database with the changed registers' logic copied in (make REVISION=eco).
[files]
synth = "build/mfta_eco/eco/mfta.v"     # the base's synthesized netlist with the same change
def = "build/mfta_eco/final/mfta.def"
gds = "build/mfta_eco/final/mfta.gds"

[frozen]
start = "build/mfta/final/mfta.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_reg_core.truncate$_DFFE_PN0P_"]
reason = "the new CONTROL bit is the one added flop, on the clock leaf, reset and scan enable of the freeze bit beside it"

# At most 2% of the base's 144,455 placed cells (fill and SRAMs aside, run r044) may move, change size or go.
[[goal]]
figure = "cells_changed"
value = "cells_moved + cells_resized + cells_removed"
max = 2889

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]


# MODES
[[mode]]
name = "func"
sdc = ["constraints/mfta_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfta_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and release through a reset synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level"]
to = ["u_reg_core.u_req_sync.stage1_q"]
reason = "request level of the four-phase handshake, held until the port sees done"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.done_level"]
to = ["u_reg_port.u_done_sync.stage1_q"]
reason = "done level of the four-phase handshake, held until the core sees the request fall"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_we", "u_reg_port.held_addr", "u_reg_port.held_wdata"]
gated_by = ["u_reg_core.u_req_sync.stage2_q"]
reason = "held request fields, loaded before the request rises and kept until done is seen; the core loads them only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.rdata_hold"]
gated_by = ["u_reg_port.u_done_sync.stage2_q"]
reason = "read data holder, loaded as done rises and kept until the next access; the port loads it only under the synchronized done"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["rec_data[1]", "rec_data[2]", "rec_data[3]", "rec_data[4]", "rec_data[5]", "rec_data[6]", "rec_data[7]"]
reason = "flag bits 7:1 of the record are reserved; the block reads only ts_first in bit 0"
