# The project's own checks and the hand-off views on the ECO 1 database, included by the top Makefile after
# eco/eco1.mk
#
# make eco1-checks   four-state run on the patched RTL and the ECO netlist, scan shift through every chain, clock
#                    insertion and skew, Vt share, and floorplan and pins
# make eco1-views    hand-off views of the ECO database with their checks, and its LEF pins against release 1.0's

ECO1_CHECKS = eco1-xcheck eco1-scan-check eco1-clock-check eco1-vt-check eco1-flow-check
ECO1_VIEWS_DIR = build/views_eco1

.PHONY: eco1-checks $(ECO1_CHECKS) eco1-views eco1-lef-pins

eco1-checks: $(ECO1_CHECKS)

eco1-xcheck: eco1-src
	XCHECK_WORK=build/checks/eco1/xcheck scripts/xcheck.sh --design $(ECO1_SRC)/design.json \
	  --netlist $(ECO1_RESULTS)/6_final.v

eco1-scan-check:
	SCAN_WORK=build/checks/eco1/scan FLOW_VARIANT=$(ECO1_VARIANT) scripts/scan_shift.sh

eco1-clock-check:
	$(MAKE) --no-print-directory clock-check FLOW_VARIANT=$(ECO1_VARIANT)

eco1-vt-check:
	$(MAKE) --no-print-directory vt-check FLOW_VARIANT=$(ECO1_VARIANT)

# The outline and utilization were fixed by the release synthesis, so that is the area the check compares.
eco1-flow-check:
	TGR_PLACED=$(ECO1_RESULTS)/6_final.odb TGR_SYNTH=$(FLOW_RESULTS)/1_synth.odb \
	  openroad -threads 4 -exit -no_splash scripts/check_floorplan.tcl

eco1-views:
	status=0; \
	$(MAKE) --no-print-directory -k views views-compare views-stack FLOW_VARIANT=$(ECO1_VARIANT) \
	  VIEWS_DIR=$(ECO1_VIEWS_DIR) || status=1; \
	$(MAKE) --no-print-directory eco1-lef-pins || status=1; \
	exit $$status

# The ECO keeps every pin of release 1.0
eco1-lef-pins:
	$(PYTHON) scripts/lef_pins.py build/views/out/balalaika_tgr.lef $(ECO1_VIEWS_DIR)/out/balalaika_tgr.lef
