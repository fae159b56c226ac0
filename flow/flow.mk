include tools/tools.mk

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_OUT ?= build/pnr
export PART_NETLIST ?= build/synth/tlee_part/tlee_part.v
export TOP_NETLIST ?= build/synth/trelleborg_lee/trelleborg_lee.v

# Scan enable stays free in the flow, so that shift paths get hold repair.
export TLEE_SCAN_FREE := 1

PART := $(FLOW_OUT)/tlee_part
export PART_OUT = $(PART)
TOP := $(FLOW_OUT)/trelleborg_lee
PART_VIEWS := $(foreach view,slow typical fast,$(PART)/tlee_part_$(view).lib)

.PHONY: place route gds handoff signoff-inputs part part-route part-gds part-handoff top top-groute top-route top-gds top-handoff bump-sources views check-floorplan check-routed check-layout check-layout-faults pictures clean-part clean-top
.DELETE_ON_ERROR:

place: $(PART)/placed.odb $(TOP)/placed.odb
route: place part-route top-route
gds: route part-gds top-gds
handoff: gds part-handoff top-handoff check-routed
# what the sign-off of both levels reads: each level's layout, and the
# partition's hand-off (GDS, abstract, timing views at SS, TT and FF),
# which the top's sign-off takes for each instance of the partition
signoff-inputs: gds part-handoff
part: $(PART)/placed.odb
top: $(TOP)/placed.odb

# A stage depends on a key that holds the sum of its inputs' contents. The
# key is rewritten only when that sum changes, so a fresh checkout with new
# dates redoes nothing whose inputs are unchanged.
STAMPS := $(FLOW_OUT)/keys
.SECONDEXPANSION:

$(STAMPS)/%.key: $$(KEY_$$(subst /,_,$$*)) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(KEY_$(subst /,_,$*)); $(PNR_VERSION); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:


# keys of the stages below: $(call keyed,TARGET,INPUTS)
keyed = $(eval KEY_$(subst /,_,$(1)) := $(2))$(STAMPS)/$(1).key

# One stage: its script, the first input, reads the database of the stage
# before and writes its own, with a DEF beside it. The log and the time go
# next to them.
define stage
	@mkdir -p $(dir $@)
	@echo "== $(notdir $(basename $@)): $(STAGE_SCRIPT)"
	@start=$$(date +%s); \
	$(PNR) $(STAGE_SCRIPT) > $(basename $@).log 2>&1 || { tail -n 30 $(basename $@).log; exit 1; }; \
	echo "$(notdir $(basename $@)) $$(( $$(date +%s) - start )) s" >> $(dir $@)times.txt
endef
STAGE_SCRIPT = $(firstword $(KEY_$(subst /,_,$(patsubst $(STAMPS)/%.key,%,$<))))

# partition
PART_COMMON := flow/part/settings.tcl flow/common/open.tcl

$(PART)/floorplan.odb: $(call keyed,part-floorplan,flow/part/floorplan.tcl $(PART_COMMON) flow/common/scan.tcl flow/common/chains.tcl $(PART_NETLIST))
	$(stage)

$(PART)/pins.odb: $(call keyed,part-pins,flow/part/pins.tcl $(PART_COMMON) flow/common/pins.tcl $(PART)/floorplan.odb)
	$(stage)

$(PART)/macros.odb: $(call keyed,part-macros,flow/part/macros.tcl $(PART_COMMON) $(PART)/pins.odb)
	$(stage)

$(PART)/grid.odb: $(call keyed,part-grid,flow/part/grid.tcl $(PART_COMMON) $(PART)/macros.odb)
	$(stage)

$(PART)/tlee_part.lef: $(PART)/grid.odb

$(PART)/placed.odb: $(call keyed,part-placed,flow/part/place.tcl $(PART_COMMON) flow/common/place.tcl flow/common/scan.tcl flow/common/chains.tcl sdc/tlee_part_func.sdc $(PART)/grid.odb)
	$(stage)

$(PART)/floorplan.def: $(PART)/floorplan.odb
$(PART)/placed.def: $(PART)/placed.odb

