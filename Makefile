# ============================================================================
# Makefile
# Suining-NXU build by level and flow stage
# ============================================================================

export FLOW_HOME    ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS      ?= 8

YOSYS    ?= yosys
OPENROAD ?= openroad
TIME     := /usr/bin/time -f "%e s, %M kB"

BANK_RTL := $(wildcard rtl/*.sv rtl/lib/*.sv rtl/bank/*.sv)
TOP_RTL  := $(BANK_RTL) $(wildcard rtl/top/*.sv)

.PHONY: bank bank-synth bank-floorplan bank-place bank-views
.PHONY: top top-synth top-floorplan top-place
.PHONY: clean-bank clean-top
.PHONY: bank-cts bank-route bank-repair bank-final top-cts top-route top-repair top-final signoff FORCE
.SECONDARY:
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Levels and stages
# ----------------------------------------------------------------------------

bank:           bank-views
bank-synth:     build/nxu_bank/synth.v
bank-floorplan: build/nxu_bank/floorplan.odb
bank-place:     build/nxu_bank/placed.odb
bank-views:     build/nxu_bank/views/nxu_bank.lef

top:            top-place
top-synth:      build/nxu_top/synth.v
top-floorplan:  build/nxu_top/floorplan.odb
top-place:      build/nxu_top/placed.odb

# The top places the banks from their abstract and timing views
BANK_VIEWS := build/nxu_bank/views/nxu_bank.lef \
              build/nxu_bank/views/nxu_bank_ss.lib \
              build/nxu_bank/views/nxu_bank_tt.lib \
              build/nxu_bank/views/nxu_bank_ff.lib

build/nxu_top/floorplan.odb: $(BANK_VIEWS)

# ----------------------------------------------------------------------------
# Kit views unpacked for the tools
# ----------------------------------------------------------------------------

KIT_LIB_SOURCE := $(PLATFORM_DIR)/lib/NLDM

build/%/kit/.unpacked:
	mkdir -p $(@D)
	for lib in $(KIT_LIB_SOURCE)/asap7sc7p5t_*VT_*_nldm_2*.lib*; do \
	  name=$$(basename $$lib .gz); \
	  case $$lib in *.gz) zcat $$lib > $(@D)/$$name ;; *) cp $$lib $(@D)/$$name ;; esac; \
	done
	for lib in $(KIT_LIB_SOURCE)/fake*.lib; do \
	  name=$$(basename $$lib .lib); \
	  for corner in ss tt ff; do \
	    sed "1,5s/library *( *$$name *)/library ($${name}_$$corner)/" $$lib > $(@D)/$${name}_$$corner.lib; \
	  done; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# One stage of one level, with its log and run time in build/LEVEL/logs
define run_stage
	mkdir -p build/$(1)/logs build/$(1)/reports
	DESIGN=$(1) KIT_LIB_DIR=build/$(1)/kit $(4) $(TIME) -o build/$(1)/logs/$(2).time $(3) > build/$(1)/logs/$(2).log 2>&1 \
	  || { tail -30 build/$(1)/logs/$(2).log; exit 1; }
endef

build/nxu_bank/synth.v: $(BANK_RTL)
build/nxu_top/synth.v:  $(TOP_RTL)

build/%/synth.v: flow/synth.tcl flow/kit.tcl flow/%.tcl build/%/kit/.unpacked
	$(call run_stage,$*,synth,$(YOSYS) -c flow/synth.tcl)

build/%/floorplan.odb: build/%/synth.v flow/floorplan.tcl flow/common.tcl flow/kit.tcl flow/%.tcl
	$(call run_stage,$*,floorplan,$(OPENROAD) -no_init -exit flow/floorplan.tcl)

build/%/placed.odb: build/%/floorplan.odb flow/place.tcl flow/common.tcl flow/kit.tcl flow/%.tcl constraints/%.func.sdc constraints/%.sdc
	$(call run_stage,$*,place,$(OPENROAD) -no_init -exit flow/place.tcl)

# Abstract and timing views of the bank, one corner a session, from the
# stage that its settings name (make top-place BANK_VIEW_SOURCE=placed takes
# the placed bank)
BANK_VIEW_SOURCE ?= $(shell sed -n 's/^set view_source *//p' flow/nxu_bank.tcl)

build/nxu_bank/views/nxu_bank.lef: build/nxu_bank/$(BANK_VIEW_SOURCE).odb flow/views.tcl flow/common.tcl constraints/nxu_bank.func.sdc
	mkdir -p $(@D)
	$(call run_stage,nxu_bank,views_ss,$(OPENROAD) -no_init -exit flow/views.tcl,VIEW_CORNER=ss VIEW_SOURCE=$(BANK_VIEW_SOURCE))
	$(call run_stage,nxu_bank,views_tt,$(OPENROAD) -no_init -exit flow/views.tcl,VIEW_CORNER=tt VIEW_SOURCE=$(BANK_VIEW_SOURCE))
	$(call run_stage,nxu_bank,views_ff,$(OPENROAD) -no_init -exit flow/views.tcl,VIEW_CORNER=ff VIEW_SOURCE=$(BANK_VIEW_SOURCE))

build/nxu_bank/views/nxu_bank_ss.lib build/nxu_bank/views/nxu_bank_tt.lib build/nxu_bank/views/nxu_bank_ff.lib: build/nxu_bank/views/nxu_bank.lef

# ----------------------------------------------------------------------------
# Clock tree, routing and finish
# ----------------------------------------------------------------------------

bank-cts:       build/nxu_bank/cts.odb
bank-route:     build/nxu_bank/route.odb
bank-repair:    build/nxu_bank/repair.odb
bank-final:     build/nxu_bank/final.gds build/nxu_bank/reports/clock_slew.txt
top-cts:        build/nxu_top/cts.odb
top-route:      build/nxu_top/route.odb
top-repair:     build/nxu_top/repair.odb
top-final:      build/nxu_top/final.gds build/nxu_top/reports/clock_slew.txt

# These stages follow the content of their inputs, not their dates. The sums
# of a stage's inputs are kept in build/LEVEL/stamps/STAGE.md5 after each
# run, and the stage runs again only when they differ, so a restored build
# folder is taken as it is.
define content_stage
	@mkdir -p build/$(1)/stamps build/$(1)/logs build/$(1)/reports
	@md5sum $(filter-out FORCE,$^) > build/$(1)/stamps/$(2).new
	@if [ -f $@ ] && cmp -s build/$(1)/stamps/$(2).new build/$(1)/stamps/$(2).md5; then \
	  echo "$(1) $(2): inputs unchanged"; \
	  rm build/$(1)/stamps/$(2).new; \
	else \
	  echo "$(1) $(2)"; \
	  rm -f build/$(1)/stamps/$(2).md5; \
	  DESIGN=$(1) KIT_LIB_DIR=build/$(1)/kit $(TIME) -o build/$(1)/logs/$(2).time $(3) > build/$(1)/logs/$(2).log 2>&1 \
	    || { tail -30 build/$(1)/logs/$(2).log; rm -f build/$(1)/stamps/$(2).new; exit 1; }; \
	  mv build/$(1)/stamps/$(2).new build/$(1)/stamps/$(2).md5; \
	fi
endef

.SECONDEXPANSION:

LAYOUT_SCRIPTS = flow/common.tcl flow/kit.tcl flow/stage_report.tcl flow/$*.tcl constraints/$*.func.sdc constraints/$*.sdc

# The top's tree is balanced to the banks' clock latency in their views
build/nxu_top/cts.odb: $(BANK_VIEWS)
# The top's GDS takes in the bank's
build/nxu_top/final.odb: build/nxu_bank/final.gds

build/%/cts.odb: build/%/placed.odb flow/cts.tcl $$(LAYOUT_SCRIPTS) FORCE
	$(call content_stage,$*,cts,$(OPENROAD) -no_init -exit flow/cts.tcl)

build/%/route.odb: build/%/cts.odb flow/route.tcl $$(LAYOUT_SCRIPTS) FORCE
	$(call content_stage,$*,route,$(OPENROAD) -no_init -exit flow/route.tcl)

build/%/repair.odb: build/%/route.odb flow/repair.tcl $$(LAYOUT_SCRIPTS) FORCE
	$(call content_stage,$*,repair,$(OPENROAD) -no_init -exit flow/repair.tcl)

# A level with settings for the fix stage (flow/LEVEL.fix.tcl) mends the
# last violations of its routed layout on the repaired database
# (flow/fix.tcl), and its finish stage reads fixed.odb. The top has them:
# two clock gates moved up their tree, and the hold that this costs
# (record MS3).
# The bank has them too: clock pins over the slew bound, setup from its
# inputs against sign-off's reference, and hold chains.
ifneq ($(wildcard flow/nxu_bank.fix.tcl),)
build/nxu_bank/fixed.odb: build/nxu_bank/repair.odb flow/fix.tcl flow/edit.tcl flow/fix_slew.tcl flow/extract.tcl flow/nxu_bank.fix.tcl \
    flow/common.tcl flow/kit.tcl flow/stage_report.tcl flow/nxu_bank.tcl constraints/nxu_bank.func.sdc constraints/nxu_bank.sdc FORCE
	$(call content_stage,nxu_bank,fix,$(OPENROAD) -no_init -exit flow/fix.tcl)

build/nxu_bank/final.odb: build/nxu_bank/fixed.odb
endif

ifneq ($(wildcard flow/nxu_top.fix.tcl),)
build/nxu_top/fixed.odb: build/nxu_top/repair.odb flow/fix.tcl flow/edit.tcl flow/fix_slew.tcl flow/extract.tcl flow/nxu_top.fix.tcl \
    flow/common.tcl flow/kit.tcl flow/stage_report.tcl flow/nxu_top.tcl constraints/nxu_top.func.sdc constraints/nxu_top.sdc \
    $(BANK_VIEWS) FORCE
	$(call content_stage,nxu_top,fix,$(OPENROAD) -no_init -exit flow/fix.tcl)

build/nxu_top/final.odb: build/nxu_top/fixed.odb
endif

build/%/final.odb: build/%/repair.odb flow/finish.tcl flow/stream.py $$(LAYOUT_SCRIPTS) FORCE
	$(call content_stage,$*,finish,$(OPENROAD) -no_init -exit flow/finish.tcl)

build/%/final.gds build/%/final.def build/%/final.spef: build/%/final.odb ;

# Clock pin slew at TT, held to 60 ps
build/%/reports/clock_slew.txt: build/%/final.odb flow/clock_slew.tcl $$(LAYOUT_SCRIPTS) FORCE
	$(call content_stage,$*,clock_slew,$(OPENROAD) -no_init -exit flow/clock_slew.tcl)

FORCE:

# ----------------------------------------------------------------------------
# Proofs, protocol models, own checks, CI, ECO and hand-off
# ----------------------------------------------------------------------------

include formal/formal.mk
include model/model.mk
include scripts/checks.mk
include ci/ci.mk
include eco/eco.mk
include g11/g11.mk
include g11/checks.mk
include flow/handoff.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Both levels and both revisions from the checkout to GDS, the hand-off
# views, the sign-off command on each configuration and the project's own
# checks. Each step after the layouts keeps its exit status in
# build/logs/STEP.status and its output in build/logs/STEP.log, so that a
# failed step stops only the steps that need its result, and the target
# fails at the end if any step failed. With make -j3 the bank's sign-off run
# goes alongside the top's layout, and the top's alongside the ECO's. The
# bank's run is judged first, because the top's runs read its report. The
# own checks run one after another, since they share their built inputs.
# SIGNOFF_FLAGS=--release makes each sign-off run a release run.
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS  := build/logs

# Feed points of the top's IR run, where a chip grid with straps every 50 um
# would join its M7 straps. The grid is complete at the floorplan stage.
.PHONY: power-sources
power-sources: signoff/nxu_top.power.toml

signoff/nxu_top.power.toml: build/nxu_top/floorplan.odb scripts/power_sources.tcl
	ODB=$< FEED_PITCH=50 SOURCES=$@ $(OPENROAD) -no_init -exit scripts/power_sources.tcl > build/nxu_top/logs/power_sources.log 2>&1 \
	  || { tail -5 build/nxu_top/logs/power_sources.log; exit 1; }

# One step: $(1) name, $(2) command
define signoff_step
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "$(1): started $$(date +%T)"
	@status=0; $(TIME) -o $(SIGNOFF_LOGS)/$(1).time $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1 || status=$$?; \
	  echo $$status > $@; echo "$(1): ended $$(date +%T), exit $$status"; tail -1 $(SIGNOFF_LOGS)/$(1).log
endef

SIGNOFF_STEPS := signoff_nxu_bank signoff_nxu_top signoff_nxu_top_eco checks checks_eco check_views_base check_views_eco
SIGNOFF_STATUS = $(SIGNOFF_LOGS)/$(1).status

$(call SIGNOFF_STATUS,signoff_nxu_bank): bank-final $(HANDOFF_FILES_base_nxu_bank) FORCE
	$(call signoff_step,signoff_nxu_bank,signoff run signoff/nxu_bank.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))

