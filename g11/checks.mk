# ============================================================================
# checks.mk
# Own checks of the 1.1 GHz grade
# ============================================================================

# The grade's layouts, sign-off runs and sources. Pointed at other levels
# (G11_BANK_LEVEL=nxu_bank G11_TOP_LEVEL=nxu_top_eco), the same checks read
# release 1.0's files. DESIGN stays the grade's level name, so that the
# floorplan check reads the grade's settings. The ECO top has no floorplan
# database of its own, so G11_TOP_FLOORPLAN then names the base top's.
G11_BANK_LEVEL     ?= nxu_bank_g11
G11_TOP_LEVEL      ?= nxu_top_g11
G11_BANK_BUILD     ?= build/$(G11_BANK_LEVEL)
G11_TOP_BUILD      ?= build/$(G11_TOP_LEVEL)
G11_TOP_FLOORPLAN  ?= $(G11_TOP_BUILD)/floorplan.odb
G11_BANK_SIGNOFF   ?= build/signoff/$(G11_BANK_LEVEL)
G11_TOP_SIGNOFF    ?= build/signoff/$(G11_TOP_LEVEL)
G11_SDC            ?= constraints/nxu_top_g11
G11_RTL            ?= $(G11_SRC)/rtl

G11_CHECK_DIR      := $(CHECK_DIR)/g11
G11_NETLIST_DIR    := $(G11_CHECK_DIR)/netlists
G11_FLAT_CHECKS    := $(addprefix check-g11-flat-sta-,$(FLAT_RUNS))

# Freeze path budget at 909 ps (the speed grade plan, section 4), and the
# margin of every flat path into the banks at SS and FF in both modes
G11_FREEZE_BUDGET  := flag 100 top 110 inside 200 setup 110 clock 110 slack 249
G11_BANK_MARGIN    := 5

.PHONY: checks-g11 check-g11-floorplan-bank check-g11-floorplan-top check-g11-vt-bank check-g11-vt-top
.PHONY: check-g11-four-state check-g11-four-state-netlist check-g11-scan-shift-bank check-g11-scan-shift-top
.PHONY: check-g11-ir-split check-g11-flat-sta $(G11_FLAT_CHECKS) check-g11-freeze-path check-g11-macro-paths
.PHONY: check-g11-clock-slew check-g11-access-bound check-g11-cells check-g11-faults g11-netlist-bank g11-netlist-top

# The LEF comparison with release 1.0 has its own make file, which the
# Makefile may already have read. Without it, checks-g11 fails for want of
# its two targets.
ifeq ($(filter scripts/g11_checks.mk,$(MAKEFILE_LIST)),)
-include scripts/g11_checks.mk
endif

checks-g11: check-g11-floorplan-bank check-g11-floorplan-top check-g11-vt-bank check-g11-vt-top \
            check-g11-four-state check-g11-four-state-netlist check-g11-scan-shift-bank check-g11-scan-shift-top \
            check-g11-ir-split check-g11-flat-sta check-g11-freeze-path check-g11-macro-paths \
            check-g11-clock-slew check-g11-access-bound check-g11-cells check-g11-lef-bank check-g11-lef-top

# ----------------------------------------------------------------------------
# Netlists written from the final databases
# ----------------------------------------------------------------------------

# Written on every run rather than by a rule on the database, because make
# would otherwise take the database as a target and run the layout stages
# behind it
g11-netlist-bank g11-netlist-top: g11-netlist-%:
	@mkdir -p $(G11_NETLIST_DIR)
	@ODB=$(if $(filter bank,$*),$(G11_BANK_BUILD),$(G11_TOP_BUILD))/final.odb NETLIST=$(G11_NETLIST_DIR)/nxu_$*.v \
	  $(OPENROAD) -no_init -exit scripts/write_netlist.tcl > $(G11_NETLIST_DIR)/nxu_$*.log 2>&1 \
	  || { tail -5 $(G11_NETLIST_DIR)/nxu_$*.log; rm -f $(G11_NETLIST_DIR)/nxu_$*.v; exit 1; }

