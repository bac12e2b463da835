model_saved_goal := $(.DEFAULT_GOAL)

MODEL_SRC := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16 -pthread

.PHONY: model model-seeded model-tool

# checker
model-tool:
	@command -v rumur >/dev/null 2>&1 || apt-get install -y rumur
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed"; exit 1; }

# $(1) run name, $(2) model file; a pass needs exit 0 and the verifier's
# summary, so a run cut off by the time limit or a crash fails
define model_check
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(2)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c
	@start=$$(date +%s); status=0; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log \
	   && ! grep -q 'error(s) found' $(MODEL_BUILD)/$(1).log \
	   && grep -q 'State Space Explored' $(MODEL_BUILD)/$(1).log; then \
	  echo "model $(1): pass, $$(grep -E -m1 '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*//'), $$seconds s wall"; \
	else \
	  echo "model $(1): FAIL (exit $$status after $$seconds s), see $(MODEL_BUILD)/$(1).log"; \
	  grep -v '^[[:space:]]*thread ' $(MODEL_BUILD)/$(1).log | grep -m5 -i 'failed\|violated\|error\|deadlock\|not hit'; \
	  exit 1; \
	fi
endef

# $(1) run name, $(2) source, $(3) sed script; a variant whose edit did not
# apply is an error, not a pass
define model_variant
	@mkdir -p $(MODEL_BUILD)
	sed $(3) $(2) > $(MODEL_BUILD)/$(1).m
	@if cmp -s $(2) $(MODEL_BUILD)/$(1).m; then echo "model $(1): edit did not apply"; exit 1; fi
endef

# $(1) run name, $(2) message the verifier must report
define model_expect_error
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c
	@status=0; timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q '$(2)' $(MODEL_BUILD)/$(1).log; then \
	  echo "model $(1): caught, '$(2)' after $$(grep -c '^Rule' $(MODEL_BUILD)/$(1).log) steps"; \
	else \
	  echo "model $(1): NOT CAUGHT (exit $$status), see $(MODEL_BUILD)/$(1).log"; exit 1; \
	fi
endef

# models as written, and the protocol again with three ports on one output
model: model-tool
	$(call model_check,xbs_protocol,$(MODEL_SRC)/xbs_protocol.m)
	$(call model_variant,xbs_protocol_3port,$(MODEL_SRC)/xbs_protocol.m, \
	  -e 's/^  PORTS: 2;$$/  PORTS: 3;/' \
	  -e 's/^  OUTPUTS: 2;$$/  OUTPUTS: 1;/' \
	  -e 's/^  BACKPRESSURE: true;$$/  BACKPRESSURE: false;/')
	$(call model_check,xbs_protocol_3port,$(MODEL_BUILD)/xbs_protocol_3port.m)
	$(call model_check,xbs_tracker_loop,$(MODEL_SRC)/xbs_tracker_loop.m)

# copies with a bug put in, each of which must be caught
model-seeded: model-tool
	$(call model_variant,seeded_spec_twice,$(MODEL_SRC)/xbs_protocol.m, \
	  -e 's/!entry\[p\]\[e\]\.spec_used/true/g')
	$(call model_expect_error,seeded_spec_twice,second speculative resend of one cell)
	$(call model_variant,seeded_reuse,$(MODEL_SRC)/xbs_protocol.m, \
	  -e 's/entry\[p\]\[f\]\.state = Free/entry[p][f].state != Pending/g')
	$(call model_expect_error,seeded_reuse,SRAM cell slot written while in use)
	$(call model_variant,seeded_no_window,$(MODEL_SRC)/xbs_protocol.m, \
	  -e 's/^  SEQ_WINDOW: true;$$/  SEQ_WINDOW: false;/')
	$(call model_expect_error,seeded_no_window,two outstanding cells of a VOQ share a number)
	$(call model_variant,seeded_lockout,$(MODEL_SRC)/xbs_protocol.m, \
	  -e 's/^  BACKPRESSURE: true;$$/  BACKPRESSURE: false;/' \
	  -e 's/& (req\[i\]\.kind = Retry | !retries)/\& true/' \
	  -e 's/entry\[p\]\[e\]\.state != Free & entry\[p\]\[e\]\.resend & /entry[p][e].state = Nacked \& /' \
	  -e 's/!entry\[p\]\[e\]\.spec_used/true/g' \
	  -e '/second speculative resend of one cell/d' \
	  -e '/speculative resend count overflow/d' \
	  -e '/spec_seen\[p\]\[req\[p\]\.entry\] := /d')
	$(call model_expect_error,seeded_lockout,cell not delivered within the bound)
	$(call model_variant,seeded_dequeue_early,$(MODEL_SRC)/xbs_tracker_loop.m, \
	  -e 's/^  DEQ_CYCLE: 3;$$/  DEQ_CYCLE: 2;/')
	$(call model_expect_error,seeded_dequeue_early,staged beat overwritten before it was read)
	$(call model_variant,seeded_dequeue_late,$(MODEL_SRC)/xbs_tracker_loop.m, \
	  -e 's/^  DEQ_CYCLE: 3;$$/  DEQ_CYCLE: 0;/')
	$(call model_expect_error,seeded_dequeue_late,slot without a cell)
	$(call model_variant,seeded_in_flight,$(MODEL_SRC)/xbs_tracker_loop.m, \
	  -e 's/      if entry\[e\]\.state = Nacked then/      if entry[e].state != Free then/')
	$(call model_expect_error,seeded_in_flight,entry sent while in flight)
	$(call model_variant,seeded_spec_twice_loop,$(MODEL_SRC)/xbs_tracker_loop.m, \
	  -e 's/if !pick\.retry & !entry\[e\]\.spec_used then/if !pick.retry then/')
	$(call model_expect_error,seeded_spec_twice_loop,second speculative resend of one cell)

.DEFAULT_GOAL := $(model_saved_goal)
