FLOW_HOME ?= /opt/orfs/flow
# asap7 views, slow corner for synthesis and placement
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT)/lib/NLDM
KIT_VTS := R L SL

KIT_TECH_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := $(foreach vt,$(KIT_VTS),$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_MACRO_LEFS := $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeram7_256x32.lef

kit_libs = $(foreach vt,$(KIT_VTS),\
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
KIT_SLOW_LIBS := $(call kit_libs,SS)
KIT_FAST_LIBS := $(call kit_libs,FF)

# the SRAM views are typical only
KIT_MACRO_LIBS := $(KIT_LIB)/fakeram_256x64.lib $(KIT_LIB)/fakeram7_256x32.lib

KIT_RC := $(KIT)/setRC.tcl
KIT_RCX := $(KIT)/rcx_patterns.rules
KIT_TRACKS := $(KIT)/openRoad/make_tracks.tcl
KIT_TYPICAL_LIBS := $(call kit_libs,TT)