# timing views of the placed partition, one corner a session, for a look
# at the top before the partition is routed
views: $(PART_VIEWS)

define placed_view
$(PART)/tlee_part_$(1).lib: $(call keyed,part-view-placed-$(1),flow/part/views.tcl $(PART_COMMON) sdc/tlee_part_func.sdc $(PART)/placed.odb)
	VIEW=$(1) VIEW_STAGE=placed VIEW_DIR=$(PART) $(PNR) flow/part/views.tcl > $$(basename $$@).log 2>&1 || { tail -n 30 $$(basename $$@).log; exit 1; }
endef
$(foreach view,slow typical fast,$(eval $(call placed_view,$(view))))

# clock tree, routing and finish of the partition, at SS and FF
PART_LATE := flow/part/settings.tcl flow/common/corners.tcl flow/common/report.tcl flow/common/chains.tcl sdc/tlee_part_func.sdc

$(PART)/cts.odb: $(call keyed,part-cts,flow/part/cts.tcl flow/common/cts.tcl $(PART_LATE) $(PART)/placed.odb)
	$(stage)

$(PART)/groute.odb: $(call keyed,part-groute,flow/part/groute.tcl flow/common/groute.tcl $(PART_LATE) $(PART)/cts.odb)
	$(stage)

$(PART)/route.odb: $(call keyed,part-route,flow/part/route.tcl flow/common/route.tcl $(PART_LATE) $(PART)/groute.odb)
	$(stage)

$(PART)/final.odb: $(call keyed,part-final,flow/part/finish.tcl flow/common/finish.tcl $(PART_LATE) $(PART)/route.odb)
	$(stage)

$(PART)/cts.def: $(PART)/cts.odb
$(PART)/groute.def: $(PART)/groute.odb
$(PART)/route.def: $(PART)/route.odb
$(PART)/final.def: $(PART)/final.odb

part-route: $(PART)/route.odb

# GDS, with the cells' layouts merged in by KLayout
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PART)/final.gds: $(call keyed,part-gds,flow/common/gds.py $(PART)/final.odb)
	klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_LEFS) $(addprefix $(PLATFORM_DIR)/lef/,fakeram_256x128.lef fakeram7_64x256.lef)" \
	  -rd def_file=$(PART)/final.def -rd cells="$(KIT_GDS)" -rd top=tlee_part -rd allow_empty='fakeram.*' \
	  -rd out=$@ -r flow/common/gds.py > $(PART)/gds.log 2>&1 || { tail -n 20 $(PART)/gds.log; exit 1; }

part-gds: $(PART)/final.gds

# Parasitics of each corner and constraints of each mode, for both levels.
# The kit has one set of extraction rules, so the three corners' files
# hold the same extraction of the routed database.
level_handoff_files = $(foreach corner,slow typical fast,$(FLOW_OUT)/$(1)/handoff/$(1)_$(corner).spef) \
  $(foreach mode,func shift,$(FLOW_OUT)/$(1)/handoff/$(1)_$(mode).sdc)

define level_handoff
$(FLOW_OUT)/$(2)/final.spef: $(FLOW_OUT)/$(2)/final.odb

$(foreach corner,slow typical fast,$(FLOW_OUT)/$(2)/handoff/$(2)_$(corner).spef): $(call keyed,$(1)-handoff-spef,$(FLOW_OUT)/$(2)/final.spef)
	@mkdir -p $$(@D)
	cp $(FLOW_OUT)/$(2)/final.spef $$@
endef

define mode_handoff
$(FLOW_OUT)/$(2)/handoff/$(2)_$(3).sdc: $(call keyed,$(1)-handoff-sdc-$(3),flow/common/mode_sdc.tcl flow/$(1)/settings.tcl \
    flow/common/corners.tcl sdc/$(2)_$(3).sdc $(4) $(FLOW_OUT)/$(2)/final.odb $(FLOW_OUT)/$(2)/final.spef)
	@mkdir -p $$(@D)
	MODE_LEVEL=$(1) MODE=$(3) MODE_SDC=$$@ $(PNR) flow/common/mode_sdc.tcl > $$(basename $$@).log 2>&1 || { tail -n 30 $$(basename $$@).log; exit 1; }
