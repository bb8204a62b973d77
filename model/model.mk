# protocol models, run outside CI by make model

MODEL_DIR = build/model
MODEL_NAMES = messages pipeline
MODEL_THREADS = 4
RUMUR_FLAGS = --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck --colour off
MODEL_CFLAGS = -O2 -mcx16

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)

.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier

$(MODEL_DIR):
	mkdir -p $@

$(MODEL_DIR)/%.c: model/%.m model/model.mk | $(MODEL_DIR)
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# the verifier exits 1 on an error, and its trace is then at the end of the log
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	@echo "model: $* started"
	@start=$$(date +%s); \
	if ./$< > $@.running 2>&1; then \
	    mv $@.running $@; \
	    echo "model: $* passed in $$(( $$(date +%s) - start )) s"; \
	    grep -A 2 '^State Space Explored' $@ | tail -n 1; \
	else \
	    echo "model: $* FAILED, from $@.running:"; \
	    grep -B 2 -A 4 'error trace for' $@.running; \
	    tail -n 8 $@.running; \
	    exit 1; \
	fi
