# Murphi models of the link framing and the alignment bank (outside CI)

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MODEL_BUILD := build/model

MODEL_SOURCE_link_bank := model/murphi/link_bank.m
MODEL_SOURCE_link_bank_chance := model/murphi/link_bank.m
MODEL_SOURCE_link_bank_pipeline := model/murphi/link_bank_pipeline.m
MODEL_EDIT_link_bank_chance := s/CHANCE_FAULTS: false/CHANCE_FAULTS: true/

# Each proposed rule taken back must give its counterexample
MODEL_SOURCE_rule_clear_with_mapping := model/murphi/link_bank.m
MODEL_EDIT_rule_clear_with_mapping := s/CLEAR_WITH_MAPPING: true/CLEAR_WITH_MAPPING: false/
MODEL_ERROR_rule_clear_with_mapping := read returns another crossing's flag

MODEL_SOURCE_rule_clear_drops_pending := model/murphi/link_bank.m
MODEL_EDIT_rule_clear_drops_pending := s/CLEAR_DROPS_PENDING: true/CLEAR_DROPS_PENDING: false/
MODEL_ERROR_rule_clear_drops_pending := read returns a crossing labelled with an old offset

MODEL_SOURCE_rule_pending_expires := model/murphi/link_bank.m
MODEL_EDIT_rule_pending_expires := s/PENDING_EXPIRES: true/PENDING_EXPIRES: false/
MODEL_ERROR_rule_pending_expires := read returns a crossing that was not sent as framed, or an orbit old

MODEL_SOURCE_rule_commit_check_at_write := model/murphi/link_bank_pipeline.m
MODEL_EDIT_rule_commit_check_at_write := s/COMMIT_CHECK_AT_WRITE: true/COMMIT_CHECK_AT_WRITE: false/
MODEL_ERROR_rule_commit_check_at_write := flag commit meets the read of its entry

MODEL_SOURCE_rule_pipeline_clear := model/murphi/link_bank_pipeline.m
MODEL_EDIT_rule_pipeline_clear := s/CLEAR_WITH_MAPPING: true/CLEAR_WITH_MAPPING: false/
MODEL_ERROR_rule_pipeline_clear := read returns another crossing's flag

MODELS := link_bank link_bank_chance link_bank_pipeline
MODEL_RULES := rule_clear_with_mapping rule_clear_drops_pending rule_pending_expires \
	rule_commit_check_at_write rule_pipeline_clear

.PHONY: model model-rules

model: $(MODELS:%=$(MODEL_BUILD)/%.pass)

model-rules: $(MODEL_RULES:%=$(MODEL_BUILD)/%.fails)

define model_source
$(MODEL_BUILD)/$(1).m: $(MODEL_SOURCE_$(1)) model/model.mk
	@mkdir -p $$(@D)
	sed -e '$(or $(MODEL_EDIT_$(1)),s/^//)' $$< > $$@
endef
$(foreach name,$(MODELS) $(MODEL_RULES),$(eval $(call model_source,$(name))))

.SECONDARY: $(foreach name,$(MODELS) $(MODEL_RULES),$(MODEL_BUILD)/$(name).c $(MODEL_BUILD)/$(name).verifier)

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) $< --output $@

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# A time-out or any error fails the model
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q '^[[:space:]]*No error found' $(MODEL_BUILD)/$*.log
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log | tail -n 1 > $@
	@echo "$*: `cat $@`"

$(MODEL_BUILD)/%.fails: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	! timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1
	grep -q "$(MODEL_ERROR_$*)" $(MODEL_BUILD)/$*.log
	grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log | tail -n 1 > $@
	@echo "$*: counterexample found, `cat $@`"
