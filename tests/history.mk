# SIGNATURE HISTORY
# The present bench's signature runs on the RTL just before and just after each change before the freeze
# that was meant to keep every port cycle-exact, and on the present RTL. Old RTL is taken from git, so a
# clone needs the whole history.
.PHONY: signature-history signature-history-fails
HISTORY := build/history
HISTORY_JOBS ?= 3
HISTORY_THREADS ?= 1
HISTORY_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT_REF)/sg13g2_sram/verilog/$(SRAM).v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
history = python3 tests/signature_history.py --lanes $(LANES) --jobs $(HISTORY_JOBS) \
    --command '$(call check_simulate,mfta_tb,@FILES@ --threads $(HISTORY_THREADS) --build-threads $(HISTORY_THREADS) @ARGS@,@LOG@)'

# The RTL holds only the clock gate of the kit's cells, so the kit's own models serve.
signature-history signature-history-fails: private SIM_MODELS = $(HISTORY_MODELS)

signature-history:
	@$(history) --out $(HISTORY)

# The freeze commit's RTL with every event one cycle late: its runs must differ from those before it.
HISTORY_BAD := $(HISTORY)/bad
signature-history-fails:
	@mkdir -p $(HISTORY_BAD)
	@$(history) --out $(HISTORY_BAD) --changes ee0711d --patch tests/cases/history_event_late.patch \
	    --patch-commit ee0711d > $(HISTORY_BAD)/check.log 2>&1; status=$$?; \
	    grep -e '^differs' -e '^first difference' -e '^run failed' -e '^SIGNATURE HISTORY' $(HISTORY_BAD)/check.log; \
	    test $$status = 1 && grep -q '^differs: cdbd815 to ee0711d' $(HISTORY_BAD)/check.log && \
	    grep -q '^first difference.*evt' $(HISTORY_BAD)/check.log || \
	    { tail -n 5 $(HISTORY_BAD)/check.log; echo "the history check did not reject the case"; exit 1; }
	@echo "the history check rejected the late events"