$(call SIGNOFF_STATUS,signoff_nxu_top): top-final $(HANDOFF_FILES_base_nxu_top) signoff/nxu_top.power.toml \
    $(call SIGNOFF_STATUS,signoff_nxu_bank) FORCE
	$(call signoff_step,signoff_nxu_top,signoff run signoff/nxu_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))

$(call SIGNOFF_STATUS,signoff_nxu_top_eco): eco-final eco-synth $(HANDOFF_FILES_eco_nxu_top) $(HANDOFF_DIR)/eco/nxu_bank \
    signoff/nxu_top.power.toml $(call SIGNOFF_STATUS,signoff_nxu_bank) FORCE
	$(call signoff_step,signoff_nxu_top_eco,signoff run signoff/nxu_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))

# Own checks on the final databases and on signoff's netlists and parasitics
$(call SIGNOFF_STATUS,checks): $(call SIGNOFF_STATUS,signoff_nxu_top) FORCE
	$(call signoff_step,checks,$(MAKE) -k checks CHECK_STAGE=final)

$(call SIGNOFF_STATUS,checks_eco): $(call SIGNOFF_STATUS,signoff_nxu_top_eco) $(call SIGNOFF_STATUS,checks) FORCE
	$(call signoff_step,checks_eco,$(MAKE) -k checks-eco CHECK_STAGE=final)

