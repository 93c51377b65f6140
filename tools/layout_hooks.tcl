# TREE BUILDER
# laypnr's tree builder takes the slew aim at the registers and the skew bound as options; without
# them it aims at the libraries' own slew, which doubles the depth of this tree.
set cts_tool_options [list -max_slew $cts_max_slew -max_skew $cts_max_skew]
