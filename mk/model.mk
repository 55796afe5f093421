# -----------------------------------------------------------------------------
# model.mk : protocol model checks of host link and lookup
# -----------------------------------------------------------------------------

MODEL_DIR     := models
MODEL_OUT     ?= $(BUILD)/model
MODEL_RUNS    := host_link lookup_pipe lookup_pipe_ways lookup_pipe_ways_idle lookup_pipe_ways_errors
MODEL_THREADS := 4
MODEL_LIMIT   := 300
MODEL_CC      ?= cc
MODEL_CFLAGS  := -std=gnu11 -O2 -mcx16
MODEL_FLAGS   := --threads $(MODEL_THREADS) --deadlock-detection stuck --counterexample-trace diff

# Runs and the constants each one changes in its source. Two pending lines
# in one set need two ways, so only the two-way runs can reach R2 or E3, and
# their cover checks fail the run when the case is not reached. With two
# ways, any two of idle cycles, atomics and tag errors took 203 s to 349 s,
# too close to the time limit or past it, so each two-way run keeps one of
# them.
host_link_SOURCE                 := host_link
lookup_pipe_SOURCE               := lookup_pipe
lookup_pipe_ways_SOURCE          := lookup_pipe
lookup_pipe_ways_SETTINGS        := WAYS=2 IDLE_CYCLES=false TAG_ERRORS=0 CHECK_R2=true
lookup_pipe_ways_idle_SOURCE     := lookup_pipe
lookup_pipe_ways_idle_SETTINGS   := WAYS=2 ATOMICS=false TAG_ERRORS=0 CHECK_R2=true
lookup_pipe_ways_errors_SOURCE   := lookup_pipe
lookup_pipe_ways_errors_SETTINGS := WAYS=2 IDLE_CYCLES=false ATOMICS=false CHECK_R2=true CHECK_E3=true

# Switches that each remove one rule of the design, and HOST_WB_FIRST, which
# removes a rule of the model's host. A run with its switch cleared must find
# a fault.
host_link_FAULTS        := FIX_MASK_CLEAR FIX_RESET_ANSWER FIX_RESET_WB FIX_SHARED_PUT_ERR HOLD_MISS_ON_WB DELIVER_IN_ORDER HOST_WB_FIRST
lookup_pipe_FAULTS      := FIX_SAME_SET FIX_MASK_CLEAR FIX_SHARED_PUT_ERR HOLD_MISS_ON_WB FIX_ONE_ENTRY FIX_SAME_SOURCE

# A second entry for a pending line needs a third entry, and the two entries
# of other lines need a way each.
lookup_pipe_FIX_ONE_ENTRY_SETTINGS := WAYS=2 ENTRIES=3 IDLE_CYCLES=false ATOMICS=false

# Another entry can be ready beside the held one only with two ways.
lookup_pipe_FIX_SAME_SOURCE_SETTINGS := WAYS=2 IDLE_CYCLES=false ATOMICS=false

.PHONY: model model-faults model-tools

model-tools:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@command -v $(MODEL_CC) >/dev/null || { echo "model: C compiler $(MODEL_CC) not found"; exit 1; }

# copy a source with changed constants; every setting must match a constant
model_copy = sed -e '' $(foreach setting,$(3),-e 's/^\(  $(word 1,$(subst =, ,$(setting))) *: *\)[a-z0-9]*;/\1$(word 2,$(subst =, ,$(setting)));/') $(1) >$(2); \
  $(foreach setting,$(3),grep -q '^  $(word 1,$(subst =, ,$(setting))) *: *$(word 2,$(subst =, ,$(setting)));' $(2) || { echo "model: no constant $(setting) in $(1)"; exit 1; };)

