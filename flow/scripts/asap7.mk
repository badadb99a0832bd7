# ASAP7 libraries and cell choices shared by both levels

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
KIT_THRESHOLDS = LVT RVT SLVT

kit_libs = $(foreach vt,$(KIT_THRESHOLDS), \
	$(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

KIT_SLOW_LIBS = $(call kit_libs,SS)
KIT_FAST_LIBS = $(call kit_libs,FF)
KIT_TYPICAL_LIBS = $(call kit_libs,TT)
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Cells kept out of synthesis and repair
# The platform's own list first (small drives that crowd the pins, scan flops
# and clock gates, which come in by swap or by instance). DFFHQx4 has no scan
# twin, and flops, latches and clock gates stay off SLVT for leakage.
KIT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
	DFFHQx4_* DFFL* DFFASR* DHL* DLL* \
	DFFHQN*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL

# The flow may size scan flops after the swap, so only the platform's SDF* goes.
KIT_FLOW_DONT_USE = $(filter-out SDF*,$(KIT_DONT_USE)) SDFL*

KIT_TIE_LOW = TIELOx1_ASAP7_75t_L L
KIT_TIE_HIGH = TIEHIx1_ASAP7_75t_L H
