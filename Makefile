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
SIGNOFF_JOBS ?= 8

.PHONY: ci model-test cases cases-check function ci-place early floorplan-check signoff signoff-record layout-picture

# The function checks and the flow through global placement run side by side.
ci: model-test cases-check
	$(MAKE) --no-print-directory -j 2 function ci-place
	$(MAKE) --no-print-directory early floorplan-check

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

include flow/flow.mk

# flow through global placement, with the chains stitched
# ORFS runs serially: under a parallel make it cannot find a rule for the floorplan SDC.
ci-place:
	$(FLOW_MAKE) -j1 NUM_CORES=$(call STAGE_CORES,floorplan) floorplan
	$(FLOW_MAKE) -j1 NUM_CORES=$(call STAGE_CORES,place) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# constraints and taps on the placed database
early:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D variant=$(FLOW_VARIANT) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

floorplan-check:
	TGR_PLACED=$(FLOW_RESULTS)/3_3_place_gp.odb TGR_SYNTH=$(FLOW_RESULTS)/1_synth.odb \
	  openroad -threads 4 -exit -no_splash scripts/check_floorplan.tcl
include scripts/checks.mk
include scripts/views.mk

# The flow to GDS, then the whole sign-off and the project's own checks. Each part runs even when one before it
# fails, and the target fails if any did. signoff-record also renews runs/signoff.csv.
SIGNOFF_RECORD ?=

signoff: flow-gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D variant=$(FLOW_VARIANT) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) --no-print-directory -k checks flow-check views views-compare views-stack || status=1; \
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
