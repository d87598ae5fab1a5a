BUILD ?= ../build/model
THREADS ?= 4
LIMIT ?= 300

MESSAGE_FIXES := FIX_GENERATION FIX_BARRIER_ECHO FIX_HIT_STALL
PIPELINE_FIXES := FIX_INPUT_COUNT FIX_SEQUENCE FIX_CLOSE_ORDER FIX_CHECK_ALWAYS \
                  FIX_LIVE_EPOCHS FIX_ACK_PRIORITY FIX_ECHO FIX_YOUNG_CLOSE FIX_RETURN_COUNT \
                  FIX_CLOSE_DROP RTL_CYCLES

CHECK = sh check.sh

.PHONY: all messages pipeline clean

all:
	@status=0; \
	$(MAKE) --no-print-directory messages || status=1; \
	$(MAKE) --no-print-directory pipeline || status=1; \
	exit $$status

# The message model stops when no rule can change the state, so a stuck state is a deadlock.
messages:
	@status=0; \
	$(CHECK) gpf_messages.m - pass $(BUILD) $(THREADS) $(LIMIT) stuck || status=1; \
	for fix in $(MESSAGE_FIXES); do \
	  $(CHECK) gpf_messages.m $$fix fail $(BUILD) $(THREADS) $(LIMIT) stuck || status=1; \
	done; \
	exit $$status

# One rule firing is one clock cycle and a cycle is always possible, so deadlock detection is off.
pipeline:
	@status=0; \
	$(CHECK) gpf_pipeline.m - pass $(BUILD) $(THREADS) $(LIMIT) off || status=1; \
	for fix in $(PIPELINE_FIXES); do \
	  $(CHECK) gpf_pipeline.m $$fix fail $(BUILD) $(THREADS) $(LIMIT) off || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)