endef

# hand-off: layout, abstract, netlist, parasitics, constraints, and the
# timing views of the routed partition, one corner a session
HANDOFF := $(PART)/handoff
HANDOFF_VIEWS := $(foreach view,slow typical fast,$(HANDOFF)/tlee_part_$(view).lib)
HANDOFF_COPIES := $(foreach kind,lef v,$(HANDOFF)/tlee_part.$(kind))
HANDOFF_FILES := $(HANDOFF)/tlee_part.gds $(HANDOFF_COPIES) $(HANDOFF_VIEWS) $(call level_handoff_files,tlee_part)

define final_view
$(HANDOFF)/tlee_part_$(1).lib: $(call keyed,part-view-final-$(1),flow/part/views.tcl $(PART_COMMON) sdc/tlee_part_func.sdc $(PART)/final.odb)
	@mkdir -p $$(@D)
	VIEW=$(1) VIEW_STAGE=final VIEW_DIR=$$(@D) $(PNR) flow/part/views.tcl > $$(basename $$@).log 2>&1 || { tail -n 30 $$(basename $$@).log; exit 1; }
endef
$(foreach view,slow typical fast,$(eval $(call final_view,$(view))))

$(HANDOFF)/tlee_part.gds: $(call keyed,part-handoff-gds,$(PART)/final.gds)
	@mkdir -p $(@D)
	cp $(PART)/final.gds $@

define handoff_copy
$(HANDOFF)/tlee_part.$(1): $(call keyed,part-handoff-$(1),$(PART)/final.odb)
	@mkdir -p $$(@D)
	cp $(PART)/final.$(1) $$@
endef
$(foreach kind,lef v,$(eval $(call handoff_copy,$(kind))))

$(eval $(call level_handoff,part,tlee_part))
$(foreach mode,func shift,$(eval $(call mode_handoff,part,tlee_part,$(mode),)))

part-handoff: $(HANDOFF_FILES)

# top
TOP_COMMON := flow/top/settings.tcl flow/common/open.tcl $(HANDOFF)/tlee_part.lef

$(TOP)/floorplan.odb: $(call keyed,top-floorplan,flow/top/floorplan.tcl $(TOP_COMMON) flow/common/scan.tcl flow/common/chains.tcl $(TOP_NETLIST))
	$(stage)

$(TOP)/pins.odb: $(call keyed,top-pins,flow/top/pins.tcl $(TOP_COMMON) flow/common/pins.tcl views/port_controller_pins.csv $(TOP)/floorplan.odb)
	$(stage)

$(TOP)/macros.odb: $(call keyed,top-macros,flow/top/macros.tcl $(TOP_COMMON) $(TOP)/pins.odb)
	$(stage)

$(TOP)/grid.odb: $(call keyed,top-grid,flow/top/grid.tcl $(TOP_COMMON) $(TOP)/macros.odb)
	$(stage)

$(TOP)/placed.odb: $(call keyed,top-placed,flow/top/place.tcl $(TOP_COMMON) flow/common/place.tcl flow/common/scan.tcl flow/common/chains.tcl sdc/trelleborg_lee_func.sdc $(HANDOFF)/tlee_part_slow.lib $(TOP)/grid.odb)
	$(stage)

$(TOP)/floorplan.def: $(TOP)/floorplan.odb
$(TOP)/placed.def: $(TOP)/placed.odb

# clock tree and global routing of the top, at SS and FF, with the
# partition's routed views of both corners
TOP_LATE := flow/top/settings.tcl flow/common/corners.tcl flow/common/report.tcl flow/common/chains.tcl \
  sdc/trelleborg_lee_func.sdc $(HANDOFF)/tlee_part.lef $(HANDOFF)/tlee_part_slow.lib $(HANDOFF)/tlee_part_fast.lib

$(TOP)/cts.odb: $(call keyed,top-cts,flow/top/cts.tcl flow/common/cts.tcl $(TOP_LATE) $(TOP)/placed.odb)
	$(stage)

