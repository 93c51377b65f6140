DESIGN := mfta
LANES ?= 3
THREADS ?= 8
BUILD_DIR ?= build/$(DESIGN)
SDC_FUNC := constraints/mfta_func.sdc
SDC_SHIFT := constraints/mfta_shift.sdc

ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
endif

include tools/tools.mk

.PHONY: all synth floorplan pdn scan place cts check-floorplan check-floorplan-fails versions FORCE
all: cts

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
FLOW := flow/settings.tcl $(SDC_FUNC) tools/tools.mk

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

$(SUMS)/cts: flow/cts_trial.tcl $(FLOW) $(BUILD_DIR)/place.odb FORCE
	$(call content_sum)
$(BUILD_DIR)/cts.odb: $(SUMS)/cts
	$(call layout_step,cts_trial)
	@cat $(BUILD_DIR)/reports/cts_latency.rpt
cts: $(BUILD_DIR)/cts.odb

# CHECKS
check-floorplan: $(BUILD_DIR)/place.odb
	$(call layout_check,$<,)

# The check must reject a placed design with an SRAM turned away from its lane and a pin on the wrong edge.
check-floorplan-fails: $(BUILD_DIR)/place.odb
	@if $(call layout_check,$<,tests/cases/floorplan_bad.tcl) > $(BUILD_DIR)/logs/check_floorplan_bad.log 2>&1; then \
	    echo "floorplan check passed a bad floorplan"; exit 1; \
	else \
	    grep FAIL $(BUILD_DIR)/logs/check_floorplan_bad.log; echo "floorplan check rejected the bad case"; \
	fi

versions:
	@$(tool_versions)
