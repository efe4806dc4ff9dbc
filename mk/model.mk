# ============================================================================
# model.mk -- model checks of the queue manager protocol
# ============================================================================

MODEL_DIR     ?= model/murphi
MODEL_OUT     ?= build/model
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc -O2 -mcx16

MODEL_PASS    := tm_qm_messages tm_qm_pipeline

# Switched copies of the pipeline model that must fail with the named error
MODEL_FAIL    := FORWARDING=false:dequeue_chase_returned_a_stale_link \
                 EAGER_POP=true:free_chain_push_while_its_head_is_unknown

.PHONY: model

model:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found, install the rumur package" >&2; exit 1; }
	@mkdir -p $(MODEL_OUT)
	@for m in $(MODEL_PASS); do \
	  $(RUMUR) --threads $(MODEL_THREADS) -q --output $(MODEL_OUT)/$$m.c $(MODEL_DIR)/$$m.m || exit 1; \
	  $(MODEL_CC) -o $(MODEL_OUT)/$$m $(MODEL_OUT)/$$m.c -lpthread || exit 1; \
	  timeout $(MODEL_LIMIT) $(MODEL_OUT)/$$m > $(MODEL_OUT)/$$m.log 2>&1; rc=$$?; \
	  if [ $$rc -ne 0 ] || ! grep -q "No error found" $(MODEL_OUT)/$$m.log; then \
	    echo "model: $$m FAILED (exit $$rc, see $(MODEL_OUT)/$$m.log)" >&2; exit 1; fi; \
	  echo "model: $$m passed, $$(grep -E '^[[:space:]]*[0-9]+ states' $(MODEL_OUT)/$$m.log | sed 's/^[[:space:]]*//')"; \
	done
	@for v in $(MODEL_FAIL); do \
	  sw=$${v%%:*}; name=$${sw%%=*}; value=$${sw##*=}; msg=$$(echo $${v##*:} | tr _ ' '); \
	  m=tm_qm_pipeline_$$name; \
	  sed "s/^  $$name *: [a-z]*;/  $$name : $$value;/" $(MODEL_DIR)/tm_qm_pipeline.m > $(MODEL_OUT)/$$m.m; \
	  grep -q "^  $$name : $$value;" $(MODEL_OUT)/$$m.m || { echo "model: switch $$name not found" >&2; exit 1; }; \
	  $(RUMUR) --threads $(MODEL_THREADS) -q --output $(MODEL_OUT)/$$m.c $(MODEL_OUT)/$$m.m || exit 1; \
	  $(MODEL_CC) -o $(MODEL_OUT)/$$m $(MODEL_OUT)/$$m.c -lpthread || exit 1; \
	  timeout $(MODEL_LIMIT) $(MODEL_OUT)/$$m > $(MODEL_OUT)/$$m.log 2>&1; \
	  if ! grep -q "$$msg" $(MODEL_OUT)/$$m.log; then \
	    echo "model: $$name=$$value did not give the expected counterexample ($$msg)" >&2; exit 1; fi; \
	  echo "model: $$name=$$value fails as expected ($$msg)"; \
	done

# ============================================================================
# Property check of the drain start
# ============================================================================

SBY          ?= sby
FORMAL_DIR   ?= model/formal
FORMAL_OUT   ?= build/formal
FORMAL_LIMIT ?= 600

.PHONY: formal

# The task prove must pass, and the task bad, with the hold term dropped
# from the property, must fail on that assertion.
formal:
	@command -v $(SBY) >/dev/null || { echo "formal: $(SBY) not found" >&2; exit 1; }
	@rm -rf $(FORMAL_OUT) && mkdir -p $(FORMAL_OUT)
	@timeout $(FORMAL_LIMIT) $(SBY) -f -d $(FORMAL_OUT)/prove $(FORMAL_DIR)/tm_queue_mgr_start.sby prove \
	  > $(FORMAL_OUT)/prove.log 2>&1; \
	  grep -q "DONE (PASS, rc=0)" $(FORMAL_OUT)/prove.log \
	  || { echo "formal: drain start property not proved (see $(FORMAL_OUT)/prove.log)" >&2; exit 1; }
	@echo "formal: drain start property proved"
	@timeout $(FORMAL_LIMIT) $(SBY) -f -d $(FORMAL_OUT)/bad $(FORMAL_DIR)/tm_queue_mgr_start.sby bad \
	  > $(FORMAL_OUT)/bad.log 2>&1; \
	  grep -q "DONE (FAIL, rc=2)" $(FORMAL_OUT)/bad.log \
	  && grep -q "failed assertion .*tm_queue_mgr_start_check.sv:32" $(FORMAL_OUT)/bad.log \
	  || { echo "formal: the property without the hold term did not fail (see $(FORMAL_OUT)/bad.log)" >&2; exit 1; }
	@echo "formal: the property without the hold term fails as expected"

# ============================================================================
# Property check of the recycle FIFO bound
# ============================================================================

FREE_LIST_OUT ?= $(FORMAL_OUT)-free-list

.PHONY: formal-free-list
formal: formal-free-list

# The task prove must pass, and the task bad, whose hold ignores the cells
# on their way, must fail on the bound.
formal-free-list:
	@command -v $(SBY) >/dev/null || { echo "formal: $(SBY) not found" >&2; exit 1; }
	@rm -rf $(FREE_LIST_OUT) && mkdir -p $(FREE_LIST_OUT)
	@timeout $(FORMAL_LIMIT) $(SBY) -f -d $(FREE_LIST_OUT)/prove $(FORMAL_DIR)/tm_free_list_bound.sby prove \
	  > $(FREE_LIST_OUT)/prove.log 2>&1; \
	  grep -q "DONE (PASS, rc=0)" $(FREE_LIST_OUT)/prove.log \
	  || { echo "formal: recycle FIFO bound not proved (see $(FREE_LIST_OUT)/prove.log)" >&2; exit 1; }
	@echo "formal: recycle FIFO bound proved"
	@timeout $(FORMAL_LIMIT) $(SBY) -f -d $(FREE_LIST_OUT)/bad $(FORMAL_DIR)/tm_free_list_bound.sby bad \
	  > $(FREE_LIST_OUT)/bad.log 2>&1; \
	  grep -q "DONE (FAIL, rc=2)" $(FREE_LIST_OUT)/bad.log \
	  && grep -q "failed assertion .*tm_free_list_bound_check.sv" $(FREE_LIST_OUT)/bad.log \
	  || { echo "formal: the hold without the cells on their way did not fail (see $(FREE_LIST_OUT)/bad.log)" >&2; exit 1; }
	@echo "formal: the hold without the cells on their way fails as expected"