$(TOP)/groute.odb: $(call keyed,top-groute,flow/top/groute.tcl flow/common/groute.tcl $(TOP_LATE) $(TOP)/cts.odb)
	$(stage)

$(TOP)/route.odb: $(call keyed,top-route,flow/top/route.tcl flow/common/route.tcl $(TOP_LATE) $(TOP)/groute.odb)
	$(stage)

# timing repair on the extracted wires of the routed top, then routing of
# what it changed
$(TOP)/eco.odb: $(call keyed,top-eco,flow/top/eco.tcl flow/common/eco.tcl $(TOP_LATE) $(TOP)/route.odb)
	$(stage)

# further rounds, each on the wires of the one before
$(TOP)/eco2.odb: $(call keyed,top-eco2,flow/top/eco2.tcl flow/common/eco.tcl $(TOP_LATE) $(TOP)/eco.odb)
	$(stage)

$(TOP)/eco3.odb: $(call keyed,top-eco3,flow/top/eco3.tcl flow/common/eco.tcl $(TOP_LATE) $(TOP)/eco2.odb)
	$(stage)

# threshold swaps on paths that flat timing across the hierarchy shows
$(TOP)/eco4.odb: $(call keyed,top-eco4,flow/top/eco4.tcl $(TOP_LATE) $(TOP)/eco3.odb)
	$(stage)

$(TOP)/eco5.odb: $(call keyed,top-eco5,flow/top/eco5.tcl $(TOP_LATE) $(TOP)/eco4.odb)
	$(stage)

# Input port paths timed one corner a session, as sign-off times them, and
# the hold buffers that they can spare taken out
$(TOP)/eco6.odb: $(call keyed,top-eco6,flow/top/eco6.tcl flow/top/port_times.tcl $(TOP_LATE) $(TOP)/eco5.odb)
	@mkdir -p $(TOP)/reports
	for corner in slow fast; do \
	  PORT_STAGE=eco5 PORT_CORNER=$$corner $(PNR) flow/top/port_times.tcl > $(TOP)/eco5_ports_$$corner.log 2>&1 \
	    || { tail -n 30 $(TOP)/eco5_ports_$$corner.log; exit 1; }; \
	done
	$(stage)

# the paths that the sixth round left short
$(TOP)/eco7.odb: $(call keyed,top-eco7,flow/top/eco7.tcl $(TOP_LATE) $(TOP)/eco6.odb)
	$(stage)

$(TOP)/final.odb: $(call keyed,top-final,flow/top/finish.tcl flow/common/finish.tcl $(TOP_LATE) $(TOP)/eco7.odb)
	$(stage)

$(TOP)/cts.def: $(TOP)/cts.odb
$(TOP)/groute.def: $(TOP)/groute.odb
$(TOP)/route.def: $(TOP)/route.odb
$(TOP)/eco.def: $(TOP)/eco.odb
$(TOP)/eco2.def: $(TOP)/eco2.odb
$(TOP)/eco3.def: $(TOP)/eco3.odb
$(TOP)/eco4.def: $(TOP)/eco4.odb
$(TOP)/eco5.def: $(TOP)/eco5.odb
$(TOP)/eco6.def: $(TOP)/eco6.odb
$(TOP)/eco7.def: $(TOP)/eco7.odb
$(TOP)/final.def: $(TOP)/final.odb

top-groute: $(TOP)/groute.odb
top-route: $(TOP)/route.odb

# GDS of the top, with four copies of the partition's own GDS
$(TOP)/final.gds: $(call keyed,top-gds,flow/common/gds.py $(TOP)/final.odb $(HANDOFF)/tlee_part.gds)
	klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_LEFS) $(addprefix $(PLATFORM_DIR)/lef/,fakeram7_64x256.lef fakeregfile_64x64.lef fakeregfile_128x64.lef) $(abspath $(HANDOFF)/tlee_part.lef)" \
	  -rd def_file=$(TOP)/final.def -rd cells="$(KIT_GDS) $(HANDOFF)/tlee_part.gds" -rd top=trelleborg_lee \
	  -rd allow_empty='fake.*' -rd out=$@ -r flow/common/gds.py > $(TOP)/gds.log 2>&1 || { tail -n 20 $(TOP)/gds.log; exit 1; }

