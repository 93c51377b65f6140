DESIGN := mfta
LANES ?= 3
THREADS ?= 8
SDC_FUNC := constraints/mfta_func.sdc
SDC_SHIFT := constraints/mfta_shift.sdc

ifneq ($(wildcard design.json),)
BASE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
BASE_RTL_FILES := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
endif

# REVISIONS
# The ECO revision is built in a folder of its own, from a copy of the sources with its patches of eco/
# applied, on top of the base's routed database: REVISION=eco is the functional ECO (drift rounding).
# The change scripts, patches and configurations of release 1.2's revisions on the routed 1.1 layouts
# (flow/alarm_*, flow/mask_layers.py, eco/alarm_*, eco/eco_alarm_*, signoff/mfta_alarm* and
# signoff/mfta_eco_alarm*) stay in the tree outside the build; they run at commit b449315.
REVISION ?= base
BASE_DIR := build/$(DESIGN)
REVISION_PATCHES_eco := eco/rtl.patch eco/bench.patch
REVISION_SIGNATURES_eco := eco/signatures.txt
ifeq ($(REVISION),base)
BUILD_DIR ?= $(BASE_DIR)
RTL_FILES ?= $(BASE_RTL_FILES)
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
else ifeq ($(REVISION),eco)
BUILD_DIR ?= build/$(DESIGN)_$(REVISION)
ECO_SRC := $(BUILD_DIR)/src
RTL_FILES ?= $(addprefix $(ECO_SRC)/,$(BASE_RTL_FILES))
SIGNOFF_CONFIG := signoff/$(DESIGN)_$(REVISION).toml
ECO_PATCHES := $(REVISION_PATCHES_$(REVISION))
ECO_SIGNATURES := $(REVISION_SIGNATURES_$(REVISION))
else
$(error REVISION is base or eco, not $(REVISION))
endif

include tools/tools.mk

.PHONY: all synth floorplan pdn scan place cts global_route route final gds fill flow check-floorplan \
    check-floorplan-final check-floorplan-fails versions eco-sources FORCE
all: flow

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELL_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
KIT_SRAM_LEF := $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# CONTENT SUMS
# A stage reruns when the sha256 of its inputs and settings changes, never for a date alone.
SUMS := $(BUILD_DIR)/sums
define content_sum
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

.DELETE_ON_ERROR:

# SYNTHESIS
NETLIST := $(BUILD_DIR)/synth/$(DESIGN).v
$(SUMS)/synth: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk FORCE
	$(call content_sum,LANES=$(LANES))
$(NETLIST): $(SUMS)/synth
	$(call synthesize)
synth: $(NETLIST)

# LAYOUT
FLOW := flow/settings.tcl flow/reports.tcl flow/routed_timing.tcl $(SDC_FUNC) tools/tools.mk $(LAYOUT_HOOKS)

$(SUMS)/floorplan: flow/floorplan.tcl $(FLOW) $(NETLIST) FORCE
	$(call content_sum)
$(BUILD_DIR)/floorplan.odb: $(SUMS)/floorplan
	$(call layout_step,floorplan)
floorplan: $(BUILD_DIR)/floorplan.odb

$(SUMS)/scan_swap: flow/scan_swap.tcl $(FLOW) $(BUILD_DIR)/floorplan.odb FORCE
	$(call content_sum)
$(BUILD_DIR)/scan_swap.odb: $(SUMS)/scan_swap
	$(call layout_step,scan_swap)

$(SUMS)/pdn: flow/pdn.tcl $(FLOW) $(BUILD_DIR)/scan_swap.odb FORCE
	$(call content_sum)
$(BUILD_DIR)/pdn.odb: $(SUMS)/pdn
	$(call layout_step,pdn)
pdn: $(BUILD_DIR)/pdn.odb

$(SUMS)/global_place: flow/global_place.tcl $(FLOW) $(BUILD_DIR)/pdn.odb FORCE
	$(call content_sum)
$(BUILD_DIR)/global_place.odb: $(SUMS)/global_place
	$(call layout_step,global_place)

$(SUMS)/scan_stitch: flow/scan_stitch.tcl $(FLOW) $(BUILD_DIR)/global_place.odb FORCE
	$(call content_sum)
$(BUILD_DIR)/scan_stitch.odb: $(SUMS)/scan_stitch
	$(call layout_step,scan_stitch)
scan: $(BUILD_DIR)/scan_stitch.odb

$(SUMS)/place: flow/place.tcl $(FLOW) $(BUILD_DIR)/scan_stitch.odb FORCE
	$(call content_sum)
$(BUILD_DIR)/place.odb: $(SUMS)/place
	$(call layout_step,place)
place: $(BUILD_DIR)/place.odb