$(call SIGNOFF_STATUS,check_views_base): $(call SIGNOFF_STATUS,checks_eco) FORCE
	$(call signoff_step,check_views_base,$(MAKE) -k check-views VIEW_REVISION=base)

$(call SIGNOFF_STATUS,check_views_eco): $(call SIGNOFF_STATUS,check_views_base) FORCE
	$(call signoff_step,check_views_eco,$(MAKE) -k check-views VIEW_REVISION=eco)

signoff: $(foreach step,$(SIGNOFF_STEPS),$(call SIGNOFF_STATUS,$(step)))
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	  status=$$(cat $(SIGNOFF_LOGS)/$$step.status); \
	  printf "%-22s exit %s  %s\n" $$step $$status "$$(cat $(SIGNOFF_LOGS)/$$step.time | tail -1)"; \
	  [ "$$status" = 0 ] || failed=1; \
	done; exit $$failed

# ----------------------------------------------------------------------------
# Sign-off of the 1.1 GHz grade
# ----------------------------------------------------------------------------

# Both grade levels from the checkout to GDS, their hand-off views, the
# sign-off command on both grade configurations and the grade's own checks,
# as make signoff does for release 1.0. The grade's top shares the feed
# points of the 1.0 top, whose die and grid it keeps.
G11_SIGNOFF_STEPS := signoff_nxu_bank_g11 signoff_nxu_top_g11 checks_g11 check_views_g11

