# Bank Murphi models

BUILD ?= ../build/model
THREADS ?= 4
LIMIT ?= 300
MODELS := bank_msg bank_cycle

# every cycle of an idle bank repeats its state, so only a stuck state is a deadlock
RUMUR_FLAGS_bank_msg :=
RUMUR_FLAGS_bank_cycle := --deadlock-detection stuck --pack-state off

.PHONY: model clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%)
	@for name in $(MODELS); do \
	  echo "model: checking $$name (limit $(LIMIT) s)"; \
	  start=$$(date +%s); \
	  timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s); \
	  grep -A2 "State Space Explored" $(BUILD)/$$name.log | tail -1; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$$name.log; then \
	    grep -m1 -A2 "error trace for the error\|violated" $(BUILD)/$$name.log; \
	    echo "model: $$name FAILED after $$((end - start)) s, exit $$status, log $(BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	  echo "model: $$name passed in $$((end - start)) s"; \
	done

$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	rumur --quiet --threads $(THREADS) $(RUMUR_FLAGS_$*) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

clean:
	rm -f $(MODELS:%=$(BUILD)/%) $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.log)
