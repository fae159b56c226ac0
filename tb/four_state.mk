FOUR_STATE_DIR ?= build/four_state
FOUR_STATE_SOURCES ?= $(filter-out tb/tlee_tb%,$(file < tb/tlee_tb.f)) tb/tlee_four_state_tb.sv

.PHONY: four-state

# no control output of the top unknown after both resets
four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	$(call simulate,tlee_four_state_tb,$(FOUR_STATE_SOURCES),$(FOUR_STATE_DIR)/run.log) \
	  || { tail -n 20 $(FOUR_STATE_DIR)/run.log; exit 1; }
	@tail -n 2 $(FOUR_STATE_DIR)/run.log
	@test "$$(tail -n 1 $(FOUR_STATE_DIR)/run.log)" = "BENCH PASS"
