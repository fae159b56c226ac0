ifeq ($(origin PNR),undefined)
include tools/tools.mk
endif

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

.DELETE_ON_ERROR:

.PHONY: reports report-flat-timing

REPORTS := build/reports
LAYOUT_DIR ?= build/pnr
PART_LAYOUT := $(LAYOUT_DIR)/tlee_part
TOP_LAYOUT := $(LAYOUT_DIR)/trelleborg_lee

# The stage of the top that the reports read: final once it is routed,
# else its latest database. Flat timing may take another stage.
TOP_STAGE ?= final
FLAT_TOP_STAGE ?= $(TOP_STAGE)

# each report, failing or not, then the count
REPORT_TARGETS := report-flat-timing

reports:
	@failed=; \
	for target in $(REPORT_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "reports failed:$$failed"; exit 1; fi; \
	echo "reports: all passed"

# the heavy sessions, one at a time
.NOTPARALLEL: report-flat-timing

# netlist and parasitics of a top that is not routed, from its database
FLAT := $(REPORTS)/flat

$(FLAT)/trelleborg_lee_%.v $(FLAT)/trelleborg_lee_%.spef: flow/reports/flat_prepare.tcl flow/reports/libraries.tcl \
    $(TOP_LAYOUT)/%.odb $(PART_LAYOUT)/handoff/tlee_part_slow.lib
	@mkdir -p $(@D)
	FLAT_TOP_DB=$(TOP_LAYOUT)/$*.odb FLAT_PART_VIEW=$(PART_LAYOUT)/handoff/tlee_part_slow.lib \
	  FLAT_PREPARE_OUT=$(FLAT)/trelleborg_lee_$* \
	  $(PNR) $< > $(FLAT)/prepare_$*.log 2>&1 || { tail -n 20 $(FLAT)/prepare_$*.log; exit 1; }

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
	  $(PNR) $< > $(@D)/$*.log 2>&1 || { tail -n 20 $(@D)/$*.log; exit 1; }

report-flat-timing: $(FLAT_FIGURES)
	python3 flow/reports/flat_summary.py --dir $(FLAT)/$(FLAT_TOP_STAGE) --top "$(FLAT_TOP_ORIGIN)" \
	  --part "$(PART_LAYOUT)/final.v, extracted parasitics $(PART_LAYOUT)/final.spef" --report $(REPORTS)/flat_timing.txt
