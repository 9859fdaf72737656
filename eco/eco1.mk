# ECO 1 (release 1.1): the drop count crossing, applied to the routed release 1.0 database. Included by the top
# Makefile, after flow/flow.mk.
#
# make eco1         patched sources, their synthesis, the database ECO, the threshold-swap round, finishing and GDS
# make eco1-trial   the same edit and route on a scratch copy, for the goals of signoff/balalaika_tgr_eco1.toml

ECO1_VARIANT = eco1
ECO1_SRC = build/eco1/src
ECO1_KEYS = $(FLOW_WORK)/keys/$(ECO1_VARIANT)
ECO1_RESULTS = $(FLOW_WORK)/results/asap7/balalaika_tgr/$(ECO1_VARIANT)
ECO1_START = $(FLOW_WORK)/results/asap7/balalaika_tgr/base/6_final.odb
ECO1_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(ECO1_VARIANT) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: eco1 eco1-src eco1-synth eco1-edit eco1-route eco1-fill eco1-swap eco1-finish eco1-gds

eco1-src:
	eco/apply.sh eco/eco1.patch $(ECO1_SRC)

ECO1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_SRC)/design.json"))["files"]))' 2>/dev/null)

# Synthesis of the patched RTL with the release settings
$(ECO1_KEYS)/synth.key: eco1-src flow-force
	@scripts/stage_key.sh $@ - "$(FLOW_SETTINGS) NUM_CORES=8" \
	  $(sort $(wildcard $(ECO1_SRC)/rtl/*.v)) flow/config.mk flow/flow.sdc constraints/common.sdc

$(ECO1_KEYS)/synth.done: $(ECO1_KEYS)/synth.key
	$(ECO1_MAKE) -j1 NUM_CORES=8 VERILOG_FILES="$(abspath $(ECO1_RTL))" do-yosys-canonicalize do-yosys do-1_synth
	touch $@

eco1-synth: $(ECO1_KEYS)/synth.done

# Database ECO
# The trial runs the whole edit and route on a scratch copy under build/eco1/trial, and its figures against the
# release database bound the frozen check. The real run repeats it into the eco1 results.
ECO1_BASE = $(FLOW_WORK)/results/asap7/balalaika_tgr/base
ECO1_BASE_KEYS = $(FLOW_WORK)/keys/base
ECO1_LOGS = $(FLOW_WORK)/logs/asap7/balalaika_tgr/$(ECO1_VARIANT)
ECO1_TRIAL = $(abspath build/eco1/trial)
ECO1_CONES = $(abspath build/eco1/cones.txt)
ECO1_LIBERTY = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*LVT_TT_nldm_2*.lib*))
ECO1_ENV = TGR_ECO1_START=$(ECO1_BASE)/6_final.odb TGR_ECO1_SDC=$(ECO1_BASE)/5_1_grt.sdc \
  TGR_ECO1_SPEF=$(ECO1_BASE)/6_final.spef \
  TGR_ECO1_CHAINS=$(ECO1_BASE)/scan_chains.txt TGR_ECO1_CONES=$(ECO1_CONES)
ECO1_INPUTS_edit = $(ECO1_BASE_KEYS)/finish.key eco/eco1.tcl eco/eco1_cones.py \
  flow/config.mk flow/cts.mk flow/place.mk flow/route.mk

# Functional patch: the cones of the changed registers, from both syntheses
$(ECO1_KEYS)/cones.key: $(ECO1_KEYS)/synth.key flow-force
	@scripts/stage_key.sh $@ $(ECO1_KEYS)/synth.key "$(FLOW_SETTINGS)" $(ECO1_BASE_KEYS)/synth.key eco/eco1_cones.py

$(ECO1_KEYS)/cones.done: $(ECO1_KEYS)/cones.key $(ECO1_KEYS)/synth.done $(ECO1_BASE_KEYS)/synth.done
	mkdir -p $(ECO1_LOGS)
	set -o pipefail; python3 eco/eco1_cones.py $(ECO1_BASE)/1_2_yosys.v $(ECO1_RESULTS)/1_2_yosys.v $(ECO1_CONES) \
	  $(ECO1_LIBERTY) 2>&1 | tee $(ECO1_LOGS)/5_0_eco1_cones.log
	touch $@

# Trial: the edit, the route and the fill on a scratch copy under build/eco1/trial, with its figures against the
# release database. It bounds the goals of the ECO configuration before the signed-off run, and is not part of
# make eco1. Each step saves its database: the edit writes 5_1_eco1_grt.odb (the dirty nets with their global
# routes), the route 5_2_eco1_route.odb and the fill 5_3_fillcell.odb.
ECO1_THREADS = 12
# Wires of other nets within this distance (um) of a new cell are released to the router (eco/eco1_route.tcl)
ECO1_MARGIN = 0.5
ECO1_RUN = $(ECO1_MAKE) -j1 NUM_CORES=8 TGR_RVT=1 TGR_ECO1_THREADS=$(ECO1_THREADS) TGR_ECO1_MARGIN=$(ECO1_MARGIN) run

# eco1_step SCRIPT OUT LOG: one step's script into folder OUT
define eco1_step
	mkdir -p $(ECO1_LOGS) $2
	$(ECO1_ENV) TGR_ECO1_OUT=$2 $(ECO1_RUN) RUN_SCRIPT=$(abspath eco/$1) RUN_LOG_NAME_STEM=$3
endef
# eco1_figures OUT LOG: the ECO's figures against the release database
define eco1_figures
	TGR_ECO1_START=$(ECO1_BASE)/6_final.odb TGR_ECO1_RESULT=$1/5_3_fillcell.odb \
	  TGR_ECO1_FIGURES=$1/eco1_figures.txt $(ECO1_RUN) \
	  RUN_SCRIPT=$(abspath eco/eco1_figures.tcl) RUN_LOG_NAME_STEM=$2
endef

# Keys: the trial's steps and the real steps have the same inputs, so their keys are equal
$(ECO1_KEYS)/trial.key $(ECO1_KEYS)/edit.key: $(ECO1_KEYS)/cones.key flow-force
	@scripts/stage_key.sh $@ $(ECO1_KEYS)/cones.key "$(FLOW_SETTINGS) NUM_CORES=8" $(ECO1_INPUTS_edit)
$(ECO1_KEYS)/trial_route.key: $(ECO1_KEYS)/trial.key flow-force
	@scripts/stage_key.sh $@ $< "$(ECO1_THREADS) $(ECO1_MARGIN)" eco/eco1_route.tcl
$(ECO1_KEYS)/route.key: $(ECO1_KEYS)/edit.key flow-force
	@scripts/stage_key.sh $@ $< "$(ECO1_THREADS) $(ECO1_MARGIN)" eco/eco1_route.tcl
$(ECO1_KEYS)/trial_fill.key: $(ECO1_KEYS)/trial_route.key flow-force
	@scripts/stage_key.sh $@ $< "" eco/eco1_fill.tcl eco/eco1_figures.tcl
$(ECO1_KEYS)/fill.key: $(ECO1_KEYS)/route.key flow-force
	@scripts/stage_key.sh $@ $< "" eco/eco1_fill.tcl eco/eco1_figures.tcl

$(ECO1_KEYS)/trial.done: $(ECO1_KEYS)/trial.key $(ECO1_KEYS)/cones.done $(ECO1_BASE_KEYS)/finish.done
	$(call eco1_step,eco1.tcl,$(ECO1_TRIAL),5_0_eco1_trial)
	touch $@

$(ECO1_KEYS)/trial_route.done: $(ECO1_KEYS)/trial_route.key $(ECO1_KEYS)/trial.done
	$(call eco1_step,eco1_route.tcl,$(ECO1_TRIAL),5_0_eco1_trial_route)
	touch $@

$(ECO1_KEYS)/trial_fill.done: $(ECO1_KEYS)/trial_fill.key $(ECO1_KEYS)/trial_route.done
	$(call eco1_step,eco1_fill.tcl,$(ECO1_TRIAL),5_0_eco1_trial_fill)
	$(call eco1_figures,$(ECO1_TRIAL),5_0_eco1_trial_figures)
	touch $@

# The ECO itself, on the release database, into the eco1 results. The trial runs the same scripts on the same
# inputs with the same thread counts, so its keys equal these stages' keys. Where a finished trial step has its
# stage's key, its outputs are taken and the step is not run a second time.
# eco1_take STAGE FILES: copies FILES from the trial when its step STAGE is done with this stage's key
eco1_take = [ -f $(ECO1_KEYS)/$1.done ] && [ $(ECO1_KEYS)/$1.done -nt $(ECO1_KEYS)/$1.key ] && \
  cmp -s $(ECO1_KEYS)/$1.key $(@:.done=.key) && echo "eco1: the trial step $1 has this stage's key; its outputs are taken" && \
  (cd $(ECO1_TRIAL) && cp $2 $(ECO1_RESULTS)/)

$(ECO1_KEYS)/edit.done: $(ECO1_KEYS)/edit.key $(ECO1_KEYS)/cones.done $(ECO1_BASE_KEYS)/finish.done
	mkdir -p $(ECO1_LOGS) $(ECO1_RESULTS)
	$(call eco1_take,trial,5_1_eco1_grt.odb 5_1_grt.sdc scan_chains.txt congestion_eco1.rpt eco1_new_cells.txt) || \
	  $(ECO1_ENV) TGR_ECO1_OUT=$(ECO1_RESULTS) $(ECO1_RUN) RUN_SCRIPT=$(abspath eco/eco1.tcl) \
	    RUN_LOG_NAME_STEM=5_1_eco1_edit
	touch $@

$(ECO1_KEYS)/route.done: $(ECO1_KEYS)/route.key $(ECO1_KEYS)/edit.done
	$(call eco1_take,trial_route,5_2_eco1_route.odb eco1_routed_nets.txt eco1_released_nets.txt \
	  detailed_route.log) || \
	  TGR_ECO1_OUT=$(ECO1_RESULTS) $(ECO1_RUN) RUN_SCRIPT=$(abspath eco/eco1_route.tcl) \
	    RUN_LOG_NAME_STEM=5_2_eco1_route
	touch $@

$(ECO1_KEYS)/fill.done: $(ECO1_KEYS)/fill.key $(ECO1_KEYS)/route.done
	$(call eco1_take,trial_fill,5_3_fillcell.odb eco1_figures.txt) || { \
	  TGR_ECO1_OUT=$(ECO1_RESULTS) $(ECO1_RUN) RUN_SCRIPT=$(abspath eco/eco1_fill.tcl) \
	    RUN_LOG_NAME_STEM=5_3_eco1_fill && \
	  $(call eco1_figures,$(ECO1_RESULTS),5_3_eco1_figures); }
	touch $@

# Threshold-swap round, finishing and GDS of the release flow, on the eco1 variant
$(ECO1_KEYS)/swap.key: $(ECO1_KEYS)/fill.key flow-force
	@scripts/stage_key.sh $@ $(ECO1_KEYS)/fill.key "$(FLOW_SETTINGS) NUM_CORES=8" flow/eco.tcl

$(ECO1_KEYS)/swap.done: $(ECO1_KEYS)/swap.key $(ECO1_KEYS)/fill.done
	$(ECO1_MAKE) -j1 do-5_route.sdc
	$(ECO1_MAKE) -j1 NUM_CORES=8 run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco TGR_RVT=1
	touch $@

$(ECO1_KEYS)/finish.key: $(ECO1_KEYS)/swap.key flow-force
	@scripts/stage_key.sh $@ $(ECO1_KEYS)/swap.key "$(FLOW_SETTINGS) NUM_CORES=8" flow/final_report.tcl

$(ECO1_KEYS)/finish.done: $(ECO1_KEYS)/finish.key $(ECO1_KEYS)/swap.done
	$(ECO1_MAKE) -j1 NUM_CORES=8 do-finish TGR_RVT=1
	touch $@

$(ECO1_KEYS)/gds.key: $(ECO1_KEYS)/finish.key flow-force
	@scripts/stage_key.sh $@ $(ECO1_KEYS)/finish.key "$(FLOW_SETTINGS) NUM_CORES=8"

$(ECO1_KEYS)/gds.done: $(ECO1_KEYS)/gds.key $(ECO1_KEYS)/finish.done
	$(ECO1_MAKE) -j1 NUM_CORES=8 do-gds TGR_RVT=1
	touch $@

.PHONY: eco1-trial eco1-route
eco1-trial: $(ECO1_KEYS)/trial_fill.done
eco1-edit: $(ECO1_KEYS)/edit.done
eco1-route: $(ECO1_KEYS)/route.done
eco1-fill: $(ECO1_KEYS)/fill.done
eco1-swap: $(ECO1_KEYS)/swap.done
eco1-finish: $(ECO1_KEYS)/finish.done
eco1-gds: $(ECO1_KEYS)/gds.done
eco1: eco1-gds

# runs/12_eco1_area.png: the area that the ECO changed, added and removed cells in colour (generated; committed
# with the run it shows)
.PHONY: eco1-picture
eco1-picture:
	mkdir -p build/picture
	TGR_ECO1_START=$(ECO1_BASE)/6_final.odb TGR_ECO1_RESULT=$(ECO1_RESULTS)/6_final.odb \
	  TGR_PICTURE_BOXES=build/picture/eco1_boxes.txt openroad -threads 4 -exit -no_splash eco/eco1_picture.tcl
	$(PYTHON_EXE) scripts/unit_picture.py build/picture/eco1_boxes.txt runs/12_eco1_area.png 900 600

# runs/12_eco1_slack.rst: slack per mode and corner of both levels with the ECO's worst paths, from the report of
# each level's sign-off run (generated; committed with the runs it compares)
.PHONY: eco1-slack-table
eco1-slack-table:
	python3 eco/eco1_slack_table.py build/signoff/balalaika_tgr/report.json \
	  build/signoff/balalaika_tgr_eco1/report.json runs/12_eco1_slack.rst
