# installed OpenROAD-flow-scripts
# a clean shell has no FLOW_HOME, so the flow is looked for beside an openroad on PATH that lies in the
# installation's own tools/install/OpenROAD/bin, then at /opt/orfs/flow, where the sign-off command looks too
ifeq ($(strip $(FLOW_HOME)),)
FLOW_HOME_CANDIDATES := $(patsubst %/tools/install/OpenROAD/bin/openroad,%/flow, \
  $(filter %/tools/install/OpenROAD/bin/openroad,$(foreach dir,$(subst :, ,$(PATH)),$(wildcard $(dir)/openroad)))) /opt/orfs/flow
FLOW_HOME := $(patsubst %/platforms/asap7,%,$(firstword $(wildcard $(FLOW_HOME_CANDIDATES:%=%/platforms/asap7))))
endif
ifeq ($(wildcard $(FLOW_HOME)/platforms/asap7/lef),)
$(error no asap7 platform of OpenROAD-flow-scripts found under FLOW_HOME ($(FLOW_HOME)); set FLOW_HOME to the flow folder)
endif
export FLOW_HOME

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# threshold flavours, the first one gives the tap cells
VT_TAGS := R L
VT_NAMES := RVT LVT

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
MACRO_NAMES := fakeram_256x64 fakeram_256x128
MACRO_LEFS := $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
MACRO_LIBS := $(foreach name,$(MACRO_NAMES),$(LIB_DIR)/$(name).lib)

# cell libraries by corner
corner_libs = $(foreach vt,$(VT_NAMES), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBS_SS := $(call corner_libs,SS)
LIBS_TT := $(call corner_libs,TT)
LIBS_FF := $(call corner_libs,FF)

export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS LIBS_SS LIBS_TT LIBS_FF

# cells that neither synthesis nor repair may use
# SDFH and ICG cells come only from the scan swap and the clock gate wrapper, DFFHQx4 and the falling-edge
# and latch cells have no scan twin, and the thin xp cells crowd the pins
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
export DONT_USE
