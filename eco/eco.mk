# ============================================================================
# eco.mk
# ECO revision sources, patched from the frozen RTL
# ============================================================================

ECO_SRC     := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/.patched

# The frozen RTL and testbench are copied and patched, never edited in place
$(ECO_SRC)/.patched: $(TOP_RTL) $(wildcard tb/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --batch < $$patch_file || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, for equivalence with the ECO layout
# ----------------------------------------------------------------------------

.PHONY: eco-synth

eco-synth: build/nxu_top_eco/synth.v

build/nxu_top_eco/synth.v: $(ECO_SRC)/.patched flow/nxu_top.tcl

# ----------------------------------------------------------------------------
# ECO layout on the routed base top
# ----------------------------------------------------------------------------

.PHONY: eco eco-route eco-repair eco-final

eco:        eco-final
eco-route:  build/nxu_top_eco/route.odb
eco-repair: build/nxu_top_eco/repair.odb
eco-final:  build/nxu_top_eco/final.gds build/nxu_top_eco/reports/clock_slew.txt

ECO_SCRIPTS := flow/common.tcl flow/kit.tcl flow/stage_report.tcl flow/nxu_top.tcl flow/nxu_top_eco.tcl \
               constraints/nxu_top.func.sdc constraints/nxu_top.sdc

# The patch is taken from both synthesised netlists and applied to the base
# top's final database, which stays as it is
build/nxu_top_eco/route.odb: build/nxu_top/final.odb build/nxu_top/synth.v build/nxu_top_eco/synth.v \
                             flow/eco.tcl flow/eco_patch.py $(ECO_SCRIPTS) FORCE
	$(call content_stage,nxu_top_eco,eco,$(OPENROAD) -no_init -exit flow/eco.tcl)

build/nxu_top_eco/repair.odb: build/nxu_top_eco/route.odb flow/repair.tcl $(ECO_SCRIPTS) FORCE
	$(call content_stage,nxu_top_eco,repair,$(OPENROAD) -no_init -exit flow/repair.tcl)

build/nxu_top_eco/final.odb: build/nxu_top_eco/repair.odb build/nxu_bank/final.gds flow/finish.tcl flow/stream.py \
                             $(ECO_SCRIPTS) FORCE
	$(call content_stage,nxu_top_eco,finish,$(OPENROAD) -no_init -exit flow/finish.tcl)

build/nxu_top_eco/final.gds build/nxu_top_eco/final.def build/nxu_top_eco/final.spef: build/nxu_top_eco/final.odb ;

build/nxu_top_eco/reports/clock_slew.txt: build/nxu_top_eco/final.odb flow/clock_slew.tcl $(ECO_SCRIPTS) FORCE
	$(call content_stage,nxu_top_eco,clock_slew,$(OPENROAD) -no_init -exit flow/clock_slew.tcl)
