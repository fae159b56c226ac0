include tools/tools.mk
include flow/reports.mk
include tb/four_state.mk
include tb/ring_bound.mk
include tb/bench.mk

.DELETE_ON_ERROR:
.SECONDEXPANSION:
.PHONY: all synth synth-part synth-top views-part equiv equiv-part equiv-top equiv-last place route gds handoff signoff-inputs part-handoff check-routed \
        check-layout check-layout-faults signoff \
        model test ci ci-model ci-function ci-units ci-flow ci-early ci-equiv ci-floorplan scan-shift scan-shift-part \
        scan-shift-top packer-note-check survivor99-miter FORCE

LEVELS := tlee_part trelleborg_lee
STAMPS := build/stamps
FLOW_MK := flow/flow.mk
FLOW_OUT := build/pnr
REAL_BUILD := $(shell mkdir -p build && cd build && pwd -P)

all: synth

# sources of a level, from its design description
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)
$(foreach level,$(LEVELS),$(eval SOURCES_$(level) := $(call design_files,$(level))))

# a stage depends on a key file that holds the sha256 of its inputs and
# tools. The key is rewritten only when that sum changes, so a stage is
# redone when the content of an input changes and never for a date alone.
$(STAMPS)/%.key: $$(KEY_$$*) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(KEY_$*); $(KEY_TOOLS_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# synthesis and its equivalence with the RTL, per level
define level_rules
KEY_synth-$(1) = designs/$(1).json $$(SOURCES_$(1)) sdc/$(1)_func.sdc tools/synth.tcl tools/tools.mk
KEY_TOOLS_synth-$(1) = $$(SYNTH_VERSION)

build/synth/$(1)/$(1).v: $(STAMPS)/synth-$(1).key
	rm -rf $$(@D)
	mkdir -p $$(@D)
	$$(call synthesize,$(1),$$(@D),$$(SOURCES_$(1)))
	cat $$(@D)/counts.txt

KEY_equiv-$(1) = build/synth/$(1)/$(1).v designs/$(1).json $$(SOURCES_$(1)) tools/equiv.mk tools/tools.mk
KEY_TOOLS_equiv-$(1) = $$(SYNTH_VERSION); $$(EQUIV_VERSION)

build/equiv/$(1)/passed: $(STAMPS)/equiv-$(1).key
	rm -f $$@
	$$(call equivalence,$(1),build/synth/$(1)/$(1).v,$$(SOURCES_$(1)),build/synth/$(1)/stages,$(REAL_BUILD)/equiv/$(1),)
	touch $$@

.PHONY: equiv-last-$(1)
equiv-last-$(1): route
	$$(call equivalence,$(1),$(FLOW_OUT)/$(1)/last.v,$$(SOURCES_$(1)),build/synth/$(1)/stages,$(REAL_BUILD)/equiv/$(1)_last,scan)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# the partition's timing views from its synthesized netlist, before layout
KEY_views-part = build/synth/tlee_part/tlee_part.v sdc/tlee_part_func.sdc tools/views.tcl tools/tools.mk
KEY_TOOLS_views-part = $(PNR_VERSION)

build/synth/tlee_part/views/tlee_part_slow.lib: $(STAMPS)/views-part.key
	rm -rf $(@D)
	$(call timing_views,build/synth/tlee_part/tlee_part.v,$(@D))

views-part: build/synth/tlee_part/views/tlee_part_slow.lib

synth-part: build/synth/tlee_part/tlee_part.v
synth-top: build/synth/trelleborg_lee/trelleborg_lee.v
synth: synth-part synth-top

equiv-part: build/equiv/tlee_part/passed
equiv-top: build/equiv/trelleborg_lee/passed
equiv: equiv-part equiv-top

# the last netlist that the flow wrote, with its scan chains
equiv-last: $(addprefix equiv-last-,$(LEVELS))

# layout, through the physical flow
export SOURCES_tlee_part SOURCES_trelleborg_lee FLOW_OUT
place route gds handoff signoff-inputs part-handoff check-routed check-layout check-layout-faults: synth | $(FLOW_MK)
	$(MAKE) -f $(FLOW_MK) $@

$(FLOW_MK):
	@echo "error: $@ does not exist yet, so there is no layout flow" >&2
	@exit 1

# sign-off of both levels, then the project's own reports. Every one runs
# even when one before it fails, and the target fails at the end. The
# layouts and the partition's hand-off come first, in one run of the flow.
signoff: signoff-inputs
	@mkdir -p build && rm -f build/signoff.failed
	signoff run -j $(THREADS) signoff/tlee_part.toml || echo tlee_part >> build/signoff.failed
	signoff run -j $(THREADS) signoff/trelleborg_lee.toml || echo trelleborg_lee >> build/signoff.failed
	$(MAKE) --no-print-directory reports || echo reports >> build/signoff.failed
	$(MAKE) --no-print-directory check-routed || echo check-routed >> build/signoff.failed
	$(MAKE) --no-print-directory scan-shift || echo scan-shift >> build/signoff.failed
	$(MAKE) --no-print-directory four-state || echo four-state >> build/signoff.failed
	$(MAKE) --no-print-directory ring-bound || echo ring-bound >> build/signoff.failed
	@if [ -s build/signoff.failed ]; then echo "signoff: failed:" $$(cat build/signoff.failed); exit 1; fi

# Scan shift through every chain of the final netlists, with cell models
# from the slow Liberty. The top runs with its partitions as netlists, and
# takes the last netlist of its flow until it has a final one. Chain
# lengths and inversions are traced from the netlists, and a chain that
# cannot be traced fails.
SCAN_OUT := build/scan
SCAN_CELLS := $(SCAN_OUT)/cells.v
SCAN_PART_NETLIST ?= $(FLOW_OUT)/tlee_part/final.v
SCAN_TOP_NETLIST ?= $(firstword $(wildcard $(FLOW_OUT)/trelleborg_lee/final.v) $(FLOW_OUT)/trelleborg_lee/last.v)
SCAN_BENCH := tb/models/ICGx1_ASAP7_75t_R.sv tb/scan/empty_cells.sv rtl/tlee_pkg.sv tb/scan/scan_shifter.sv

$(SCAN_CELLS): tools/tools.mk
	mkdir -p $(@D)
	yosys -q -p '$(foreach lib,$(ASAP7_SS_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

# $(call scan_run,LEVEL,BENCH,TOP_MODULE,NETLISTS)
define scan_run
	mkdir -p $(SCAN_OUT)/$(1)
	python3 tb/scan/chains.py --top $(3) --out $(SCAN_OUT)/$(1)/plusargs $(4)
	printf '%s\n' $(SCAN_CELLS) $(4) $(SCAN_BENCH) tb/scan/$(2).sv '-f $(SCAN_OUT)/$(1)/plusargs' > $(SCAN_OUT)/$(1)/files.f
	$(call scan_shift,$(2),$(SCAN_OUT)/$(1)/files.f,$(SCAN_OUT)/$(1)/shift.log)
	grep '^scan shift: ' $(SCAN_OUT)/$(1)/shift.log
	grep -Eq '^scan shift: ([0-9]+) of \1 chains passed' $(SCAN_OUT)/$(1)/shift.log
endef

scan-shift: scan-shift-part scan-shift-top

scan-shift-part: $(SCAN_CELLS) $(SCAN_PART_NETLIST) tb/scan/chains.py $(SCAN_BENCH) tb/scan/scan_part_tb.sv
	$(call scan_run,part,scan_part_tb,tlee_part,$(SCAN_PART_NETLIST))

scan-shift-top: $(SCAN_CELLS) $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST) tb/scan/chains.py $(SCAN_BENCH) tb/scan/scan_top_tb.sv
	$(call scan_run,top,scan_top_tb,trelleborg_lee,$(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST))

