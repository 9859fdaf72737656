# The project's own checks and the hand-off views on the ECO 2 database, included by the top Makefile after
# eco/eco2.mk
#
# make eco2-checks   four-state run on the patched RTL and its synthesized netlist, scan shift through every
#                    chain, clock insertion and skew, Vt share, floorplan and pins, and the patched design at
#                    LANES = 4 with the repairs' bench run
# make eco2-views    hand-off views of the ECO 2 database from its own constraints, with their checks
# make eco2-lef-pins its LEF pins against release 1.0's

ECO2_CHECKS = eco2-xcheck eco2-scan-check eco2-clock-check eco2-vt-check eco2-flow-check eco2-lanes4
ECO2_VIEWS_DIR = build/views_eco2

.PHONY: eco2-checks $(ECO2_CHECKS) eco2-views eco2-lef-pins

eco2-checks: $(ECO2_CHECKS)

eco2-xcheck: eco2-src
	XCHECK_WORK=build/checks/eco2/xcheck FLOW_VARIANT=$(ECO2_VARIANT) scripts/xcheck.sh --design $(ECO2_SRC)/design.json

eco2-scan-check:
	SCAN_WORK=build/checks/eco2/scan FLOW_VARIANT=$(ECO2_VARIANT) scripts/scan_shift.sh

eco2-clock-check:
	TGR_CLOCK_SDC=$(ECO2_SRC)/constraints/func.sdc $(MAKE) --no-print-directory clock-check FLOW_VARIANT=$(ECO2_VARIANT)

eco2-vt-check:
	$(MAKE) --no-print-directory vt-check FLOW_VARIANT=$(ECO2_VARIANT)

eco2-flow-check:
	$(MAKE) --no-print-directory flow-check FLOW_VARIANT=$(ECO2_VARIANT)

eco2-lanes4: eco2-src
	LANES4_WORK=build/checks/eco2/lanes4 scripts/lanes4.sh --design $(ECO2_SRC)/design.json \
	  --run cases --run limits --run workload --run reset_windows

eco2-views: eco2-src
	status=0; \
	$(MAKE) --no-print-directory -k views views-compare views-stack FLOW_VARIANT=$(ECO2_VARIANT) \
	  VIEWS_DIR=$(ECO2_VIEWS_DIR) VIEWS_CONSTRAINTS=$(ECO2_SRC)/constraints || status=1; \
	exit $$status

# ECO 2 keeps every pin of release 1.0 (after make views of release 1.0)
eco2-lef-pins:
	$(PYTHON) scripts/lef_pins.py build/views/out/balalaika_tgr.lef $(ECO2_VIEWS_DIR)/out/balalaika_tgr.lef
