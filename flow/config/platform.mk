# ASAP7 platform files

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Technology and cell views
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEFS  := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Liberty by corner, LVT first
vt_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
SS_LIBS := $(foreach vt,LVT RVT SLVT,$(call vt_libs,$(vt),SS))
TT_LIBS := $(foreach vt,LVT RVT SLVT,$(call vt_libs,$(vt),TT))
FF_LIBS := $(foreach vt,LVT RVT SLVT,$(call vt_libs,$(vt),FF))

# Register file macro
# The macro has one typical view, which serves every corner.
MACRO_LEFS := $(LEF_DIR)/fakeregfile_128x64.lef
MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib

# Cells the tools must never pick
# DFFHQx4 has no scan twin, and the xp and x1p cells crowd pin access.
DONT_USE := DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*

# Platform scripts used in place
SET_RC_TCL  := $(PLATFORM_DIR)/setRC.tcl
TRACKS_TCL  := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
TAP_CELL    := TAPCELL_ASAP7_75t_L
SITE        := asap7sc7p5t

# Synthesis maps to LVT and RVT
# SLVT is left to timing repair, which uses it only on failing paths.
SYNTH_LIBS := $(call vt_libs,LVT,SS) $(call vt_libs,RVT,SS)
SYNTH_MACRO_LIBS := $(MACRO_LIBS)
MACRO_LIBS_SS := $(MACRO_LIBS)
MACRO_LIBS_TT := $(MACRO_LIBS)
MACRO_LIBS_FF := $(MACRO_LIBS)

# Cell layouts
GDS_FILES := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Extraction rules, one set for every corner
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