model:
	$(MAKE) -C model/murphi

# The packer's note is empty once its reset has been low at two edges, which
# survivor 99's proof takes as given. The one_edge task asks the same after
# one edge and must fail.
packer-note-check:
	rm -rf build/mutants/note_note_empty build/mutants/note_one_edge
	sby -f --prefix build/mutants/note tests/mutants/packer_note_empty.sby

# Survivor 99 against egress as it is, in a miter that takes the packer's
# empty note as given. The control copy of line_valid_reset.py must differ.
MITER99 := build/mutants/miter99

survivor99-miter:
	rm -rf $(MITER99)
	mkdir -p $(MITER99)
	python3 tests/mutants/line_valid_reset.py rtl/tlee_egress.sv $(MITER99)/mutant.sv $(MITER99)/control.sv
	python3 tests/mutants/egress_miter.py rtl/tlee_egress.sv $(MITER99)/mutant.sv $(MITER99)/pair_mutant.sv
	python3 tests/mutants/egress_miter.py rtl/tlee_egress.sv $(MITER99)/control.sv $(MITER99)/pair_control.sv
	sby -f --prefix $(MITER99)/run tests/mutants/egress_miter.sby

# CI, one step after another; a step whose inputs are missing fails
CI_ALL_STEPS := model function units flow early equiv floorplan
CI_STEPS ?= $(CI_ALL_STEPS)