top-gds: $(TOP)/final.gds

# hand-off of the top, as the partition's. Its timing views take the
# partition's view of the same corner.
TOP_HANDOFF := $(TOP)/handoff
TOP_HANDOFF_FILES := $(foreach kind,gds lef v,$(TOP_HANDOFF)/trelleborg_lee.$(kind)) \
  $(foreach view,slow typical fast,$(TOP_HANDOFF)/trelleborg_lee_$(view).lib) $(call level_handoff_files,trelleborg_lee)

$(TOP)/final.lef $(TOP)/final.v: $(TOP)/final.odb

define top_handoff_copy
$(TOP_HANDOFF)/trelleborg_lee.$(1): $(call keyed,top-handoff-$(1),$(TOP)/final.$(1))
	@mkdir -p $$(@D)
	cp $(TOP)/final.$(1) $$@
endef
$(foreach kind,gds lef v,$(eval $(call top_handoff_copy,$(kind))))

$(eval $(call level_handoff,top,trelleborg_lee))
$(foreach mode,func shift,$(eval $(call mode_handoff,top,trelleborg_lee,$(mode),$(HANDOFF)/tlee_part_slow.lib $(HANDOFF)/tlee_part_fast.lib)))

define top_view
$(TOP_HANDOFF)/trelleborg_lee_$(1).lib: $(call keyed,top-view-final-$(1),flow/top/views.tcl $(TOP_COMMON) sdc/trelleborg_lee_func.sdc \
    $(HANDOFF)/tlee_part_$(1).lib $(TOP)/final.odb $(TOP_HANDOFF)/trelleborg_lee_$(1).spef)
	@mkdir -p $$(@D)
	VIEW=$(1) VIEW_DIR=$$(@D) $(PNR) flow/top/views.tcl > $$(basename $$@).log 2>&1 || { tail -n 30 $$(basename $$@).log; exit 1; }
endef
$(foreach view,slow typical fast,$(eval $(call top_view,$(view))))

top-handoff: $(TOP_HANDOFF_FILES)

# the north-edge pin order of the port controller
views/port_controller_pins.csv: flow/pin_order.tcl
	tclsh $< > $@

# floorplan and scan targets, on the placed layouts
check-floorplan: $(PART)/floorplan.def $(PART)/placed.def $(TOP)/floorplan.def $(TOP)/placed.def
	CHECK_LEVEL=part CHECK_STAGE=floorplan CHECK_DEF=$(PART)/floorplan.def $(PNR) flow/check_floorplan.tcl
	CHECK_LEVEL=part CHECK_STAGE=placed CHECK_DEF=$(PART)/placed.def $(PNR) flow/check_floorplan.tcl
	CHECK_LEVEL=top CHECK_STAGE=floorplan CHECK_DEF=$(TOP)/floorplan.def $(PNR) flow/check_floorplan.tcl
	CHECK_LEVEL=top CHECK_STAGE=placed CHECK_DEF=$(TOP)/placed.def $(PNR) flow/check_floorplan.tcl

# The routed layouts' pins: sides, the partition's spine order, and the
# top's north edge against the port controller's view, which must be what
# flow/pin_order.tcl writes.
check-routed: $(PART)/final.def $(TOP)/final.def
	tclsh flow/pin_order.tcl | cmp - views/port_controller_pins.csv
	CHECK_LEVEL=part CHECK_STAGE=routed CHECK_DEF=$(PART)/final.def $(PNR) flow/check_floorplan.tcl
	CHECK_LEVEL=top CHECK_STAGE=routed CHECK_DEF=$(TOP)/final.def $(PNR) flow/check_floorplan.tcl

# The final database of each level, in each mode, as sign-off reads it:
# queries of the constraints that match nothing, unrouted nets, open supply
# pins and grids, illegal macros, unconstrained endpoints, and slack that
# signoff/pending does not list. Every session runs, and the target fails
# at the end.
CHECKS := $(FLOW_OUT)/checks

