# Survivors of sign-off's mutants that no core reset of the Interface's
# length lets reach a port. Each unit is wrapped with tests/mutants/reset_held.sv,
# so every reset that the checker tries lasts at least 4 cycles. The unit
# with the survivor is synthesized and compared with the RTL from reset, and
# a control copy from the same script must be found different first.
SURVIVOR_EQUIV := build/mutants
SURVIVOR_EQUIV_BUDGET_S := 1800

SURVIVOR_EQUIV_TOP_98 := tlee_lane_reset_held
SURVIVOR_EQUIV_SCRIPT_98 := tests/mutants/merge_valid_reset.py
SURVIVOR_EQUIV_CHANGED_98 := rtl/tlee_ghash_lane.sv
SURVIVOR_EQUIV_SOURCES_98 := rtl/tlee_pkg.sv rtl/tlee_icg.sv rtl/tlee_ram7_64x256.sv rtl/tlee_gf_mult.sv \
  rtl/tlee_ghash_lane.sv tests/mutants/reset_held.sv tests/mutants/lane_reset_held.sv

SURVIVOR_EQUIV_TOP_99_packer := tlee_egress_reset_held
SURVIVOR_EQUIV_SCRIPT_99_packer := tests/mutants/line_valid_reset.py
SURVIVOR_EQUIV_CHANGED_99_packer := rtl/tlee_egress.sv
SURVIVOR_EQUIV_SOURCES_99_packer := rtl/tlee_pkg.sv rtl/tlee_icg.sv rtl/tlee_ram7_64x256.sv rtl/tlee_packer.sv \
  rtl/tlee_egress.sv tests/mutants/reset_held.sv tests/mutants/egress_reset_held.sv

SURVIVOR_EQUIV_TOP_99 := tlee_egress_note_held
SURVIVOR_EQUIV_SCRIPT_99 := tests/mutants/line_valid_reset.py
SURVIVOR_EQUIV_CHANGED_99 := rtl/tlee_egress.sv
SURVIVOR_EQUIV_SOURCES_99 := rtl/tlee_pkg.sv rtl/tlee_icg.sv rtl/tlee_ram7_64x256.sv rtl/tlee_egress.sv \
  tests/mutants/reset_held.sv tests/mutants/egress_note_held.sv

SURVIVOR_EQUIV_TOP_9 := tlee_part_load_held
SURVIVOR_EQUIV_SCRIPT_9 := tests/mutants/load_gate_test_enable.py
SURVIVOR_EQUIV_CHANGED_9 := rtl/tlee_part.sv
SURVIVOR_EQUIV_SOURCES_9 := rtl/tlee_pkg.sv rtl/tlee_icg.sv rtl/tlee_ram_256x128.sv rtl/tlee_ram7_64x256.sv \
  rtl/tlee_sbox.sv rtl/tlee_mixcolumns.sv rtl/tlee_round_unit.sv rtl/tlee_ring.sv rtl/tlee_gf_mult.sv \
  rtl/tlee_ghash_lane.sv rtl/tlee_part.sv tests/mutants/reset_held.sv tests/mutants/part_load_held.sv

# $(call survivor_job,NUMBER,COPY)
survivor_job = printf '%s\n' \
  "input_paths: ['in/rtl.v', 'in/$(2).v']" \
  "verilog_design1_top: '$(SURVIVOR_EQUIV_TOP_$(1))'" \
  "verilog_design2_top: '$(SURVIVOR_EQUIV_TOP_$(1))'" \
  "liberty_files: $(call quoted_list,$(ASAP7_SS_LIBS) $(MACRO_LIBS))" \
  "mode: reset" \
  "reset: {rst_n: 0}" \
  "reset_cycles: 8" \
  "unset_registers: chosen_after_reset" \
  "coarse_cells: true" \
  "golden_x: dont_care" \
  "clock: ['clk']" \
  "budget_wall_s: $(SURVIVOR_EQUIV_BUDGET_S)" \
  "threads: $(THREADS)" \
  "report_json: '$(2).json'" \
  "hints: ['in/$(2)_stages']" \
  "log_file: '$(2).log'" > $(SURVIVOR_EQUIV)/survivor$(1)/$(2).yaml

