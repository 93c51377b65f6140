# COMMAND LINES OF THE PROJECT'S OWN CHECKS
# The simulator (poppy) runs the check benches in four states on the kit's models, the layout tool
# (laypnr) runs the check scripts, and eqcheck proves a netlist against a reference that gatesyn writes
# from the RTL. The Makefile's check targets call these variables.

# $(call check_simulate,TOP,FILES,LOG): one run of a check bench, with the kit's specify blocks off
check_simulate = $(SIM_TOOL) sim -DFUNCTIONAL -nospecify --top $(1) $(2) $(addprefix -v ,$(SIM_MODELS)) > $(3) 2>&1

# $(call check_layout,SCRIPT,SETTINGS,LOG): one layout session, with SETTINGS in its environment
check_layout = BUILD_DIR=$(BUILD_DIR) SDC_FILE=$(SDC_FUNC) $(2) \
    $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) $(1) > $(3) 2>&1

# EQUIVALENCE
# eqcheck refuses inputs in its working folder and paths through a link, so each job runs in its own
# folder with the inputs in in/ below it. With scan, scan_en and scan_mode are held at 0 and scan_out
# is taken off the reference and off a copy of the netlist.
EQUIV_BUDGET ?= 1800
comma := ,
empty :=
space := $(empty) $(empty)
equiv_liberty = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(CHECK_LIBERTY)))
equiv_drop_scan_out = s/,\s*scan_out\s*\)\s*;/);/ or s/\bscan_out\s*,\s*//; s/^\s*output\s+\[15:0\]\s+scan_out\s*;/ wire [15:0] scan_out;/m

# $(call equivalence_setup,NETLIST,FOLDER,SCAN): the reference, the netlist's copy, the hints and the job
define equivalence_setup
@rm -rf $(2)
@mkdir -p $(2)/in
@$(SYNTH_TOOL) ref --top $(DESIGN) -G LANES=$(LANES) $(addprefix --lib ,$(CHECK_LIBERTY)) $(if $(3),--remove-port scan_out) \
    --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(RTL_FILES) > $(2)/ref.log 2>&1 || { tail -n 20 $(2)/ref.log; exit 1; }
@$(if $(3),perl -0pe '$(equiv_drop_scan_out)',cat) $(1) > $(2)/in/netlist.v
@$(if $(3),! grep -q '^ *output.*scan_out' $(2)/in/netlist.v || { echo "scan_out is still an output of the copy"; exit 1; })
@cp -al $(BUILD_DIR)/synth/stages $(2)/in/stages 2>/dev/null || cp -a $(BUILD_DIR)/synth/stages $(2)/in/stages
@sed -e 's|@TOP@|$(DESIGN)|' -e "s|@LIBERTY@|$(equiv_liberty)|" -e 's|@THREADS@|$(THREADS)|' \
    -e 's|@BUDGET@|$(EQUIV_BUDGET)|' -e 's|@CONSTANTS@|$(if $(3),constants: {scan_en: 0$(comma) scan_mode: 0})|' \
    tools/equiv_job.yaml > $(2)/job.yaml
endef

# $(call equivalence_run,FOLDER): exit 0 is the only pass, 1 a difference, 2 no answer within the budget
equivalence_run = (cd $(1) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
    grep -h -e 'Found difference' -e 'suspect' -e 'Verdict' run.log | sed 's/^.*\[eqcheck\] /equivalence: /' | cut -c 1-240; \
    exit $$status)
