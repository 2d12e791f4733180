# PROTOCOL MODELS

MODEL_OUT ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 900
MODELS := command issue

# rule choices that must each reproduce a counterexample when set to false
MODEL_FAULTS := command:DATA_WHILE_PENDING command:CLOSE_ON_ENTRY command:CLOSE_IN_COMMAND_ORDER \
                command:SLOT_AT_QUEUE_ENTRY command:ENTRY_AFTER_STANDARD command:OTHER_MRW_IN_SB_ONLY \
                issue:HOST_PRE_AFTER_GROUPS issue:HOST_ACT_AFTER_GROUPS issue:HOST_WR_AFTER_SWAP \
                issue:READ_WAITS_FOR_EARLIER issue:WRITE_BUFFER

.PHONY: model model-faults model-tool

model-tool:
	@command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur >/dev/null; }
	@command -v rumur >/dev/null || { echo "rumur is missing and could not be installed"; exit 1; }

# Each checker is generated for MODEL_THREADS threads and cut off at the time
# limit, and a run passes only if the verifier says so and exits 0.
model: model-tool
	@mkdir -p $(MODEL_OUT)
	@failed=""; \
	for name in $(MODELS); do \
	  log=$(MODEL_OUT)/$$name.log; \
	  start=$$(date +%s); \
	  if rumur --quiet --pack-state off --threads $(MODEL_THREADS) --output $(MODEL_OUT)/$$name.c model/$$name.m \
	       > $$log 2>&1 \
	     && cc -std=gnu11 -O2 -mcx16 -o $(MODEL_OUT)/$$name $(MODEL_OUT)/$$name.c -lpthread >> $$log 2>&1 \
	     && timeout $(MODEL_TIME_LIMIT) $(MODEL_OUT)/$$name >> $$log 2>&1 \
	     && grep -q '^	No error found\.' $$log; then status=pass; \
	  else status=FAIL; failed="$$failed $$name"; fi; \
	  printf '%-8s %-5s %4d s  %s\n' $$name $$status $$(( $$(date +%s) - start )) \
	    "$$(grep -m1 -E 'states, [0-9]+ rules fired|failed|[Ee]rror:' $$log | sed 's/^[[:space:]]*//')"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed models:$$failed"; exit 1; fi

# Each rule choice set to false must make its model report an error.
model-faults: model-tool
	@mkdir -p $(MODEL_OUT)/faults
	@failed=""; \
	for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%:*}; flag=$${fault#*:}; \
	  base=$(MODEL_OUT)/faults/$$name-$$flag; \
	  sed "s/^\(  $$flag: \)true;/\1false;/" model/$$name.m > $$base.m; \
	  if ! grep -q "^  $$flag: false;" $$base.m; then \
	    echo "$$flag not found in model/$$name.m"; failed="$$failed $$flag"; continue; fi; \
	  rumur --quiet --pack-state off --threads $(MODEL_THREADS) --output $$base.c $$base.m > $$base.log 2>&1 \
	    && cc -std=gnu11 -O2 -mcx16 -o $$base $$base.c -lpthread >> $$base.log 2>&1 \
	    && { timeout $(MODEL_TIME_LIMIT) $$base >> $$base.log 2>&1; true; }; \
	  found="$$(grep -m1 -E 'Assertion failed|[Ll]iveness|[Dd]eadlock' $$base.log | sed 's/^[[:space:]]*//')"; \
	  if [ -n "$$found" ]; then status=found; else status=MISSED; failed="$$failed $$flag"; fi; \
	  printf '%-8s %-22s %-6s %s\n' $$name $$flag $$status "$$found"; \
	done; \
	if [ -n "$$failed" ]; then echo "faults not reproduced:$$failed"; exit 1; fi
