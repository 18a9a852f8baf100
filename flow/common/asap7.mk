# ASAP7 views at the slow corner

ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
ASAP7_LEF := $(ASAP7)/lef

# Threshold flavours (RVT, LVT, SLVT) go in order of preference: the first gives the flops, taps
# and fillers, and synthesis reads the first library of a cell name.
vt_tag = $(patsubst %VT,%,$(1))

# cell libraries at a corner: SS, TT or FF
corner_libs = $(foreach vt,$(2), \
          $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
          $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
          $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
          $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
          $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
ss_libs = $(call corner_libs,SS,$(1))

cell_lefs = $(foreach vt,$(1),$(ASAP7_LEF)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
TECH_LEF := $(ASAP7_LEF)/asap7_tech_1x_201209.lef

# The key SRAM has a typical view only.
SRAM_LIB := $(ASAP7_LIB)/fakeram_256x128.lib
SRAM_LEF := $(ASAP7_LEF)/fakeram_256x128.lef

# Cells that synthesis leaves alone: the platform's weak sizes, the scan flops that the flow swaps
# in itself, and flops and latches with no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHLx* DLLx*

# Layout may size the scan flops but uses no other register.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFF* DHLx* DLLx* SDFL*

RCX_RULES := $(ASAP7)/rcx_patterns.rules
KLAYOUT_TECH := $(ASAP7)/KLayout/asap7.lyt
cell_gds = $(foreach vt,$(1),$(ASAP7)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

# Spare cells of one cluster, label:master:count (plan, section Spare cells), and the tie cell that
# holds their inputs
SPARE_MIX := nand2:NAND2x1_ASAP7_75t_R:1 nor2:NOR2x1_ASAP7_75t_R:1 aoi21:AOI21x1_ASAP7_75t_R:1 \
    oai21:OAI21x1_ASAP7_75t_R:1 xor2:XOR2x1_ASAP7_75t_R:1 inv:INVx2_ASAP7_75t_R:1 buf:BUFx12f_ASAP7_75t_R:1 \
    flop:SDFHx1_ASAP7_75t_R:1
SPARE_TIE := TIELOx1_ASAP7_75t_R
