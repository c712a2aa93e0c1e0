# Murphi models of the context pipeline and the credit loop, checked with rumur outside CI

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
RUMUR ?= rumur
MODEL_THREADS ?= 4
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_TIMEOUT ?= 300

# Each run names its model, a sed edit of one constant, extra rumur options, and what it
# must give: pass, bounded (no counterexample, though some covers lie beyond the bound)
# or the message of the counterexample that the variant must produce. Variants run
# on one thread so that the search is breadth first and the trace is a shortest one.
MODEL_RUNS := \
  context_pipeline \
  context_pipeline_all_reads \
  context_pipeline_no_history \
  context_pipeline_one_epoch \
  context_pipeline_no_init_guard \
  credit_loop \
  credit_loop_low_1 \
  credit_loop_low_0

context_pipeline.source := context_pipeline
context_pipeline.expect := pass

# Every read value kept, so the search stops at 12 cycles and runs on one thread, which
# keeps a bounded search complete up to its bound
context_pipeline_all_reads.source := context_pipeline
context_pipeline_all_reads.edit := s/^  CANONICAL: .*;/  CANONICAL: false;/
context_pipeline_all_reads.options := --bound 12
context_pipeline_all_reads.threads := 1
context_pipeline_all_reads.expect := bounded

context_pipeline_no_history.source := context_pipeline
context_pipeline_no_history.edit := s/^  HISTORY_BYPASS: true;/  HISTORY_BYPASS: false;/
context_pipeline_no_history.threads := 1
context_pipeline_no_history.expect := R2 fill differs from the reference

context_pipeline_one_epoch.source := context_pipeline
context_pipeline_one_epoch.edit := s/^  TWO_EPOCHS: true;/  TWO_EPOCHS: false;/
context_pipeline_one_epoch.threads := 1
context_pipeline_one_epoch.expect := R5 stale decision differs from the reference

context_pipeline_no_init_guard.source := context_pipeline
context_pipeline_no_init_guard.edit := s/^  INIT_GUARD: true;/  INIT_GUARD: false;/
context_pipeline_no_init_guard.threads := 1
context_pipeline_no_init_guard.expect := R2 slip decision differs from the reference

credit_loop.source := credit_loop
credit_loop.expect := pass

credit_loop_low_1.source := credit_loop
credit_loop_low_1.edit := s/^  MIN_LOW_CYCLES: 16;/  MIN_LOW_CYCLES: 1;/
credit_loop_low_1.expect := pass

credit_loop_low_0.source := credit_loop
credit_loop_low_0.edit := s/^  MIN_LOW_CYCLES: 16;/  MIN_LOW_CYCLES: 0;/
credit_loop_low_0.threads := 1
credit_loop_low_0.expect := never exceed FIFO_DEPTH

MODEL_LOGS := $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_RUNS)))

.PHONY: model model-tools model-clean
.PRECIOUS: $(MODEL_BUILD)/%.m

model: $(MODEL_LOGS)
	@for run in $(MODEL_RUNS); do \
	  printf '%-32s %-6s %s\n' $$run \
	    "$$(sed -n 's/^result //p' $(MODEL_BUILD)/$$run.log)" \
	    "$$(grep -E '^[[:space:]]+[0-9]+ states' $(MODEL_BUILD)/$$run.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	done

model-tools:
	@command -v $(RUMUR) > /dev/null || { apt-get update && apt-get install -y rumur; }

# Model source with its constant changed; an edit that matches nothing is an error
$(MODEL_BUILD)/%.m: $(MODEL_DIR)/model.mk $(wildcard $(MODEL_DIR)/*.m)
	@mkdir -p $(MODEL_BUILD)
	sed -e '$($*.edit)' $(MODEL_DIR)/$($*.source).m > $@
	@if [ -n '$($*.edit)' ] && cmp -s $@ $(MODEL_DIR)/$($*.source).m; then \
	  echo "$*: edit matched nothing" >&2; rm -f $@; exit 1; \
	fi

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.m | model-tools
	$(RUMUR) --threads $(or $($*.threads),$(MODEL_THREADS)) --deadlock-detection stuttering $($*.options) --output $(MODEL_BUILD)/$*.c $<
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $@.run 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "$*: still running after $(MODEL_TIMEOUT) s" >&2; exit 1; \
	fi; \
	if [ '$($*.expect)' = pass ]; then \
	  grep -q 'No error found' $@.run || { echo "$*: unexpected error, see $@.run" >&2; exit 1; }; \
	elif [ '$($*.expect)' = bounded ]; then \
	  grep -q 'State Space Explored' $@.run && ! grep -q 'error trace' $@.run \
	    || { echo "$*: unexpected error, see $@.run" >&2; exit 1; }; \
	else \
	  grep -q '$($*.expect)' $@.run || { echo "$*: expected counterexample not found, see $@.run" >&2; exit 1; }; \
	fi; \
	{ cat $@.run; echo "result $$( case '$($*.expect)' in pass|bounded) echo pass;; *) echo found;; esac )"; } > $@; \
	rm -f $@.run

model-clean:
	rm -rf $(MODEL_BUILD)
