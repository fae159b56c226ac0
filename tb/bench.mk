comma := ,
BENCH_DIR ?= build/bench
BENCH_FILES := $(strip $(file < tb/tlee_tb.f))
BENCH_SEEDS ?= 1-10
BENCH_JOBS ?= 4
BENCH_UNITS ?= 4 5 6
BENCH_UNIT_RUNS ?= +test=workload,+seed=1,+cycles=2000 +test=windows,+seed=1 +test=closes,+seed=1

.PHONY: bench-seeds bench-phases bench-phases-patched bench-units bench-survivors bench-patched bench-listed-faults
.PRECIOUS: $(BENCH_DIR)/units%/tlee_pkg.sv $(BENCH_DIR)/units%/files.f $(BENCH_DIR)/survivor%/files.f \
  $(BENCH_DIR)/patched-%/files.f

# The bench is built as sign-off builds it. Its runs take a seventh of the
# time that the simulator's own build of it takes, which matters at 60 runs.
# $(call build_bench,DIR,FILE_LIST)
build_bench = mkdir -p $(1) && verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal \
  --top-module tlee_tb -f $(2) --Mdir $(1)/obj -o tlee_tb > $(1)/build.log 2>&1 \
  || { tail -n 20 $(1)/build.log; exit 1; }

$(BENCH_DIR)/units7/obj/tlee_tb: tb/tlee_tb.f $(BENCH_FILES)
	$(call build_bench,$(BENCH_DIR)/units7,tb/tlee_tb.f)

# the package at another size, and a file list that takes it in place of rtl/'s
$(BENCH_DIR)/units%/tlee_pkg.sv: rtl/tlee_pkg.sv
	mkdir -p $(@D)
	sed 's/^\(  localparam int UNITS = \)[0-9]*;$$/\1$*;/' $< > $@
	grep -q '^  localparam int UNITS = $*;$$' $@

$(BENCH_DIR)/units%/files.f: tb/tlee_tb.f $(BENCH_DIR)/units%/tlee_pkg.sv
	sed 's|^rtl/tlee_pkg.sv$$|$(BENCH_DIR)/units$*/tlee_pkg.sv|' $< > $@
	grep -q '^$(BENCH_DIR)/units$*/tlee_pkg.sv$$' $@

$(BENCH_DIR)/units%/obj/tlee_tb: $(BENCH_DIR)/units%/files.f $(BENCH_FILES)
	$(call build_bench,$(BENCH_DIR)/units$*,$<)

# the design's runs at every seed; passes only when all of them pass
bench-seeds: $(BENCH_DIR)/units7/obj/tlee_tb tb/bench_seeds.py
	python3 tb/bench_seeds.py --design designs/trelleborg_lee.json --binary $< \
	  --seeds $(BENCH_SEEDS) --jobs $(BENCH_JOBS) --dir $(BENCH_DIR)/seeds

# The workload's arrival orders alone, each restarted from drained peers
# after every wait of BENCH_PHASES cycles, which moves the start of the
# traffic through each cycle of the issue calendar. Every run must keep 1000
# beats per 1000 cycles. The pairs order sends the random order's one-beat
# transactions of two slots with the peers in turn.
BENCH_PHASES ?= 0-99
BENCH_PHASE_SEEDS ?= 1
BENCH_ORDERS ?= turns windows random pairs

# $(call bench_phases,BINARY,DIR)
bench_phases = python3 tb/bench_seeds.py --design designs/trelleborg_lee.json --binary $(1) \
  --seeds $(BENCH_PHASE_SEEDS) --phases $(BENCH_PHASES) --jobs $(BENCH_JOBS) --dir $(2) \
  $(foreach order,$(BENCH_ORDERS),--run "+test=workload +order=$(order)")

bench-phases: $(BENCH_DIR)/units7/obj/tlee_tb tb/bench_seeds.py
	$(call bench_phases,$<,$(BENCH_DIR)/phases)

# the same runs on a broken copy of rtl/, which must lose a beat in one of
# them: make bench-phases-patched PHASES_PATCH=held_write_read_barred
PHASES_PATCH ?= held_write_read_barred

bench-phases-patched: $(BENCH_DIR)/patched-$(PHASES_PATCH)/obj/tlee_tb tb/bench_seeds.py
	@if $(call bench_phases,$<,$(BENCH_DIR)/patched-$(PHASES_PATCH)/phases); then \
	  echo "bench-phases-patched: $(PHASES_PATCH) not caught"; exit 1; fi; \
	echo "bench-phases-patched: $(PHASES_PATCH) caught"

