# Project checks beside sign-off, included by the top Makefile

FLOW_VARIANT ?= base
CHECKS_RESULTS = build/flow/results/asap7/balalaika_tgr/$(FLOW_VARIANT)
CHECKS_OPENROAD = timeout 3600 openroad -threads 4 -exit -no_splash

# Latest database with a clock tree, and the final SPEF beside it
CLOCK_DB ?= $(firstword $(wildcard $(addprefix $(CHECKS_RESULTS)/,6_final.odb 5_3_fillcell.odb 5_2_route.odb 5_1_grt.odb 4_cts.odb)))
CLOCK_SPEF ?= $(if $(filter %6_final.odb,$(CLOCK_DB)),$(wildcard $(CHECKS_RESULTS)/6_final.spef))

# Latest database, else the synthesized netlist
VT_DESIGN ?= $(firstword $(wildcard $(addprefix $(CHECKS_RESULTS)/,6_final.odb 5_3_fillcell.odb 5_2_route.odb \
  5_1_grt.odb 4_cts.odb 3_place.odb 3_5_place_dp.odb 3_4_place_resized.odb 3_3_place_gp.odb 2_floorplan.odb \
  1_synth.odb 1_2_yosys.v)))

.PHONY: checks xcheck scan-check clock-check vt-check lanes4

checks: xcheck scan-check clock-check vt-check lanes4

xcheck:
	FLOW_VARIANT=$(FLOW_VARIANT) scripts/xcheck.sh

scan-check:
	FLOW_VARIANT=$(FLOW_VARIANT) scripts/scan_shift.sh

clock-check:
	TGR_CLOCK_DB=$(CLOCK_DB) TGR_CLOCK_SPEF=$(CLOCK_SPEF) $(CHECKS_OPENROAD) scripts/clock_tree.tcl

vt-check:
	TGR_VT_DESIGN=$(VT_DESIGN) $(CHECKS_OPENROAD) scripts/vt_share.tcl

lanes4:
	scripts/lanes4.sh

# Reports beside the checks: hold buffers by path class on the latest database, and the worst slack per clock,
# mode and corner of the last whole sign-off run
.PHONY: hold-buffers slack-table slew-ratio
hold-buffers:
	TGR_HOLD_DB=$(CLOCK_DB) $(CHECKS_OPENROAD) scripts/hold_buffers.tcl

SLACK_LEVEL ?= balalaika_tgr
slack-table:
	$(PYTHON) scripts/slack_table.py build/signoff/$(SLACK_LEVEL)

# Routed slew at SS (sign-off's parasitics) against the global-route estimate, pin by pin
SLEW_WORK = $(abspath build/slew_ratio/$(FLOW_VARIANT))
SLEW_SPEF ?= $(abspath build/signoff/balalaika_tgr/parasitics/SS.spef)
slew-ratio:
	mkdir -p $(SLEW_WORK)
	rm -f $(SLEW_WORK)/estimate.txt $(SLEW_WORK)/routed.txt
	$(FLOW_MAKE) NUM_CORES=4 run RUN_SCRIPT=$(abspath scripts/slew_dump.tcl) RUN_LOG_NAME_STEM=slew_estimate \
	  TGR_SLEW_DB=5_1_grt.odb TGR_SLEW_SDC=5_1_grt.sdc TGR_SLEW_SPEF= TGR_SLEW_OUT=$(SLEW_WORK)/estimate.txt
	$(FLOW_MAKE) NUM_CORES=4 TGR_RVT=1 run RUN_SCRIPT=$(abspath scripts/slew_dump.tcl) RUN_LOG_NAME_STEM=slew_routed \
	  TGR_SLEW_DB=6_final.odb TGR_SLEW_SDC=6_final.sdc TGR_SLEW_SPEF=$(SLEW_SPEF) TGR_SLEW_OUT=$(SLEW_WORK)/routed.txt
	$(PYTHON) scripts/slew_ratio.py $(SLEW_WORK)/estimate.txt $(SLEW_WORK)/routed.txt