$(SUMS)/cts: flow/cts.tcl $(FLOW) $(BUILD_DIR)/place.odb FORCE
	$(call content_sum)
$(BUILD_DIR)/cts.odb: $(SUMS)/cts
	$(call layout_step,cts)
	@cat $(BUILD_DIR)/reports/cts_insertion.rpt
cts: $(BUILD_DIR)/cts.odb

$(SUMS)/global_route: flow/global_route.tcl $(FLOW) $(BUILD_DIR)/cts.odb FORCE
	$(call content_sum)
$(BUILD_DIR)/global_route.odb: $(SUMS)/global_route
	$(call layout_step,global_route)
global_route: $(BUILD_DIR)/global_route.odb

ifneq ($(REVISION),base)
# PATCHED SOURCES
$(ECO_SRC)/applied: $(BASE_RTL_FILES) $(wildcard model/*.sv tb/*.sv tb/*.sh) design.json $(ECO_PATCHES) $(ECO_SIGNATURES)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -s -F0 -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open("design.json")); s = sys.argv[1] + "/"; \
	    d["files"] = [s + f for f in d["files"]]; d["bench"]["files"] = [s + f for f in d["bench"]["files"]]; \
	    d["model"] = s + d["model"]; d["bench"]["data"] = [sys.argv[2]]; d["bench"]["plusargs"] += sys.argv[3:]; \
	    json.dump(d, open(s + "design.json", "w"), indent=2)' $(ECO_SRC) $(ECO_SIGNATURES)
	@touch $@
$(RTL_FILES) $(ECO_SRC)/design.json: $(ECO_SRC)/applied
eco-sources: $(ECO_SRC)/applied
endif

ifeq ($(REVISION),eco)
# ECO
# The patch found by matching nets of the base and the new netlist, and the script on the routed base.
# The layout's patch is found against the routed base's netlist, and the netlist's against the base's
# synthesized one. The new register is named once here.
ECO_NEW_REGISTER := u_reg_core.truncate$$_DFFE_PN0P_
eco_patch = python3 flow/eco_patch.py $(1) $(NETLIST) $(2) --liberty $(CHECK_LIBERTY) \
    --new-register '$(ECO_NEW_REGISTER)' --skip 'port/scan_out\[\d+\]' $(3) > $(2:.tcl=.log) 2>&1
ECO_PATCH := $(BUILD_DIR)/eco/patch.tcl
ECO_PATCH_SYNTH := $(BUILD_DIR)/eco/patch_synth.tcl
$(ECO_PATCH): flow/eco_patch.py $(NETLIST) $(BASE_DIR)/final/$(DESIGN).v
	@mkdir -p $(@D)
	@$(call eco_patch,$(BASE_DIR)/final/$(DESIGN).v,$@) || { tail -n 5 $(@:.tcl=.log); exit 1; }
	@cat $(@:.tcl=.log)
$(ECO_PATCH_SYNTH): flow/eco_patch.py $(NETLIST) $(BASE_DIR)/synth/$(DESIGN).v
	@mkdir -p $(@D)
	@$(call eco_patch,$(BASE_DIR)/synth/$(DESIGN).v,$@) || { tail -n 5 $(@:.tcl=.log); exit 1; }
	@cat $(@:.tcl=.log)

# The first cuts of the drift sum that the matching finds leave carries of the base adder unchanged, which the
# word patterns show; with a single attempt the patch must be refused.
.PHONY: eco-patch-fails
eco-patch-fails: flow/eco_patch.py $(NETLIST) $(BASE_DIR)/synth/$(DESIGN).v
	@mkdir -p $(BUILD_DIR)/eco/bad
	@if $(call eco_patch,$(BASE_DIR)/synth/$(DESIGN).v,$(BUILD_DIR)/eco/bad/patch.tcl,--attempts 1); then \
	    echo "the patch was taken with a single attempt"; exit 1; fi
	@grep -q 'no passing cut in 1 attempts' $(BUILD_DIR)/eco/bad/patch.log && \
	    grep 'endpoint pins wrong' $(BUILD_DIR)/eco/bad/patch.log && echo "the patch check refused the first cuts"

$(BASE_DIR)/route.odb: FORCE
	$(MAKE) REVISION=base route
$(BASE_DIR)/final/$(DESIGN).v: FORCE
	$(MAKE) REVISION=base final

export ECO_BASE := $(BASE_DIR)
$(SUMS)/eco: flow/eco.tcl flow/eco_edit.tcl $(FLOW) $(ECO_PATCH) $(BASE_DIR)/route.odb FORCE
	$(call content_sum)
$(BUILD_DIR)/eco_route.odb: $(SUMS)/eco
	$(call layout_step,eco)

# The same change on the base's synthesized netlist, for the sign-off's equivalence with the layout
ECO_NETLIST := $(BUILD_DIR)/eco/$(DESIGN).v
$(BASE_DIR)/synth/$(DESIGN).v: $(BASE_DIR)/route.odb
$(SUMS)/eco_netlist: flow/eco_netlist.tcl flow/eco_edit.tcl flow/settings.tcl $(ECO_PATCH_SYNTH) $(BASE_DIR)/synth/$(DESIGN).v FORCE
	$(call content_sum)
$(ECO_NETLIST): $(SUMS)/eco_netlist
	$(call layout_step,eco_netlist)
flow: $(ECO_NETLIST)
endif

# FILL OF THE ROUTED LAYOUT
# The repair on the routes times the metal fill that the layout will get: the GDS and fill stages below, run on
# the routed layout ahead of that repair, give the rectangles that it extracts as a grounded net.
ifeq ($(REVISION),base)
ROUTED_DB := $(BUILD_DIR)/detailed_route.odb
else
ROUTED_DB := $(BUILD_DIR)/eco_route.odb
endif
ROUTED_DEF := $(ROUTED_DB:.odb=.def)
REPAIR_FILL := $(BUILD_DIR)/repair_fill
$(ROUTED_DEF): $(ROUTED_DB)
$(SUMS)/repair_fill: flow/gds.py flow/fill.py $(ROUTED_DEF) FORCE
	$(call content_sum)
$(REPAIR_FILL)/boxes.txt: $(SUMS)/repair_fill
	@mkdir -p $(@D) $(BUILD_DIR)/logs
	$(PYTHON_EXE) flow/gds.py $(ROUTED_DEF) $(@D)/unfilled.gds $(KIT_MAP) --lef $(KIT_LEF) --cells $(KIT_GDS) \
	    > $(BUILD_DIR)/logs/repair_gds.log 2>&1 || { tail -n 20 $(BUILD_DIR)/logs/repair_gds.log; exit 1; }
	$(PYTHON_EXE) flow/fill.py $(@D)/unfilled.gds $(@D)/filled.gds --kit-drc $(KIT_DRC) --boxes $@.new --processes $(FILL_PROCESSES) \
	    --report $(@D)/fill.rpt > $(BUILD_DIR)/logs/repair_fill.log 2>&1 || { tail -n 20 $(BUILD_DIR)/logs/repair_fill.log; exit 1; }
	@rm -f $(@D)/unfilled.gds $(@D)/filled.gds
	@mv $@.new $@

ifneq ($(REVISION),base)
# The misses that the extracted wires with fill show, repaired on the new cells and on base cells of failing paths
$(SUMS)/route: flow/eco_fix.tcl flow/spef_scale.py $(FLOW) $(BUILD_DIR)/eco_route.odb $(REPAIR_FILL)/boxes.txt FORCE
	$(call content_sum)
$(BUILD_DIR)/route.odb: $(SUMS)/route
	$(call layout_step,eco_fix)
else
$(SUMS)/detailed_route: flow/route.tcl $(FLOW) $(BUILD_DIR)/global_route.odb FORCE
	$(call content_sum)
$(BUILD_DIR)/detailed_route.odb: $(SUMS)/detailed_route
	$(call layout_step,route)

# The misses that the extracted wires with fill show, repaired on the routed layout, which is routed again
$(SUMS)/route: flow/route_repair.tcl flow/spef_scale.py $(FLOW) $(BUILD_DIR)/detailed_route.odb $(REPAIR_FILL)/boxes.txt FORCE
	$(call content_sum)
$(BUILD_DIR)/route.odb: $(SUMS)/route
	$(call layout_step,route_repair)
endif
route: $(BUILD_DIR)/route.odb

FINAL_DEF := $(BUILD_DIR)/final/$(DESIGN).def
$(SUMS)/final: flow/final.tcl $(FLOW) $(BUILD_DIR)/route.odb FORCE
	$(call content_sum)
$(FINAL_DEF): $(SUMS)/final
	$(call layout_step,final)
	@cat $(BUILD_DIR)/reports/final_insertion.rpt
final: $(FINAL_DEF)

# GDS
# KLayout merges the routed DEF with the kit's cell layouts.
PYTHON_EXE ?= python3
KIT_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_CELL_LEF) $(KIT_SRAM_LEF)
KIT_GDS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
KIT_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
UNFILLED_GDS := $(BUILD_DIR)/gds/$(DESIGN).gds
$(SUMS)/gds: flow/gds.py $(FINAL_DEF) FORCE
	$(call content_sum)
$(UNFILLED_GDS): $(SUMS)/gds
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/gds.py $(FINAL_DEF) $@ $(KIT_MAP) --lef $(KIT_LEF) --cells $(KIT_GDS) \
	    > $(BUILD_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(BUILD_DIR)/logs/gds.log; exit 1; }
	@grep '^gds:' $(BUILD_DIR)/logs/gds.log

# METAL FILL
# Rectangles on Metal1 to TopMetal1 in the top cell, after routing and after any ECO; the extraction with
# fill reads the same rectangles from FILL_BOXES.
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
GDS := $(BUILD_DIR)/final/$(DESIGN).gds
FILL_BOXES := $(BUILD_DIR)/fill/$(DESIGN)_fill.txt
# One process a layer, each up to 4 GB
FILL_PROCESSES ?= 6
$(SUMS)/fill: flow/fill.py $(UNFILLED_GDS) FORCE
	$(call content_sum)
$(GDS): $(SUMS)/fill
	@mkdir -p $(BUILD_DIR)/fill $(BUILD_DIR)/reports
	$(PYTHON_EXE) flow/fill.py $(UNFILLED_GDS) $@ --kit-drc $(KIT_DRC) --boxes $(FILL_BOXES) --processes $(FILL_PROCESSES) \
	    --report $(BUILD_DIR)/reports/fill.rpt > $(BUILD_DIR)/logs/fill.log 2>&1 || { tail -n 20 $(BUILD_DIR)/logs/fill.log; exit 1; }
	@cat $(BUILD_DIR)/reports/fill.rpt
$(FILL_BOXES): $(GDS)
gds: $(UNFILLED_GDS)
fill: $(GDS)

# GDS REBUILD
# Both GDS stages again from the same DEF in a folder of their own: every byte must be the same. The failing
# case writes the unfilled GDS with the library header's times.
.PHONY: gds-repeat gds-repeat-fails
GDS_REPEAT := $(BUILD_DIR)/repeat
write_gds = $(PYTHON_EXE) flow/gds.py $(FINAL_DEF) $(1) $(KIT_MAP) --lef $(KIT_LEF) --cells $(KIT_GDS) $(2) > $(1:.gds=.log) 2>&1 || \
    { tail -n 20 $(1:.gds=.log); exit 1; }
same_bytes = if cmp -s $(1) $(2); then sha256sum $(1) $(2); echo "gds repeat PASS: $(notdir $(1)) rebuilt to the same bytes"; \
    else sha256sum $(1) $(2); echo "gds repeat FAIL: $(2) differs from $(1)"; exit 1; fi

gds-repeat: $(GDS)
	@rm -rf $(GDS_REPEAT) && mkdir -p $(GDS_REPEAT)
	@$(call write_gds,$(GDS_REPEAT)/unfilled.gds)
	@$(PYTHON_EXE) flow/fill.py $(GDS_REPEAT)/unfilled.gds $(GDS_REPEAT)/final.gds --kit-drc $(KIT_DRC) \
	    --boxes $(GDS_REPEAT)/fill.txt --processes $(FILL_PROCESSES) --report $(GDS_REPEAT)/fill.rpt > $(GDS_REPEAT)/fill.log 2>&1 || \
	    { tail -n 20 $(GDS_REPEAT)/fill.log; exit 1; }
	@$(call same_bytes,$(UNFILLED_GDS),$(GDS_REPEAT)/unfilled.gds)
	@$(call same_bytes,$(GDS),$(GDS_REPEAT)/final.gds)

gds-repeat-fails: $(UNFILLED_GDS)
	@rm -rf $(GDS_REPEAT)_bad && mkdir -p $(GDS_REPEAT)_bad
	@$(call write_gds,$(GDS_REPEAT)_bad/unfilled.gds,--time-stamps)
	@if ( $(call same_bytes,$(UNFILLED_GDS),$(GDS_REPEAT)_bad/unfilled.gds) ) > $(GDS_REPEAT)_bad/check.log; then \
	    cat $(GDS_REPEAT)_bad/check.log; echo "the rebuild check passed a GDS with its times"; exit 1; fi
	@grep '^gds repeat FAIL' $(GDS_REPEAT)_bad/check.log && echo "the rebuild check rejected a GDS with its times"

flow: $(GDS)

# CHECKS
check-floorplan: $(BUILD_DIR)/place.odb
	$(call layout_check,$<,,placed)

check-floorplan-final: $(FINAL_DEF)
	$(call layout_check,$(BUILD_DIR)/final.odb,,final)

# The check must reject a placed design with an SRAM turned away from its lane and a pin on the wrong edge.
check-floorplan-fails: $(BUILD_DIR)/place.odb
	@if $(call layout_check,$<,tests/cases/floorplan_bad.tcl,placed) > $(BUILD_DIR)/logs/check_floorplan_bad.log 2>&1; then \
	    echo "floorplan check passed a bad floorplan"; exit 1; \
	else \
	    grep FAIL $(BUILD_DIR)/logs/check_floorplan_bad.log; echo "floorplan check rejected the bad case"; \
	fi

versions:
	@$(tool_versions)

# PROJECT CHECKS
# Short checks of our own beside the sign-off command. Each has a twin target that runs it on a case from
# tests/cases and passes only when the check rejects that case.
CHECKS := $(BUILD_DIR)/checks
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
CHECK_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
SCAN_DB ?= $(BUILD_DIR)/final.odb
CLOCK_DB ?= $(BUILD_DIR)/final.odb
CHECK_SPEF ?= $(BUILD_DIR)/final/$(DESIGN).spef
CLOCK_CORNERS := slow typical fast

include tools/checks.mk

.PHONY: checks check-reset-x check-reset-x-fails check-scan check-scan-fails check-clocks check-clocks-fails \
    equiv equiv-layout equiv-fails
checks: check-reset-x check-scan check-clocks equiv
ifeq ($(REVISION),eco)
checks: check-eco-frozen equiv-layout equiv-patched
endif

# SIMULATION MODELS
# The kit's flop models change Q in the same time step as their clock pin, which loses bits behind a clock
# tree in some event-driven simulators. The run-time copy gives Q a delay of 0.1 ns, so that no result
# rests on the simulator's order of events.
SIM_CELLS := $(CHECKS)/models/cells.v
SIM_MODELS := $(SIM_CELLS) $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_sram/verilog/$(SRAM).v \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$(SIM_CELLS): $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	@mkdir -p $(@D)
	sed -e 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' \
	    -e 's/buf (Q_N, int_fwire_IQN);/buf #0.1 (Q_N, int_fwire_IQN);/' $< > $@.new
	@grep -q 'buf #0.1 (Q, int_fwire_IQ);' $@.new || { echo "no flop output found in the cell models"; exit 1; }
	@mv $@.new $@

# $(call expect,LOG,MARK,STATUS): show the check's lines, and fail unless it exited 0 and printed MARK PASS
expect = grep -h -i '^$(2)' $(1); test $(3) = 0 && grep -q -i '^$(2) PASS' $(1) || \
    { grep -q -i '^$(2) FAIL' $(1) || { tail -n 5 $(1); echo "the check did not run to its end"; }; exit 1; }
# $(call expect_fail,LOG,MARK,WHAT): pass only when the check printed MARK FAIL and WHAT
expect_fail = grep -h -i '^$(2)' $(1); grep -q -i '^$(2) FAIL' $(1) && grep -q "$(3)" $(1) || \
    { tail -n 5 $(1); echo "the check did not reject the case"; exit 1; }

# UNKNOWN CONTROL OUTPUTS AFTER RESET
# Four-state runs from an unknown start on the RTL and the synthesized netlist; RESET_X_NETLISTS may add
# a layout's netlist.
RESET_X_NETLISTS ?= $(NETLIST) $(BUILD_DIR)/final/$(DESIGN).v
check-reset-x: $(SIM_CELLS) $(RESET_X_NETLISTS)
	@mkdir -p $(CHECKS)/reset_x
	@echo "rtl:"; $(call check_simulate,check_reset_x_tb,$(RTL_FILES) tb/check_reset_x_tb.sv,$(CHECKS)/reset_x/rtl.log); \
	    status=$$?; $(call expect,$(CHECKS)/reset_x/rtl.log,x check,$$status)
	@for netlist in $(RESET_X_NETLISTS); do \
	    echo "$$netlist:"; log=$(CHECKS)/reset_x/$$(echo $$netlist | tr / _).log; \
	    $(call check_simulate,check_reset_x_tb,$$netlist tb/check_reset_x_tb.sv,$$log); \
	    status=$$?; $(call expect,$$log,x check,$$status); \
	done

# The event output's flop without its reset, in a patched copy of the RTL and in a copy of the netlist.
check-reset-x-fails: $(SIM_CELLS) $(NETLIST)
	@rm -rf $(CHECKS)/reset_x_bad && mkdir -p $(CHECKS)/reset_x_bad/source
	@cp --parents $(RTL_FILES) $(CHECKS)/reset_x_bad/source
	@patch -s -p1 -d $(CHECKS)/reset_x_bad/source < tests/cases/x_check_unreset.patch
	@sed -f tests/cases/x_check_unreset.sed $(NETLIST) > $(CHECKS)/reset_x_bad/netlist.v
	@! cmp -s $(NETLIST) $(CHECKS)/reset_x_bad/netlist.v || { echo "the case changed nothing in the netlist"; exit 1; }
	@echo "rtl without the reset:"; \
	    $(call check_simulate,check_reset_x_tb,$(addprefix $(CHECKS)/reset_x_bad/source/,$(RTL_FILES)) tb/check_reset_x_tb.sv,$(CHECKS)/reset_x_bad/rtl.log); \
	    $(call expect_fail,$(CHECKS)/reset_x_bad/rtl.log,x check,evt_valid unknown)
	@echo "netlist without the reset:"; \
	    $(call check_simulate,check_reset_x_tb,$(CHECKS)/reset_x_bad/netlist.v tb/check_reset_x_tb.sv,$(CHECKS)/reset_x_bad/netlist.log); \
	    $(call expect_fail,$(CHECKS)/reset_x_bad/netlist.log,x check,evt_valid unknown)

# SCAN SHIFT
# The chains are traced in the database, and its netlist shifts a pattern through all 16 in shift mode.
$(CHECKS)/scan/scan_netlist.v: $(SCAN_DB) flow/check_scan_chains.tcl flow/settings.tcl
	@mkdir -p $(@D)
	@$(call check_layout,flow/check_scan_chains.tcl,CHECK_DB=$< CHECK_DIR=$(@D) CHECK_DAMAGE=,$(@D)/chains.log) || \
	    { grep FAIL $(@D)/chains.log; tail -n 5 $(@D)/chains.log; rm -f $@; exit 1; }

check-scan: $(CHECKS)/scan/scan_netlist.v $(SIM_CELLS)
	@$(call check_simulate,check_scan_tb,$(<D)/check_scan_chains_pkg.sv $< tb/check_scan_tb.sv,$(<D)/shift.log); \
	    status=$$?; $(call expect,$(<D)/shift.log,scan check,$$status)

# One chain cut open, and two flops of another chain trading scan inputs. The case names its chain, which
# must pass undamaged and fail here.
check-scan-fails: check-scan
	@for case in scan_chain_cut scan_chain_swapped; do \
	    folder=$(CHECKS)/$$case; mkdir -p $$folder; echo "$$case:"; \
	    $(call check_layout,flow/check_scan_chains.tcl,CHECK_DB=$(SCAN_DB) CHECK_DIR=$$folder CHECK_DAMAGE=tests/cases/$$case.tcl,$$folder/chains.log) || \
	        { tail -n 5 $$folder/chains.log; exit 1; }; \
	    grep '^damage' $$folder/chains.log; \
	    chain=$$(sed -n 's/^damage: chain \([0-9]*\),.*/\1/p' $$folder/chains.log); \
	    $(call check_simulate,check_scan_tb,$$folder/check_scan_chains_pkg.sv $$folder/scan_netlist.v tb/check_scan_tb.sv,$$folder/shift.log); \
	    $(call expect_fail,$$folder/shift.log,scan check,^scan check: chain $$chain of .* bits wrong); \
	done

# CLOCK INSERTION, SKEW AND SLEW
# One session a corner and mode on the database after the clock tree; CHECK_SPEF=FILE reads extracted
# parasitics in place of the placement estimate.
CLOCK_MODES := func:$(SDC_FUNC) shift:$(SDC_SHIFT)
measure_clocks = for corner in $(CLOCK_CORNERS); do for pair in $(CLOCK_MODES); do \
    mode=$${pair%%:*}; sdc=$$(echo $$pair | cut -d : -f 2); log=$(1)/$$mode.$$corner.log; \
    $(call check_layout,flow/measure_clocks.tcl,CHECK_DB=$(CLOCK_DB) SDC_FILE=$$sdc MEASURE_MODE=$$mode \
        MEASURE_CORNER=$$corner CHECK_SPEF=$(CHECK_SPEF) CHECK_DAMAGE=$(2),$$log); status=$$?; \
    sed -n '/^clocks in/,/^CLOCK CHECK/p' $$log; $(3); done; done

check-clocks: $(CLOCK_DB)
	@mkdir -p $(CHECKS)/clocks; failed=0; \
	$(call measure_clocks,$(CHECKS)/clocks,,test $$status = 0 && grep -q '^CLOCK CHECK PASS' $$log || \
	    { grep -q '^CLOCK CHECK FAIL' $$log || tail -n 3 $$log; failed=1; }); exit $$failed

# An SRAM clocked behind six delay cells, and a clock slew limit that the tree does not meet.
check-clocks-fails: $(CLOCK_DB)
	@mkdir -p $(CHECKS)/clocks_bad; \
	$(call measure_clocks,$(CHECKS)/clocks_bad,tests/cases/clocks_bad.tcl,grep -q '^CLOCK CHECK FAIL' $$log && \
	    grep -q 'pins over' $$log || { tail -n 3 $$log; echo "the check did not reject the case"; exit 1; })

# EQUIVALENCE
# The synthesized netlist, and a layout's netlist with its chains, against the RTL.
equiv: $(NETLIST)
	$(call equivalence_setup,$<,$(CHECKS)/equiv_synth,)
	@$(call equivalence_run,$(CHECKS)/equiv_synth)

equiv-layout: $(CHECKS)/scan/scan_netlist.v $(NETLIST)
	$(call equivalence_setup,$<,$(CHECKS)/equiv_layout,scan)
	@$(call equivalence_run,$(CHECKS)/equiv_layout)

ifneq ($(REVISION),base)
# The start's synthesized netlist with the patch, which sign-off compares with the layout
.PHONY: equiv-patched
equiv-patched: $(ECO_NETLIST) $(NETLIST)
	$(call equivalence_setup,$<,$(CHECKS)/equiv_patched,)
	@$(call equivalence_run,$(CHECKS)/equiv_patched)
endif

# The acknowledge flop of the synthesized netlist stuck; the proof must end in a difference, not in no answer.
equiv-fails: $(NETLIST)
	@mkdir -p $(CHECKS)/equiv_bad
	@sed -f tests/cases/equiv_ack_stuck.sed $< > $(CHECKS)/equiv_bad/changed.v
	@! cmp -s $< $(CHECKS)/equiv_bad/changed.v || { echo "the case changed nothing in the netlist"; exit 1; }
	$(call equivalence_setup,$(CHECKS)/equiv_bad/changed.v,$(CHECKS)/equiv_bad/job,)
	@$(call equivalence_run,$(CHECKS)/equiv_bad/job); status=$$?; \
	    test $$status = 1 && echo "equivalence rejected the changed netlist" || \
	    { echo "exit $$status, where a difference gives 1"; exit 1; }

ifneq ($(REVISION),base)
# FROZEN BASE
# The ECO revision keeps the base's macro placements and scan order. Its new register is the one flop added to
# a chain.
.PHONY: check-eco-frozen check-eco-frozen-fails
FROZEN_START := $(BASE_DIR)
FROZEN_START_REVISION := base
ECO_ADDED := $(ECO_NEW_REGISTER)
BASE_CHAINS := $(FROZEN_START)/checks/scan/scan_chains.txt
$(FROZEN_START)/checks/scan/scan_netlist.v: FORCE
	$(MAKE) REVISION=$(FROZEN_START_REVISION) $@
$(BASE_CHAINS): $(FROZEN_START)/checks/scan/scan_netlist.v
check_eco_frozen = python3 flow/check_eco_frozen.py $(FROZEN_START)/final/$(DESIGN).def $(FINAL_DEF) $(BASE_CHAINS) $(1) \
    --added $(if $(ECO_ADDED),'$(ECO_ADDED)') > $(2) 2>&1

check-eco-frozen: $(CHECKS)/scan/scan_netlist.v $(BASE_CHAINS) $(FINAL_DEF)
	@$(call check_eco_frozen,$(CHECKS)/scan/scan_chains.txt,$(CHECKS)/eco_frozen.log); \
	    status=$$?; $(call expect,$(CHECKS)/eco_frozen.log,eco frozen check,$$status)

# Two flops of chain 0 trading places.
check-eco-frozen-fails: $(CHECKS)/scan/scan_netlist.v $(BASE_CHAINS) $(FINAL_DEF)
	@awk '$$1 == 0 && $$2 == 0 { $$2 = 1; print; next } $$1 == 0 && $$2 == 1 { $$2 = 0 } { print }' \
	    $(CHECKS)/scan/scan_chains.txt > $(CHECKS)/eco_chains_bad.txt
	@$(call check_eco_frozen,$(CHECKS)/eco_chains_bad.txt,$(CHECKS)/eco_frozen_bad.log); \
	    $(call expect_fail,$(CHECKS)/eco_frozen_bad.log,eco frozen check,chain 0: order differs from position 0)
endif

# FLOW GATE
# The final layout holds legal macros, connected supplies, routed nets, no router violation and no negative
# slack, except where signoff/pending lists the item.
.PHONY: check-flow check-flow-fails early ci ci-function
check-flow: $(FINAL_DEF)
	@$(call check_layout,flow/check_flow.tcl,FLOW_CHECK_CASE=,$(BUILD_DIR)/logs/check_flow.log); status=$$?; \
	    grep -v -e '^\[' -e '^read' -e '^wrote' -e '^Warning' -e 'generated-by' $(BUILD_DIR)/logs/check_flow.log; \
	    test $$status = 0 && grep -q '^FLOW CHECK PASS' $(BUILD_DIR)/logs/check_flow.log

# A turned macro, a cut supply pin and a net without wires, in the session's copy of the final database.
check-flow-fails: $(FINAL_DEF)
	@$(call check_layout,flow/check_flow.tcl,FLOW_CHECK_CASE=tests/cases/flow_bad.tcl,$(BUILD_DIR)/logs/check_flow_bad.log); \
	    grep -e '^FAIL' -e '^FLOW CHECK' $(BUILD_DIR)/logs/check_flow_bad.log; \
	    grep -q '^FLOW CHECK FAIL' $(BUILD_DIR)/logs/check_flow_bad.log && grep -q 'orientation R90' $(BUILD_DIR)/logs/check_flow_bad.log && \
	    grep -q 'supply pins unconnected' $(BUILD_DIR)/logs/check_flow_bad.log && grep -q 'nets without wires' $(BUILD_DIR)/logs/check_flow_bad.log || \
	    { echo "the flow check did not reject the case"; exit 1; }

# CONTINUOUS INTEGRATION
# The sign-off command on the sources, the flow at full size through routing, the early sign-off run on
# the placed layout, and the project's own checks on the final layout.
SIGNOFF := signoff
SIGNOFF_CORES ?= 8
# SIGNOFF_ARGS=--record renews runs/signoff.csv from a whole run (commit it afterwards).
SIGNOFF_ARGS ?=
ci-function:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_function

early: $(BUILD_DIR)/place.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD_DIR)/place.def -j $(SIGNOFF_CORES) --out build/signoff/ci_early

