ifeq ($(origin PNR),undefined)
include tools/tools.mk
endif

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

.DELETE_ON_ERROR:

.PHONY: reports report-flat-timing report-ir report-floorplan report-slvt report-latency report-throughput report-handoff report-port-timing

REPORTS := build/reports

# Report sessions take at most four threads, so that they can run beside
# a build.
REPORT_THREADS ?= 4
REPORT_PNR = $(subst -threads $(THREADS),-threads $(REPORT_THREADS),$(PNR))
LAYOUT_DIR ?= build/pnr
PART_LAYOUT := $(LAYOUT_DIR)/tlee_part
export PART_OUT ?= $(PART_LAYOUT)
TOP_LAYOUT := $(LAYOUT_DIR)/trelleborg_lee

# The stage of the top that the reports read: final once it is routed,
# else its latest database. Flat timing may take another stage.
TOP_STAGE ?= final
FLAT_TOP_STAGE ?= $(TOP_STAGE)

# each report, failing or not, then the count
REPORT_TARGETS := report-flat-timing report-port-timing report-ir report-floorplan report-slvt report-latency report-throughput

reports:
	@failed=; \
	for target in $(REPORT_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "reports failed:$$failed"; exit 1; fi; \
	echo "reports: all passed"

# the heavy sessions, one at a time
.NOTPARALLEL: report-flat-timing report-port-timing report-ir

# netlist and parasitics of a top that is not routed, from its database
FLAT := $(REPORTS)/flat

$(FLAT)/trelleborg_lee_%.v $(FLAT)/trelleborg_lee_%.spef: flow/reports/flat_prepare.tcl flow/reports/libraries.tcl \
    $(TOP_LAYOUT)/%.odb $(PART_LAYOUT)/handoff/tlee_part_slow.lib
	@mkdir -p $(@D)
	FLAT_TOP_DB=$(TOP_LAYOUT)/$*.odb FLAT_PART_VIEW=$(PART_LAYOUT)/handoff/tlee_part_slow.lib \
	  FLAT_PREPARE_OUT=$(FLAT)/trelleborg_lee_$* \
	  $(REPORT_PNR) $< > $(FLAT)/prepare_$*.log 2>&1 || { tail -n 20 $(FLAT)/prepare_$*.log; exit 1; }

# flat timing in both modes at SS and FF
ifeq ($(FLAT_TOP_STAGE),final)
FLAT_TOP_NETLIST := $(TOP_LAYOUT)/final.v
FLAT_TOP_SPEF := $(TOP_LAYOUT)/final.spef
FLAT_TOP_ORIGIN := final netlist $(FLAT_TOP_NETLIST), extracted parasitics $(FLAT_TOP_SPEF)
else
FLAT_TOP_NETLIST := $(FLAT)/trelleborg_lee_$(FLAT_TOP_STAGE).v
FLAT_TOP_SPEF := $(FLAT)/trelleborg_lee_$(FLAT_TOP_STAGE).spef
FLAT_TOP_ORIGIN := netlist of $(TOP_LAYOUT)/$(FLAT_TOP_STAGE).odb, not routed, parasitics estimated from its placement
endif
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
FLAT_FIGURES := $(foreach session,$(FLAT_SESSIONS),$(FLAT)/$(FLAT_TOP_STAGE)/$(session).figures)

$(FLAT)/$(FLAT_TOP_STAGE)/%.figures: flow/reports/flat_timing.tcl flow/reports/libraries.tcl \
    $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(PART_LAYOUT)/final.v $(PART_LAYOUT)/final.spef \
    sdc/trelleborg_lee_func.sdc sdc/trelleborg_lee_shift.sdc
	@mkdir -p $(@D)
	FLAT_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(lastword $(subst _, ,$*)) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_PART_NETLIST=$(PART_LAYOUT)/final.v FLAT_PART_SPEF=$(PART_LAYOUT)/final.spef FLAT_OUT=$(@D)/$* \
	  $(REPORT_PNR) $< > $(@D)/$*.log 2>&1 || { tail -n 20 $(@D)/$*.log; exit 1; }

report-flat-timing: $(FLAT_FIGURES)
	python3 flow/reports/flat_summary.py --dir $(FLAT)/$(FLAT_TOP_STAGE) --top "$(FLAT_TOP_ORIGIN)" \
	  --part "$(PART_LAYOUT)/final.v, extracted parasitics $(PART_LAYOUT)/final.spef" --report $(REPORTS)/flat_timing.txt

# Static IR drop of each partition instance in place. The sign-off runs of
# both levels give the drop on the workload's power, and the project's own
# analysis the same with every SRAM at 2.5 mW.
TOP_SIGNOFF ?= build/signoff/trelleborg_lee
PART_SIGNOFF ?= build/signoff/tlee_part
# Port paths as the flow's repair rounds, flat timing and the top's
# sign-off read them, from the last whole or timing run of the top.
PORTS := $(REPORTS)/ports
PORT_SIGNOFF ?= build/signoff/trelleborg_lee

$(PORTS)/flow.SS.figures: flow/reports/port_slack.tcl flow/reports/port_groups.tcl sdc/trelleborg_lee_func.sdc \
    $(TOP_LAYOUT)/final.odb
	@mkdir -p $(@D)
	PORT_DB=$(TOP_LAYOUT)/final.odb PORT_OUT=$(PORTS)/flow FLOW_OUT=$(LAYOUT_DIR) \
	  TOP_NETLIST=build/synth/trelleborg_lee/trelleborg_lee.v \
	  $(REPORT_PNR) $< > $(PORTS)/flow.log 2>&1 || { tail -n 20 $(PORTS)/flow.log; exit 1; }

report-port-timing: $(PORTS)/flow.SS.figures $(FLAT_FIGURES)
	python3 flow/reports/port_summary.py --flow $(PORTS)/flow.CORNER.figures \
	  --flat $(FLAT)/$(FLAT_TOP_STAGE)/func_CORNER.figures \
	  --signoff $(PORT_SIGNOFF)/timing/func/CORNER/sta.tsv --report $(REPORTS)/port_timing.txt

IR := $(REPORTS)/ir/$(TOP_STAGE)

$(IR)/pins.txt: flow/reports/ir_pins.tcl flow/reports/libraries.tcl $(TOP_LAYOUT)/$(TOP_STAGE).odb
	@mkdir -p $(@D)
	IR_DB=$(TOP_LAYOUT)/$(TOP_STAGE).odb IR_OUT=$@ \
	  $(REPORT_PNR) $< > $(@D)/pins.log 2>&1 || { tail -n 20 $(@D)/pins.log; exit 1; }

# a missing power table is reported by the analysis itself
$(IR)/tlee_part.figures: flow/reports/ir_drop.tcl flow/reports/libraries.tcl $(PART_LAYOUT)/final.odb $(wildcard $(PART_SIGNOFF)/power/instances.tsv)
	@mkdir -p $(@D)
	IR_LEVEL=part IR_DB=$(PART_LAYOUT)/final.odb IR_POWER=$(PART_SIGNOFF)/power/instances.tsv IR_OUT=$(@D)/tlee_part \
	  $(REPORT_PNR) $< > $(@D)/tlee_part.log 2>&1 || { tail -n 20 $(@D)/tlee_part.log; exit 1; }

$(IR)/trelleborg_lee.figures: flow/reports/ir_drop.tcl flow/reports/libraries.tcl $(TOP_LAYOUT)/$(TOP_STAGE).odb \
    $(TOP_LAYOUT)/bumps_VDD.src $(TOP_LAYOUT)/bumps_VSS.src $(wildcard $(TOP_SIGNOFF)/power/instances.tsv) \
    $(IR)/tlee_part.figures
	IR_LEVEL=top IR_DB=$(TOP_LAYOUT)/$(TOP_STAGE).odb IR_POWER=$(TOP_SIGNOFF)/power/instances.tsv \
	  IR_OUT=$(@D)/trelleborg_lee IR_PART_POWER=$(IR)/tlee_part.figures \
	  IR_BUMPS_VDD=$(TOP_LAYOUT)/bumps_VDD.src IR_BUMPS_VSS=$(TOP_LAYOUT)/bumps_VSS.src \
	  $(REPORT_PNR) $< > $(@D)/trelleborg_lee.log 2>&1 || { tail -n 20 $(@D)/trelleborg_lee.log; exit 1; }

report-ir: $(IR)/pins.txt $(IR)/tlee_part.figures $(IR)/trelleborg_lee.figures
	python3 flow/reports/ir_summary.py --top-signoff $(TOP_SIGNOFF) --part-signoff $(PART_SIGNOFF) \
	  --pins $(IR)/pins.txt --estimate $(IR) --top-db $(TOP_LAYOUT)/$(TOP_STAGE).odb \
	  --part-db $(PART_LAYOUT)/final.odb --report $(REPORTS)/ir_drop.txt

# Starting utilization and channels are the floorplan check's own items,
# read from its output on the partition's floorplan and the placed top.
FLOORPLAN_CHECK = FLOW_OUT=$(LAYOUT_DIR) PART_NETLIST=build/synth/tlee_part/tlee_part.v \
  TOP_NETLIST=build/synth/trelleborg_lee/trelleborg_lee.v $(REPORT_PNR) flow/check_floorplan.tcl

report-floorplan: flow/check_floorplan.tcl $(PART_LAYOUT)/floorplan.def $(TOP_LAYOUT)/placed.def
	@mkdir -p $(REPORTS)/floorplan
	-CHECK_LEVEL=part CHECK_STAGE=floorplan CHECK_DEF=$(PART_LAYOUT)/floorplan.def \
	  $(FLOORPLAN_CHECK) > $(REPORTS)/floorplan/part.log 2>&1
	-CHECK_LEVEL=top CHECK_STAGE=placed CHECK_DEF=$(TOP_LAYOUT)/placed.def \
	  $(FLOORPLAN_CHECK) > $(REPORTS)/floorplan/top.log 2>&1
	python3 flow/reports/floorplan_summary.py --part $(REPORTS)/floorplan/part.log \
	  --top $(REPORTS)/floorplan/top.log --report $(REPORTS)/floorplan.txt

# SLVT share of each level's netlist
SLVT_TOP_NETLIST := $(if $(filter final,$(TOP_STAGE)),$(TOP_LAYOUT)/final.v,$(FLAT)/trelleborg_lee_$(TOP_STAGE).v)

report-slvt: $(PART_LAYOUT)/final.v $(SLVT_TOP_NETLIST)
	python3 flow/reports/slvt_share.py --level tlee_part $(PART_LAYOUT)/final.v final \
	  --level trelleborg_lee $(SLVT_TOP_NETLIST) $(TOP_STAGE) --report $(REPORTS)/slvt.txt

# The bench's runs with a latency monitor bound to u_part0, built as
# sign-off builds the bench
LATENCY := $(REPORTS)/latency
BENCH_SOURCES := $(shell cat tb/tlee_tb.f)
MONITOR := tb/monitor/tlee_part_latency.sv tb/monitor/tlee_part_latency_bind.sv

$(LATENCY)/obj/tlee_tb: tb/tlee_tb.f $(BENCH_SOURCES) $(MONITOR)
	@mkdir -p $(LATENCY)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module tlee_tb \
	  -f tb/tlee_tb.f $(MONITOR) --Mdir $(LATENCY)/obj -o tlee_tb > $(LATENCY)/build.log 2>&1 \
	  || { tail -n 20 $(LATENCY)/build.log; exit 1; }

$(LATENCY)/runs.txt: flow/reports/bench_runs.py designs/trelleborg_lee.json $(LATENCY)/obj/tlee_tb
	python3 $< --design designs/trelleborg_lee.json --binary $(LATENCY)/obj/tlee_tb --dir $(LATENCY)

report-latency: $(LATENCY)/runs.txt
	python3 flow/reports/latency.py --dir $(LATENCY) --report $(REPORTS)/latency.txt

# the sustained rate, from the same workload run
report-throughput: $(LATENCY)/runs.txt
	python3 flow/reports/throughput.py --log $(LATENCY)/workload.log --report $(REPORTS)/throughput.txt

# The top's hand-off read back as a user reads it: the abstract and each
# timing view around a wrapper, in the router and in OpenROAD, one corner a
# session; the netlists with the parasitics flat; and the GDS. It is not one
# of the reports above, and needs the hand-off built first.
READBACK := $(REPORTS)/handoff
TOP_HANDOFF_DIR := $(TOP_LAYOUT)/handoff
PART_HANDOFF_DIR := $(PART_LAYOUT)/handoff
OPEN_TIMER := openroad -threads $(REPORT_THREADS) -no_splash -exit

report-handoff:
	@mkdir -p $(READBACK)
	for corner in slow typical fast; do \
	  for timer in router open; do \
	    if [ $$timer = router ]; then run="$(REPORT_PNR)"; else run="$(OPEN_TIMER)"; fi; \
	    HANDOFF_DIR=$(TOP_HANDOFF_DIR) READBACK_CORNER=$$corner READBACK_OUT=$(READBACK)/ports_$${timer}_$$corner \
	      $$run flow/reports/handoff_ports.tcl > $(READBACK)/ports_$${timer}_$$corner.log 2>&1 \
	      || { tail -n 20 $(READBACK)/ports_$${timer}_$$corner.log; exit 1; }; \
	  done; \
	done
	for corner in slow fast; do \
	  HANDOFF_DIR=$(TOP_HANDOFF_DIR) PART_HANDOFF_DIR=$(PART_HANDOFF_DIR) READBACK_CORNER=$$corner READBACK_OUT=$(READBACK)/flat_$$corner \
	    $(REPORT_PNR) flow/reports/handoff_flat.tcl > $(READBACK)/flat_$$corner.log 2>&1 || { tail -n 20 $(READBACK)/flat_$$corner.log; exit 1; }; \
	done
	klayout -b -rd gds=$(TOP_HANDOFF_DIR)/trelleborg_lee.gds -rd part_cell=tlee_part -rd out=$(READBACK)/gds.figures \
	  -r flow/reports/handoff_gds.py > $(READBACK)/gds.log 2>&1 || { tail -n 20 $(READBACK)/gds.log; exit 1; }
	for file in $(READBACK)/ports_*.figures $(READBACK)/flat_*.figures $(READBACK)/gds.figures; do \
	  echo "== $$(basename $$file .figures)"; cat $$file; \
	done > $(READBACK)/readback.txt
