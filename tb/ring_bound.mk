RING_BOUND_DIR ?= build/ring_bound
RING_BOUND_SOURCES ?= $(strip $(file < tb/tlee_tb.f)) tb/tlee_tb_latency.sv
RING_BOUND_RUNS = $(shell python3 -c 'import json, sys; print(" ".join(run.replace(" ", ",") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' designs/trelleborg_lee.json)

.PHONY: ring-bound

# slot to ciphertext within 32 cycles at every partition's ports, over every
# run of the bench. The checker is bound in here and not in sign-off's runs,
# whose bench may not reach inside the design, and only its lines are judged.
ring-bound:
	@mkdir -p $(RING_BOUND_DIR)
	@failed=0; \
	for run in $(RING_BOUND_RUNS); do \
	  log=$(RING_BOUND_DIR)/$$run.log; \
	  $(call simulate,tlee_tb,$(RING_BOUND_SOURCES) $$(echo $$run | tr , ' ') +period_ns=0.709,$$log); \
	  echo "$$run"; \
	  grep '^RING' $$log; \
	  if grep -q 'ERROR .*u_latency' $$log || test $$(awk '/^RING/ && $$3 > 0 && $$7 <= 32' $$log | wc -l) -ne 4; then \
	    grep 'ERROR .*u_latency' $$log | head -n 5; \
	    echo "ring-bound: $$run failed"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
