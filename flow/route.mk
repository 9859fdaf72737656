# Routing and finishing
export PRE_FINAL_REPORT_TCL = $(TGR_ROOT)/flow/final_report.tcl
# The kit has no layout for the SRAM abstract, so its cell stays empty in the merged GDS.
export GDS_ALLOW_EMPTY = fakeram.*
export POST_GLOBAL_ROUTE_TCL = $(TGR_ROOT)/flow/post_grt.tcl

# RVT for the routed-database ECO and the stages after it
# The ECO slows hold-failing paths by swapping cells to RVT, which shares the footprint and pins of LVT and SLVT.
# Only the ECO and the finishing stages load it, so that synthesis and repair keep to LVT and SLVT.
ifeq ($(TGR_RVT),1)
export SLOW_LIB_FILES += $(subst PLACEHOLDER,R,$(WC_NLDM_LIB_FILES_T))
export FAST_LIB_FILES += $(subst PLACEHOLDER,R,$(BC_NLDM_LIB_FILES_T))
export TGR_RVT_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_LEFS += $(TGR_RVT_LEF)
export ADDITIONAL_GDS += $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
endif
