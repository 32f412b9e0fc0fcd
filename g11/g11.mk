# ============================================================================
# g11.mk
# 1.1 GHz grade: sources, levels and views
# ============================================================================

G11_SRC     := build/g11/src
G11_PATCHES := $(sort $(wildcard g11/*.patch))

# The grade bank's abstract and timing views, which the grade top reads
G11_BANK_VIEWS := build/nxu_bank_g11/views/nxu_bank.lef \
                  build/nxu_bank_g11/views/nxu_bank_ss.lib \
                  build/nxu_bank_g11/views/nxu_bank_tt.lib \
                  build/nxu_bank_g11/views/nxu_bank_ff.lib


.PHONY: g11-sources bank-g11-synth bank-g11-place bank-g11-final bank-g11-views
.PHONY: top-g11-synth top-g11-place top-g11-final g11-final

g11-sources: $(G11_SRC)/.patched

# The ECO revision's sources, copied, with the grade's timing patches on top
$(G11_SRC)/.patched: $(ECO_SRC)/.patched $(G11_PATCHES)
	rm -rf $(G11_SRC)
	mkdir -p $(G11_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(G11_SRC)/
	for patch_file in $(G11_PATCHES); do \
	  patch -d $(G11_SRC) -p1 --no-backup-if-mismatch --batch < $$patch_file || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

bank-g11-synth: build/nxu_bank_g11/synth.v
bank-g11-place: build/nxu_bank_g11/placed.odb
bank-g11-final: build/nxu_bank_g11/final.gds build/nxu_bank_g11/reports/clock_slew.txt
bank-g11-views: build/nxu_bank_g11/views/nxu_bank.lef
top-g11-synth:  build/nxu_top_g11/synth.v
top-g11-place:  build/nxu_top_g11/placed.odb
top-g11-final:  build/nxu_top_g11/final.gds build/nxu_top_g11/reports/clock_slew.txt
g11-final:      bank-g11-final top-g11-final

# Each grade level's settings start from its 1.0 level's
G11_BANK_BASE := flow/nxu_bank.tcl constraints/nxu_bank.sdc constraints/nxu_bank.shift.sdc
G11_TOP_BASE  := flow/nxu_top.tcl constraints/nxu_top.sdc constraints/nxu_top.shift.sdc

build/nxu_bank_g11/synth.v: $(G11_SRC)/.patched $(G11_BANK_BASE)
build/nxu_top_g11/synth.v:  $(G11_SRC)/.patched $(G11_TOP_BASE)

build/nxu_bank_g11/floorplan.odb: $(G11_BANK_BASE)
build/nxu_top_g11/floorplan.odb:  $(G11_TOP_BASE) $(G11_BANK_VIEWS)

build/nxu_bank_g11/cts.odb build/nxu_bank_g11/route.odb build/nxu_bank_g11/repair.odb build/nxu_bank_g11/final.odb: $(G11_BANK_BASE)
build/nxu_top_g11/cts.odb build/nxu_top_g11/route.odb build/nxu_top_g11/repair.odb build/nxu_top_g11/final.odb: $(G11_TOP_BASE)
build/nxu_bank_g11/reports/clock_slew.txt: $(G11_BANK_BASE)
build/nxu_top_g11/reports/clock_slew.txt: $(G11_TOP_BASE)

# ----------------------------------------------------------------------------
# The grade bank's views, one corner a session
# ----------------------------------------------------------------------------

build/nxu_bank_g11/views/nxu_bank.lef: build/nxu_bank_g11/final.odb flow/views.tcl flow/common.tcl \
    flow/nxu_bank_g11.tcl constraints/nxu_bank_g11.func.sdc $(G11_BANK_BASE)
	mkdir -p $(@D)
	$(call run_stage,nxu_bank_g11,views_ss,$(OPENROAD) -no_init -exit flow/views.tcl,VIEW_CORNER=ss VIEW_SOURCE=final)
	$(call run_stage,nxu_bank_g11,views_tt,$(OPENROAD) -no_init -exit flow/views.tcl,VIEW_CORNER=tt VIEW_SOURCE=final)
	$(call run_stage,nxu_bank_g11,views_ff,$(OPENROAD) -no_init -exit flow/views.tcl,VIEW_CORNER=ff VIEW_SOURCE=final)

build/nxu_bank_g11/views/nxu_bank_ss.lib build/nxu_bank_g11/views/nxu_bank_tt.lib build/nxu_bank_g11/views/nxu_bank_ff.lib: \
    build/nxu_bank_g11/views/nxu_bank.lef

# The top's tree is balanced to the grade banks' latency, and its GDS takes
# in the grade bank's
build/nxu_top_g11/cts.odb: $(G11_BANK_VIEWS)
build/nxu_top_g11/final.odb: build/nxu_bank_g11/final.gds

# ----------------------------------------------------------------------------
# The grade top's Liberty against flat timing of its port paths
# ----------------------------------------------------------------------------

G11_VIEW_CHECKS := $(addprefix check-views-g11-,ss tt ff)
.PHONY: check-views-g11 $(G11_VIEW_CHECKS)

check-views-g11: $(G11_VIEW_CHECKS)

$(G11_VIEW_CHECKS): check-views-g11-%: handoff-g11
	@mkdir -p $(CHECK_DIR)/views/g11
	@CORNER=$* HANDOFF_DIR=build/handoff/g11 SDC=constraints/nxu_top_g11.func.sdc \
	  BANK_VIEW=build/nxu_bank_g11/views/nxu_bank_$*.lib BANK_VIEW_DERATED=1 WORK_DIR=$(CHECK_DIR)/views/g11 \
	  $(STA) -no_init -exit scripts/check_views.tcl > $(CHECK_DIR)/views/g11_$*.log 2>&1; \
	  status=$$?; grep -e '^parasitics' -e '^worst' -e '^check_views' -e '^Error' $(CHECK_DIR)/views/g11_$*.log; \
	  exit $$status

# ----------------------------------------------------------------------------
# Closing ECO of both grade levels
# ----------------------------------------------------------------------------

# The same stage on the routed grade bank, for its clock pins over the slew
# bound and its hold misses
build/nxu_bank_g11/fixed.odb: build/nxu_bank_g11/repair.odb flow/fix.tcl flow/edit.tcl flow/fix_slew.tcl flow/extract.tcl \
    flow/nxu_bank_g11.fix.tcl flow/common.tcl flow/kit.tcl flow/stage_report.tcl flow/nxu_bank_g11.tcl \
    constraints/nxu_bank_g11.func.sdc constraints/nxu_bank_g11.sdc $(G11_BANK_BASE) FORCE
	$(call content_stage,nxu_bank_g11,fix,$(OPENROAD) -no_init -exit flow/fix.tcl)

build/nxu_bank_g11/final.odb: build/nxu_bank_g11/fixed.odb


# The fix stage's generic steps (open nets, clock pins over the slew bound,
# setup into the banks, hold chains) on the routed grade top, with settings
# that name no cell
build/nxu_top_g11/fixed.odb: build/nxu_top_g11/repair.odb flow/fix.tcl flow/edit.tcl flow/fix_slew.tcl flow/extract.tcl \
    flow/nxu_top_g11.fix.tcl flow/common.tcl flow/kit.tcl flow/stage_report.tcl flow/nxu_top_g11.tcl \
    constraints/nxu_top_g11.func.sdc constraints/nxu_top_g11.sdc $(G11_TOP_BASE) $(G11_BANK_VIEWS) FORCE
	$(call content_stage,nxu_top_g11,fix,$(OPENROAD) -no_init -exit flow/fix.tcl)

build/nxu_top_g11/final.odb: build/nxu_top_g11/fixed.odb

# ----------------------------------------------------------------------------
# Layout pictures of the grade
# ----------------------------------------------------------------------------

.PHONY: bank-g11-picture top-g11-picture

bank-g11-picture: build/nxu_bank_g11/final.odb scripts/layout_boxes.tcl scripts/layout_picture.py
	mkdir -p $(PICTURE_DIR)
	ODB=$< BOXES=$(PICTURE_DIR)/bank_g11.boxes $(OPENROAD) -no_init -exit scripts/layout_boxes.tcl > $(PICTURE_DIR)/bank_g11.log 2>&1 \
	  || { tail -5 $(PICTURE_DIR)/bank_g11.log; exit 1; }
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURE_DIR)/bank_g11.boxes doc/img/bank_g11_routed.png 620 --labels

top-g11-picture: bank-g11-picture build/nxu_top_g11/final.odb
	ODB=build/nxu_top_g11/final.odb BOXES=$(PICTURE_DIR)/top_g11.boxes $(OPENROAD) -no_init -exit scripts/layout_boxes.tcl > $(PICTURE_DIR)/top_g11.log 2>&1 \
	  || { tail -5 $(PICTURE_DIR)/top_g11.log; exit 1; }
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURE_DIR)/top_g11.boxes doc/img/top_g11_routed.png 720 --bank $(PICTURE_DIR)/bank_g11.boxes
