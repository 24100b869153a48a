# =====================================================================
# model.mk    Murphi protocol models, outside CI
# =====================================================================

MURPHI_SOURCE   := model/murphi
MURPHI_BUILD    := build/murphi
MURPHI_THREADS  := 4
MURPHI_TIMEOUT  := 300
MURPHI_CFLAGS   := -O2 -mcx16
MURPHI_MODELS   := merge_pipeline bank_messages

# Sizes of the merge model
FOUR_ENTRIES    := s/ENTRY_COUNT: 3;/ENTRY_COUNT: 4;/;s/WORD_COUNT: 4;/WORD_COUNT: 3;/
SHARED_PAIRS    := s/SLOT_COUNT: 2;/SLOT_COUNT: 4;/;s/WORD_COUNT: 4;/WORD_COUNT: 2;/
HOLD_BACK_ONE   := s/ALLOCATE_ON_PICK: true;/ALLOCATE_ON_PICK: false;/;s/PARTLY_WRITTEN_LIMIT: ENTRY_COUNT;/PARTLY_WRITTEN_LIMIT: ENTRY_COUNT - 1;/

# Variants of a model that must pass, each made by the edit after its name.
MURPHI_VARIANTS := merge_four_entries merge_shared_pairs merge_four_shared_pairs \
                   merge_hold_back_one merge_four_hold_back_one

merge_four_entries.base       := merge_pipeline
merge_four_entries.edit       := $(FOUR_ENTRIES)

merge_shared_pairs.base       := merge_pipeline
merge_shared_pairs.edit       := $(SHARED_PAIRS)

merge_four_shared_pairs.base  := merge_pipeline
merge_four_shared_pairs.edit  := s/ENTRY_COUNT: 3;/ENTRY_COUNT: 4;/;$(SHARED_PAIRS)

merge_hold_back_one.base      := merge_pipeline
merge_hold_back_one.edit      := $(HOLD_BACK_ONE)

merge_four_hold_back_one.base := merge_pipeline
merge_four_hold_back_one.edit := $(FOUR_ENTRIES);$(HOLD_BACK_ONE)

# Each mutant breaks one rule and must fail with the message after the colon.
MURPHI_MUTANTS  := merge_full merge_four_full \
                   merge_over_limit merge_four_over_limit \
                   merge_late_free merge_four_late_free \
                   merge_evict_for_room merge_four_evict_for_room \
                   merge_no_hold merge_no_compare merge_fill_all merge_no_close_rmw \
                   merge_drain_edge merge_drain_partial_edges merge_drain_closed \
                   messages_no_credit

# every entry busy at once
merge_full.base                 := merge_pipeline
merge_full.edit                 := s/FULL_IS_ERROR: false;/FULL_IS_ERROR: true;/
merge_full.error                := invariant "not every entry busy" failed

merge_four_full.base            := merge_pipeline
merge_four_full.edit            := $(FOUR_ENTRIES);$(merge_full.edit)
merge_four_full.error           := $(merge_full.error)

# limit
merge_over_limit.base           := merge_pipeline
merge_over_limit.edit           := s/PARTLY_WRITTEN_LIMIT: ENTRY_COUNT;/PARTLY_WRITTEN_LIMIT: ENTRY_COUNT + 1;/
merge_over_limit.error          := merge buffer overflow

merge_four_over_limit.base      := merge_pipeline
merge_four_over_limit.edit      := $(FOUR_ENTRIES);$(merge_over_limit.edit)
merge_four_over_limit.error     := merge buffer overflow

# allocation that waits for the picked entry to be freed
merge_late_free.base            := merge_pipeline
merge_late_free.edit            := s/ALLOCATE_ON_PICK: true;/ALLOCATE_ON_PICK: false;/
merge_late_free.error           := merge buffer overflow

merge_four_late_free.base       := merge_pipeline
merge_four_late_free.edit       := $(FOUR_ENTRIES);$(merge_late_free.edit)
merge_four_late_free.error      := merge buffer overflow

# release 1.0 eviction for room
merge_evict_for_room.base       := merge_pipeline
merge_evict_for_room.edit       := s/EVICT_FOR_ROOM: false;/EVICT_FOR_ROOM: true;/
merge_evict_for_room.error      := merge buffer overflow

merge_four_evict_for_room.base  := merge_pipeline
merge_four_evict_for_room.edit  := $(FOUR_ENTRIES);$(merge_evict_for_room.edit)
merge_four_evict_for_room.error := merge buffer overflow

# The hold is reached only with the eviction, and below the limit, where the
# overflow does not come first.
merge_no_hold.base              := merge_pipeline
merge_no_hold.edit              := s/HOLD_WRITE_ON_MERGE: true;/HOLD_WRITE_ON_MERGE: false;/;$(merge_evict_for_room.edit);s/PARTLY_WRITTEN_LIMIT: ENTRY_COUNT;/PARTLY_WRITTEN_LIMIT: ENTRY_COUNT - 1;/
merge_no_hold.error             := partial write merged into an entry written on the same edge

# model checks
merge_no_compare.base           := merge_pipeline
merge_no_compare.edit           := s/old_entries\[x\].word = merging.word then/false then/
merge_no_compare.error          := invariant "one entry per word" failed

merge_fill_all.base             := merge_pipeline
merge_fill_all.edit             := s/if !old_entries\[e\].have\[b\] then/if true then/
merge_fill_all.error            := drained byte differs from the byte written

merge_no_close_rmw.base         := merge_pipeline
merge_no_close_rmw.edit         := s/if bank_slot\[entries\[e\].slot\] != BANK_OPEN then/if false then/
merge_no_close_rmw.error        := range does not begin in time

# spine's drain rules, on shared pairs
merge_drain_edge.base           := merge_pipeline
merge_drain_edge.edit           := $(SHARED_PAIRS);s/if write_stage\[2\].write & pair_of(write_stage\[2\].slot) = p then/if false then/
merge_drain_edge.error          := write and drain read on one SRAM edge

merge_drain_partial_edges.base  := merge_pipeline
merge_drain_partial_edges.edit  := $(SHARED_PAIRS);s/if write_stage\[2\].write & pair_of/if write_stage[2].write \& !write_stage[2].partial \& pair_of/;s/if write_stage\[3\].write & write_stage\[3\].partial & pair_of(write_stage\[3\].slot) = p then/if false then/
merge_drain_partial_edges.error := merge buffer overflow

merge_drain_closed.base         := merge_pipeline
merge_drain_closed.edit         := s/if slot_state\[drain_slot\] != SLOT_RANGED then/if slot_state[drain_slot] != SLOT_RANGED \& slot_state[drain_slot] != SLOT_CLOSED then/;s/if pair_blocked(p) then/if false then/
merge_drain_closed.error        := invariant "drain reads only ranged slots" failed

messages_no_credit.base         := bank_messages
messages_no_credit.edit         := s/output_used + in_flight < OUTPUT_WORDS;/output_used < OUTPUT_WORDS;/
messages_no_credit.error        := drain word with no room in the output buffer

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
	grep -q '$($*.error)' $(MURPHI_BUILD)/$*.log
	grep -m1 '$($*.error)' $(MURPHI_BUILD)/$*.log | tee $@

model-clean:
	rm -rf $(MURPHI_BUILD)
