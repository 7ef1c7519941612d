# =============================================================================
# Makefile              Murphi models of the commit protocol
# =============================================================================

BUILD  := ../../build/murphi
MODELS := epoch_messages commit_pipeline
LIMIT  := 300

.PHONY: all findings clean $(MODELS)

all: $(MODELS)

# -----------------------------------------------------------------------------
# Models: generate, compile, check
# -----------------------------------------------------------------------------

$(MODELS):
	mkdir -p $(BUILD)
	rumur --output $(BUILD)/$@.c $@.m
	cc -O2 -mcx16 -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || { grep -v 'explored\|further' $(BUILD)/$@.log | tail -60; exit 1; }
	grep -q 'No error found' $(BUILD)/$@.log
	grep 'states, ' $(BUILD)/$@.log

# -----------------------------------------------------------------------------
# Findings, each variant taking back one fix and failing with its error
# -----------------------------------------------------------------------------

# model, variant name, sed expression, expected error
define finding
	mkdir -p $(BUILD)
	sed '$(3)' $(1).m > $(BUILD)/$(2).m
	! cmp -s $(1).m $(BUILD)/$(2).m
	rumur --threads 1 --output $(BUILD)/$(2).c $(BUILD)/$(2).m
	cc -O2 -mcx16 -o $(BUILD)/$(2) $(BUILD)/$(2).c -lpthread
	! timeout $(LIMIT) $(BUILD)/$(2) > $(BUILD)/$(2).log 2>&1
	grep -q '$(4)' $(BUILD)/$(2).log
	@echo '$(2): $(4)'
endef

findings:
	$(call finding,epoch_messages,session_reuse,s/PRESET_CLEARS_SESSION : false/PRESET_CLEARS_SESSION : true/,acknowledgement of another epoch accepted)
	$(call finding,commit_pipeline,guard_arriving,s/^\(  GUARD_SOURCE *: \)0;/\11;/,release rule matches every write)
	$(call finding,commit_pipeline,guard_fetch,s/^\(  GUARD_SOURCE *: \)0;/\12;/,release rule matches every write)
	$(call finding,commit_pipeline,guard_wide,s/^\(  GUARD *: \)3;/\15;/,release rule matches every write)
	$(call finding,commit_pipeline,message_gap,s/^\(  MESSAGE_GAP *: \)4;/\13;/,held acknowledgement overwritten)

clean:
	rm -rf $(BUILD)
