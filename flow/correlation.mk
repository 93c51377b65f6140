# FLOW AGAINST SIGN-OFF
# The flow's own figures on the final layout, one session a corner and mode, beside those of the last
# whole sign-off run of the same revision. Neither the layout nor the sign-off run is rebuilt here: the
# table refuses a sign-off run made on another layout than the one read.
.PHONY: correlation correlation-fails
CORRELATION := build/correlation/$(REVISION)
# CORRELATION_SCALED=1 gives each corner the extraction scaled as sign-off scales it, as the ECO repair
# reads it, and CORRELATION_CELLS=FOLDER another copy of the cell Liberty files. Each such run has a
# folder of its own.
CORRELATION_SCALED ?=
CORRELATION_CELLS ?=
CORRELATION_RUN := $(CORRELATION)/$(if $(CORRELATION_SCALED),scaled,nominal)$(if $(CORRELATION_CELLS),_cells)
CORRELATION_FACTORS := slow:1.12 typical:1.0 fast:0.88
CORRELATION_DB ?= $(BUILD_DIR)/final.odb
CORRELATION_SPEF ?= $(BUILD_DIR)/final/$(DESIGN).spef
CORRELATION_DEF ?= $(FINAL_DEF)
CORRELATION_SIGNOFF ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
CORRELATION_CORNERS := $(foreach pair,$(CORRELATION_FACTORS),$(firstword $(subst :, ,$(pair))))
CORRELATION_THREADS ?= 2
CORRELATION_INPUTS := flow/correlate.tcl flow/settings.tcl flow/reports.tcl $(SDC_FUNC) $(SDC_SHIFT) \
    $(CORRELATION_DB) $(CORRELATION_SPEF)

$(CORRELATION_RUN)/sums/flow: $(CORRELATION_INPUTS) $(if $(CORRELATION_SCALED),flow/spef_scale.py) \
    $(wildcard $(CORRELATION_CELLS)/*.lib) FORCE
	$(call content_sum,$(CORRELATION_CORNERS) $(if $(CORRELATION_SCALED),$(CORRELATION_FACTORS)) $(CORRELATION_CELLS))

$(CORRELATION_RUN)/flow/done: private THREADS = $(CORRELATION_THREADS)
$(CORRELATION_RUN)/flow/done: $(CORRELATION_RUN)/sums/flow
	@rm -rf $(@D) $(CORRELATION_RUN)/spef && mkdir -p $(@D) $(CORRELATION_RUN)/spef
	@for pair in $(CORRELATION_FACTORS); do corner=$${pair%%:*}; spef=$(CORRELATION_SPEF); \
	    if [ -n "$(CORRELATION_SCALED)" ] && [ $${pair#*:} != 1.0 ]; then spef=$(CORRELATION_RUN)/spef/$$corner.spef; \
	        python3 flow/spef_scale.py $(CORRELATION_SPEF) $$spef $${pair#*:} || exit 1; fi; \
	    for mode in func:$(SDC_FUNC) shift:$(SDC_SHIFT); do sdc=$${mode#*:}; mode=$${mode%%:*}; log=$(@D)/$$mode.$$corner.log; \
	        $(call check_layout,flow/correlate.tcl,SDC_FILE=$$sdc CORRELATION_MODE=$$mode CORRELATION_CORNER=$$corner \
	            CORRELATION_DB=$(CORRELATION_DB) CORRELATION_SPEF=$$spef CORRELATION_CELLS=$(CORRELATION_CELLS) \
	            CORRELATION_DIR=$(@D),$$log) || \
	            { tail -n 5 $$log; echo "correlation: the $$corner session in $$mode mode failed"; exit 1; }; \
	        grep -h '^correlation:' $$log; \
	    done; \
	done
	@rm -rf $(CORRELATION_RUN)/spef
	@touch $@

CORRELATION_TABLE := $(CORRELATION_RUN)/table.rst
$(CORRELATION_TABLE): flow/correlation.py $(CORRELATION_RUN)/flow/done $(CORRELATION_SIGNOFF)/report.json
	python3 flow/correlation.py $(CORRELATION_RUN)/flow $(CORRELATION_SIGNOFF) --def $(CORRELATION_DEF) \
	    --def-key $(FINAL_DEF) --revision $(REVISION) > $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

correlation: $(CORRELATION_TABLE)

# A copy of the sign-off run without the fast corner of shift mode, in its figures, its items and its timing
# folders: the table must refuse it.
CORRELATION_BAD := $(CORRELATION_RUN)/signoff_bad
CORRELATION_KEPT := $(abspath $(filter-out %/shift/fast_1p32V_m40C,$(wildcard $(CORRELATION_SIGNOFF)/timing/*/*)))
correlation-fails: $(CORRELATION_RUN)/flow/done $(CORRELATION_SIGNOFF)/report.json
	@rm -rf $(CORRELATION_BAD) && mkdir -p $(CORRELATION_BAD)/timing/func $(CORRELATION_BAD)/timing/shift
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); kept = lambda name: "shift_fast_" not in name and "shift/fast_" not in name; \
	    report["figures"] = {name: figure for name, figure in report["figures"].items() if kept(name)}; \
	    [check.update(items=[item for item in check["items"] if kept(item["name"])]) for check in report["checks"].values()]; \
	    json.dump(report, open(sys.argv[2], "w"))' $(CORRELATION_SIGNOFF)/report.json $(CORRELATION_BAD)/report.json
	@for folder in $(CORRELATION_KEPT); do ln -s $$folder $(CORRELATION_BAD)/timing/$$(basename $$(dirname $$folder))/; done
	@if python3 flow/correlation.py $(CORRELATION_RUN)/flow $(CORRELATION_BAD) --def $(CORRELATION_DEF) --def-key $(FINAL_DEF) \
	    --revision $(REVISION) > $(CORRELATION_RUN)/table_bad.rst 2> $(CORRELATION_RUN)/table_bad.log; then \
	    echo "correlation: the table passed a sign-off run without a corner"; exit 1; \
	fi
	@cat $(CORRELATION_RUN)/table_bad.log
	@grep -q 'shift mode at fast_1p32V_m40C' $(CORRELATION_RUN)/table_bad.log || \
	    { echo "correlation: the table failed for another reason"; exit 1; }
	@echo "correlation: the table refused the sign-off run without a corner"
