# Hand-off views of balalaika_tgr and their checks, included by the top Makefile
#
# make views             LEF abstract, late and early Liberty at SS, TT and FF, netlist, and once routed the SPEF,
#                        GDS and constraints with plain port delays; then views-lef-check
# make views-compare     every port arc of the Liberty models against flat STA on the block; then views-sdc-check
# make views-stack       two stacked instances timed with the SS and FF models
# make views-sdc-check   port slacks from the hand-off constraints alone against those with the sign-off procedures
# make views-lef-check   pass-through pins, supply pins and obstructions of the LEF abstract

FLOW_VARIANT ?= base
VIEWS_RESULTS = build/flow/results/asap7/balalaika_tgr/$(FLOW_VARIANT)
VIEWS_DIR ?= build/views
VIEWS_OUT ?= $(VIEWS_DIR)/out
VIEWS_COMPARE ?= $(VIEWS_DIR)
VIEWS_CORNERS ?= SS TT FF
VIEWS_STACK_CORNERS ?= SS FF
VIEWS_MODES ?= func shift
VIEWS_LOGS = $(VIEWS_COMPARE)/logs
# Constraints of the views: the frozen ones, or a patched copy
VIEWS_CONSTRAINTS ?= constraints

# Routed database when there is one, else the clock tree database with placement parasitics
VIEWS_DB ?= $(firstword $(wildcard $(VIEWS_RESULTS)/6_final.odb) $(VIEWS_RESULTS)/4_cts.odb)
VIEWS_ROUTED = $(filter %/6_final.odb,$(VIEWS_DB))
VIEWS_SPEF ?= $(if $(VIEWS_ROUTED),$(wildcard $(VIEWS_RESULTS)/6_final.spef))
VIEWS_NETLIST_SOURCE ?= $(if $(VIEWS_ROUTED),$(wildcard $(VIEWS_RESULTS)/6_final.v))
VIEWS_GDS_SOURCE ?= $(if $(VIEWS_ROUTED),$(wildcard $(VIEWS_RESULTS)/6_final.gds))

# The models are made without the input driving cell, which would otherwise add its delay on the clock port to
# every arc. The flat comparison uses the same copy.
VIEWS_MODEL_SDC ?= $(VIEWS_DIR)/sdc/func.sdc
VIEWS_BOUNDARY_SDC = $(VIEWS_DIR)/sdc/func.sdc

# One session at a time, each on 4 threads, also under make -j
VIEWS_LOCK = flock $(VIEWS_DIR)/.session
VIEWS_OPENROAD = $(VIEWS_LOCK) timeout 1800 openroad -threads 4 -exit -no_splash
VIEWS_STA = $(VIEWS_LOCK) timeout 1200 sta -threads 4 -exit -no_splash
PYTHON ?= python3

# Session with its own log, failing on an error, a crash, a time-out or a missing closing line
define views_session
	mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
	$(2) > $(VIEWS_LOGS)/$(1).log 2>&1 || { tail -n 20 $(VIEWS_LOGS)/$(1).log; \
	  echo "VIEWS FAIL: $(1), see $(VIEWS_LOGS)/$(1).log"; exit 1; }
	grep -q '$(3)' $(VIEWS_LOGS)/$(1).log || { echo "VIEWS FAIL: $(1) printed no '$(3)'"; exit 1; }
endef

.PHONY: views views-compare views-stack views-sdc-check views-lef-check views-source
.PRECIOUS: $(VIEWS_COMPARE)/figures/%.txt $(VIEWS_OUT)/%.sdc

VIEWS_INPUTS = $(VIEWS_OUT)/source.txt $(VIEWS_DB) $(VIEWS_SPEF)

# The hand-off constraints count from the routed block's clock arrival, so they need its SPEF.
VIEWS_SDC_FILES = $(if $(VIEWS_SPEF),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  $(VIEWS_OUT)/balalaika_tgr_$(mode)_$(corner).sdc)))

VIEWS_FILES = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/balalaika_tgr_$(corner)_late.lib \
  $(VIEWS_OUT)/balalaika_tgr_$(corner)_early.lib) \
  $(VIEWS_OUT)/balalaika_tgr.lef $(VIEWS_OUT)/balalaika_tgr.v $(VIEWS_SDC_FILES) \
  $(if $(VIEWS_SPEF),$(VIEWS_OUT)/balalaika_tgr.spef) $(if $(VIEWS_GDS_SOURCE),$(VIEWS_OUT)/balalaika_tgr.gds)

