# Protocol model runs

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_MAKEFILE := $(firstword $(MAKEFILE_LIST))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_LIBS ?= -lpthread

# Planted faults, 0 for none (the numbers are listed at the top of each model)
MESSAGES_FAULT ?= 0
HOP_FAULT ?= 0

MODEL_RUNS ?= messages_data messages_congestion messages_config messages_token \
  hop_order hop_config hop_foreign hop_headroom

# Message level, one part of the protocol in each run
messages_data_SOURCE := ring_messages
messages_data_CONSTANTS := CELLS=2 SOURCES=3 CONGESTION=false CONFIG_REQUESTS=false \
  TOKEN_TESTS=false FAULT=$(MESSAGES_FAULT)

messages_congestion_SOURCE := ring_messages
messages_congestion_CONSTANTS := CELLS=1 SOURCES=7 RESERVE_THRESHOLD=1 CONGESTION=true \
  CONFIG_REQUESTS=false TOKEN_TESTS=false FAULT=$(MESSAGES_FAULT)

messages_config_SOURCE := ring_messages
messages_config_CONSTANTS := CELLS=1 SOURCES=7 RESERVE_THRESHOLD=1 CONGESTION=false \
  CONFIG_REQUESTS=true TOKEN_TESTS=false FAULT=$(MESSAGES_FAULT)

messages_token_SOURCE := ring_messages
messages_token_CONSTANTS := CELLS=1 SOURCES=7 RESERVE_THRESHOLD=1 CONGESTION=false \
  CONFIG_REQUESTS=false TOKEN_TESTS=true FAULT=$(MESSAGES_FAULT)

# Hop pipeline
hop_order_SOURCE := ring_hop
hop_order_CONSTANTS := LAP=3 BUFFER_CELLS=1 CONFIG_TRAFFIC=false FOREIGN_TRAFFIC=false \
  OTHER_RESERVATIONS=false FAULT=$(HOP_FAULT)

hop_config_SOURCE := ring_hop
hop_config_CONSTANTS := LAP=3 BUFFER_CELLS=1 ORDER_CHECK=false FOREIGN_TRAFFIC=false \
  FAULT=$(HOP_FAULT)

hop_foreign_SOURCE := ring_hop
hop_foreign_CONSTANTS := LAP=3 BUFFER_CELLS=1 ORDER_CHECK=false CONFIG_TRAFFIC=false \
  PROGRESS_CHECK=false FAULT=$(HOP_FAULT)

# The headroom run's sizes follow the lap: FREE_THRESHOLD = LAP + 1 and
# LINKS_QUEUE - LINKS_CONGESTION_LEVEL = 2 * LAP + 6 are the smallest that pass.
HEADROOM_LAP ?= 3
HEADROOM_LINKS_MODEL ?= true
HEADROOM_FREE_THRESHOLD ?= 4
HEADROOM_BUFFER_CELLS ?= 6
HEADROOM_LINKS_QUEUE ?= 16
HEADROOM_LINKS_CONGESTION_LEVEL ?= 4

hop_headroom_SOURCE := ring_hop
hop_headroom_CONSTANTS := LAP=$(HEADROOM_LAP) BUFFER_CELLS=$(HEADROOM_BUFFER_CELLS) \
  FREE_THRESHOLD=$(HEADROOM_FREE_THRESHOLD) LINKS_MODEL=$(HEADROOM_LINKS_MODEL) \
  LINKS_QUEUE=$(HEADROOM_LINKS_QUEUE) LINKS_CONGESTION_LEVEL=$(HEADROOM_LINKS_CONGESTION_LEVEL) \
  HEADROOM_CHECK=true ORDER_CHECK=false CONFIG_TRAFFIC=false FOREIGN_TRAFFIC=false \
  OTHER_RESERVATIONS=false FAULT=$(HOP_FAULT)

.PHONY: model
model:
	@failed= ; \
	for run in $(MODEL_RUNS) ; do \
	  $(MAKE) --no-print-directory -f $(MODEL_MAKEFILE) model-run-$$run || failed="$$failed $$run" ; \
	done ; \
	echo "model: summary" ; \
	cat $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).summary) 2>/dev/null ; \
	if [ -n "$$failed" ] ; then echo "model: FAIL:$$failed" ; exit 1 ; fi ; \
	echo "model: PASS"

model-run-%:
	@mkdir -p $(MODEL_BUILD)
	@rm -f $(MODEL_BUILD)/$*.summary
	@echo "model: $* from $($*_SOURCE).m with $(strip $($*_CONSTANTS))"

# Set the run's constants in a copy of the model
	@cp $(MODEL_DIR)/$($*_SOURCE).m $(MODEL_BUILD)/$*.m
	@for setting in $($*_CONSTANTS) ; do \
	  name=$${setting%%=*} ; value=$${setting#*=} ; \
	  sed -i "s/^\( *\)$$name : [^;]*;/\1$$name : $$value;/" $(MODEL_BUILD)/$*.m ; \
	  grep -q "^ *$$name : $$value;" $(MODEL_BUILD)/$*.m \
	    || { echo "model: no constant $$name" ; exit 1 ; } ; \
	done

# Generate and compile the verifier
	rumur --threads $(MODEL_THREADS) --colour off --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c $(MODEL_LIBS)

# Run it with a time limit, keep the log and show some of the progress lines
	@echo "model: $* running on $(MODEL_THREADS) threads, limit $(MODEL_TIMEOUT) s"
	@{ timeout $(MODEL_TIMEOUT) stdbuf -oL $(MODEL_BUILD)/$* 2>&1 ; echo $$? > $(MODEL_BUILD)/$*.status ; } \
	  | tee $(MODEL_BUILD)/$*.log \
	  | awk '/states explored/ { if (++n % 50 == 0) { print ; fflush() } ; next } \
	         /further liveness/ { if (++m % 30 == 0) { print ; fflush() } ; next } \
	         /constraints remaining|rror|failed|found|liveness/ { print ; fflush() }'

# Judge the run
	@status=$$(cat $(MODEL_BUILD)/$*.status) ; \
	counts=$$(grep -E "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in" $(MODEL_BUILD)/$*.log \
	  | tail -1 | sed 's/^[[:space:]]*//') ; \
	if [ "$$status" = 124 ] ; then verdict="TIMEOUT after $(MODEL_TIMEOUT) s" ; \
	elif [ "$$status" = 0 ] && grep -q "No error found" $(MODEL_BUILD)/$*.log ; then verdict=PASS ; \
	else verdict="FAIL (exit $$status)" ; fi ; \
	echo "model: $* $$verdict, $${counts:-no state count}" | tee $(MODEL_BUILD)/$*.summary ; \
	[ "$$verdict" = PASS ]
