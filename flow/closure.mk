# LOOP CLOSURE
# Worst setup slack of each lane's two-cycle loop at the slow corner, stage by stage on the present layout of
# REVISION, then on the final layout with the sign-off's own extraction and from the sign-off's timing table.
# The targets read the databases that are there and build none of them, so that a report never starts a
# stage of the flow or a sign-off run. A missing input fails.
.PHONY: loop-slack loop-slack-fails
CLOSURE_DIR := build/closure/$(REVISION)
LOOP_SIGNOFF ?= build/signoff/$(notdir $(basename $(SIGNOFF_CONFIG)))
LOOP_CORNER := slow_1p08V_125C

# STAGE:INPUT[:EXTRACTION]
ifeq ($(REVISION),eco)
LOOP_STAGES := synth:$(NETLIST) eco_place:$(BUILD_DIR)/eco_route.odb
else
LOOP_STAGES := synth:$(NETLIST) place:$(BUILD_DIR)/place.odb cts:$(BUILD_DIR)/cts.odb \
    global_route:$(BUILD_DIR)/global_route.odb
endif
LOOP_STAGES += final:$(BUILD_DIR)/final.odb:$(BUILD_DIR)/final/$(DESIGN).spef \
    signoff:$(BUILD_DIR)/final.odb:$(LOOP_SIGNOFF)/parasitics/$(LOOP_CORNER).spef \
    signoff_table:$(LOOP_SIGNOFF)/timing/func/$(LOOP_CORNER)/sta.tsv
LOOP_GROUP_NAMES := read_ahead l1 l2_update l2_enable drift

# $(call loop_stage,STAGE,INPUT,EXTRACTION,FOLDER,SETTINGS): one session, its lines in FOLDER/STAGE.txt
loop_stage = $(call check_layout,flow/loop_slack.tcl,LANES=$(LANES) LOOP_STAGE=$(1) LOOP_INPUT=$(2) \
    LOOP_SPEF=$(3) LOOP_OUTPUT=$(4)/$(1).txt $(5),$(4)/$(1).log)

# $(call loop_sections,FILE,STAGE): a line for every lane and group, and the lane's summary
loop_sections = for lane in $$(seq 0 $$(($(LANES) - 1))); do \
    for group in $(LOOP_GROUP_NAMES); do \
        grep -q "^lane $$lane $$group " $(1) || { echo "loop slack: $(1) has no line for lane $$lane $$group"; exit 1; }; \
    done; \
    grep -q "^summary $(2) lane $$lane " $(1) || { echo "loop slack: $(1) has no summary of lane $$lane"; exit 1; }; \
    done

# $(call loop_same_layout,REPORT): the sign-off run of REPORT was made on the final layout, in this revision's configuration
loop_same_layout = python3 -c 'import hashlib, json, sys; report = json.load(open(sys.argv[1])); \
    digest = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
    same = report["name"] == sys.argv[3] and report["inputs"].get(sys.argv[2]) == digest; \
    sys.exit(0 if same else "loop slack: the sign-off run of " + sys.argv[1] + " was not made on " + sys.argv[2] + " for " + sys.argv[3])' \
    $(1) $(FINAL_DEF) $(notdir $(basename $(SIGNOFF_CONFIG)))

loop-slack loop-slack-fails: THREADS := 2

loop-slack:
	@rm -rf $(CLOSURE_DIR) && mkdir -p $(CLOSURE_DIR)
	@$(call loop_same_layout,$(LOOP_SIGNOFF)/report.json)
	@for item in $(LOOP_STAGES); do \
	    stage=$${item%%:*}; files=$${item#*:}; input=$${files%%:*}; spef=$$(echo $$files | cut -s -d : -f 2); \
	    for file in $$input $$spef; do \
	        test -f $$file || { echo "loop slack: $$file is missing, so stage $$stage can't be read"; exit 1; }; \
	    done; \
	    $(call loop_stage,$$stage,$$input,$$spef,$(CLOSURE_DIR)) || \
	        { grep -h '^FAIL' $(CLOSURE_DIR)/$$stage.txt; tail -n 3 $(CLOSURE_DIR)/$$stage.log; exit 1; }; \
	    $(call loop_sections,$(CLOSURE_DIR)/$$stage.txt,$$stage) || exit 1; \
	    cat $(CLOSURE_DIR)/$$stage.txt >> $(CLOSURE_DIR)/loop_slack.txt; \
	done
	@grep -h '^summary' $(CLOSURE_DIR)/loop_slack.txt
	@echo "loop slack of revision $(REVISION) in $(CLOSURE_DIR)/loop_slack.txt"

# An endpoint pattern that matches no register, a stage's lines without lane 1's write enables, and a sign-off
# report whose layout digest differs from the final layout's.
LOOP_BAD := $(CLOSURE_DIR)/bad
loop-slack-fails:
	@rm -rf $(LOOP_BAD) && mkdir -p $(LOOP_BAD)
	@test -f $(NETLIST) || { echo "loop slack: $(NETLIST) is missing"; exit 1; }
	@if $(call loop_stage,synth,$(NETLIST),,$(LOOP_BAD),LOOP_GROUPS='l1 to {l2_errors\[}'); then \
	    echo "loop slack passed a pattern that matches nothing"; exit 1; \
	fi; \
	grep -h '^FAIL' $(LOOP_BAD)/synth.txt; \
	grep -q '^FAIL lane 0 l1: no timed path' $(LOOP_BAD)/synth.txt || \
	    { tail -n 3 $(LOOP_BAD)/synth.log; echo "the check did not reject the pattern"; exit 1; }
	@$(call loop_stage,synth,$(NETLIST),,$(LOOP_BAD),) || { tail -n 3 $(LOOP_BAD)/synth.log; exit 1; }
	@$(call loop_sections,$(LOOP_BAD)/synth.txt,synth) || exit 1
	@grep -v '^lane 1 l2_enable ' $(LOOP_BAD)/synth.txt > $(LOOP_BAD)/cut.txt
	@if ( $(call loop_sections,$(LOOP_BAD)/cut.txt,synth) ); then \
	    echo "the section check passed a stage without lane 1's write enables"; exit 1; \
	fi
	@$(call loop_same_layout,$(LOOP_SIGNOFF)/report.json) || exit 1
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["inputs"][sys.argv[2]] = "0" * 64; \
	    json.dump(report, open(sys.argv[3], "w"))' $(LOOP_SIGNOFF)/report.json $(FINAL_DEF) $(LOOP_BAD)/report.json
	@if $(call loop_same_layout,$(LOOP_BAD)/report.json); then \
	    echo "the layout check passed a sign-off run on another layout"; exit 1; \
	fi
	@echo "loop slack rejected all three cases"