# short workload runs at the accepted smaller sizes, each held to its own
# ideal rate, the windows run with its sweep of lone closes, and the closes
# run with its bound on the wait for a tag
bench-units: $(foreach units,$(BENCH_UNITS),$(BENCH_DIR)/units$(units)/obj/tlee_tb) tb/bench_seeds.py
	@failed=; \
	for units in $(BENCH_UNITS); do \
	  echo "== $$units round units"; \
	  python3 tb/bench_seeds.py --design designs/trelleborg_lee.json --binary $(BENCH_DIR)/units$$units/obj/tlee_tb \
	    --seeds 1 --jobs $(BENCH_JOBS) --dir $(BENCH_DIR)/units$$units/runs \
	    $(foreach run,$(BENCH_UNIT_RUNS),--run "$(subst $(comma), ,$(run))") || failed="$$failed $$units"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-units: failed at$$failed round units"; exit 1; fi

# The judge of the listed runs on copies of the last bench-units runs, each
# with one fault that it must refuse: another check failing in the 4-unit
# workload run, a lower rate there, and one more lone close missing at 6
# units. The copy without a fault must pass.
LISTED_FAULTS := $(BENCH_DIR)/listed_faults
LISTED_CASES := clean other_error lower_rate lone_close

bench-listed-faults: tb/bench_listed.py
	rm -rf $(LISTED_FAULTS)
	for case in $(LISTED_CASES); do \
	  for units in $(BENCH_UNITS); do \
	    mkdir -p $(LISTED_FAULTS)/$$case/units$$units; \
	    cp -r $(BENCH_DIR)/units$$units/runs $(LISTED_FAULTS)/$$case/units$$units/runs; \
	  done; \
	done
	sed -i 's/^BENCH FAIL$$/[0.000 ns] ERROR peer 5: tag shares its beat with another slot\nBENCH FAIL/' \
	  $(LISTED_FAULTS)/other_error/units4/runs/workload.1.log
	awk '$$1 == "FIGURE" && $$2 == "beats_per_kcycle" {$$3 -= 10} {print}' $(LISTED_FAULTS)/lower_rate/units4/runs/workload.1.log \
	  > $(LISTED_FAULTS)/lower_rate/workload.1.log && mv $(LISTED_FAULTS)/lower_rate/workload.1.log $(LISTED_FAULTS)/lower_rate/units4/runs/
	awk '!done && /^lone closes with the last slot in half / {done = sub(/: [1-9][0-9]* at /, ": 0 at ") || sub(/, [1-9][0-9]* at /, ", 0 at ")} {print}' \
	  $(LISTED_FAULTS)/lone_close/units6/runs/windows.1.log > $(LISTED_FAULTS)/lone_close/windows.1.log \
	  && mv $(LISTED_FAULTS)/lone_close/windows.1.log $(LISTED_FAULTS)/lone_close/units6/runs/
	@missed=; \
	for case in $(LISTED_CASES); do \
	  echo "== $$case"; \
	  if python3 tb/bench_listed.py --dir $(LISTED_FAULTS)/$$case --units "$(BENCH_UNITS)" --listed "$(BENCH_UNITS_LISTED)"; then \
	    result=passed; else result=failed; fi; \
	  expected=failed; [ $$case != clean ] || expected=passed; \
	  [ $$result = $$expected ] || missed="$$missed $$case"; \
	done; \
	if [ -n "$$missed" ]; then echo "bench-listed-faults: not as expected:$$missed"; exit 1; fi; \
	echo "bench-listed-faults: every fault refused, the clean copy passed"

# Sign-off's survivors as patches on a copy of rtl/, at a size where a
# peer's beats can come three cycles apart. Each must fail a run that
# passes on the RTL at that size, so the windows run, which fails there on
# the RTL too, is left out. Survivors 94, 97 and 104 hold the close of one
# quiet peer until other traffic stops, which only the closes run keeps up.
# Survivor 99 is kept as a patch but left out of the list: it keeps the first
# stage of egress's beat line through a core reset, and that stage's note is
# empty once the synchronized reset has lasted three cycles, so no reset of
# the 4 cycles that rst_n must last shows it at a port.
SURVIVORS ?= 11 94 97 104
SURVIVOR_UNITS ?= 6
SURVIVOR_RUNS ?= +test=workload,+seed=1,+cycles=2000 +test=closes,+seed=1

