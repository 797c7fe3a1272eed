# Murphi models of the ownership protocol (not part of CI)

MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# model name, source, rule to change (empty for the checked protocol)
MODEL_RUNS := messages:murphi/messages.m: \
              pipeline:murphi/pipeline.m: \
              pipeline_depth2:murphi/pipeline.m:QUEUE_DEPTH/2

MODEL_VARIANTS := messages:STALL_ON_PENDING messages:STRICT_OFFER_ORDER messages:DEFERRED_RETURN \
                  pipeline:STALL_ON_PENDING pipeline:STRICT_OFFER_ORDER pipeline:DEFERRED_RETURN \
                  pipeline:EARLY_CLEAR pipeline:READ_SLOT_RULE pipeline:MASKED_SLOT_RULE

.PHONY: model model-variants model-tool

model-tool:
	@command -v rumur >/dev/null 2>&1 || { echo "rumur not found: run apt-get install rumur"; exit 1; }
	@mkdir -p $(MODEL_DIR)

# Each run: generate the checker, compile it, run it under the time-out. A
# time-out, a crash or a missing result line fails the target.
define model_check
	name=$(1); source=$(2); change=$(3); expect=$(4); \
	log=$(MODEL_DIR)/$$name.log; \
	if [ -n "$$change" ]; then \
	  sed "s/^  $${change%%/*} : [a-z0-9]*;/  $${change%%/*} : $${change##*/};/" $$source > $(MODEL_DIR)/$$name.m; \
	  grep -q "^  $${change%%/*} : $${change##*/};" $(MODEL_DIR)/$$name.m || { echo "$$name: no constant $${change%%/*}"; exit 1; }; \
	else \
	  cp $$source $(MODEL_DIR)/$$name.m; \
	fi; \
	rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$$name.c $(MODEL_DIR)/$$name.m || exit 1; \
	cc -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || exit 1; \
	start=$$(date +%s); \
	status=0; timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $$log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $$log | tail -1); \
	if [ $$status -eq 124 ]; then echo "$$name: time-out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ "$$expect" = pass ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "$$name: FAILED (status $$status), see $$log"; grep -A2 'error trace for' $$log; exit 1; \
	  fi; \
	  echo "$$name: no error, $$states, $$seconds s"; \
	else \
	  if [ $$status -ne 1 ] || ! grep -q 'error(s) found' $$log; then \
	    echo "$$name: expected a counterexample (status $$status), see $$log"; exit 1; \
	  fi; \
	  echo "$$name: counterexample as expected: $$(grep -A2 'error trace for' $$log | tail -1 | sed 's/^[[:space:]]*//')"; \
	fi
endef

model: model-tool
	@set -e; for run in $(MODEL_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; source=$${rest%%:*}; change=$${rest#*:}; \
	  ( $(call model_check,$$name,$$source,$$change,pass) ); \
	done

# Every protocol rule turned off must give a counterexample.
model-variants: model-tool
	@set -e; for variant in $(MODEL_VARIANTS); do \
	  model=$${variant%%:*}; rule=$${variant#*:}; \
	  ( $(call model_check,$${model}_no_$$rule,murphi/$$model.m,$$rule/false,fail) ); \
	done