# build and run one model source; a run passes only on the verifier's own
# "No error found" line with a zero exit inside the time limit, and with a
# states line that counts more than zero states
model_run = rumur $(MODEL_FLAGS) -o $(2).c $(1) >$(2).gen 2>&1 || { cat $(2).gen; exit 1; }; \
  $(MODEL_CC) $(MODEL_CFLAGS) -o $(2) $(2).c -lpthread || exit 1; \
  status=0; timeout $(MODEL_LIMIT) $(2) >$(2).log 2>&1 || status=$$?

model: model-tools
	@mkdir -p $(MODEL_OUT)
	@$(foreach name,$(MODEL_RUNS), \
	  $(call model_copy,$(MODEL_DIR)/$($(name)_SOURCE).m,$(MODEL_OUT)/$(name).m,$($(name)_SETTINGS)) \
	  start=$$(date +%s); \
	  $(call model_run,$(MODEL_OUT)/$(name).m,$(MODEL_OUT)/$(name)); \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^\s*[0-9]+ states,' $(MODEL_OUT)/$(name).log | tr -s ' \t' ' '); \
	  explored=$$(printf '%s\n' "$$states" | sed -n 's/^ *\([0-9][0-9]*\) states,.*/\1/p' | head -1); \
	  covers=$$($(foreach case,$(patsubst CHECK_%=true,%,$(filter CHECK_%=true,$($(name)_SETTINGS))), \
	    grep -E '^\s*cover "$(case), .*" hit' $(MODEL_OUT)/$(name).log;)); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_OUT)/$(name).log && [ "$${explored:-0}" -gt 0 ]; then \
	    echo "MODEL $(name) PASS ($$seconds s,$$states)"; \
	    [ -z "$$covers" ] || printf '%s\n' "$$covers" | sed 's/^\s*/MODEL $(name) /'; \
	  elif [ $$status -eq 124 ]; then \
	    echo "MODEL $(name) FAIL (time limit of $(MODEL_LIMIT) s)"; exit 1; \
	  elif [ $$status -eq 0 ] && [ "$${explored:-0}" -eq 0 ]; then \
	    echo "MODEL $(name) FAIL (no states explored, see $(MODEL_OUT)/$(name).log)"; exit 1; \
	  else \
	    grep -v 'states explored' $(MODEL_OUT)/$(name).log | head -40; \
	    echo "MODEL $(name) FAIL (see $(MODEL_OUT)/$(name).log)"; exit 1; \
	  fi; \
	)

model-faults: model-tools
	@mkdir -p $(MODEL_OUT)/faults
	@$(foreach name,host_link lookup_pipe,$(foreach switch,$($(name)_FAULTS), \
	  copy=$(MODEL_OUT)/faults/$(name)_$(switch); \
	  $(call model_copy,$(MODEL_DIR)/$(name).m,$$copy.m,$(switch)=false $($(name)_$(switch)_SETTINGS)) \
	  $(call model_run,$$copy.m,$$copy); \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -qE 'failed|deadlock' $$copy.log; then \
	    echo "FAULT $(name) $(switch) FOUND: $$(grep -m1 -E 'failed|deadlock' $$copy.log | sed 's/^\s*//')"; \
	  else \
	    echo "FAULT $(name) $(switch) MISSED"; exit 1; \
	  fi; \
	))
	@$(foreach case,R2 E3, \
	  copy=$(MODEL_OUT)/faults/lookup_pipe_one_way_$(case); \
	  $(call model_copy,$(MODEL_DIR)/lookup_pipe.m,$$copy.m,CHECK_$(case)=true) \
	  $(call model_run,$$copy.m,$$copy); \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q 'cover ".*" not hit' $$copy.log \
	     && ! grep -qE 'failed|deadlock' $$copy.log; then \
	    echo "COVER lookup_pipe $(case) with one way FOUND: $$(grep -m1 'not hit' $$copy.log | sed 's/^\s*//')"; \
	  else \
	    echo "COVER lookup_pipe $(case) with one way MISSED"; exit 1; \
	  fi; \
	)