check-layout: $(PART)/final.odb $(TOP)/final.odb
	@mkdir -p $(CHECKS) && rm -f $(CHECKS)/failed
	@for level in part top; do \
	  for mode in func shift; do \
	    CHECK_LEVEL=$$level CHECK_MODE=$$mode $(PNR) flow/check_layout.tcl > $(CHECKS)/$${level}_$$mode.log 2>&1 \
	      || echo $${level}_$$mode >> $(CHECKS)/failed; \
	    grep -E '^(ok|FAIL) |^check_layout: |^Error' $(CHECKS)/$${level}_$$mode.log || tail -n 20 $(CHECKS)/$${level}_$$mode.log; \
	  done; \
	done
	@if [ -s $(CHECKS)/failed ]; then echo "check-layout: failed:" $$(cat $(CHECKS)/failed); exit 1; fi

# Each check of check-layout on a copy of the partition with one fault,
# which must fail on that check, and the clean partition, which must pass.
FAULTS := $(FLOW_OUT)/faults
PART_SDC := sdc/tlee_part_func.sdc

# $(call expect,CASE,CHECK,SETTINGS), with CHECK empty for a clean pass
expect = if CHECK_LEVEL=part CHECK_MODE=func $(3) $(PNR) flow/check_layout.tcl > $(FAULTS)/$(1).log 2>&1; \
  then result=passed; else result=failed; fi; \
  if [ -z "$(2)" ] && [ $$result = passed ]; then echo "$(1): passed"; \
  elif [ -n "$(2)" ] && [ $$result = failed ] && grep -q '^FAIL  $(2):' $(FAULTS)/$(1).log; then \
    echo "$(1): $(2) failed:"; grep '^FAIL ' $(FAULTS)/$(1).log | cut -c 1-200; \
  else echo "$(1): $$result, expected $(if $(2),$(2) to fail,a pass)"; echo $(1) >> $(FAULTS)/missed; fi

check-layout-faults: $(PART)/final.odb flow/check_layout.tcl flow/layout_faults.tcl
	rm -rf $(FAULTS)
	mkdir -p $(FAULTS)
	for fault in unrouted supply grid macro; do \
	  FAULT=$$fault FAULT_DB=$(PART)/final.odb FAULT_OUT=$(FAULTS)/$$fault.odb $(PNR) flow/layout_faults.tcl \
	    > $(FAULTS)/make_$$fault.log 2>&1 || { tail -n 20 $(FAULTS)/make_$$fault.log; exit 1; }; \
	  grep '^fault: ' $(FAULTS)/make_$$fault.log; \
	  cp $(PART)/final.spef $(FAULTS)/$$fault.spef; \
	done
	sed 's/-period 709 /-period 509 /' $(PART_SDC) > $(FAULTS)/setup.sdc
	sed 's/-hold 8 /-hold 58 /' $(PART_SDC) > $(FAULTS)/hold.sdc
	grep -v set_output_delay $(PART_SDC) > $(FAULTS)/endpoints.sdc
	sed 's/text_data\*/text_date*/' $(PART_SDC) > $(FAULTS)/constraints.sdc
	for fault in setup hold endpoints constraints; do ! cmp -s $(PART_SDC) $(FAULTS)/$$fault.sdc; done
	grep -v '^flow-tlee_part-' signoff/pending > $(FAULTS)/pending
	echo 'flow-tlee_part-func-setup -50.0 a row below which the slack of setup.sdc lies' > $(FAULTS)/pending_below
	echo 'flow-tlee_part-func-hold -1.0 a row on a slack that is met' > $(FAULTS)/pending_met
	@$(call expect,clean,,CHECK_PENDING=$(FAULTS)/pending)
	@$(call expect,unrouted,routing,CHECK_DB=$(FAULTS)/unrouted.odb CHECK_PENDING=$(FAULTS)/pending)
	@$(call expect,supply,supply,CHECK_DB=$(FAULTS)/supply.odb CHECK_PENDING=$(FAULTS)/pending)
	@$(call expect,grid,supply,CHECK_DB=$(FAULTS)/grid.odb CHECK_PENDING=$(FAULTS)/pending)
	@$(call expect,macro,macros,CHECK_DB=$(FAULTS)/macro.odb CHECK_PENDING=$(FAULTS)/pending)
	@$(call expect,setup,setup,CHECK_SDC=$(FAULTS)/setup.sdc CHECK_PENDING=$(FAULTS)/pending)
	@$(call expect,setup_below_row,setup,CHECK_SDC=$(FAULTS)/setup.sdc CHECK_PENDING=$(FAULTS)/pending_below)
	@$(call expect,hold,hold,CHECK_SDC=$(FAULTS)/hold.sdc CHECK_PENDING=$(FAULTS)/pending)
	@$(call expect,hold_met_but_listed,hold,CHECK_PENDING=$(FAULTS)/pending_met)
	@$(call expect,endpoints,endpoints,CHECK_SDC=$(FAULTS)/endpoints.sdc CHECK_PENDING=$(FAULTS)/pending)
	@$(call expect,constraints,constraints,CHECK_SDC=$(FAULTS)/constraints.sdc CHECK_PENDING=$(FAULTS)/pending)
	@if [ -s $(FAULTS)/missed ]; then echo "check-layout-faults: not as expected:" $$(cat $(FAULTS)/missed); exit 1; fi
	@echo "check-layout-faults: every fault failed its check"

