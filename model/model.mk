# PROTOCOL MODELS
# The link model runs twice: safety at full model size with stuck-state detection,
# and the liveness proof at a smaller size, since the proof is too slow at full size.
MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_LIMIT   := 300
MODEL_CC      := cc -O2 -mcx16
LINK_SMALL    := -e 's/^  CH_DEPTH : 4;/  CH_DEPTH : 3;/' \
                 -e 's/^  RXF      : 3;/  RXF      : 2;/' \
                 -e 's/^  NPKT     : 2;/  NPKT     : 1;/' \
                 -e 's/^  MAXC     : 4;/  MAXC     : 2;/' \
                 -e 's/^  FCT_SIZE : 2;/  FCT_SIZE : 1;/'

define model_run
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(3) $(2) -o $(MODEL_BUILD)/$(1).c
	$(MODEL_CC) $(MODEL_BUILD)/$(1).c -o $(MODEL_BUILD)/$(1) -lpthread
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || \
	  { echo "model $(1) failed or ran past $(MODEL_LIMIT) s, see $(MODEL_BUILD)/$(1).log"; exit 1; }
	grep -A2 "State Space Explored" $(MODEL_BUILD)/$(1).log | tail -1 | sed 's/^/$(1): /'
endef

.PHONY: model
model:
	mkdir -p $(MODEL_BUILD)
	$(call model_run,buffer,model/buffer.m,stuck)
	sed -e '/^liveness/,$$d' model/link.m > $(MODEL_BUILD)/link_safety.m
	$(call model_run,link_safety,$(MODEL_BUILD)/link_safety.m,stuck)
	sed $(LINK_SMALL) model/link.m > $(MODEL_BUILD)/link_liveness.m
	$(call model_run,link_liveness,$(MODEL_BUILD)/link_liveness.m,off)
