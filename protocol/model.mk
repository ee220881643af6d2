# MODEL CHECKING

MODEL_DIR ?= build/work/murphi
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc -O2 -mcx16

.PHONY: model

# $(1) run, $(2) model, $(3) sed script on its constants
define model_verifier
$(MODEL_DIR)/$(1).m: $(2) protocol/model.mk
	@mkdir -p $(MODEL_DIR)
	sed -e '$(3)' $(2) > $$@

$(MODEL_DIR)/$(1): $(MODEL_DIR)/$(1).m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $$@.c $$<
	$(MODEL_CC) -o $$@ $$@.c -lpthread
endef

$(eval $(call model_verifier,messages,protocol/opn_messages.m,))
$(eval $(call model_verifier,pipeline,protocol/opn_pipeline.m,))
$(eval $(call model_verifier,pipeline_two,protocol/opn_pipeline.m,s/^  SENDERS: 1;/  SENDERS: 2;/;s/^  LINK_DEPTH: 2;/  LINK_DEPTH: 1;/;s/^  BANK_DEPTH: 2;/  BANK_DEPTH: 1;/))
$(eval $(call model_verifier,pipeline_no_lc1,protocol/opn_pipeline.m,s/^  LC_VARIANT: 0;/  LC_VARIANT: 1;/))
$(eval $(call model_verifier,pipeline_no_lc_term,protocol/opn_pipeline.m,s/^  LC_VARIANT: 0;/  LC_VARIANT: 2;/))

model_pass := messages pipeline pipeline_two
model_fail := pipeline_no_lc1 pipeline_no_lc_term

# A run passes only on the verifier's own verdict. A time-out, a crash or a missing verdict fails.
model: $(addprefix $(MODEL_DIR)/,$(model_pass) $(model_fail))
	@set -e; for run in $(model_pass); do \
	  echo "model $$run"; \
	  status=0; timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$run > $(MODEL_DIR)/$$run.log 2>&1 || status=$$?; \
	  grep -A2 'State Space Explored' $(MODEL_DIR)/$$run.log | tail -1; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$run.log; then \
	    echo "model $$run failed (exit $$status), see $(MODEL_DIR)/$$run.log"; exit 1; fi; \
	done
	@set -e; for run in $(model_fail); do \
	  echo "model $$run, expected to fail"; \
	  status=0; timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$run > $(MODEL_DIR)/$$run.log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ] || ! grep -q 'receiving partition changes at a closed gate' $(MODEL_DIR)/$$run.log; then \
	    echo "model $$run did not lose the landing credit, see $(MODEL_DIR)/$$run.log"; exit 1; fi; \
	done