# placement pictures for runs/, with few colours to keep them small
pictures: runs/tlee_part_placed.png runs/trelleborg_lee_placed.png

runs/tlee_part_placed.png: $(PART)/placed.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(PART)/placed.png PICTURE_RESOLUTION=0.25 \
	PICTURE_LEFS="$(addprefix $(PLATFORM_DIR)/lef/,fakeram_256x128.lef fakeram7_64x256.lef)" \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(PART)/picture.log 2>&1
	convert $(PART)/placed.png -colors 8 $@

runs/trelleborg_lee_placed.png: $(TOP)/placed.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(TOP)/placed.png PICTURE_RESOLUTION=0.25 \
	PICTURE_LEFS="$(addprefix $(PLATFORM_DIR)/lef/,fakeram7_64x256.lef fakeregfile_64x64.lef fakeregfile_128x64.lef) $(abspath $(HANDOFF)/tlee_part.lef)" \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(TOP)/picture.log 2>&1
	convert $(TOP)/placed.png -colors 8 $@

# the routed partition, wires over the macros
pictures: runs/tlee_part_routed.png

runs/tlee_part_routed.png: $(PART)/final.def flow/routed_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(PART)/routed.png PICTURE_RESOLUTION=0.25 \
	PICTURE_LEFS="$(addprefix $(PLATFORM_DIR)/lef/,fakeram_256x128.lef fakeram7_64x256.lef)" \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/routed_picture.tcl > $(PART)/routed_picture.log 2>&1
	convert $(PART)/routed.png -colors 8 $@

# the routed top, wires over the partitions and memories
pictures: runs/trelleborg_lee_routed.png

runs/trelleborg_lee_routed.png: $(TOP)/final.def flow/routed_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(TOP)/routed.png PICTURE_RESOLUTION=0.25 \
	PICTURE_LEFS="$(addprefix $(PLATFORM_DIR)/lef/,fakeram7_64x256.lef fakeregfile_64x64.lef fakeregfile_128x64.lef) $(abspath $(HANDOFF)/tlee_part.lef)" \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/routed_picture.tcl > $(TOP)/routed_picture.log 2>&1
	convert $(TOP)/routed.png -colors 8 $@

clean-part:
	rm -rf $(PART)

clean-top:
	rm -rf $(TOP)

# the top's bump feed points for sign-off, from the grid stage's list
bump-sources: $(TOP)/grid.odb
	python3 flow/top/bump_sources.py $(TOP)/bumps.csv flow/top/settings.tcl $(TOP)/grid.def signoff/trelleborg_lee_bumps.toml