views: $(VIEWS_FILES)
	@echo "VIEWS: $(VIEWS_OUT) from $$(cat $(VIEWS_OUT)/source.txt)"
	@test -n "$(VIEWS_SPEF)" || echo "VIEWS: no hand-off constraints, which need the routed block and its SPEF"
	@$(MAKE) --no-print-directory views-lef-check

# Database and parasitics in use. The file is rewritten only when they change, so that a switch to another
# database remakes every view, as a newer one does.
$(VIEWS_OUT)/source.txt: views-source
	@test -f "$(VIEWS_DB)" || { echo "VIEWS FAIL: no database $(VIEWS_DB)"; exit 1; }
	@test -z "$(VIEWS_SPEF)" -o -f "$(VIEWS_SPEF)" || { echo "VIEWS FAIL: no SPEF $(VIEWS_SPEF)"; exit 1; }
	@mkdir -p $(@D)
	@echo "$(FLOW_VARIANT) $(notdir $(VIEWS_DB)), $(if $(VIEWS_SPEF),SPEF $(notdir $(VIEWS_SPEF)),placement parasitics)" \
	  > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(VIEWS_DIR)/sdc/common.sdc: $(VIEWS_CONSTRAINTS)/common.sdc
	mkdir -p $(@D)
	grep -q '^set_driving_cell' $< || { echo "VIEWS FAIL: no set_driving_cell in $<"; exit 1; }
	sed '/^set_driving_cell/d' $< > $@

$(VIEWS_DIR)/sdc/func.sdc: $(VIEWS_CONSTRAINTS)/func.sdc $(VIEWS_DIR)/sdc/common.sdc
	mkdir -p $(@D)
	cp $< $@

# Late and early Liberty models, one corner per session
$(VIEWS_OUT)/balalaika_tgr_%_late.lib $(VIEWS_OUT)/balalaika_tgr_%_early.lib: $(VIEWS_INPUTS) $(VIEWS_MODEL_SDC) \
  scripts/views/block.tcl scripts/views/model.tcl
	mkdir -p $(VIEWS_OUT)
	$(call views_session,model_$*,VIEWS_DB=$(VIEWS_DB) VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_MODEL_SDC) \
	  VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_LATE_LIB=$(VIEWS_OUT)/balalaika_tgr_$*_late.lib.new \
	  VIEWS_EARLY_LIB=$(VIEWS_OUT)/balalaika_tgr_$*_early.lib.new \
	  $(VIEWS_OPENROAD) scripts/views/model.tcl,^VIEWS: wrote .*_early.lib)
	mv $(VIEWS_OUT)/balalaika_tgr_$*_late.lib.new $(VIEWS_OUT)/balalaika_tgr_$*_late.lib
	mv $(VIEWS_OUT)/balalaika_tgr_$*_early.lib.new $(VIEWS_OUT)/balalaika_tgr_$*_early.lib

$(VIEWS_OUT)/balalaika_tgr.lef: $(VIEWS_INPUTS) scripts/views/block.tcl scripts/views/abstract.tcl
	mkdir -p $(@D)
	$(call views_session,abstract,VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$@.new \
	  $(VIEWS_OPENROAD) scripts/views/abstract.tcl,^VIEWS: wrote)
	mv $@.new $@

# The flow's own netlist of the routed block, else one written from the database
$(VIEWS_OUT)/balalaika_tgr.v: $(VIEWS_INPUTS) $(VIEWS_NETLIST_SOURCE) scripts/views/block.tcl \
  scripts/views/abstract.tcl
	mkdir -p $(@D)
ifneq ($(VIEWS_NETLIST_SOURCE),)
	cp $(VIEWS_NETLIST_SOURCE) $@
else
	$(call views_session,netlist,VIEWS_DB=$(VIEWS_DB) VIEWS_NETLIST=$@.new \
	  $(VIEWS_OPENROAD) scripts/views/abstract.tcl,^VIEWS: wrote)
	mv $@.new $@
endif

$(VIEWS_OUT)/balalaika_tgr.spef: $(VIEWS_INPUTS)
	mkdir -p $(@D)
	cp $(VIEWS_SPEF) $@

