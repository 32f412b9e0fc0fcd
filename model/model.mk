# ============================================================================
# model.mk
# Murphi checks of the link and crossing protocols
# ============================================================================

MODEL_BUILD   := build/model
MODEL_THREADS := 2

# Link exchange at the design's buffer depth of 4
MODEL_DEPTH4  := -e 's/^\(  ALIGN_DEPTH *: *\)2;/\14;/' \
                 -e 's/^\(  STEPS *: *\)3;/\15;/' \
                 -e 's/^\(  WAIT_MAX *: *\)3;/\15;/' \
                 -e 's/^\(  WRITE_LAT *: *\)1;/\13;/'

# Generate, compile and run one verifier; it exits non-zero on an error
define model_check
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	gcc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	$(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log || (tail -n 40 $(MODEL_BUILD)/$(1).log; false)
	grep -A 3 '^State Space Explored' $(MODEL_BUILD)/$(1).log
endef

.PHONY: model
model:
	mkdir -p $(MODEL_BUILD)
	cp model/link_exchange.m $(MODEL_BUILD)/link_exchange.m
	$(call model_check,link_exchange)
	sed $(MODEL_DEPTH4) model/link_exchange.m > $(MODEL_BUILD)/link_depth4.m
	$(call model_check,link_depth4)
	cp model/clock_crossing.m $(MODEL_BUILD)/clock_crossing.m
	$(call model_check,clock_crossing)
