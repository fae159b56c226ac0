BENCH_DIR ?= build/bench
BENCH_FILES := $(strip $(file < tb/tlee_tb.f))
BENCH_SEEDS ?= 1-10
BENCH_JOBS ?= 4

.PHONY: bench-seeds

# The bench is built as sign-off builds it. Its runs take a seventh of the
# time that the simulator's own build of it takes, which matters at 60 runs.
# $(call build_bench,DIR,FILE_LIST)
build_bench = mkdir -p $(1) && verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal \
  --top-module tlee_tb -f $(2) --Mdir $(1)/obj -o tlee_tb > $(1)/build.log 2>&1 \
  || { tail -n 20 $(1)/build.log; exit 1; }

$(BENCH_DIR)/units7/obj/tlee_tb: tb/tlee_tb.f $(BENCH_FILES)
	$(call build_bench,$(BENCH_DIR)/units7,tb/tlee_tb.f)

# the design's runs at every seed; passes only when all of them pass
bench-seeds: $(BENCH_DIR)/units7/obj/tlee_tb tb/bench_seeds.py
	python3 tb/bench_seeds.py --design designs/trelleborg_lee.json --binary $< \
	  --seeds $(BENCH_SEEDS) --jobs $(BENCH_JOBS) --dir $(BENCH_DIR)/seeds
