# HAND-OFF
# Both revisions' views and the run records in build/handoff, with the sha256 of every file.
.PHONY: handoff
HANDOFF := build/handoff
HANDOFF_REVISIONS := base eco

handoff:
	for revision in $(HANDOFF_REVISIONS); do $(MAKE) REVISION=$$revision views || exit 1; done
	rm -rf $(HANDOFF) && mkdir -p $(addprefix $(HANDOFF)/,$(HANDOFF_REVISIONS))
	for revision in $(HANDOFF_REVISIONS); do \
	    case $$revision in base) folder=$(BASE_DIR)/views ;; *) folder=build/$(DESIGN)_$$revision/views ;; esac; \
	    cp $(addprefix $$folder/,$(notdir $(VIEW_FILES))) $(HANDOFF)/$$revision || exit 1; \
	done
	cp -r runs $(HANDOFF)/runs
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off: $$(ls $(HANDOFF)/base | wc -l) views a revision in $(HANDOFF)"

# HAND-OFF VIEWS
# $(VIEWS) holds what chip integration takes from the final layout: GDS, abstract, netlist, and for each corner
# the parasitics and a timing model, with the constraints of both modes (doc/integration.rst).
.PHONY: views check-views check-views-fails check-handoff-sdc check-handoff-sdc-fails
VIEWS := $(BUILD_DIR)/views
VIEW_WORK := $(BUILD_DIR)/views_build
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift
VIEW_THREADS ?= 4
FINAL_DB := $(BUILD_DIR)/final.odb
FINAL_SPEF := $(BUILD_DIR)/final/$(DESIGN).spef
VIEW_SPEFS := $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.spef)
VIEW_SDCS := $(VIEW_MODES:%=$(VIEWS)/$(DESIGN)_%.sdc)
VIEW_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib) \
    $(VIEWS)/$(DESIGN).v $(VIEW_SPEFS) $(VIEW_SDCS)

views: check-views check-handoff-sdc

# The models' clock tree paths, minimum periods and port figures that the integration notes give;
# MODEL_COMPARE=FOLDER adds the change from earlier models of the same names
.PHONY: model-figures
model-figures: $(VIEW_FILES)
	python3 flow/model_figures.py $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib) \
	    $(if $(MODEL_COMPARE),--compare $(VIEW_CORNERS:%=$(MODEL_COMPARE)/$(DESIGN)_%.lib))

# The view sessions are short and run on fewer threads than the flow.
$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_%.lib $(VIEW_WORK)/sdc/%.pins check-views check-views-fails \
    check-handoff-sdc check-handoff-sdc-fails: private THREADS = $(VIEW_THREADS)

