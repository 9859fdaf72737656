# ORFS flow for balalaika_tgr, included by the top Makefile

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK = $(abspath build/flow)
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/balalaika_tgr/$(FLOW_VARIANT)

# The platform config overwrites DONT_USE_CELLS, so it goes on make's command line. DFFHQx4 has no scan twin,
# the negative-edge flops and scan flops are not wanted, and ICG stays out of synthesis so that the only clock
# gates are the ones tgr_clock_gate instantiates.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQ* SDFL* ICG*

# Sources: the frozen rtl/ and constraints, or a patched copy of them under FLOW_SRC (a folder ending in /, as
# eco/apply.sh writes it), whose flow SDC reads the copy's constraints
FLOW_SRC ?=
FLOW_RTL = $(sort $(wildcard $(FLOW_SRC)rtl/*.v))
FLOW_SDC = $(FLOW_SRC)flow/flow.sdc

FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  $(if $(FLOW_SRC),VERILOG_FILES="$(abspath $(FLOW_RTL))" SDC_FILE=$(abspath $(FLOW_SDC)))

# Stages rerun when the content of their inputs changes, never on file dates: each stage has a key made of the
# previous stage's key, its own files and the flow's command-line settings (scripts/stage_key.sh), and runs only
# when its key is newer than its last completion.
FLOW_KEYS = $(FLOW_WORK)/keys/$(FLOW_VARIANT)
FLOW_SETTINGS = $(FLOW_HOME) DONT_USE_CELLS=$(FLOW_DONT_USE)

# Threads per stage, fixed so that a stage repeats exactly. Detailed routing takes most of the run and gets more.
STAGE_CORES = $(or $(STAGE_CORES_$1),8)
STAGE_CORES_route = 14
STAGE_CORES_eco = 14

# Detailed routing peaks at about 36 GB, so two variants route one after the other.
STAGE_LOCK_route = mkdir -p $(FLOW_WORK) && flock $(FLOW_WORK)/.route_lock

STAGE_INPUTS_synth = $(FLOW_RTL) flow/config.mk $(FLOW_SDC) $(FLOW_SRC)constraints/common.sdc
STAGE_INPUTS_floorplan = flow/floorplan.mk flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl \
  flow/tapcell.tcl flow/pdn.tcl flow/pins.tcl
STAGE_INPUTS_place = flow/place.mk flow/scan_stitch.tcl
STAGE_INPUTS_cts = flow/cts.mk flow/cts.tcl flow/post_cts.tcl
STAGE_INPUTS_route = flow/route.mk flow/post_grt.tcl
STAGE_INPUTS_eco = flow/eco.tcl $(FLOW_ECO_SCRIPTS)
STAGE_INPUTS_finish = flow/final_report.tcl
STAGE_INPUTS_gds =

STAGE_TARGETS_synth = do-yosys-canonicalize do-yosys do-1_synth
STAGE_TARGETS_floorplan = do-floorplan
STAGE_TARGETS_place = do-place
STAGE_TARGETS_cts = do-cts
STAGE_TARGETS_route = do-route
# The ECO may swap cells to RVT, so it and the stages after it load that flavour too (flow/route.mk).
STAGE_TARGETS_eco = run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco TGR_RVT=1
# A variant may add scripts that run on the routed database after flow/eco.tcl, in the same stage (FLOW_ECO_SCRIPTS).
FLOW_ECO_SCRIPTS ?=
FLOW_ECO_SETTINGS ?=
STAGE_SETTINGS_eco = $(if $(FLOW_ECO_SETTINGS), $(FLOW_ECO_SETTINGS))
STAGE_EXTRA_eco = $(foreach script,$(FLOW_ECO_SCRIPTS),\
  $(FLOW_MAKE) -j1 NUM_CORES=$(call STAGE_CORES,eco) run RUN_SCRIPT=$(abspath $(script)) \
  RUN_LOG_NAME_STEM=5_5_$(basename $(notdir $(script))) TGR_RVT=1 $(FLOW_ECO_SETTINGS) &&) true
STAGE_TARGETS_finish = do-finish TGR_RVT=1
STAGE_TARGETS_gds = do-gds TGR_RVT=1

define flow_stage
$$(FLOW_KEYS)/$1.key: $(if $2,$$(FLOW_KEYS)/$2.key) flow-force
	@scripts/stage_key.sh $$@ $(if $2,$$(FLOW_KEYS)/$2.key,-) "$$(FLOW_SETTINGS) NUM_CORES=$$(call STAGE_CORES,$1)$$(STAGE_SETTINGS_$1)" \
	  $$(STAGE_INPUTS_$1)

$$(FLOW_KEYS)/$1.done: $$(FLOW_KEYS)/$1.key $(if $2,$$(FLOW_KEYS)/$2.done)
	$$(STAGE_LOCK_$1) $$(FLOW_MAKE) -j1 NUM_CORES=$$(call STAGE_CORES,$1) $$(STAGE_TARGETS_$1)
	$$(STAGE_EXTRA_$1)
	touch $$@

.PHONY: flow-$1
flow-$1: $$(FLOW_KEYS)/$1.done
endef

$(eval $(call flow_stage,synth,))
$(eval $(call flow_stage,floorplan,synth))
$(eval $(call flow_stage,place,floorplan))
$(eval $(call flow_stage,cts,place))
$(eval $(call flow_stage,route,cts))
$(eval $(call flow_stage,eco,route))
$(eval $(call flow_stage,finish,eco))
$(eval $(call flow_stage,gds,finish))

.PHONY: flow-force flow-check flow-unit-count flow-clean
flow-force:

# Restart from one stage without remaking the earlier ones, e.g. make flow-do-place after a change to the
# placement settings.
flow-do-%:
	$(FLOW_MAKE) NUM_CORES=$(call STAGE_CORES,$*) do-$*

flow-check:
	TGR_PLACED=$(FLOW_RESULTS)/3_place.odb TGR_SYNTH=$(FLOW_RESULTS)/1_synth.odb \
	  openroad -threads 4 -exit -no_splash scripts/check_floorplan.tcl

flow-unit-count:
	mkdir -p $(FLOW_WORK)/unit_count
	VERILOG_FILES="$(sort $(wildcard rtl/*.v))" TGR_STAT=$(FLOW_WORK)/unit_count/stat.txt \
	  yosys -q -c flow/unit_count.tcl > $(FLOW_WORK)/unit_count/yosys.log

flow-clean:
	rm -rf $(FLOW_WORK)/results/asap7/balalaika_tgr/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/logs/asap7/balalaika_tgr/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/reports/asap7/balalaika_tgr/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/objects/asap7/balalaika_tgr/$(FLOW_VARIANT) \
	  $(FLOW_KEYS)
