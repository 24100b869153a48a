# =====================================================================
# model.mk    Murphi protocol models, outside CI
# =====================================================================

MURPHI_SOURCE   := model/murphi
MURPHI_BUILD    := build/murphi
MURPHI_THREADS  := 4
MURPHI_TIMEOUT  := 300
MURPHI_CFLAGS   := -O2 -mcx16
MURPHI_MODELS   := merge_pipeline bank_messages

# Each mutant breaks one rule and must fail with the message after the colon.
MURPHI_MUTANTS  := merge_no_hold merge_no_limit messages_no_credit

merge_no_hold.base      := merge_pipeline
merge_no_hold.edit      := s/HOLD_WRITE_ON_MERGE: true;/HOLD_WRITE_ON_MERGE: false;/;s/PARTLY_WRITTEN_LIMIT: ENTRY_COUNT - 2;/PARTLY_WRITTEN_LIMIT: WORD_COUNT;/
merge_no_hold.error     := partial write merged into an entry written on the same edge

merge_no_limit.base     := merge_pipeline
merge_no_limit.edit     := s/PARTLY_WRITTEN_LIMIT: ENTRY_COUNT - 2;/PARTLY_WRITTEN_LIMIT: WORD_COUNT;/
merge_no_limit.error    := merge buffer overflow

messages_no_credit.base  := bank_messages
messages_no_credit.edit  := s/output_used + in_flight < OUTPUT_WORDS;/output_used < OUTPUT_WORDS;/
messages_no_credit.error := drain word with no room in the output buffer

.PHONY: model model-clean

model: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.pass) $(MURPHI_MUTANTS:%=$(MURPHI_BUILD)/%.fail)

# models
$(MURPHI_BUILD)/%.c: $(MURPHI_SOURCE)/%.m
	@mkdir -p $(MURPHI_BUILD)
	rumur --threads $(MURPHI_THREADS) --output $@ $<

$(MURPHI_BUILD)/%.pass: $(MURPHI_BUILD)/%.c
	cc $(MURPHI_CFLAGS) -o $(MURPHI_BUILD)/$* $< -lpthread
	timeout $(MURPHI_TIMEOUT) $(MURPHI_BUILD)/$* > $(MURPHI_BUILD)/$*.log 2>&1 || { tail -40 $(MURPHI_BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(MURPHI_BUILD)/$*.log
	grep "states," $(MURPHI_BUILD)/$*.log | tail -1 | tee $@

# mutants
.SECONDEXPANSION:
$(MURPHI_BUILD)/%.fail: $(MURPHI_SOURCE)/$$($$*.base).m
	@mkdir -p $(MURPHI_BUILD)
	sed -e '$($*.edit)' $< > $(MURPHI_BUILD)/$*.m
	! cmp -s $< $(MURPHI_BUILD)/$*.m
	rumur --threads $(MURPHI_THREADS) --output $(MURPHI_BUILD)/$*.c $(MURPHI_BUILD)/$*.m
	cc $(MURPHI_CFLAGS) -o $(MURPHI_BUILD)/$* $(MURPHI_BUILD)/$*.c -lpthread
	! timeout $(MURPHI_TIMEOUT) $(MURPHI_BUILD)/$* > $(MURPHI_BUILD)/$*.log 2>&1
	grep -q "$($*.error)" $(MURPHI_BUILD)/$*.log
	grep -m1 "$($*.error)" $(MURPHI_BUILD)/$*.log | tee $@

model-clean:
	rm -rf $(MURPHI_BUILD)