$(call SIGNOFF_STATUS,signoff_nxu_bank_g11): bank-g11-final $(HANDOFF_FILES_g11_nxu_bank) FORCE
	$(call signoff_step,signoff_nxu_bank_g11,signoff run signoff/nxu_bank_g11.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))

$(call SIGNOFF_STATUS,signoff_nxu_top_g11): top-g11-final $(HANDOFF_FILES_g11_nxu_top) \
    $(call SIGNOFF_STATUS,signoff_nxu_bank_g11) FORCE
	$(call signoff_step,signoff_nxu_top_g11,signoff run signoff/nxu_top_g11.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))

$(call SIGNOFF_STATUS,checks_g11): $(call SIGNOFF_STATUS,signoff_nxu_top_g11) FORCE
	$(call signoff_step,checks_g11,$(MAKE) -k checks-g11)

$(call SIGNOFF_STATUS,check_views_g11): $(call SIGNOFF_STATUS,checks_g11) FORCE
	$(call signoff_step,check_views_g11,$(MAKE) -k check-views-g11)

.PHONY: signoff-g11
signoff-g11: $(foreach step,$(G11_SIGNOFF_STEPS),$(call SIGNOFF_STATUS,$(step)))
	@failed=0; for step in $(G11_SIGNOFF_STEPS); do \
	  status=$$(cat $(SIGNOFF_LOGS)/$$step.status); \
	  printf "%-22s exit %s  %s\n" $$step $$status "$$(cat $(SIGNOFF_LOGS)/$$step.time | tail -1)"; \
	  [ "$$status" = 0 ] || failed=1; \
	done; exit $$failed

