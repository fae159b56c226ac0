# Sign-off's top survivor 25 (the packer's lane state, bit 0 held low after
# a close) stays undecided in its own proof since commit 07fef48. The
# packer with the survivor is synthesized and compared with the RTL from
# reset; a control copy with bit 1 held low must differ. Run by hand at
# 3dbaac7, the survivor's comparison ended undecided at its budget.
MUTANT_EQUIV := build/mutants/lane_closing
MUTANT_EQUIV_SOURCES := rtl/tlee_pkg.sv rtl/tlee_packer.sv

mutant_job = printf '%s\n' \
  "input_paths: ['in/rtl.v', 'in/$(1).v']" \
  "verilog_design1_top: 'tlee_packer'" \
  "verilog_design2_top: 'tlee_packer'" \
  "liberty_files: $(call quoted_list,$(ASAP7_SS_LIBS) $(MACRO_LIBS))" \
  "mode: reset" \
  "reset: {rst_n: 0}" \
  "reset_cycles: 8" \
  "unset_registers: chosen_after_reset" \
  "coarse_cells: true" \
  "golden_x: dont_care" \
  "clock: ['clk']" \
  "budget_wall_s: 1500" \
  "threads: $(THREADS)" \
  "report_json: '$(1).json'" \
  "hints: ['in/$(1)_stages']" \
  "log_file: '$(1).log'" > $(MUTANT_EQUIV)/$(1).yaml

mutant-equiv: $(MUTANT_EQUIV)/passed

$(MUTANT_EQUIV)/passed: tests/mutants/lane_closing.py $(MUTANT_EQUIV_SOURCES) tools/synth_unit.tcl tools/mutant_equiv.mk
	rm -rf $(MUTANT_EQUIV)
	mkdir -p $(MUTANT_EQUIV)/in $(MUTANT_EQUIV)/mutant $(MUTANT_EQUIV)/control
	python3 tests/mutants/lane_closing.py rtl/tlee_packer.sv $(MUTANT_EQUIV)/mutant/tlee_packer.sv $(MUTANT_EQUIV)/control/tlee_packer.sv
	$(SYNTH) ref --top tlee_packer $(addprefix --lib ,$(ASAP7_SS_LIBS) $(MACRO_LIBS)) \
	  -o $(MUTANT_EQUIV)/in/rtl.v $(MUTANT_EQUIV_SOURCES) > $(MUTANT_EQUIV)/ref.log 2>&1
	for copy in mutant control; do \
	  $(SYNTH) tools/synth_unit.tcl tlee_packer $(MUTANT_EQUIV)/in/$$copy.v $(MUTANT_EQUIV)/in/$${copy}_stages rtl/tlee_pkg.sv \
	    $(MUTANT_EQUIV)/$$copy/tlee_packer.sv > $(MUTANT_EQUIV)/$$copy.synth.log 2>&1 || exit 1; \
	done
	$(call mutant_job,mutant)
	$(call mutant_job,control)
	cd $(MUTANT_EQUIV) && $(EQUIV) --config control.yaml > control.out 2>&1; status=$$?; tail -n 1 control.out; \
	  if [ $$status -ne 1 ]; then echo "mutant-equiv: the control copy is not found different (exit $$status)"; exit 1; fi
	cd $(MUTANT_EQUIV) && $(EQUIV) --config mutant.yaml > mutant.out 2>&1; status=$$?; tail -n 1 mutant.out; \
	  if [ $$status -ne 0 ]; then echo "mutant-equiv: the survivor is not shown equivalent (exit $$status)"; exit 1; fi
	touch $@
