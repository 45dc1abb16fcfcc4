# PROTOCOL MODELS
MODEL_DIR     := build/model
MODEL_SRC     := model/murphi
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_CC      := cc -O2 -mcx16
MODEL_RUMUR   := rumur --threads $(MODEL_THREADS) --pack-state off

# CONFIGURATIONS
# name, source, sed edits to the source, extra rumur options
MODEL_RUNS := messages messages_moves pipeline pipeline_walk

messages_SRC        := slc_messages
messages_EDIT       :=
messages_OPTS       :=
messages_moves_SRC  := slc_messages
messages_moves_EDIT := -e 's/LINE1_MOVES : false/LINE1_MOVES : true/'
messages_moves_OPTS :=
pipeline_SRC        := slc_pipeline
pipeline_EDIT       :=
pipeline_OPTS       := --deadlock-detection off
pipeline_walk_SRC   := slc_pipeline
pipeline_walk_EDIT  := -e 's/MIGRATION    : false/MIGRATION    : true/' \
                       -e 's/MAX_REQUESTS : 3/MAX_REQUESTS : 2/' \
                       -e 's/MAX_WRITES   : 2/MAX_WRITES   : 1/'
pipeline_walk_OPTS  := --deadlock-detection off

# Copies with one fix turned off must each report an error.
MODEL_NOFIX := msg_walk_cancel msg_fill_match msg_readout_wait msg_victim_inval \
               pipe_forward pipe_fill_mask pipe_victim_inval pipe_readout_wait \
               pipe_walk_cancel

msg_walk_cancel_BASE    := messages
msg_walk_cancel_FIX     := FIX_WALK_CANCEL
msg_fill_match_BASE     := messages_moves
msg_fill_match_FIX      := FIX_FILL_MATCH
msg_readout_wait_BASE   := messages
msg_readout_wait_FIX    := FIX_READOUT_WAIT
msg_victim_inval_BASE   := messages
msg_victim_inval_FIX    := FIX_VICTIM_INVAL
pipe_forward_BASE       := pipeline
pipe_forward_FIX        := FIX_FORWARD
pipe_fill_mask_BASE     := pipeline
pipe_fill_mask_FIX      := FIX_FILL_MASK
pipe_victim_inval_BASE  := pipeline
pipe_victim_inval_FIX   := FIX_VICTIM_INVAL
pipe_readout_wait_BASE  := pipeline
pipe_readout_wait_FIX   := FIX_READOUT_WAIT
pipe_walk_cancel_BASE   := pipeline_walk
pipe_walk_cancel_FIX    := FIX_WALK_CANCEL

.PHONY: model model-nofix
.PRECIOUS: $(MODEL_DIR)/%.m

model: $(MODEL_RUNS:%=$(MODEL_DIR)/%.pass)

model-nofix: $(MODEL_NOFIX:%=$(MODEL_DIR)/nofix/%.found)

# MODEL RUNS
$(MODEL_DIR)/%.m: $(MODEL_SRC)/slc_messages.m $(MODEL_SRC)/slc_pipeline.m mk/model.mk
	@mkdir -p $(MODEL_DIR)
	sed $($*_EDIT) -e '' $(MODEL_SRC)/$($*_SRC).m > $@

$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.m
	$(MODEL_RUMUR) $($*_OPTS) $< -o $(MODEL_DIR)/$*.c
	$(MODEL_CC) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) /usr/bin/time -f '%e s' -o $(MODEL_DIR)/$*.time \
	  $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	grep 'states,' $(MODEL_DIR)/$*.log | tee $@

# FIX-OFF COPIES
# The checker exits 1 when it finds an error, so a pass or a time-out (124) fails here.
.SECONDEXPANSION:
$(MODEL_DIR)/nofix/%.found: $(MODEL_DIR)/$$($$*_BASE).m
	@mkdir -p $(MODEL_DIR)/nofix
	sed -e 's/$($*_FIX) *: true/$($*_FIX) : false/' $< > $(MODEL_DIR)/nofix/$*.m
	! cmp -s $< $(MODEL_DIR)/nofix/$*.m
	$(MODEL_RUMUR) $($($*_BASE)_OPTS) $(MODEL_DIR)/nofix/$*.m -o $(MODEL_DIR)/nofix/$*.c
	$(MODEL_CC) -o $(MODEL_DIR)/nofix/$* $(MODEL_DIR)/nofix/$*.c -lpthread
	status=0; timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/nofix/$* > $(MODEL_DIR)/nofix/$*.log || status=$$?; \
	  test $$status -eq 1
	grep -q 'error(s) found' $(MODEL_DIR)/nofix/$*.log
	echo "$* steps $$(grep -c '^Rule .* fired\.$$' $(MODEL_DIR)/nofix/$*.log)" | tee $@
