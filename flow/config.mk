# Kit, libraries and tools shared by both levels

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NLDM_DIR := $(PLATFORM_DIR)/lib/NLDM

export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Liberty by corner and flavour (the .gz files are unpacked into the build folder)
lib_set = $(NLDM_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
          $(NLDM_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
          $(NLDM_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
          $(NLDM_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
          $(NLDM_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
# The RVT buffers are read only for the SDC's port drivers (BUFx4_ASAP7_75t_R) and are never used
KIT_LIBS_SS := $(call lib_set,LVT,SS) $(call lib_set,SLVT,SS) $(NLDM_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
KIT_LIBS_FF := $(call lib_set,LVT,FF) $(call lib_set,SLVT,FF) $(NLDM_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
KIT_LIBS_TT := $(call lib_set,LVT,TT) $(call lib_set,SLVT,TT) $(NLDM_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
KIT_LIBS_SYNTH := $(call lib_set,LVT,SS)

export SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_L
export TIE_HI := TIEHIx1_ASAP7_75t_L H
export TIE_LO := TIELOx1_ASAP7_75t_L L

# Flops without a scan twin stay out of mapping so that every flop can be swapped
export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*
export PLACE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DFFHQN* DFFLQN*
export SLVT_CELLS := *_ASAP7_75t_SL

# Timing
export CLOCK_PERIOD_PS := 941
export OCV_DERATE := 0.05

YOSYS ?= yosys
OPENROAD ?= openroad
export PYTHON_EXE ?= python3
export TMPDIR := /tmp

# Back end shared by both levels
export FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
KIT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT ?= klayout