ci: ci-function flow check-flow check-flow-fails early check-floorplan check-floorplan-final check-floorplan-fails \
    check-reset-x check-scan check-clocks equiv-layout views check-views check-views-fails ci-eco

# The ECO revision's bench, its layout on the routed base, the flow gate, the frozen base, scan shift and its views.
.PHONY: ci-eco ci-revision eco-bench
ci-eco:
	$(MAKE) REVISION=eco ci-revision
ci-revision: eco-bench flow eco-patch-fails check-flow check-eco-frozen check-eco-frozen-fails check-scan check-views
eco-bench: $(ECO_SRC)/design.json
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci_$(REVISION)_bench

# MUTANT PROOFS
# The surviving control mutants side by side with the unmutated units in formal checks, each with a caught
# mutant that must fail (doc/verification.rst, Mutants). It fails while any check is undecided.
.PHONY: mutant-proofs
mutant-proofs:
	sh tb/mutants/prove.sh build/mutant_proofs

# SIGN-OFF
# The whole sign-off run on the final layout, then the project's own checks.
.PHONY: signoff picture
# The base goes on to the ECO revision.
NEXT_REVISION_base := eco
signoff: flow
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
	$(MAKE) REVISION=$(REVISION) check-flow checks
ifneq ($(NEXT_REVISION_$(REVISION)),)
	$(MAKE) REVISION=$(NEXT_REVISION_$(REVISION)) signoff
