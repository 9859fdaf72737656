# ECO 2: the repairs to release 1.0 (eco/eco2.patch), laid out by the release flow from synthesis as flow
# variant eco2. Included by the top Makefile, after flow/flow.mk.
#
# make eco2-src     the patched copy of rtl/, tb/, constraints/, design.json and the flow SDC in build/eco2/src
# make eco2-synth   its synthesis
# make eco2         its flow to GDS, with the stages and content keys of flow/flow.mk

ECO2_VARIANT = eco2
ECO2_SRC = build/eco2/src
ECO2_PATCHES = eco/eco2.patch
ECO2_RESULTS = $(FLOW_WORK)/results/asap7/balalaika_tgr/$(ECO2_VARIANT)
# The routed database of this run had clk_core sinks at 353.5 ps, so the clock cells nearest the latest sinks
# go to SLVT after the threshold-swap round, until every sink is 3 ps below the 350 ps target
# (eco/eco2_clock.tcl, runs/13_eco2.rst).
ECO2_FLOW = $(MAKE) --no-print-directory FLOW_VARIANT=$(ECO2_VARIANT) FLOW_SRC=$(ECO2_SRC)/ \
  FLOW_ECO_SCRIPTS=eco/eco2_clock.tcl FLOW_ECO_SETTINGS=TGR_CLOCK_TARGET_PS=347

.PHONY: eco2 eco2-src eco2-synth

eco2-src:
	eco/apply.sh $(ECO2_SRC) $(ECO2_PATCHES)

eco2-synth: eco2-src
	$(ECO2_FLOW) flow-synth

eco2: eco2-src
	$(ECO2_FLOW) flow-gds

# runs/13_eco2_slack.rst: every setup and hold item of ECO 2's last sign-off run beside release 1.0's (generated)
.PHONY: eco2-slack-table
eco2-slack-table:
	$(PYTHON) eco/eco1_slack_table.py build/signoff/balalaika_tgr/report.json \
	  build/signoff/balalaika_tgr_eco2/report.json runs/13_eco2_slack.rst