$(BENCH_DIR)/survivor%/files.f: tests/cases/survivor%.patch $(BENCH_DIR)/units$(SURVIVOR_UNITS)/tlee_pkg.sv tb/tlee_tb.f
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -s -p1 -d $(@D) < $<
	cp $(BENCH_DIR)/units$(SURVIVOR_UNITS)/tlee_pkg.sv $(@D)/rtl/tlee_pkg.sv
	sed 's|^rtl/|$(@D)/rtl/|' tb/tlee_tb.f > $@

$(BENCH_DIR)/survivor%/obj/tlee_tb: $(BENCH_DIR)/survivor%/files.f $(filter tb/%,$(BENCH_FILES))
	$(call build_bench,$(BENCH_DIR)/survivor$*,$<)

bench-survivors: $(foreach number,$(SURVIVORS),$(BENCH_DIR)/survivor$(number)/obj/tlee_tb) tb/bench_seeds.py
	@missed=; \
	for number in $(SURVIVORS); do \
	  echo "== survivor $$number at $(SURVIVOR_UNITS) round units"; \
	  if python3 tb/bench_seeds.py --design designs/trelleborg_lee.json --binary $(BENCH_DIR)/survivor$$number/obj/tlee_tb \
	    --seeds 1 --jobs $(BENCH_JOBS) --dir $(BENCH_DIR)/survivor$$number/runs \
	    $(foreach run,$(SURVIVOR_RUNS),--run "$(subst $(comma), ,$(run))"); then missed="$$missed $$number"; fi; \
	done; \
	if [ -n "$$missed" ]; then echo "bench-survivors: not caught:$$missed"; exit 1; fi; \
	echo "bench-survivors: every survivor caught"

# A broken copy of rtl/ from a patch in tests/cases, on which the six runs must
# fail: make bench-patched PATCH=zero_close_lost
PATCH ?= zero_close_lost

$(BENCH_DIR)/patched-%/files.f: tests/cases/%.patch tb/tlee_tb.f
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -s -p1 -d $(@D) < $<
	sed 's|^rtl/|$(@D)/rtl/|' tb/tlee_tb.f > $@

$(BENCH_DIR)/patched-%/obj/tlee_tb: $(BENCH_DIR)/patched-%/files.f $(filter tb/%,$(BENCH_FILES))
	$(call build_bench,$(BENCH_DIR)/patched-$*,$<)

bench-patched: $(BENCH_DIR)/patched-$(PATCH)/obj/tlee_tb tb/bench_seeds.py
	@if python3 tb/bench_seeds.py --design designs/trelleborg_lee.json --binary $< \
	  --seeds 1 --jobs $(BENCH_JOBS) --dir $(BENCH_DIR)/patched-$(PATCH)/runs; then \
	  echo "bench-patched: $(PATCH) not caught"; exit 1; fi; \
	echo "bench-patched: $(PATCH) caught"

# The packer alone, driven at its ports, with a copy of rtl/ at each size,
# patched first when a patch is named. A size passes when the run ends in
# BENCH PASS and no assertion fires.
# $(call packer_bench,TARGET,PLAN,UNITS,DIR,PATCH)
define packer_bench
rm -rf $(4)
mkdir -p $(4)
cp -r rtl doc $(4)/
$(if $(5),patch -s -p1 -d $(4) < $(5))
@failed=; \
for units in $(3); do \
  dir=$(4)/units$$units; \
  mkdir -p $$dir; \
  sed "s/^\(  localparam int UNITS = \)[0-9]*;$$/\1$$units;/" $(4)/rtl/tlee_pkg.sv > $$dir/tlee_pkg.sv; \
  grep -q "^  localparam int UNITS = $$units;$$" $$dir/tlee_pkg.sv || exit 1; \
  sed "s|^\.\./\.\./rtl/tlee_pkg.sv$$|$$dir/tlee_pkg.sv|; s|^\.\./\.\./rtl/|$(4)/rtl/|; s|^tlee_packer_tb|tb/unit/tlee_packer_tb|" \
    tb/unit/tlee_packer_tb.f > $$dir/files.f; \
  echo "== $$units round units"; \
  status=0; \
  $(call simulate,tlee_packer_tb,-f $$dir/files.f +plan=$(2),$$dir/run.log) || status=1; \
  grep -m 1 -B 1 'tlee_packer_tb\.dut\.' $$dir/run.log; \
  grep -E '^(\[cycle|held|closes|tag|BENCH)' $$dir/run.log; \
  test "$$(tail -n 1 $$dir/run.log)" = "BENCH PASS" || status=1; \
  [ $$status -eq 0 ] || failed="$$failed $$units"; \
