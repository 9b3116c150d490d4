# Protocol models

MODEL_SOURCE := model
MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300
MODEL_RUMUR := rumur --threads $(MODEL_THREADS) --deadlock-detection off --pack-state off
MODEL_CC := gcc -O2 -mcx16 -std=c11
MODEL_NAMES := failover pipeline

.PHONY: model model-faults $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))

# Generate, compile and check one model
$(addprefix model-,$(MODEL_NAMES)): model-%:
	@mkdir -p $(MODEL_BUILD)
	@echo "model $*: generating the verifier"
	$(MODEL_RUMUR) --output $(MODEL_BUILD)/$*.c $(MODEL_SOURCE)/$*.m
	$(MODEL_CC) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model $*: checking (limit $(MODEL_TIME_LIMIT) s)"
	@timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	tail -n 4 $(MODEL_BUILD)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: FAIL (exit $$status, log $(MODEL_BUILD)/$*.log)"; exit 1; \
	fi; \
	echo "model $*: PASS"

# Planted faults: each copy is edited under build/model and must fail with its own message
MODEL_FAULTS := case1 no_rollback case2 rollback fence_edge replay_purge replay_unreserved intake_order

MODEL_FAULT_case1_MODEL := failover
MODEL_FAULT_case1_EDIT := s/^          if !tracker\[e\]\.pre_pending then/          if true then/
MODEL_FAULT_case1_MESSAGE := pre-image for an entry that does not expect it

MODEL_FAULT_no_rollback_MODEL := failover
MODEL_FAULT_no_rollback_EDIT := s/^          push_wq(e, true, tracker\[e\]\.line, tracker\[e\]\.pre);/          tracker[e].rollback := false;/
MODEL_FAULT_no_rollback_MESSAGE := memory holds the architectural value when idle

MODEL_FAULT_case2_MODEL := pipeline
MODEL_FAULT_case2_EDIT := s/ndr_reserved\[h\] < NDR_DEPTH/ndr_queued[h] < NDR_DEPTH/; s/^  ndr_count_t: 0\.\.NDR_DEPTH;/  ndr_count_t: 0..ENTRIES;/
MODEL_FAULT_case2_MESSAGE := NDR queue overflow

MODEL_FAULT_rollback_MODEL := pipeline
MODEL_FAULT_rollback_EDIT := s/^        if tracker\[e\]\.rollback then/        if false then/
MODEL_FAULT_rollback_MESSAGE := write queue names a free entry

MODEL_FAULT_fence_edge_MODEL := pipeline
MODEL_FAULT_fence_edge_EDIT := s/^      if fence_new\[h\] then/      if pin_reg[h] \& !fence[h] then/
MODEL_FAULT_fence_edge_MESSAGE := a fenced head admits nothing

MODEL_FAULT_replay_purge_MODEL := failover
MODEL_FAULT_replay_purge_EDIT := s/^    purge_replays(h);/    rq_count := rq_count;/
MODEL_FAULT_replay_purge_MESSAGE := media takes a read whose tag does not expect it

MODEL_FAULT_replay_unreserved_MODEL := failover
MODEL_FAULT_replay_unreserved_EDIT := s/^    drs_reserved\[h\] := true;/    drs_reserved[h] := false;/
MODEL_FAULT_replay_unreserved_MESSAGE := replay response without its reserved DRS line

MODEL_FAULT_intake_order_MODEL := pipeline
MODEL_FAULT_intake_order_EDIT := s/rwd_skid\[h\]\.valid \& (!req_skid\[h\]\.valid | read_younger\[h\]) then/rwd_skid[h].valid \& !req_skid[h].valid then/
MODEL_FAULT_intake_order_MESSAGE := a read never enters C1 ahead of an older write of its head

model-faults:
	@mkdir -p $(MODEL_BUILD)
	@set -e; for fault in $(MODEL_FAULTS); do \
	  case $$fault in \
	    case1) model=$(MODEL_FAULT_case1_MODEL); edit='$(MODEL_FAULT_case1_EDIT)'; message='$(MODEL_FAULT_case1_MESSAGE)';; \
	    no_rollback) model=$(MODEL_FAULT_no_rollback_MODEL); edit='$(MODEL_FAULT_no_rollback_EDIT)'; message='$(MODEL_FAULT_no_rollback_MESSAGE)';; \
	    case2) model=$(MODEL_FAULT_case2_MODEL); edit='$(MODEL_FAULT_case2_EDIT)'; message='$(MODEL_FAULT_case2_MESSAGE)';; \
	    rollback) model=$(MODEL_FAULT_rollback_MODEL); edit='$(MODEL_FAULT_rollback_EDIT)'; message='$(MODEL_FAULT_rollback_MESSAGE)';; \
	    fence_edge) model=$(MODEL_FAULT_fence_edge_MODEL); edit='$(MODEL_FAULT_fence_edge_EDIT)'; message='$(MODEL_FAULT_fence_edge_MESSAGE)';; \
	    replay_purge) model=$(MODEL_FAULT_replay_purge_MODEL); edit='$(MODEL_FAULT_replay_purge_EDIT)'; message='$(MODEL_FAULT_replay_purge_MESSAGE)';; \
	    replay_unreserved) model=$(MODEL_FAULT_replay_unreserved_MODEL); edit='$(MODEL_FAULT_replay_unreserved_EDIT)'; message='$(MODEL_FAULT_replay_unreserved_MESSAGE)';; \
	    intake_order) model=$(MODEL_FAULT_intake_order_MODEL); edit='$(MODEL_FAULT_intake_order_EDIT)'; message='$(MODEL_FAULT_intake_order_MESSAGE)';; \
	  esac; \
	  copy=$(MODEL_BUILD)/fault_$$fault; \
	  sed -e "$$edit" $(MODEL_SOURCE)/$$model.m > $$copy.m; \
	  if cmp -s $(MODEL_SOURCE)/$$model.m $$copy.m; then \
	    echo "fault $$fault: edit did not apply to $$model.m"; exit 1; \
	  fi; \
	  echo "fault $$fault: checking a copy of $$model"; \
	  $(MODEL_RUMUR) --quiet --output $$copy.c $$copy.m; \
	  $(MODEL_CC) -o $$copy $$copy.c -lpthread; \
	  status=0; timeout $(MODEL_TIME_LIMIT) $$copy > $$copy.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "$$message" $$copy.log; then \
	    echo "fault $$fault: NOT CAUGHT (exit $$status, log $$copy.log)"; exit 1; \
	  fi; \
	  echo "fault $$fault: caught ($$message)"; \
	done