# ----------------------------------------------------------------------------
# Floorplan, pins, macros, layers and scan chains
# ----------------------------------------------------------------------------

check-g11-floorplan-bank:
	@mkdir -p $(G11_CHECK_DIR)/nxu_bank
	@DESIGN=nxu_bank_g11 ODB=$(G11_BANK_BUILD)/final.odb FLOORPLAN_ODB=$(G11_BANK_BUILD)/floorplan.odb \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(G11_CHECK_DIR)/nxu_bank/floorplan.log 2>&1; \
	  status=$$?; $(SHOW_LOG) $(G11_CHECK_DIR)/nxu_bank/floorplan.log; exit $$status

check-g11-floorplan-top:
	@mkdir -p $(G11_CHECK_DIR)/nxu_top
	@DESIGN=nxu_top_g11 ODB=$(G11_TOP_BUILD)/final.odb FLOORPLAN_ODB=$(G11_TOP_FLOORPLAN) \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(G11_CHECK_DIR)/nxu_top/floorplan.log 2>&1; \
	  status=$$?; $(SHOW_LOG) $(G11_CHECK_DIR)/nxu_top/floorplan.log; exit $$status

# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------

check-g11-vt-bank check-g11-vt-top: check-g11-vt-%:
	@mkdir -p $(G11_CHECK_DIR)/nxu_$*
	@ODB=$(if $(filter bank,$*),$(G11_BANK_BUILD),$(G11_TOP_BUILD))/final.odb \
	  $(OPENROAD) -no_init -exit scripts/vt_mix.tcl > $(G11_CHECK_DIR)/nxu_$*/vt_mix.log 2>&1; \
	  status=$$?; $(SHOW_LOG) $(G11_CHECK_DIR)/nxu_$*/vt_mix.log; exit $$status

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------

check-g11-four-state: g11-sources
	FOUR_STATE_RTL=$(G11_RTL) FOUR_STATE_DIR=$(G11_CHECK_DIR)/four_state scripts/four_state.sh

check-g11-four-state-netlist: g11-sources g11-netlist-top g11-netlist-bank
	FOUR_STATE_RTL=$(G11_RTL) FOUR_STATE_DIR=$(G11_CHECK_DIR)/four_state_netlist \
	  scripts/four_state.sh $(G11_NETLIST_DIR)/nxu_top.v $(G11_NETLIST_DIR)/nxu_bank.v

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# A top chain's length counts the bank flops that it passes through
check-g11-scan-shift-bank: g11-netlist-bank
	SCAN_SHIFT_DIR=$(G11_CHECK_DIR)/scan_shift/nxu_bank scripts/scan_shift.sh nxu_bank $(G11_NETLIST_DIR)/nxu_bank.v
	scripts/scan_length.py $(G11_CHECK_DIR)/scan_shift/nxu_bank/scan_chains.json

check-g11-scan-shift-top: g11-netlist-top g11-netlist-bank
	SCAN_SHIFT_DIR=$(G11_CHECK_DIR)/scan_shift/nxu_top \
	  scripts/scan_shift.sh nxu_top $(G11_NETLIST_DIR)/nxu_top.v $(G11_NETLIST_DIR)/nxu_bank.v
	scripts/scan_length.py $(G11_CHECK_DIR)/scan_shift/nxu_top/scan_chains.json

# ----------------------------------------------------------------------------
# IR drop split
# ----------------------------------------------------------------------------

check-g11-ir-split:
	scripts/ir_split.py --bank $(G11_BANK_SIGNOFF)/report.json --top $(G11_TOP_SIGNOFF)/report.json

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

check-g11-flat-sta: $(G11_FLAT_CHECKS)

# Signoff's final netlists and parasitics of both grade levels. The grade
# keeps no freeze slack for a later ECO.
g11_corner = $(word 1,$(subst -, ,$*))
g11_mode   = $(word 2,$(subst -, ,$*))
g11_spef   = $(if $(filter ss,$(g11_corner)),SS,FF).spef