done; \
if [ -n "$$failed" ]; then echo "$(1): failed at$$failed round units$(if $(5), with $(5))"; exit 1; fi; \
echo "$(1): passed$(if $(5), with $(5))"
endef

# PACKER_PATCH names one patch for every plan of bench-packer.
PACKER_PATCH ?=

# The traffic of finding DR-43 (Design review), at 7 and 6 units: a close
# held on pair {0,1} after a credit stall, while closes on pair {2,3} keep
# the tag queue at TAG_QUEUE - 2 and single rows let each urgent tag give
# way into the held pair's next cycle. A size passes when the held close
# starts within HOLD_LIMIT cycles with a credit. With the held cycle open
# to urgent tags again it must fail:
# make bench-dr43 HOLD_PATCH=tests/cases/held_cycle_open.patch
HOLD_DIR ?= $(BENCH_DIR)/hold
HOLD_UNITS ?= 7 6
HOLD_PATCH ?= $(PACKER_PATCH)

# An urgent tag's one deferral (Specification, section Issue calendar), at
# 7, 6 and 5 units. At 4 units no tag can give way, since no two serving
# cycles in a row serve different pairs, and the plan fails there. With the
# deferral never recorded the tag gives way in every offered cycle, and the
# run must fail: make bench-deferral DEFER_PATCH=tests/cases/tag_deferral_lost.patch
DEFER_DIR ?= $(BENCH_DIR)/deferral
DEFER_UNITS ?= 7 6 5
DEFER_PATCH ?= $(PACKER_PATCH)

# A tag read through a held mask write, at 7 units: three tags back to back,
# a close and its F1, and then a cycle that only the next tag can take. With
# the earlier rule, which barred a tag whenever egress held a mask write,
# that cycle goes empty and the run must fail:
# make bench-tags TAGS_PATCH=tests/cases/held_write_read_barred.patch
TAGS_DIR ?= $(BENCH_DIR)/tags
TAGS_UNITS ?= 7
TAGS_PATCH ?= $(PACKER_PATCH)

# The tags of finding DR-46 (Design review), at 7 units: three tags back to
# back, a data beat, and then a cycle that only the next tag can take, whose
# read meets a held write and a new one. Two more tags then fill the mask
# write buffer. With the one-entry buffer that cycle goes empty and the run
# must fail: make bench-turns TURNS_PATCH=tests/cases/mask_buffer_one_entry.patch
TURNS_DIR ?= $(BENCH_DIR)/turns
TURNS_UNITS ?= 7
TURNS_PATCH ?= $(PACKER_PATCH)

.PHONY: bench-dr43 bench-deferral bench-tags bench-turns bench-packer

bench-dr43: tb/unit/tlee_packer_tb.f tb/unit/tlee_packer_tb.sv $(HOLD_PATCH)
	$(call packer_bench,bench-dr43,hold,$(HOLD_UNITS),$(HOLD_DIR),$(HOLD_PATCH))

bench-deferral: tb/unit/tlee_packer_tb.f tb/unit/tlee_packer_tb.sv $(DEFER_PATCH)
	$(call packer_bench,bench-deferral,deferral,$(DEFER_UNITS),$(DEFER_DIR),$(DEFER_PATCH))

bench-tags: tb/unit/tlee_packer_tb.f tb/unit/tlee_packer_tb.sv $(TAGS_PATCH)
	$(call packer_bench,bench-tags,tags,$(TAGS_UNITS),$(TAGS_DIR),$(TAGS_PATCH))

bench-turns: tb/unit/tlee_packer_tb.f tb/unit/tlee_packer_tb.sv $(TURNS_PATCH)
	$(call packer_bench,bench-turns,turns,$(TURNS_UNITS),$(TURNS_DIR),$(TURNS_PATCH))

bench-packer: bench-dr43 bench-deferral bench-tags bench-turns