$(VIEWS_OUT)/balalaika_tgr.gds: $(VIEWS_INPUTS) $(VIEWS_GDS_SOURCE)
	mkdir -p $(@D)
	cp $(VIEWS_GDS_SOURCE) $@

# Hand-off constraints of one mode and corner, and the port figures that the sign-off procedures give
views_mode = $(word 1,$(subst _, ,$(1)))
views_corner = $(word 2,$(subst _, ,$(1)))

$(VIEWS_OUT)/balalaika_tgr_%.sdc $(VIEWS_COMPARE)/figures/signoff_%.txt: $(VIEWS_INPUTS) $(VIEWS_CONSTRAINTS)/common.sdc \
  $(VIEWS_CONSTRAINTS)/func.sdc $(VIEWS_CONSTRAINTS)/shift.sdc scripts/views/block.tcl scripts/views/figures.tcl scripts/views/sdc.tcl
	@test -n "$(VIEWS_SPEF)" || { echo "VIEWS FAIL: hand-off constraints need the routed block's SPEF"; exit 1; }
	mkdir -p $(@D) $(VIEWS_COMPARE)/figures
	$(call views_session,sdc_$*,VIEWS_DB=$(VIEWS_DB) VIEWS_CORNER=$(call views_corner,$*) \
	  VIEWS_MODE_SDC=$(VIEWS_CONSTRAINTS)/$(call views_mode,$*).sdc VIEWS_SPEF=$(VIEWS_SPEF) \
	  VIEWS_HANDOFF_SDC=$(VIEWS_OUT)/balalaika_tgr_$*.sdc.new VIEWS_FIGURES=$(VIEWS_COMPARE)/figures/signoff_$*.txt \
	  $(VIEWS_OPENROAD) scripts/views/sdc.tcl,^VIEWS: wrote)
	mv $(VIEWS_OUT)/balalaika_tgr_$*.sdc.new $(VIEWS_OUT)/balalaika_tgr_$*.sdc

# The same figures from the hand-off netlist, SPEF and constraints alone, in plain OpenSTA
$(VIEWS_COMPARE)/figures/plain_%.txt: $(VIEWS_OUT)/balalaika_tgr_%.sdc $(VIEWS_COMPARE)/figures/signoff_%.txt \
  $(VIEWS_OUT)/balalaika_tgr.v $(VIEWS_OUT)/balalaika_tgr.spef scripts/views/block.tcl scripts/views/figures.tcl \
  scripts/views/sdc_check.tcl
	$(call views_session,plain_$*,VIEWS_NETLIST=$(VIEWS_OUT)/balalaika_tgr.v VIEWS_CORNER=$(call views_corner,$*) \
	  VIEWS_SPEF=$(VIEWS_OUT)/balalaika_tgr.spef VIEWS_HANDOFF_SDC=$< VIEWS_FIGURES=$@.new \
	  $(VIEWS_STA) scripts/views/sdc_check.tcl,^VIEWS: [0-9]* port figures)
	mv $@.new $@

VIEWS_SDC_CASES = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))

# Shift mode has a few arcs that plain numbers cannot repeat; scripts/views/sdc_known.txt gives them and the reason.
views-sdc-check: $(if $(VIEWS_SPEF),$(foreach case,$(VIEWS_SDC_CASES),$(VIEWS_COMPARE)/figures/plain_$(case).txt)) \
  scripts/views/compare.py scripts/views/sdc_known.txt
	@test -n "$(VIEWS_SPEF)" || { echo "VIEWS FAIL: the constraints check needs the routed block's SPEF"; exit 1; }
	@status=0; \
	for case in $(VIEWS_SDC_CASES); do \
	  known=; case $$case in shift_*) known="--known scripts/views/sdc_known.txt";; esac; \
	  $(PYTHON) scripts/views/compare.py --corner $$case --limit 1 --check "VIEWS SDC CHECK" $$known \
	    --title "Hand-off constraints against the sign-off procedures" --names "sign-off,hand-off" \
	    --source "$$(cat $(VIEWS_OUT)/source.txt)" --flat $(VIEWS_COMPARE)/figures/signoff_$$case.txt \
	    --model $(VIEWS_COMPARE)/figures/plain_$$case.txt --out $(VIEWS_COMPARE)/sdc_check_$$case.txt \
	    > /dev/null || status=1; \
	  grep -E '^(VIEWS|  )' $(VIEWS_COMPARE)/sdc_check_$$case.txt || status=1; \
	done; \
	exit $$status

