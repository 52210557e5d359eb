# Pointer cache models

RUMUR ?= rumur
CC := cc
THREADS := 4
LIMIT := 300
BUILD := ../build/murphi
MODELS := cache_messages cache_pipeline

.PHONY: all clean $(MODELS)
.SECONDARY:

all: $(MODELS)

# run each verifier within the limit and print its verdict
$(MODELS): %: $(BUILD)/%
	@echo "$@: checking, limit $(LIMIT) s, $(THREADS) threads"
	@timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; \
	status=$$?; \
	grep -E "cover .* hit [0-9]+ times" $(BUILD)/$@.log | sed -e 's/^[[:space:]]*/$@: /'; \
	grep -E "^[[:space:]]+[0-9]+ states," $(BUILD)/$@.log | sed -e 's/^[[:space:]]*/$@: /'; \
	if [ $$status -eq 124 ]; then \
	  echo "$@: FAIL, not finished in $(LIMIT) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$@.log; then \
	  sed -n -e '/error trace for the error/{n;n;p;}' -e '/violated/p' -e '/not hit/p' \
	    $(BUILD)/$@.log | head -3 | sed -e 's/^[[:space:]]*/$@: /'; \
	  echo "$@: FAIL, trace in $(BUILD)/$@.log"; exit 1; \
	else \
	  echo "$@: PASS"; \
	fi

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.c: %.m | $(BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(foreach model,$(MODELS),$(BUILD)/$(model) $(BUILD)/$(model).c $(BUILD)/$(model).log)
