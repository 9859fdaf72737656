# Balalaika-TGR build
#
# make ci        what CI runs: model tests, sign-off of the sources and bench,
#                the flow through global placement and its early checks
# make signoff   every level from a clean checkout to GDS, then sign-off
#                and the project's own checks

SHELL := /bin/bash
export TMPDIR := /tmp
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/balalaika_tgr.toml
SIGNOFF_JOBS ?= 7
ECO2_CONFIG := signoff/balalaika_tgr_eco2.toml

.PHONY: ci model-test cases cases-check function function-eco2 ci-place early early-eco2 floorplan-check signoff \
  signoff-base signoff-eco2 signoff-record layout-picture

# The function checks of both levels, the flow through global placement and the synthesis of the ECO 2 sources run
# side by side.
ci: model-test cases-check
	$(MAKE) --no-print-directory -j 4 function function-eco2 ci-place eco2-synth
	$(MAKE) --no-print-directory -j 3 early early-eco2 floorplan-check

# reference model
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/make_cases.py

cases-check:
	$(PYTHON) model/make_cases.py --check

# sources, bench, coverage and mutants
function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# the same on the patched sources of ECO 2
function-eco2: eco2-src
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function_eco2

include flow/flow.mk

# flow through global placement, with the chains stitched
# ORFS runs serially: under a parallel make it cannot find a rule for the floorplan SDC.
ci-place:
	$(FLOW_MAKE) -j1 NUM_CORES=$(call STAGE_CORES,floorplan) floorplan
	$(FLOW_MAKE) -j1 NUM_CORES=$(call STAGE_CORES,place) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# constraints and taps on the placed database
early:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D variant=$(FLOW_VARIANT) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

# constraints of ECO 2 on its synthesized netlist, since CI does not place it
early-eco2: eco2-synth
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) --early $(ECO2_RESULTS)/1_2_yosys.v --out build/signoff/early_eco2

floorplan-check:
	TGR_PLACED=$(FLOW_RESULTS)/3_3_place_gp.odb TGR_SYNTH=$(FLOW_RESULTS)/1_synth.odb \
	  openroad -threads 4 -exit -no_splash scripts/check_floorplan.tcl
include scripts/checks.mk
include scripts/views.mk
include eco/eco2.mk
include eco/checks.mk

# The flow to GDS, then the whole sign-off and the project's own checks. Each part runs even when one before it
# fails, and the target fails if any did. signoff-record also renews runs/signoff.csv.
SIGNOFF_RECORD ?=

# The two levels go side by side: each level's sign-off, checks and views start once its GDS is written. The two
# flows route one after the other (flow/flow.mk). A sign-off run beside a detailed route exhausted the memory, so
# each sign-off run waits for the same lock as the route stage. Each sign-off run keeps its log under build/.
SIGNOFF_LOCK = mkdir -p $(FLOW_WORK) && flock $(FLOW_WORK)/.route_lock
signoff:
	status=0; \
	$(MAKE) --no-print-directory -k -j 2 signoff-base signoff-eco2 || status=1; \
	$(MAKE) --no-print-directory eco2-lef-pins || status=1; \
	exit $$status

signoff-base: flow-gds
	status=0; \
	$(SIGNOFF_LOCK) signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D variant=$(FLOW_VARIANT) $(SIGNOFF_RECORD) \
	  > build/signoff_base.log 2>&1 || status=1; \
	cat build/signoff_base.log; \
	$(MAKE) --no-print-directory -k checks flow-check views views-compare views-stack || status=1; \
	exit $$status

# ECO 2's frozen check reads release 1.0's placed database.
signoff-eco2: eco2 $(FLOW_WORK)/keys/base/place.done
	status=0; \
	$(SIGNOFF_LOCK) signoff run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) > build/signoff_eco2.log 2>&1 || status=1; \
	cat build/signoff_eco2.log; \
	$(MAKE) --no-print-directory -k eco2-checks eco2-views || status=1; \
	exit $$status

# runs/layout.png: the latest database of FLOW_VARIANT, instances coloured by unit (generated; committed with
# the run it shows)
PYTHON_EXE ?= python3
PICTURE_DB ?= $(firstword $(wildcard $(addprefix $(FLOW_RESULTS)/,6_final.odb 5_route.odb 5_1_grt.odb 4_cts.odb 3_place.odb)))
layout-picture:
	mkdir -p build/picture
	TGR_PICTURE_DB=$(PICTURE_DB) TGR_PICTURE_BOXES=build/picture/boxes.txt \
	  openroad -threads 4 -exit -no_splash scripts/unit_boxes.tcl
	$(PYTHON_EXE) scripts/unit_picture.py build/picture/boxes.txt runs/layout.png 900 600

signoff-record:
	$(MAKE) --no-print-directory signoff SIGNOFF_RECORD=--record
