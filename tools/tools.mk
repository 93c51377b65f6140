# COMMAND LINES OF THE TEAM'S TOOLS
# Synthesis is gatesyn, layout is laypnr, simulation is poppy and equivalence is eqcheck. The rest of the
# build names none of them and calls these variables.

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
LAYOUT_HOOKS := tools/layout_hooks.tcl

# $(call synthesize): the flat netlist and its reports in $(BUILD_DIR)/synth
define synthesize
@mkdir -p $(BUILD_DIR)/synth $(BUILD_DIR)/logs
@printf '%s\n' $(RTL_FILES) > $(BUILD_DIR)/synth/files.txt
$(SYNTH_TOOL) tools/synth.tcl $(BUILD_DIR)/synth $(BUILD_DIR)/synth/files.txt $(SDC_FUNC) $(LANES) $(THREADS) \
    > $(BUILD_DIR)/logs/synth.log 2>&1 || { tail -n 30 $(BUILD_DIR)/logs/synth.log; exit 1; }
@cat $(BUILD_DIR)/synth/summary.txt
endef

# $(call layout_step,STAGE): one session on flow/STAGE.tcl, logged in $(BUILD_DIR)/logs
define layout_step
@mkdir -p $(BUILD_DIR)/logs
BUILD_DIR=$(BUILD_DIR) SDC_FILE=$(SDC_FUNC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
    $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) flow/$(1).tcl \
    > $(BUILD_DIR)/logs/$(1).log 2>&1 || { tail -n 30 $(BUILD_DIR)/logs/$(1).log; exit 1; }
endef

# $(call layout_check,DATABASE,DAMAGE,STAGE): the floorplan and scan check, on a copy of the design that DAMAGE
# may spoil; STAGE is placed or final
layout_check = BUILD_DIR=$(BUILD_DIR) SDC_FILE=$(SDC_FUNC) CHECK_DB=$(1) CHECK_DAMAGE=$(2) CHECK_STAGE=$(3) \
    $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) flow/check_floorplan.tcl

# Simulation and equivalence, for the bench and the proofs
simulate = $(SIM_TOOL) sim
prove = $(EQUIV_TOOL) --config

tool_versions = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) --version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version
