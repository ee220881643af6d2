# MODEL CHECKING

MODEL_DIR ?= build/protocol/murphi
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

# Six cluster credits put the first dequeue inside the initial pulses. One bank entry keeps the run short.
deep_credit := s/^  CLUSTER_DEPTH: LINK_DEPTH;/  CLUSTER_DEPTH: 6;/;s/^  BANK_DEPTH: 2;/  BANK_DEPTH: 1;/
$(eval $(call model_verifier,pipeline_collision,protocol/opn_pipeline.m,$(deep_credit)))
$(eval $(call model_verifier,pipeline_merged_credit,protocol/opn_pipeline.m,$(deep_credit);s/^  CREDIT_VARIANT: 0;/  CREDIT_VARIANT: 1;/))

model_pass := messages pipeline pipeline_two pipeline_collision
model_fail := pipeline_no_lc1 pipeline_no_lc_term pipeline_merged_credit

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
	  case $$run in \
	    pipeline_no_lc1|pipeline_no_lc_term) message='receiving partition changes at a closed gate' ;; \
	    pipeline_merged_credit) message='invariant "cluster credits conserved" failed' ;; \
	  esac; \
	  status=0; timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$run > $(MODEL_DIR)/$$run.log 2>&1 || status=$$?; \
	  grep -A2 'State Space Explored' $(MODEL_DIR)/$$run.log | tail -1; \
	  if [ $$status -ne 1 ] || ! grep -qF "$$message" $(MODEL_DIR)/$$run.log; then \
	    echo "model $$run did not fail with: $$message (exit $$status), see $(MODEL_DIR)/$$run.log"; exit 1; fi; \
	done