test: ci

ci:
	@passed=0; failed=0; failures=; \
	for step in $(CI_STEPS); do \
	  echo "== ci: $$step"; \
	  if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; echo "== ci: $$step FAILED"; fi; \
	done; \
	for step in $(filter-out $(CI_STEPS),$(CI_ALL_STEPS)); do echo "== ci: $$step not run at this stage"; done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 -m pytest model/tests

# coverage from RTL freeze on, and mutants since every bench run passes
ci-function:
	signoff run -j $(THREADS) signoff/tlee_part.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci/tlee_part
	signoff run -j $(THREADS) signoff/trelleborg_lee.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci/trelleborg_lee

# the smaller sizes that the specification accepts, from a sized copy of the
# package, and the survivors that a run there catches; both run when one fails.
# The runs that signoff/pending lists under bench-units must fail on their
# own check alone, with the figure no worse than given here, as
# UNITS:RUN:FIGURE:LIMIT. The step fails on any other failure, on a worse
# figure and on a listed run that passes.
BENCH_UNITS_LISTED := 4:workload:beats_per_kcycle:498 4:windows:lone_closes_missing:4 \
  6:windows:lone_closes_missing:2

# The start phases around 38 and 93, at which the peers-in-turn order lost
# a beat on the one-entry mask write buffer (runs/bench_phases.rst): rtl/
# must keep 1000 beats per 1000 cycles there, and the one-entry buffer's
# patch must lose one, which the sign-off's own bench runs do not show.
CI_PHASES := 36-40 91-95

ci-units:
	@status=0; \
	$(MAKE) --no-print-directory bench-units || true; \
	python3 tb/bench_listed.py --dir $(BENCH_DIR) --units "$(BENCH_UNITS)" --listed "$(BENCH_UNITS_LISTED)" || status=1; \
	$(MAKE) --no-print-directory bench-survivors || status=1; \
	for phases in $(CI_PHASES); do \
	  $(MAKE) --no-print-directory bench-phases BENCH_PHASES=$$phases BENCH_ORDERS=turns || status=1; \
	  $(MAKE) --no-print-directory bench-phases-patched PHASES_PATCH=mask_buffer_one_entry \
	    BENCH_PHASES=$$phases BENCH_ORDERS=turns || status=1; \
	done; \
	exit $$status

# both levels through the final database that sign-off reads, the top
# after its repair rounds, then the checks on each
ci-flow: check-layout

# placed layout where the flow exists, else the synthesized netlist. The
# top is judged with the routed partition's hand-off views, whose scan
# ports are timed; the synthesized partition has no scan chains yet.
early_input = $(if $(wildcard $(FLOW_MK)),$(FLOW_OUT)/$(1)/placed.def,build/synth/$(1)/$(1).v)

ci-early: $(if $(wildcard $(FLOW_MK)),place part-handoff,synth)
	signoff run -j $(THREADS) signoff/tlee_part.toml --early $(call early_input,tlee_part)
	signoff run -j $(THREADS) signoff/trelleborg_lee.toml --early $(call early_input,trelleborg_lee)

ci-equiv: $(if $(wildcard $(FLOW_MK)),equiv-last,equiv)

ci-floorplan: | $(FLOW_MK)
	$(MAKE) -f $(FLOW_MK) check-floorplan