$(G11_FLAT_CHECKS): check-g11-flat-sta-%: $(MENDED_LIB_DIR)/.mended
	@mkdir -p $(G11_CHECK_DIR)/flat_sta
	@CORNER=$(g11_corner) MODE=$(g11_mode) SEQ_LIB_DIR=$(MENDED_LIB_DIR) SDC=$(G11_SDC).$(g11_mode).sdc \
	  TOP_NETLIST=$(G11_TOP_SIGNOFF)/layout/final.v TOP_SPEF=$(G11_TOP_SIGNOFF)/parasitics/$(g11_spef) \
	  BANK_NETLIST=$(G11_BANK_SIGNOFF)/layout/final.v BANK_SPEF=$(G11_BANK_SIGNOFF)/parasitics/$(g11_spef) \
	  FREEZE_KEPT=0 BANK_MARGIN=$(G11_BANK_MARGIN) WORK_DIR=$(G11_CHECK_DIR)/flat_sta \
	  $(STA) -no_init -exit scripts/flat_sta.tcl > $(G11_CHECK_DIR)/flat_sta/$*.log 2>&1; \
	  status=$$?; grep -e '^flat_sta' -e 'worst' -e 'endpoints' -e '^Error' $(G11_CHECK_DIR)/flat_sta/$*.log; exit $$status

# ----------------------------------------------------------------------------
# Freeze path against the grade's budget
# ----------------------------------------------------------------------------

# Passes at 0 ps of flat slack at SS. The budget's slack row is the target
# at placement, which is printed and not held.
check-g11-freeze-path:
	@mkdir -p $(G11_CHECK_DIR)/freeze_path
	@BUILD=build SDC=$(G11_SDC).func.sdc \
	  TOP_NETLIST=$(G11_TOP_SIGNOFF)/layout/final.v TOP_SPEF=$(G11_TOP_SIGNOFF)/parasitics/SS.spef \
	  BANK_NETLIST=$(G11_BANK_SIGNOFF)/layout/final.v BANK_SPEF=$(G11_BANK_SIGNOFF)/parasitics/SS.spef \
	  FREEZE_BUDGET="$(G11_FREEZE_BUDGET)" MIN_SLACK=0 WORK_DIR=$(G11_CHECK_DIR)/freeze_path \
	  EXCERPT=$(G11_CHECK_DIR)/freeze_path/segments.txt \
	  $(STA) -no_init -exit scripts/freeze_path.tcl > $(G11_CHECK_DIR)/freeze_path/freeze_path.log 2>&1; \
	  status=$$?; sed -n -e 's/^setup uncertainty: \(.*\)\.$$/Period less setup uncertainty \1/p' -e '/^  Path /,/^$$/p' \
	    $(G11_CHECK_DIR)/freeze_path/segments.txt 2> /dev/null; \
	  grep -e '^freeze_path' -e '^Error' $(G11_CHECK_DIR)/freeze_path/freeze_path.log || tail -5 $(G11_CHECK_DIR)/freeze_path/freeze_path.log; \
	  exit $$status

# ----------------------------------------------------------------------------
# List pointers into the macros
# ----------------------------------------------------------------------------

# rx_ptr, tx_ptr and list_dim of the top into the list and value macros,
# setup at SS and hold at FF, both sessions even if the first fails
check-g11-macro-paths:
	@mkdir -p $(G11_CHECK_DIR)/macro_paths
	@status=0; for corner in ss ff; do \
	  spef=$$(echo $$corner | tr a-z A-Z).spef; \
	  CORNER=$$corner SDC=$(G11_SDC).func.sdc WORK_DIR=$(G11_CHECK_DIR)/macro_paths \
	    TOP_NETLIST=$(G11_TOP_SIGNOFF)/layout/final.v TOP_SPEF=$(G11_TOP_SIGNOFF)/parasitics/$$spef \
	    BANK_NETLIST=$(G11_BANK_SIGNOFF)/layout/final.v BANK_SPEF=$(G11_BANK_SIGNOFF)/parasitics/$$spef \
	    $(STA) -no_init -exit scripts/macro_paths.tcl > $(G11_CHECK_DIR)/macro_paths/$$corner.log 2>&1 || status=1; \
	  grep -e '^macro_paths' -e '^  ' -e '^Error' $(G11_CHECK_DIR)/macro_paths/$$corner.log \
	    || tail -5 $(G11_CHECK_DIR)/macro_paths/$$corner.log; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Clock slew at TT