# $(call survivor_copy_sources,NUMBER,COPY)
survivor_copy_sources = $(patsubst $(SURVIVOR_EQUIV_CHANGED_$(1)),$(SURVIVOR_EQUIV)/survivor$(1)/$(2)/$(notdir $(SURVIVOR_EQUIV_CHANGED_$(1))),$(SURVIVOR_EQUIV_SOURCES_$(1)))

define survivor_equiv_rule
survivor-equiv-$(1): $(SURVIVOR_EQUIV)/survivor$(1)/passed

$(SURVIVOR_EQUIV)/survivor$(1)/passed: $(SURVIVOR_EQUIV_SCRIPT_$(1)) $(SURVIVOR_EQUIV_SOURCES_$(1)) tools/synth_unit.tcl tools/survivor_equiv.mk
	rm -rf $(SURVIVOR_EQUIV)/survivor$(1)
	mkdir -p $(SURVIVOR_EQUIV)/survivor$(1)/in $(SURVIVOR_EQUIV)/survivor$(1)/mutant $(SURVIVOR_EQUIV)/survivor$(1)/control
	python3 $(SURVIVOR_EQUIV_SCRIPT_$(1)) $(SURVIVOR_EQUIV_CHANGED_$(1)) \
	  $(SURVIVOR_EQUIV)/survivor$(1)/mutant/$(notdir $(SURVIVOR_EQUIV_CHANGED_$(1))) \
	  $(SURVIVOR_EQUIV)/survivor$(1)/control/$(notdir $(SURVIVOR_EQUIV_CHANGED_$(1)))
	$(SYNTH) ref --top $(SURVIVOR_EQUIV_TOP_$(1)) $(addprefix --lib ,$(ASAP7_SS_LIBS) $(MACRO_LIBS)) \
	  -o $(SURVIVOR_EQUIV)/survivor$(1)/in/rtl.v $(SURVIVOR_EQUIV_SOURCES_$(1)) > $(SURVIVOR_EQUIV)/survivor$(1)/ref.log 2>&1
	$(SYNTH) tools/synth_unit.tcl $(SURVIVOR_EQUIV_TOP_$(1)) $(SURVIVOR_EQUIV)/survivor$(1)/in/mutant.v \
	  $(SURVIVOR_EQUIV)/survivor$(1)/in/mutant_stages $(call survivor_copy_sources,$(1),mutant) \
	  > $(SURVIVOR_EQUIV)/survivor$(1)/mutant.synth.log 2>&1
	$(SYNTH) tools/synth_unit.tcl $(SURVIVOR_EQUIV_TOP_$(1)) $(SURVIVOR_EQUIV)/survivor$(1)/in/control.v \
	  $(SURVIVOR_EQUIV)/survivor$(1)/in/control_stages $(call survivor_copy_sources,$(1),control) \
	  > $(SURVIVOR_EQUIV)/survivor$(1)/control.synth.log 2>&1
	$(call survivor_job,$(1),mutant)
	$(call survivor_job,$(1),control)
	cd $(SURVIVOR_EQUIV)/survivor$(1) && $(EQUIV) --config control.yaml > control.out 2>&1; status=$$$$?; tail -n 1 control.out; \
	  if [ $$$$status -ne 1 ]; then echo "survivor-equiv-$(1): the control copy is not found different (exit $$$$status)"; exit 1; fi
	cd $(SURVIVOR_EQUIV)/survivor$(1) && $(EQUIV) --config mutant.yaml > mutant.out 2>&1; status=$$$$?; tail -n 1 mutant.out; \
	  if [ $$$$status -ne 0 ]; then echo "survivor-equiv-$(1): the survivor is not shown equivalent (exit $$$$status)"; exit 1; fi
	touch $$@
endef

SURVIVOR_EQUIV_NUMBERS := 9 98 99 99_packer

$(foreach number,$(SURVIVOR_EQUIV_NUMBERS),$(eval $(call survivor_equiv_rule,$(number))))

.PHONY: $(addprefix survivor-equiv-,$(SURVIVOR_EQUIV_NUMBERS))
