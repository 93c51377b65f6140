# TIMING WITH FILL
# The final database extracted again with the fill rectangles as a grounded net, beside the flow's own final
# extraction without them. Both are scaled as sign-off scales them (1.12 at slow, 0.88 at fast) and timed
# one session a corner and mode; the loop report reads the slow ones. The table fails on any negative slack
# with fill. The targets read the layout that is there and build none of it.
.PHONY: fill-timing fill-timing-fails
FILL_TIMING := build/fill_timing/$(REVISION)
FILL_TIMING_THREADS ?= 4
FILL_FACTORS := slow:1.12 fast:0.88
FILL_UNFILLED_SPEF := $(BUILD_DIR)/final/$(DESIGN).spef

# $(call fill_extract,SPEF): the extraction with fill
fill_extract = $(call check_layout,flow/fill_extract.tcl,FILL_DB=$(BUILD_DIR)/final.odb FILL_BOXES=$(FILL_BOXES) \
    FILL_SPEF=$(1),$(1:.spef=.log))

# $(call fill_sessions,FOLDER,NOMINAL_SPEF): the scaled copies, the timing sessions and the loop report
fill_sessions = for pair in $(FILL_FACTORS); do corner=$${pair%%:*}; spef=$(1)/$$corner.spef; \
	python3 flow/spef_scale.py $(2) $$spef $${pair\#*:} || exit 1; \
	for mode in func:$(SDC_FUNC) shift:$(SDC_SHIFT); do sdc=$${mode\#*:}; mode=$${mode%%:*}; log=$(1)/$$mode.$$corner.log; \
	    $(call check_layout,flow/correlate.tcl,SDC_FILE=$$sdc CORRELATION_MODE=$$mode CORRELATION_CORNER=$$corner \
	        CORRELATION_DB=$(BUILD_DIR)/final.odb CORRELATION_SPEF=$$spef CORRELATION_CELLS= CORRELATION_DIR=$(1),$$log) || \
	        { tail -n 5 $$log; echo "fill timing: the $$corner session in $$mode mode failed"; exit 1; }; \
	done; \
    done; \
    $(call check_layout,flow/loop_slack.tcl,LANES=$(LANES) LOOP_STAGE=final LOOP_INPUT=$(BUILD_DIR)/final.odb \
	LOOP_SPEF=$(1)/slow.spef LOOP_OUTPUT=$(1)/loop.txt,$(1)/loop.log) || { tail -n 5 $(1)/loop.log; exit 1; }

fill-timing fill-timing-fails: THREADS := $(FILL_TIMING_THREADS)

fill-timing:
	@for file in $(BUILD_DIR)/final.odb $(FILL_UNFILLED_SPEF) $(FILL_BOXES); do \
	    test -f $$file || { echo "fill timing: $$file is missing"; exit 1; }; done
	@rm -rf $(FILL_TIMING) && mkdir -p $(FILL_TIMING)/unfilled $(FILL_TIMING)/filled
	@$(call fill_extract,$(FILL_TIMING)/filled/nominal.spef) || { tail -n 5 $(FILL_TIMING)/filled/nominal.log; exit 1; }
	@grep '^fill extraction:' $(FILL_TIMING)/filled/nominal.log
	@$(call fill_sessions,$(FILL_TIMING)/unfilled,$(FILL_UNFILLED_SPEF))
	@$(call fill_sessions,$(FILL_TIMING)/filled,$(FILL_TIMING)/filled/nominal.spef)
	@python3 flow/fill_timing.py $(FILL_TIMING) --lanes $(LANES) --unfilled-spef $(FILL_UNFILLED_SPEF) \
	    --filled-spef $(FILL_TIMING)/filled/nominal.spef

# The same table on a copy of the fill run whose filled extraction has three times the capacitance must fail.
fill-timing-fails:
	@test -f $(FILL_TIMING)/table.txt || { echo "fill timing: run make fill-timing first"; exit 1; }
	@rm -rf $(FILL_TIMING)_bad && mkdir -p $(FILL_TIMING)_bad && cp -r $(FILL_TIMING)/unfilled $(FILL_TIMING)_bad/
	@mkdir -p $(FILL_TIMING)_bad/filled && python3 flow/spef_scale.py $(FILL_TIMING)/filled/nominal.spef \
	    $(FILL_TIMING)_bad/filled/nominal.spef 3.0
	@$(call fill_sessions,$(FILL_TIMING)_bad/filled,$(FILL_TIMING)_bad/filled/nominal.spef)
	@if python3 flow/fill_timing.py $(FILL_TIMING)_bad --lanes $(LANES) --unfilled-spef $(FILL_UNFILLED_SPEF) \
	    --filled-spef $(FILL_TIMING)_bad/filled/nominal.spef > $(FILL_TIMING)_bad/table.log 2>&1; then \
	    cat $(FILL_TIMING)_bad/table.log; echo "fill timing passed three times the capacitance"; exit 1; fi
	@grep '^fill timing FAIL' $(FILL_TIMING)_bad/table.log && echo "fill timing rejected three times the capacitance"
