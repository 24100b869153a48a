# =====================================================================
# model.mk    Murphi protocol models, outside CI
# =====================================================================

MURPHI_SOURCE   := model/murphi
MURPHI_BUILD    := build/murphi
MURPHI_THREADS  := 4
MURPHI_TIMEOUT  := 300
MURPHI_CFLAGS   := -O2 -mcx16
MURPHI_MODELS   := merge_pipeline bank_messages

# Variants of a model that must pass, each made by the edit after its name.
# merge_four_entries runs the spine with its gap after a partial write.
MURPHI_VARIANTS := merge_four_entries

merge_four_entries.base := merge_pipeline
merge_four_entries.edit := s/ENTRY_COUNT: 3;/ENTRY_COUNT: 4;/;s/WORD_COUNT: 2;/WORD_COUNT: 3;/;s/SPINE_GAP: false;/SPINE_GAP: true;/

# Each mutant breaks one rule and must fail with the message after the colon.
MURPHI_MUTANTS  := merge_no_hold merge_no_limit merge_hold_back_one merge_four_hold_back_one messages_no_credit

merge_no_hold.base      := merge_pipeline
merge_no_hold.edit      := s/HOLD_WRITE_ON_MERGE: true;/HOLD_WRITE_ON_MERGE: false;/;s/PARTLY_WRITTEN_LIMIT: ENTRY_COUNT - 2;/PARTLY_WRITTEN_LIMIT: WORD_COUNT;/;s/BUSY_BOUND: ENTRY_COUNT - 2;/BUSY_BOUND: ENTRY_COUNT;/
merge_no_hold.error     := partial write merged into an entry written on the same edge

merge_no_limit.base     := merge_pipeline
merge_no_limit.edit     := s/PARTLY_WRITTEN_LIMIT: ENTRY_COUNT - 2;/PARTLY_WRITTEN_LIMIT: WORD_COUNT;/;s/BUSY_BOUND: ENTRY_COUNT - 2;/BUSY_BOUND: ENTRY_COUNT;/
merge_no_limit.error    := merge buffer overflow

merge_hold_back_one.base  := merge_pipeline
merge_hold_back_one.edit  := s/PARTLY_WRITTEN_LIMIT: ENTRY_COUNT - 2;/PARTLY_WRITTEN_LIMIT: ENTRY_COUNT - 1;/;s/WORD_COUNT: 2;/WORD_COUNT: 3;/;s/BUSY_BOUND: ENTRY_COUNT - 2;/BUSY_BOUND: ENTRY_COUNT;/
merge_hold_back_one.error := merge buffer overflow

merge_four_hold_back_one.base  := merge_pipeline
merge_four_hold_back_one.edit  := $(merge_four_entries.edit);s/PARTLY_WRITTEN_LIMIT: ENTRY_COUNT - 2;/PARTLY_WRITTEN_LIMIT: ENTRY_COUNT - 1;/;s/BUSY_BOUND: ENTRY_COUNT - 2;/BUSY_BOUND: ENTRY_COUNT;/
merge_four_hold_back_one.error := drain reads only ranged slots

messages_no_credit.base  := bank_messages
messages_no_credit.edit  := s/output_used + in_flight < OUTPUT_WORDS;/output_used < OUTPUT_WORDS;/
messages_no_credit.error := drain word with no room in the output buffer

.PHONY: model model-clean

model: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.pass) $(MURPHI_VARIANTS:%=$(MURPHI_BUILD)/%.pass) \
       $(MURPHI_MUTANTS:%=$(MURPHI_BUILD)/%.fail)

# models
$(MURPHI_BUILD)/%.c: $(MURPHI_SOURCE)/%.m
	@mkdir -p $(MURPHI_BUILD)
	rumur --threads $(MURPHI_THREADS) --output $@ $<

$(MURPHI_BUILD)/%.pass: $(MURPHI_BUILD)/%.c
	cc $(MURPHI_CFLAGS) -o $(MURPHI_BUILD)/$* $< -lpthread
	timeout $(MURPHI_TIMEOUT) $(MURPHI_BUILD)/$* > $(MURPHI_BUILD)/$*.log 2>&1 || { tail -40 $(MURPHI_BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(MURPHI_BUILD)/$*.log
	grep "states," $(MURPHI_BUILD)/$*.log | tail -1 | tee $@

# variants
.SECONDEXPANSION:
$(MURPHI_VARIANTS:%=$(MURPHI_BUILD)/%.c): $(MURPHI_BUILD)/%.c: $(MURPHI_SOURCE)/$$($$*.base).m
	@mkdir -p $(MURPHI_BUILD)
	sed -e '$($*.edit)' $< > $(MURPHI_BUILD)/$*.m
	! cmp -s $< $(MURPHI_BUILD)/$*.m
	rumur --threads $(MURPHI_THREADS) --output $@ $(MURPHI_BUILD)/$*.m

# mutants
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