# Flat figures and the boundary they were timed at, then the models' figures at that boundary
$(VIEWS_COMPARE)/figures/flat_%.txt: $(VIEWS_OUT)/balalaika_tgr_%_late.lib $(VIEWS_BOUNDARY_SDC) \
  scripts/views/block.tcl scripts/views/figures.tcl scripts/views/flat.tcl
	mkdir -p $(@D)
	$(call views_session,flat_$*,VIEWS_DB=$(VIEWS_DB) VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_BOUNDARY_SDC) \
	  VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_LIB=$< VIEWS_FIGURES=$@.new VIEWS_BOUNDARY=$(@D)/boundary_$*.sdc \
	  $(VIEWS_OPENROAD) scripts/views/flat.tcl,^VIEWS: [0-9]* flat port figures)
	mv $@.new $@

$(VIEWS_COMPARE)/figures/model_%.txt: $(VIEWS_COMPARE)/figures/flat_%.txt $(VIEWS_OUT)/balalaika_tgr_%_late.lib \
  $(VIEWS_OUT)/balalaika_tgr_%_early.lib scripts/views/model_ports.tcl scripts/views/figures.tcl \
  scripts/views/model_figures.tcl
	$(call views_session,model_figures_$*,VIEWS_LATE_LIB=$(VIEWS_OUT)/balalaika_tgr_$*_late.lib \
	  VIEWS_EARLY_LIB=$(VIEWS_OUT)/balalaika_tgr_$*_early.lib VIEWS_BOUNDARY=$(@D)/boundary_$*.sdc \
	  VIEWS_NETLIST=$(@D)/single_$*.v VIEWS_FIGURES=$@.new \
	  $(VIEWS_STA) scripts/views/model_figures.tcl,^VIEWS: [0-9]* model port figures)
	mv $@.new $@

# Every corner is compared and printed before the target fails, and the constraints check runs as well.
views-compare: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_COMPARE)/figures/flat_$(corner).txt \
  $(VIEWS_COMPARE)/figures/model_$(corner).txt) scripts/views/compare.py
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  $(PYTHON) scripts/views/compare.py --corner $$corner --source "$$(cat $(VIEWS_OUT)/source.txt)" \
	    --flat $(VIEWS_COMPARE)/figures/flat_$$corner.txt --model $(VIEWS_COMPARE)/figures/model_$$corner.txt \
	    --out $(VIEWS_COMPARE)/compare_$$corner.txt || status=1; \
	  echo; \
	done; \
	$(MAKE) --no-print-directory views-sdc-check || status=1; \
	exit $$status

views-stack: $(foreach corner,$(VIEWS_STACK_CORNERS),$(VIEWS_OUT)/balalaika_tgr_$(corner)_late.lib \
  $(VIEWS_OUT)/balalaika_tgr_$(corner)_early.lib) scripts/views/model_ports.tcl scripts/views/stack.tcl
	@mkdir -p $(VIEWS_LOGS) $(VIEWS_DIR)/stack
	@status=0; \
	for corner in $(VIEWS_STACK_CORNERS); do \
	  VIEWS_LATE_LIB=$(VIEWS_OUT)/balalaika_tgr_$${corner}_late.lib \
	  VIEWS_EARLY_LIB=$(VIEWS_OUT)/balalaika_tgr_$${corner}_early.lib VIEWS_CORNER=$$corner \
	  VIEWS_STACK=$(VIEWS_DIR)/stack VIEWS_REPORT=$(VIEWS_DIR)/stack_$$corner.txt \
	    $(VIEWS_STA) scripts/views/stack.tcl > $(VIEWS_LOGS)/stack_$$corner.log 2>&1; \
	  result=$$?; \
	  grep '^VIEWS' $(VIEWS_LOGS)/stack_$$corner.log; \
	  if [ $$result -ne 0 ] || ! grep -q "^VIEWS STACK PASS $$corner" $(VIEWS_LOGS)/stack_$$corner.log; then \
	    echo "VIEWS FAIL: stack at $$corner, see $(VIEWS_LOGS)/stack_$$corner.log"; status=1; \
	  fi; \
	done; \
	exit $$status

views-lef-check: $(VIEWS_OUT)/balalaika_tgr.lef scripts/views/lef_check.py
	$(PYTHON) scripts/views/lef_check.py $<