endif

# The ECO revision's sign-off reads its patched sources, which its layout alone does not build.
ifneq ($(REVISION),base)
signoff: $(ECO_SRC)/design.json
endif

# LAYOUT PICTURE
# The picture of the final layout is generated here from the DEF and committed for the README.
.PHONY: picture-fails
PICTURE := doc/layout$(if $(filter-out base,$(REVISION)),_$(REVISION)).png
draw_picture = $(PYTHON_EXE) flow/picture.py $(1) $(2) --lef $(KIT_CELL_LEF) $(KIT_SRAM_LEF) \
    --title "$(DESIGN) $(REVISION) revision, final layout" $(3)
picture: $(FINAL_DEF)
	$(call draw_picture,$<,$(PICTURE),--lanes $(LANES))

# The picture must refuse a layout with a lane missing, an instance of no known unit or no NETS section.
refuse_picture = if $(1) | $(call draw_picture,/dev/stdin,build/picture/refused.png,$(2)) \
    > build/picture/refused.log 2>&1; then echo "picture drew $(3)"; exit 1; fi; \
    grep -q '$(4)' build/picture/refused.log || { echo "picture failed on $(3) for another reason"; \
    cat build/picture/refused.log; exit 1; }; echo "picture refused $(3)"
picture-fails: $(FINAL_DEF)
	@mkdir -p build/picture
	@$(call refuse_picture,cat $<,--lanes $$(($(LANES) + 1)),a lane without cells,units without cells)
	@$(call refuse_picture,sed 's/u_event_gen\./u_event_gun./' $<,--lanes $(LANES),an unknown name,belongs to no unit)
	@$(call refuse_picture,sed '/^NETS /d' $<,--lanes $(LANES),a DEF without NETS,lacks nets)

# HAND-OFF, RECORDS AND HISTORY
include flow/handoff.mk
include flow/closure.mk
include flow/correlation.mk
include flow/fill.mk
include tests/history.mk