# ----------------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------------

clean-bank:
	rm -rf build/nxu_bank/synth.v build/nxu_bank/*.odb build/nxu_bank/views build/nxu_bank/reports build/nxu_bank/logs

clean-top:
	rm -rf build/nxu_top/synth.v build/nxu_top/*.odb build/nxu_top/reports build/nxu_top/logs

# ----------------------------------------------------------------------------
# Layout pictures, from the final databases
# ----------------------------------------------------------------------------

PYTHON_EXE  ?= python3
PICTURE_DIR := build/picture

.PHONY: picture bank-picture picture-bank-boxes

picture-bank-boxes: $(CHECK_BUILD)/nxu_bank/final.odb scripts/layout_boxes.tcl
	mkdir -p $(PICTURE_DIR)
	ODB=$< BOXES=$(PICTURE_DIR)/bank.boxes $(OPENROAD) -no_init -exit scripts/layout_boxes.tcl > $(PICTURE_DIR)/bank.log 2>&1 \
	  || { tail -5 $(PICTURE_DIR)/bank.log; exit 1; }

# The README's top, with each bank's content drawn into its outline
picture: picture-bank-boxes $(CHECK_BUILD)/nxu_top/final.odb scripts/layout_picture.py
	ODB=$(CHECK_BUILD)/nxu_top/final.odb BOXES=$(PICTURE_DIR)/top.boxes $(OPENROAD) -no_init -exit scripts/layout_boxes.tcl > $(PICTURE_DIR)/top.log 2>&1 \
	  || { tail -5 $(PICTURE_DIR)/top.log; exit 1; }
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURE_DIR)/top.boxes doc/img/top_placed.png 720 --bank $(PICTURE_DIR)/bank.boxes

# The routed bank, with macro names and a legend of the cell groups
bank-picture: picture-bank-boxes scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURE_DIR)/bank.boxes doc/img/bank_routed.png 620 --labels
