# Murphi models of the merge rules and the merge pipeline (make model)

MODEL_OUT ?= build/murphi
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 240

# configurations and the constants each one sets
RULES_CONFIGS := jitter skew restart
RULES_jitter  := LATMAX=0 JITTER=1 GARBLES=3 RESTART=0 WRITE=1 REROUTE=1
RULES_skew    := LATMAX=1 JITTER=0 GARBLES=3 RESTART=0 WRITE=1 REROUTE=1
RULES_restart := LATMAX=1 JITTER=0 GARBLES=0 RESTART=1 WRITE=0 REROUTE=0

PIPELINE_CONFIGS := merge reply egress reclaim
PIPELINE_merge   := BAD=1 REPLY=0 STALL=0 RECLAIM=0 LAT=1
PIPELINE_reply   := BAD=0 REPLY=1 STALL=0 RECLAIM=0 LAT=1
PIPELINE_egress  := BAD=0 REPLY=0 STALL=1 RECLAIM=0 LAT=1
PIPELINE_reclaim := BAD=0 REPLY=0 STALL=0 RECLAIM=1 LAT=2

RULES_VERIFIERS    := $(addprefix $(MODEL_OUT)/merge_rules_,$(RULES_CONFIGS))
PIPELINE_VERIFIERS := $(addprefix $(MODEL_OUT)/merge_pipeline_,$(PIPELINE_CONFIGS))

# verifiers are compiled side by side, one compiler each, and run one at a time
$(RULES_VERIFIERS): $(MODEL_OUT)/merge_rules_%: murphi/merge_rules.m murphi/check.sh murphi/model.mk
	MODEL_STEP=build MODEL_THREADS=$(MODEL_THREADS) \
	  bash murphi/check.sh murphi/merge_rules.m $* $(MODEL_OUT) $(RULES_$*)

$(PIPELINE_VERIFIERS): $(MODEL_OUT)/merge_pipeline_%: murphi/merge_pipeline.m murphi/check.sh murphi/model.mk
	MODEL_STEP=build MODEL_THREADS=$(MODEL_THREADS) \
	  bash murphi/check.sh murphi/merge_pipeline.m $* $(MODEL_OUT) $(PIPELINE_$*)

define model_run
	MODEL_STEP=run MODEL_THREADS=$(MODEL_THREADS) MODEL_SECONDS=$(MODEL_SECONDS) \
	  bash murphi/check.sh murphi/$(1).m $(2) $(MODEL_OUT)

endef

.PHONY: model model-rules model-pipeline

model: model-rules model-pipeline

model-rules:
	$(MAKE) -j$(MODEL_THREADS) $(RULES_VERIFIERS)
	$(foreach c,$(RULES_CONFIGS),$(call model_run,merge_rules,$(c)))

model-pipeline:
	$(MAKE) -j$(MODEL_THREADS) $(PIPELINE_VERIFIERS)
	$(foreach c,$(PIPELINE_CONFIGS),$(call model_run,merge_pipeline,$(c)))

# Each run breaks one rule and must fail on the named check.
BROKEN_window  := s/BehindBy(s\[p\], d.exp) <= WINDOW then/BehindBy(s[p], d.exp) <= 0 then/
BROKEN_far     := s/\& near\[Other(p)\] \& Far(s\[p\], s\[Other(p)\]) then/\& false then/
BROKEN_regrant := s/ \& !(grant_valid \& !grant_reply \& grant_flow = f);/;/
BROKEN_fetch   := s/(Available(p, step\[p\]) | Pending(p, step\[p\]))/Available(p, step[p])/

define model_broken
	! MODEL_EDIT='$(BROKEN_$(2))' MODEL_THREADS=$(MODEL_THREADS) MODEL_SECONDS=$(MODEL_SECONDS) \
	  bash murphi/check.sh murphi/$(1).m broken_$(2) $(MODEL_OUT) $(3) > /dev/null 2>&1
	grep -q "$(4)" $(MODEL_OUT)/$(1)_broken_$(2).log
	@echo "broken $(2): $$(grep -A2 'error trace for the error' $(MODEL_OUT)/$(1)_broken_$(2).log \
	  | sed -n 3p | sed -E 's/^[[:space:]]*(Assertion failed: [^ ]+ )?//')"

endef

.PHONY: model-broken

model-broken:
	$(call model_broken,merge_rules,window,$(RULES_jitter),ownership\|order)
	$(call model_broken,merge_rules,far,$(RULES_restart),outlives the order window)
	$(call model_broken,merge_pipeline,regrant,$(PIPELINE_merge),loss)
	$(call model_broken,merge_pipeline,fetch,$(PIPELINE_reclaim),reclaim limit passes)
