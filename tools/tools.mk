THREADS := 8

SYNTH := gatesyn
PNR := laypnr -threads $(THREADS) -no_splash -exit
SIM := poppy sim --threads $(THREADS)
EQUIV := eqcheck

# version lines that the stage keys fold in
SYNTH_VERSION = gatesyn --version
PNR_VERSION = laypnr -version 2>/dev/null
EQUIV_VERSION = eqcheck --version

# slow-corner libraries in the order that synthesis reads them
ASAP7_LIB_DIR = $(realpath $(FLOW_HOME)/platforms/asap7/lib/NLDM)
ASAP7_SS_LIBS = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(foreach group,INVBUF SIMPLE AO OA SEQ,$(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))
MACRO_LIBS = $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64,$(ASAP7_LIB_DIR)/$(macro).lib)

# one run of a bench, in four states from an unknown start, which exits 1 on
# an $error or a failed assertion: $(call simulate,TOP,SOURCES AND PLUSARGS,LOG)
simulate = poppy sim --threads 4 --top $(1) $(2) > $(3) 2>&1

# synthesis of one level: $(call synthesize,LEVEL,OUT_DIR,SOURCES)
synthesize = $(SYNTH) tools/synth.tcl $(1) $(2) $(3) > $(2)/synth.log 2>&1 || { tail -n 20 $(2)/synth.log; exit 1; }

# the partition's views, one session a corner: $(call timing_views,NETLIST,OUT_DIR)
timing_views = $(foreach corner,SS TT FF,VIEW_NETLIST=$(1) VIEW_DIR=$(2) VIEW_CORNER=$(corner) \
  $(PNR) tools/views.tcl > $(2).$(corner).log 2>&1 || { tail -n 20 $(2).$(corner).log; exit 1; };)

# scan shift bench on netlists, in four states. Netlists and cell models
# carry no time unit, so one is given: $(call scan_shift,BENCH,FILE_LIST,LOG)
scan_shift = $(SIM) --timescale 1ns/1ps --top $(1) -f $(2) > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }

include tools/equiv.mk
include tools/mutant_equiv.mk
include tools/survivor_equiv.mk
