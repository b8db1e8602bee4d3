# PROTOCOL MODELS
MODEL_DIR := build/model
MODEL_NAMES := ces_messages ces_pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300

.PHONY: model model-tool

model-tool:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

model: model-tool
	mkdir -p $(MODEL_DIR)
	status=0; \
	for name in $(MODEL_NAMES); do \
	  rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$$name.c model/murphi/$$name.m \
	  && gcc -std=gnu11 -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread \
	  && /usr/bin/time -f "$$name: %e s" -o $(MODEL_DIR)/$$name.time \
	     timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name >$(MODEL_DIR)/$$name.log 2>&1 \
	  && grep -q "No error found" $(MODEL_DIR)/$$name.log \
	  || { echo "model $$name: FAIL, see $(MODEL_DIR)/$$name.log"; status=1; continue; }; \
	  echo "model $$name: pass, $$(grep -h 'states,' $(MODEL_DIR)/$$name.log | tr -s ' \t' ' ')"; \
	done; \
	exit $$status
