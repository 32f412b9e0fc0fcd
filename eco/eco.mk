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

.PHONY: eco eco-repair eco-final

eco:        eco-final
eco-repair: build/nxu_top_eco/repair.odb
eco-final:  build/nxu_top_eco/final.gds build/nxu_top_eco/reports/clock_slew.txt

ECO_SCRIPTS := flow/common.tcl flow/kit.tcl flow/stage_report.tcl flow/nxu_top.tcl flow/nxu_top_eco.tcl \
               constraints/nxu_top.func.sdc constraints/nxu_top.sdc

# The patch is taken from both synthesised netlists and applied to the base
# top's final database, which stays as it is. The one ECO stage adds,
# places, routes and repairs within the cell budget and writes repair.odb
# (route.odb is its routed database before the last repair); the top's own
# repair stage never runs on the ECO layout.
build/nxu_top_eco/repair.odb: build/nxu_top/final.odb build/nxu_top/synth.v build/nxu_top_eco/synth.v \
                              flow/eco.tcl flow/edit.tcl flow/eco_patch.py flow/extract.tcl $(ECO_SCRIPTS) FORCE
	$(call content_stage,nxu_top_eco,eco,$(OPENROAD) -no_init -exit flow/eco.tcl)

build/nxu_top_eco/route.odb: build/nxu_top_eco/repair.odb ;

build/nxu_top_eco/final.odb: build/nxu_top_eco/repair.odb build/nxu_bank/final.gds flow/finish.tcl flow/stream.py \
                             $(ECO_SCRIPTS) FORCE
	$(call content_stage,nxu_top_eco,finish,$(OPENROAD) -no_init -exit flow/finish.tcl)

build/nxu_top_eco/final.gds build/nxu_top_eco/final.def build/nxu_top_eco/final.spef: build/nxu_top_eco/final.odb ;

build/nxu_top_eco/reports/clock_slew.txt: build/nxu_top_eco/final.odb flow/clock_slew.tcl $(ECO_SCRIPTS) FORCE
	$(call content_stage,nxu_top_eco,clock_slew,$(OPENROAD) -no_init -exit flow/clock_slew.tcl)

# ----------------------------------------------------------------------------
# Own checks on the ECO layout
# ----------------------------------------------------------------------------

ECO_CHECK_DIR   := build/checks/eco
ECO_NETLIST     := build/checks/netlists/final/nxu_top_eco.v
BANK_NETLIST_FINAL := build/checks/netlists/final/nxu_bank.v
ECO_FLAT_CHECKS := $(addprefix check-eco-flat-sta-,$(FLAT_RUNS))

.PHONY: checks-eco check-eco-floorplan check-eco-vt check-eco-four-state check-eco-four-state-netlist
.PHONY: check-eco-scan-shift check-eco-ir-split check-eco-flat-sta check-eco-access-bound $(ECO_FLAT_CHECKS)

# Every check of the base revision that the ECO can change, on the ECO's
# final database, its netlist and its sign-off run
checks-eco: check-eco-floorplan check-eco-vt check-eco-four-state check-eco-four-state-netlist \
            check-eco-scan-shift check-eco-ir-split check-eco-flat-sta check-eco-access-bound

check-eco-floorplan: build/nxu_top_eco/final.odb build/nxu_top/floorplan.odb
	@mkdir -p $(ECO_CHECK_DIR)
	@DESIGN=nxu_top ODB=build/nxu_top_eco/final.odb FLOORPLAN_ODB=build/nxu_top/floorplan.odb \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(ECO_CHECK_DIR)/floorplan.log 2>&1; \
	  status=$$?; $(SHOW_LOG) $(ECO_CHECK_DIR)/floorplan.log; exit $$status

check-eco-vt: build/nxu_top_eco/final.odb
	@mkdir -p $(ECO_CHECK_DIR)
	@ODB=$< $(OPENROAD) -no_init -exit scripts/vt_mix.tcl > $(ECO_CHECK_DIR)/vt_mix.log 2>&1; \
	  status=$$?; $(SHOW_LOG) $(ECO_CHECK_DIR)/vt_mix.log; exit $$status

check-eco-four-state: eco-sources
	FOUR_STATE_RTL=$(ECO_SRC)/rtl FOUR_STATE_DIR=$(ECO_CHECK_DIR)/four_state scripts/four_state.sh

check-eco-four-state-netlist: $(ECO_NETLIST) $(BANK_NETLIST_FINAL) eco-sources
	FOUR_STATE_RTL=$(ECO_SRC)/rtl FOUR_STATE_DIR=$(ECO_CHECK_DIR)/four_state_netlist scripts/four_state.sh $(ECO_NETLIST) $(BANK_NETLIST_FINAL)

check-eco-scan-shift: $(ECO_NETLIST) $(BANK_NETLIST_FINAL)
	SCAN_SHIFT_DIR=$(ECO_CHECK_DIR)/scan_shift scripts/scan_shift.sh nxu_top $(ECO_NETLIST) $(BANK_NETLIST_FINAL)

# Every xclk access of every bench run of the ECO revision against the
# 7-cycle bound, with the probe of the base's check; the run at a bound of 2
# must fail
check-eco-access-bound: eco-sources
	ACCESS_BOUND_DIR=$(ECO_CHECK_DIR)/access_bound tests/faults/access_bound.sh all eco

check-eco-ir-split:
	scripts/ir_split.py --bank build/signoff/nxu_bank/report.json --top build/signoff/nxu_top_eco/report.json

check-eco-flat-sta: $(ECO_FLAT_CHECKS)

# Signoff's final netlists and parasitics of the ECO top and the bank
$(ECO_FLAT_CHECKS): check-eco-flat-sta-%: $(MENDED_LIB_DIR)/.mended
	@mkdir -p $(ECO_CHECK_DIR)/flat_sta
	@CORNER=$(word 1,$(subst -, ,$*)) MODE=$(word 2,$(subst -, ,$*)) SEQ_LIB_DIR=$(MENDED_LIB_DIR) \
	  TOP_NETLIST=build/signoff/nxu_top_eco/layout/final.v \
	  TOP_SPEF=build/signoff/nxu_top_eco/parasitics/$(shell echo $(word 1,$(subst -, ,$*)) | tr a-z A-Z).spef \
	  $(STA) -no_init -exit scripts/flat_sta.tcl > $(ECO_CHECK_DIR)/flat_sta/$*.log 2>&1; \
	  status=$$?; grep -e '^flat_sta' -e 'worst' -e 'endpoints' -e '^Error' $(ECO_CHECK_DIR)/flat_sta/$*.log; exit $$status
