# Murphi models of the message rules and of the seqcheck writer-state pipeline

MURPHI_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_OUT ?= $(MURPHI_DIR)/../../build/murphi
MURPHI_CHECK := MURPHI_OUT=$(MURPHI_OUT) sh $(MURPHI_DIR)/check.sh
MESSAGES_MODEL := $(MURPHI_DIR)/messages.m
PIPELINE_MODEL := $(MURPHI_DIR)/pipeline.m

# sed script that sets a rule option to false
murphi_off = s/^\(  $(1):\) true;/\1 false;/

.PHONY: model model-messages model-pipeline model-install

# Each model must pass with the proposed rules. Each rule as the
# specification words it now, and each deliberate fault, must then end with
# its own counterexample, so that every check is seen to fail once.
model: model-messages model-pipeline

model-install:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }

model-messages: model-install
	@$(MURPHI_CHECK) $(MESSAGES_MODEL) messages pass
	@# rules as specified
	@$(MURPHI_CHECK) $(MESSAGES_MODEL) messages-first-accept \
	  "fresh DataSetMessage rejected" \
	  "$(call murphi_off,FIRST_ACCEPT_ANY_GENERATION)"
	@$(MURPHI_CHECK) $(MESSAGES_MODEL) messages-writeback-reset \
	  "replay accepted" \
	  "$(call murphi_off,WRITEBACK_SURVIVES_RESET)"
	@$(MURPHI_CHECK) $(MESSAGES_MODEL) messages-hold-readback \
	  "consistent read mixes two messages" \
	  "$(call murphi_off,CPU_CHECKS_HOLD)"
	@# deliberate faults
	@$(MURPHI_CHECK) $(MESSAGES_MODEL) messages-no-nonce-check \
	  "replay accepted" \
	  "s/^         & newer_nonce(script_generation(m), script_nonce(m), state);/;/"
	@$(MURPHI_CHECK) $(MESSAGES_MODEL) messages-no-hold-drop \
	  "committed copy holds the latest accepted key frame" \
	  "s/accept := !pending\[r\] & accepts/accept := accepts/"
	@$(MURPHI_CHECK) $(MESSAGES_MODEL) messages-commit-over-waiting-flip \
	  "commit found a flip still waiting on the hold" \
	  "s/accept := !pending\[r\] & accepts/accept := accepts/; /^invariant \"committed copy/,/^  end;/d"
	@$(MURPHI_CHECK) $(MESSAGES_MODEL) messages-flip-while-held \
	  "consistent read" \
	  "s/^        if held(r) then/        if false then/"
	@$(MURPHI_CHECK) $(MESSAGES_MODEL) messages-release-without-flip \
	  "a waiting flip belongs to the held reader" \
	  "s/^      flip(r);/      pending[r] := true;/"
	@$(MURPHI_CHECK) $(MESSAGES_MODEL) messages-forged-read \
	  "consistent read returned data whose tag failed" \
	  "s/^  WORDS: 2;/  WORDS: 1;/; $(call murphi_off,CPU_CHECKS_HOLD)"

model-pipeline: model-install
	@$(MURPHI_CHECK) $(PIPELINE_MODEL) pipeline pass
	@# rules as specified
	@$(MURPHI_CHECK) $(PIPELINE_MODEL) pipeline-host-any-time \
	  "commit decided on a stale writer state" \
	  "$(call murphi_off,HOST_BETWEEN_MESSAGES)"
	@$(MURPHI_CHECK) $(PIPELINE_MODEL) pipeline-host-keeps-sweep-write \
	  "timeout count resurrected by a stale sweep write" \
	  "$(call murphi_off,HOST_WRITE_DROPS_SWEEP)"
	@$(MURPHI_CHECK) $(PIPELINE_MODEL) pipeline-drop-whole-queue \
	  "no update is lost" \
	  "$(call murphi_off,DROP_OWN_ENTRIES_ONLY)"
	@# deliberate faults
	@$(MURPHI_CHECK) $(PIPELINE_MODEL) pipeline-no-queue-forwarding \
	  "compare saw a stale writer state" \
	  "s/found := newest_accepted(compare_entry);/found := QUEUE;/"
	@$(MURPHI_CHECK) $(PIPELINE_MODEL) pipeline-commit-keeps-sweep-write \
	  "sweep write lost an update" \
	  "/case PORT_WRITEBACK:/,/case PORT_HOST_READ:/s/sweep_dirty := true;/sweep_dirty := false;/"
	@$(MURPHI_CHECK) $(PIPELINE_MODEL) pipeline-host-before-writeback \
	  "host read a stale writer state" \
	  "s/elsif queued > 0 & queue\[0\].passed then/elsif queued > 0 \& queue[0].passed \& !host_busy then/"
	@$(MURPHI_CHECK) $(PIPELINE_MODEL) pipeline-stale-commit-readers \
	  "commit_readers differs from the accepted DataSetMessages" \
	  "/^procedure end_message/,/^end;/s/message_accepts\[e\] := false;//"
	@$(MURPHI_CHECK) $(PIPELINE_MODEL) pipeline-queue-overflow \
	  "commit queue overflow" \
	  "s/queued + (compare_busy ? 1 : 0) < QUEUE/QUEUE > 0/"
	@$(MURPHI_CHECK) $(PIPELINE_MODEL) pipeline-host-starved \
	  "pipeline drains" \
	  "s/| !HOST_BETWEEN_MESSAGES | !in_message;/| !HOST_BETWEEN_MESSAGES | false;/"
