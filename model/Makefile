MODELS := frame_sequence line_buffer
BUILD ?= ../build/model
THREADS ?= 4
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -std=gnu11 -O2 -mcx16
TIME_LIMIT ?= 300

.SECONDARY:
.PHONY: all run clean $(MODELS:%=run-%) run-line_buffer_queue

all run: $(MODELS:%=run-%) run-line_buffer_queue

$(BUILD):
	mkdir -p $@

# the single-queue variant of the line buffer, generated from the model
$(BUILD)/line_buffer_queue.m: line_buffer.m | $(BUILD)
	sed -e 's/^  SINGLE_QUEUE: false;/  SINGLE_QUEUE: true;/' \
	    -e 's/^  TX_PATTERN: false;/  TX_PATTERN: true;/' $< > $@
	grep -q '^  SINGLE_QUEUE: true;' $@
	grep -q '^  TX_PATTERN: true;' $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a model that fails, or runs past the limit, fails the target
$(MODELS:%=run-%): run-%: $(BUILD)/%
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(BUILD)/$*.log); \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "model $*: PASS, $$states states, $$((end - start)) s"; \
	else \
	  tail -n 60 $(BUILD)/$*.log; \
	  echo "model $*: FAIL (exit $$status), $${states:-unknown} states, $$((end - start)) s, log in $(BUILD)/$*.log"; \
	  exit 1; \
	fi

# the single queue must show the overflow of the design review's R1
run-line_buffer_queue: $(BUILD)/line_buffer_queue
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/line_buffer_queue.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	steps=$$(grep -c '^Rule "cycle"' $(BUILD)/line_buffer_queue.log); \
	if [ $$status -eq 1 ] && grep -q 'write refused while the ring has space' $(BUILD)/line_buffer_queue.log; then \
	  echo "model line_buffer_queue: PASS, queue fills after $$steps cycles as expected, $$((end - start)) s"; \
	else \
	  tail -n 60 $(BUILD)/line_buffer_queue.log; \
	  echo "model line_buffer_queue: FAIL (exit $$status), expected counterexample not found"; \
	  exit 1; \
	fi

clean:
	rm -rf $(BUILD)