$(VIEWS)/$(DESIGN).gds: $(GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(FINAL_DEF)
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/final/$(DESIGN).v $@

# PARASITICS BY CORNER
# The flow extracts once, with nominal rules. Sign-off times the slow corner with that capacitance times 1.12
# and the fast corner with it times 0.88, as the ECO repair does, and the typical corner as extracted.
SPEF_SCALE_slow_1p08V_125C := 1.12
SPEF_SCALE_typ_1p20V_25C := 1
SPEF_SCALE_fast_1p32V_m40C := 0.88
$(VIEWS)/$(DESIGN)_%.spef: flow/spef_scale.py $(FINAL_DEF)
	@mkdir -p $(@D)
	$(if $(filter 1,$(SPEF_SCALE_$*)),cp $(FINAL_SPEF) $@,python3 flow/spef_scale.py $(FINAL_SPEF) $@ $(SPEF_SCALE_$*))

$(VIEWS)/$(DESIGN).lef: flow/views.tcl flow/settings.tcl $(FINAL_DEF)
	@mkdir -p $(@D) $(BUILD_DIR)/logs
	@$(call check_layout,$<,VIEW=abstract VIEW_DIR=$(@D) VIEW_DB=$(FINAL_DB),$(BUILD_DIR)/logs/views_abstract.log) || \
	    { tail -n 20 $(BUILD_DIR)/logs/views_abstract.log; exit 1; }
	@echo "wrote $@"

# The models are written from a copy of the functional constraints without set_driving_cell, so that the
# driver of clk cannot enter every arc of a model. The chip drives the block with its own cells. The filter
# deletes each line that begins with the command, and the copy is refused if the command is still in it.
MODEL_SDC := $(VIEW_WORK)/$(DESIGN)_func_model.sdc
$(MODEL_SDC): $(SDC_FUNC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@.new
	@! grep -n set_driving_cell $@.new || { echo "set_driving_cell is still in the copy"; rm -f $@.new; exit 1; }
	@mv $@.new $@

# Each corner's model is timed on that corner's parasitics.
$(VIEWS)/$(DESIGN)_%.lib: flow/views.tcl flow/settings.tcl $(MODEL_SDC) $(VIEWS)/$(DESIGN)_%.spef $(FINAL_DEF)
	@mkdir -p $(@D) $(BUILD_DIR)/logs
	@$(call check_layout,$<,SDC_FILE=$(MODEL_SDC) VIEW=$* VIEW_DIR=$(@D) VIEW_DB=$(FINAL_DB) VIEW_SPEF=$(VIEWS)/$(DESIGN)_$*.spef,$(BUILD_DIR)/logs/views_$*.log) || \
	    { tail -n 20 $(BUILD_DIR)/logs/views_$*.log; exit 1; }
	@grep 'mean arrival' $(BUILD_DIR)/logs/views_$*.log
	@echo "wrote $@"

# HAND-OFF CONSTRAINTS
# The project's constraints of each mode are read as the flow reads them, after the slow and fast parasitics
# with both corners loaded, which gives the reference registers of the sign-off helper and the slack of every
# port. The hand-off file names those registers and sources nothing.
SDC_WORK := $(VIEW_WORK)/sdc
$(SDC_WORK)/%.pins $(SDC_WORK)/%.flow.tsv: constraints/$(DESIGN)_%.sdc flow/sdc_slacks.tcl flow/settings.tcl $(FINAL_DEF) \
    $(VIEW_SPEFS)
	@mkdir -p $(@D)
	@$(call check_layout,flow/sdc_slacks.tcl,VIEW_DIR=$(VIEWS) VIEW_DB=$(FINAL_DB) SLACK_READING=flow SLACK_SDC=$< \
	    SLACK_TABLE=$(SDC_WORK)/$*.flow.tsv SLACK_PINS=$(SDC_WORK)/$*.pins,$(SDC_WORK)/$*.flow.log) || \
	    { grep -e '^FAIL' -e '^Error' $(SDC_WORK)/$*.flow.log; tail -n 5 $(SDC_WORK)/$*.flow.log; exit 1; }
	@grep '^handoff sdc' $(SDC_WORK)/$*.flow.log

.SECONDARY: $(VIEW_MODES:%=$(SDC_WORK)/%.pins)
$(VIEWS)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc flow/handoff_sdc.py $(SDC_WORK)/%.pins
	@mkdir -p $(@D)
	python3 flow/handoff_sdc.py $< $(SDC_WORK)/$*.pins $@ --layout $(FINAL_DB)

# $(call read_alone,SDC,NAME,MODE): the stand-alone reading of SDC on the hand-off's netlist and parasitics,
# compared with the mode's slacks under the project's constraints, in $(SDC_WORK)/NAME.log
alone_settings = VIEW_DIR=$(VIEWS) SLACK_READING=standalone SLACK_SDC=$(1) SLACK_TABLE=$(SDC_WORK)/$(2).tsv \
    SLACK_REFERENCE=$(SDC_WORK)/$(3)
read_alone = $(call check_layout,flow/sdc_slacks.tcl,$(call alone_settings,$(1),$(2),$(3).flow.tsv),$(SDC_WORK)/$(2).log)

# Each hand-off file read in a fresh session without the helper: every port's worst setup and hold slack
# at the slow and fast corners must be within 1 ps of that under the project's constraints.
check-handoff-sdc: $(VIEW_SDCS) $(VIEW_MODES:%=$(SDC_WORK)/%.flow.tsv) $(VIEWS)/$(DESIGN).v $(VIEW_SPEFS) flow/sdc_slacks.tcl
	@for mode in $(VIEW_MODES); do \
	    $(call read_alone,$(VIEWS)/$(DESIGN)_$$mode.sdc,$$mode.alone,$$mode); \
	    status=$$?; $(call expect,$(SDC_WORK)/$$mode.alone.log,handoff sdc check,$$status); \
	done

# $(call reject_cases,READER,FOLDER): the functional constraints copied as they are, which source the helper,
# and the hand-off file with the register port's reference moved to the acknowledge register, both read by
# READER; each must be rejected.
define reject_cases
@rm -rf $(SDC_WORK)/$(2) && mkdir -p $(SDC_WORK)/$(2)
@cp $(SDC_FUNC) $(SDC_WORK)/$(2)/copied.sdc
@sed -f tests/cases/handoff_sdc_other_register.sed $(VIEWS)/$(DESIGN)_func.sdc > $(SDC_WORK)/$(2)/other_register.sdc
@! cmp -s $(VIEWS)/$(DESIGN)_func.sdc $(SDC_WORK)/$(2)/other_register.sdc || { echo "the case changed nothing in the file"; exit 1; }
@echo "constraints copied as they are:"; \
    $(call $(1),$(SDC_WORK)/$(2)/copied.sdc,$(2)/copied,func); \
    grep '^FAIL' $(SDC_WORK)/$(2)/copied.log | cut -c 1-200; \
    $(call expect_fail,$(SDC_WORK)/$(2)/copied.log,handoff sdc check,does not read alone: .*the constraints source)
@echo "another reference register:"; \
    $(call $(1),$(SDC_WORK)/$(2)/other_register.sdc,$(2)/other_register,func); \
    grep '^FAIL' $(SDC_WORK)/$(2)/other_register.log | cut -c 1-200; \
    $(call expect_fail,$(SDC_WORK)/$(2)/other_register.log,handoff sdc check,ports differ in setup slack)
@echo "hand-off constraints check rejected both cases"
endef

check-handoff-sdc-fails: $(SDC_FUNC) $(VIEWS)/$(DESIGN)_func.sdc $(SDC_WORK)/func.flow.tsv $(VIEWS)/$(DESIGN).v $(VIEW_SPEFS) \
    flow/sdc_slacks.tcl tests/cases/handoff_sdc_other_register.sed
	$(call reject_cases,read_alone,bad)

# IN THE OPEN TIMER
# The same check in OpenROAD's timer, which sign-off runs and which reads no database of ours: the project's
# constraints on the hand-off's netlist, where the helper picks its own registers, against the hand-off files.
# It takes some minutes a session, so make views leaves it out. The helper ranks the registers on this timer's
# own arrivals and may pick another register near the mean than the files name (about 1 ps apart in hold slack on
# the base layout), so the comparison allows 3 ps here.
.PHONY: check-handoff-sdc-open check-handoff-sdc-open-fails
OPEN_TIMER ?= openroad
OPEN_TOLERANCE := 0.003
open_timing = BUILD_DIR=$(BUILD_DIR) SDC_FILE=$(SDC_FUNC) $(2) $(OPEN_TIMER) -exit -no_splash -threads $(VIEW_THREADS) $(1) > $(3) 2>&1
read_alone_open = $(call open_timing,flow/sdc_slacks.tcl,$(call alone_settings,$(1),$(2),$(3).open.tsv) \
    SLACK_TOLERANCE=$(OPEN_TOLERANCE),$(SDC_WORK)/$(2).log)

$(SDC_WORK)/%.open.tsv: constraints/$(DESIGN)_%.sdc flow/sdc_slacks.tcl flow/settings.tcl $(VIEWS)/$(DESIGN).v $(VIEW_SPEFS)
	@mkdir -p $(@D)
	@$(call open_timing,flow/sdc_slacks.tcl,VIEW_DIR=$(VIEWS) SLACK_READING=flow SLACK_SDC=$< SLACK_TABLE=$@.new \
	    SLACK_PINS=$(SDC_WORK)/$*.open.pins,$(SDC_WORK)/$*.open.log) || \
	    { grep -e '^FAIL' -e '^Error' $(SDC_WORK)/$*.open.log; tail -n 5 $(SDC_WORK)/$*.open.log; exit 1; }
	@grep '^handoff sdc' $(SDC_WORK)/$*.open.log
	@mv $@.new $@

check-handoff-sdc-open: $(VIEW_SDCS) $(VIEW_MODES:%=$(SDC_WORK)/%.open.tsv) $(VIEWS)/$(DESIGN).v $(VIEW_SPEFS) flow/sdc_slacks.tcl
	@for mode in $(VIEW_MODES); do \
	    $(call read_alone_open,$(VIEWS)/$(DESIGN)_$$mode.sdc,$$mode.open_alone,$$mode); \
	    status=$$?; $(call expect,$(SDC_WORK)/$$mode.open_alone.log,handoff sdc check,$$status); \
	done

check-handoff-sdc-open-fails: $(SDC_FUNC) $(VIEWS)/$(DESIGN)_func.sdc $(SDC_WORK)/func.open.tsv $(VIEWS)/$(DESIGN).v \
    $(VIEW_SPEFS) flow/sdc_slacks.tcl tests/cases/handoff_sdc_other_register.sed
	$(call reject_cases,read_alone_open,bad_open)

# Each view read in a fresh session: the abstract's pins, supplies and obstructions, each model's ports,
# arcs and nominal conditions, with the fast corner's outputs ahead of the slow one's, and each corner's
# parasitics against the typical ones.
VIEW_SPEF_SCALES = "$(foreach corner,$(VIEW_CORNERS),$(corner) $(SPEF_SCALE_$(corner)))"
check-views: $(VIEW_FILES) flow/check_views.tcl
	@mkdir -p $(VIEW_WORK)
	@$(call check_layout,flow/check_views.tcl,VIEW_DIR=$(VIEWS) VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_SPEF_SCALES=$(VIEW_SPEF_SCALES),$(VIEW_WORK)/check.log); \
	    status=$$?; $(call expect,$(VIEW_WORK)/check.log,views check,$$status)

# A fast model that carries the slow corner's delays, as one written with both corners loaded would, the
# nominal parasitics in place of the fast ones, a typical model whose clk minimum period is the 7.747 ns
# of release 1.3's slow model, and an abstract without its VDD pin and antenna figures.
check-views-fails: $(VIEW_FILES) flow/check_views.tcl
	@rm -rf $(VIEW_WORK)/bad && mkdir -p $(VIEW_WORK)/bad
	@cp $(VIEWS)/$(DESIGN).v $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib) $(VIEW_WORK)/bad
	@ln -s $(abspath $(VIEWS)/$(DESIGN)_slow_1p08V_125C.spef) $(VIEW_WORK)/bad/$(DESIGN)_slow_1p08V_125C.spef
	@ln -s $(abspath $(VIEWS)/$(DESIGN)_typ_1p20V_25C.spef) $(VIEW_WORK)/bad/$(DESIGN)_typ_1p20V_25C.spef
	@ln -s $(abspath $(VIEWS)/$(DESIGN)_typ_1p20V_25C.spef) $(VIEW_WORK)/bad/$(DESIGN)_fast_1p32V_m40C.spef
	@sed -e 's/slow_1p08V_125C/fast_1p32V_m40C/' -e 's/nom_voltage : 1.08/nom_voltage : 1.32/' \
	    -e 's/nom_temperature : 125.0/nom_temperature : -40.0/' $(VIEWS)/$(DESIGN)_slow_1p08V_125C.lib \
	    > $(VIEW_WORK)/bad/$(DESIGN)_fast_1p32V_m40C.lib
	@cp $(VIEWS)/$(DESIGN)_func.sdc $(VIEW_WORK)/bad
	@python3 -c 'import re, sys; path = sys.argv[1]; text = open(path).read(); \
	    head, clock = text.split("pin(\"clk\")", 1); \
	    clock = re.sub(r"(timing_type : minimum_period;.*?values\(\")[^\"]*", r"\g<1>7.747", clock, count=1, flags=re.S); \
	    open(path, "w").write(head + "pin(\"clk\")" + clock)' $(VIEW_WORK)/bad/$(DESIGN)_typ_1p20V_25C.lib
	@sed -e '/^  PIN VDD$$/,/^  END VDD$$/d' -e '/^    ANTENNA/d' $(VIEWS)/$(DESIGN).lef > $(VIEW_WORK)/bad/$(DESIGN).lef
	@! cmp -s $(VIEWS)/$(DESIGN).lef $(VIEW_WORK)/bad/$(DESIGN).lef || { echo "the case changed nothing in the abstract"; exit 1; }
	@$(call check_layout,flow/check_views.tcl,VIEW_DIR=$(VIEW_WORK)/bad VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_SPEF_SCALES=$(VIEW_SPEF_SCALES),$(VIEW_WORK)/bad/check.log); \
	    grep -e '^FAIL' -e '^VIEWS CHECK' $(VIEW_WORK)/bad/check.log | cut -c 1-160 | head -n 10; \
	    grep -q '^VIEWS CHECK FAIL' $(VIEW_WORK)/bad/check.log && grep -q 'no supply pin VDD' $(VIEW_WORK)/bad/check.log && \
	    grep -q 'not below' $(VIEW_WORK)/bad/check.log && grep -q 'without antenna' $(VIEW_WORK)/bad/check.log && \
	    grep -q 'fast_1p32V_m40C.spef: capacitance 1.0000 times' $(VIEW_WORK)/bad/check.log && \
	    grep -q 'typ_1p20V_25C.lib: clk minimum period 7.747 ns over its period of 7.692 ns' $(VIEW_WORK)/bad/check.log || \
	    { echo "the views check did not reject the case"; exit 1; }
	@echo "views check rejected the case"