# ----------------------------------------------------------------------------

# The reports that make bank-g11-final and top-g11-final write
check-g11-clock-slew:
	scripts/clock_slew_limit.py $(G11_BANK_BUILD)/reports/clock_slew.txt $(G11_TOP_BUILD)/reports/clock_slew.txt

# ----------------------------------------------------------------------------
# Access time
# ----------------------------------------------------------------------------

# Every bench run on the grade's sources against the 7-cycle bound; the run
# at a bound of 2 must fail
check-g11-access-bound: g11-sources
	ACCESS_BOUND_DIR=$(G11_CHECK_DIR)/access_bound tests/faults/access_bound.sh all g11

# ----------------------------------------------------------------------------
# Cells per level
# ----------------------------------------------------------------------------

# A figure against the estimate, failing only when a database is missing
check-g11-cells:
	@mkdir -p $(G11_CHECK_DIR)
	@BANK_ODB=$(G11_BANK_BUILD)/final.odb TOP_ODB=$(G11_TOP_BUILD)/final.odb \
	  $(OPENROAD) -no_init -exit scripts/cell_count.tcl > $(G11_CHECK_DIR)/cell_count.log 2>&1; \
	  status=$$?; $(SHOW_LOG) $(G11_CHECK_DIR)/cell_count.log; exit $$status

# ----------------------------------------------------------------------------
# Fault demonstrations
# ----------------------------------------------------------------------------

# Each check that the grade added or changed is seen to fail once on a
# damaged copy of the grade's inputs. The checks that the grade reuses
# unchanged keep their demonstrations in check-faults.
check-g11-faults: check-g11-scan-shift-top
	ODB=$(G11_BANK_BUILD)/final.odb tests/faults/check_floorplan_g11.sh nxu_bank_g11
	ODB=$(G11_TOP_BUILD)/final.odb FLOORPLAN_ODB=$(G11_TOP_FLOORPLAN) tests/faults/check_floorplan_g11.sh nxu_top_g11
	CHAINS=$(G11_CHECK_DIR)/scan_shift/nxu_top/scan_chains.json tests/faults/scan_length.sh
	REPORT=$(G11_BANK_BUILD)/reports/clock_slew.txt tests/faults/clock_slew_limit.sh
	BANK_ODB=$(G11_BANK_BUILD)/final.odb TOP_ODB=$(G11_TOP_BUILD)/final.odb tests/faults/cell_count.sh
	TOP_NETLIST=$(G11_TOP_SIGNOFF)/layout/final.v TOP_SPEF=$(G11_TOP_SIGNOFF)/parasitics/SS.spef \
	  BANK_NETLIST=$(G11_BANK_SIGNOFF)/layout/final.v BANK_SPEF=$(G11_BANK_SIGNOFF)/parasitics/SS.spef \
	  SDC=$(G11_SDC).func.sdc tests/faults/flat_sta_g11.sh
	TOP_NETLIST=$(G11_TOP_SIGNOFF)/layout/final.v TOP_SPEF=$(G11_TOP_SIGNOFF)/parasitics/SS.spef \
	  BANK_NETLIST=$(G11_BANK_SIGNOFF)/layout/final.v BANK_SPEF=$(G11_BANK_SIGNOFF)/parasitics/SS.spef \
	  SDC=$(G11_SDC).func.sdc tests/faults/freeze_path_g11.sh
	TOP_SIGNOFF=$(G11_TOP_SIGNOFF) BANK_SIGNOFF=$(G11_BANK_SIGNOFF) SDC=$(G11_SDC).func.sdc tests/faults/macro_paths.sh
