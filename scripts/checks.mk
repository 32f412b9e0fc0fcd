# ============================================================================
# checks.mk
# Checks of targets that signoff does not measure
# ============================================================================

OPENROAD     ?= openroad
STA          ?= sta
CHECK_DIR    := build/checks
CHECK_BUILD  ?= build
CHECK_STAGE  ?= placed
CHECK_LEVELS := nxu_bank nxu_top

# OpenROAD and OpenSTA open each log with their banner and licence
SHOW_LOG = grep -v -i -e '^openroad' -e '^opensta' -e '^features' -e 'license' -e 'copying' -e 'warranty' -e '^warning' -e '^$$'

FLOORPLAN_CHECKS   := $(addprefix check-floorplan-,$(CHECK_LEVELS))
VT_CHECKS          := $(addprefix check-vt-,$(CHECK_LEVELS))
SCAN_CHECKS        := $(addprefix check-scan-shift-,$(CHECK_LEVELS))
FLAT_RUNS          := ss-func ss-shift ff-func ff-shift
FLAT_CHECKS        := $(addprefix check-flat-sta-,$(FLAT_RUNS))
FLAT_PLACED_CHECKS := $(addprefix check-flat-sta-placed-,$(FLAT_RUNS))

.PHONY: checks check-floorplan check-vt check-four-state check-four-state-netlist
.PHONY: check-scan-shift check-ir-split check-flat-sta check-flat-sta-placed check-faults check-access-bound
.PHONY: check-views
.PHONY: $(FLOORPLAN_CHECKS) $(VT_CHECKS) $(SCAN_CHECKS) $(FLAT_CHECKS) $(FLAT_PLACED_CHECKS)

# Every check, on the CHECK_STAGE databases and signoff's own views
checks: check-floorplan check-vt check-four-state check-four-state-netlist check-scan-shift check-ir-split check-flat-sta \
        check-access-bound

check-floorplan:       $(FLOORPLAN_CHECKS)
check-vt:              $(VT_CHECKS)
check-scan-shift:      $(SCAN_CHECKS)
check-flat-sta:        $(FLAT_CHECKS)
check-flat-sta-placed: $(FLAT_PLACED_CHECKS)

# Shift mode holds every clock gate open, and the kit's condition on each
# ICG's falling arc then disables its default arc, so that no rising edge
# would reach a gated register. The timer reads copies without it.
MENDED_LIB_DIR := $(CHECK_DIR)/liberty

$(MENDED_LIB_DIR)/.mended:
	@mkdir -p $(@D)
	@for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_[SF][SF]_nldm_220123.lib*; do \
	  zcat -f $$lib | sed '/timing_type : combinational_fall;/{n;s/^\( *\)when : "(ENA) + (!ENA \* SE)";/\1/}' \
	    > $(@D)/$$(basename $$lib .gz); \
	done
	@touch $@

# ----------------------------------------------------------------------------
# Netlists written from databases
# ----------------------------------------------------------------------------

define netlist_rule
$(CHECK_DIR)/netlists/$(1)/%.v: $(CHECK_BUILD)/%/$(1).odb scripts/write_netlist.tcl
	@mkdir -p $$(@D)
	ODB=$$< NETLIST=$$@ $$(OPENROAD) -no_init -exit scripts/write_netlist.tcl > $$(@:.v=.log) 2>&1 \
	  || { tail -5 $$(@:.v=.log); exit 1; }
endef
$(foreach stage,$(sort placed $(CHECK_STAGE)),$(eval $(call netlist_rule,$(stage))))

STAGE_NETLISTS  := $(CHECK_DIR)/netlists/$(CHECK_STAGE)
PLACED_NETLISTS := $(CHECK_DIR)/netlists/placed

# ----------------------------------------------------------------------------
# Floorplan, pins, macros, layers and scan chains
# ----------------------------------------------------------------------------

$(FLOORPLAN_CHECKS): check-floorplan-%: $(CHECK_BUILD)/%/$(CHECK_STAGE).odb $(CHECK_BUILD)/%/floorplan.odb
	@mkdir -p $(CHECK_DIR)/$*
	@DESIGN=$* ODB=$(CHECK_BUILD)/$*/$(CHECK_STAGE).odb FLOORPLAN_ODB=$(CHECK_BUILD)/$*/floorplan.odb \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(CHECK_DIR)/$*/floorplan.log 2>&1; \
	  status=$$?; $(SHOW_LOG) $(CHECK_DIR)/$*/floorplan.log; exit $$status

# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------

$(VT_CHECKS): check-vt-%: $(CHECK_BUILD)/%/$(CHECK_STAGE).odb
	@mkdir -p $(CHECK_DIR)/$*
	@ODB=$< $(OPENROAD) -no_init -exit scripts/vt_mix.tcl > $(CHECK_DIR)/$*/vt_mix.log 2>&1; \
	  status=$$?; $(SHOW_LOG) $(CHECK_DIR)/$*/vt_mix.log; exit $$status

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------

check-four-state:
	scripts/four_state.sh

check-four-state-netlist: $(STAGE_NETLISTS)/nxu_top.v $(STAGE_NETLISTS)/nxu_bank.v
	FOUR_STATE_DIR=$(CHECK_DIR)/four_state_netlist scripts/four_state.sh $^

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

check-scan-shift-nxu_bank: $(STAGE_NETLISTS)/nxu_bank.v
	scripts/scan_shift.sh nxu_bank $<

check-scan-shift-nxu_top: $(STAGE_NETLISTS)/nxu_top.v $(STAGE_NETLISTS)/nxu_bank.v
	scripts/scan_shift.sh nxu_top $^

# ----------------------------------------------------------------------------
# IR drop split
# ----------------------------------------------------------------------------

check-ir-split:
	scripts/ir_split.py --bank build/signoff/nxu_bank/report.json --top build/signoff/nxu_top/report.json

# ----------------------------------------------------------------------------
# Strip congestion
# ----------------------------------------------------------------------------

# Nets across each cut of the top's strip in the global route, a figure for
# the run record rather than a check
.PHONY: strip-cut
strip-cut: $(CHECK_BUILD)/nxu_top/groute.odb scripts/strip_cut.tcl
	@mkdir -p $(CHECK_DIR)/nxu_top
	@ODB=$< STEP=1 $(OPENROAD) -no_init -exit scripts/strip_cut.tcl > $(CHECK_DIR)/nxu_top/strip_cut.log 2>&1; \
	  status=$$?; $(SHOW_LOG) $(CHECK_DIR)/nxu_top/strip_cut.log; exit $$status

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# Signoff's final netlists and parasitics, one corner and mode a session
$(FLAT_CHECKS): check-flat-sta-%: $(MENDED_LIB_DIR)/.mended
	@mkdir -p $(CHECK_DIR)/flat_sta
	@CORNER=$(word 1,$(subst -, ,$*)) MODE=$(word 2,$(subst -, ,$*)) SEQ_LIB_DIR=$(MENDED_LIB_DIR) \
	  $(STA) -no_init -exit scripts/flat_sta.tcl > $(CHECK_DIR)/flat_sta/$*.log 2>&1; \
	  status=$$?; grep -e '^flat_sta' -e 'worst' -e 'endpoints' -e '^Error' $(CHECK_DIR)/flat_sta/$*.log; exit $$status

# Placed netlists without parasitics, an estimate while no level is routed
$(FLAT_PLACED_CHECKS): check-flat-sta-placed-%: $(PLACED_NETLISTS)/nxu_top.v $(PLACED_NETLISTS)/nxu_bank.v $(MENDED_LIB_DIR)/.mended
	@mkdir -p $(CHECK_DIR)/flat_sta_placed
	@PLACED=1 TOP_NETLIST=$(PLACED_NETLISTS)/nxu_top.v BANK_NETLIST=$(PLACED_NETLISTS)/nxu_bank.v SEQ_LIB_DIR=$(MENDED_LIB_DIR) \
	  CORNER=$(word 1,$(subst -, ,$*)) MODE=$(word 2,$(subst -, ,$*)) \
	  $(STA) -no_init -exit scripts/flat_sta.tcl > $(CHECK_DIR)/flat_sta_placed/$*.log 2>&1; \
	  status=$$?; grep -e '^flat_sta' -e 'worst' -e 'endpoints' -e '^Error' $(CHECK_DIR)/flat_sta_placed/$*.log; exit $$status

# ----------------------------------------------------------------------------
# Worst paths and freeze path
# ----------------------------------------------------------------------------

# Excerpts for the run record rather than checks, from the final databases in
# CHECK_BUILD, with signoff's extraction where it is there and the flow's
# otherwise. EXCERPT_RUN names the build in the excerpts' first line.
EXCERPT_RUN      ?= $(CHECK_BUILD)
WORST_PATH_DIR   := $(CHECK_DIR)/worst_paths
WORST_PATH_RUNS  := $(foreach level,$(CHECK_LEVELS),$(level)-ss-func $(level)-ff-func $(level)-ff-shift)
WORST_PATH_PARTS := $(addprefix worst-paths-,$(WORST_PATH_RUNS))
FREEZE_PATH_DIR  := $(CHECK_DIR)/freeze_path

signoff_spef = $(wildcard $(CHECK_BUILD)/signoff/$(1)/parasitics/SS.spef)
spef_source  = $(if $(signoff_spef),build/signoff/$(1)/parasitics/SS.spef and FF.spef (signoff's extraction),build/$(1)/final.spef (the flow's extraction))
flat_source  = $(if $(signoff_spef),build/signoff/$(1)/layout/final.v with build/signoff/$(1)/parasitics/SS.spef,build/$(1)/final.v with build/$(1)/final.spef)

.PHONY: worst-paths freeze-path $(WORST_PATH_PARTS)

worst-paths: $(WORST_PATH_PARTS)
	@{ echo "# $(EXCERPT_RUN): build/nxu_bank/final.odb and build/nxu_top/final.odb, the banks at the top by build/nxu_bank/views/nxu_bank_ss.lib and _ff.lib, with $(call spef_source,nxu_bank) and $(call spef_source,nxu_top)"; \
	  for run in $(WORST_PATH_RUNS); do echo; cat $(WORST_PATH_DIR)/$$run.txt; done; } > $(WORST_PATH_DIR)/worst_paths.txt
	@echo "worst-paths: $(WORST_PATH_DIR)/worst_paths.txt"

$(WORST_PATH_PARTS): worst-paths-%: $(MENDED_LIB_DIR)/.mended
	@mkdir -p $(WORST_PATH_DIR)
	@LEVEL=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) MODE=$(word 3,$(subst -, ,$*)) \
	  BUILD=$(CHECK_BUILD) SEQ_LIB_DIR=$(MENDED_LIB_DIR) EXCERPT=$(WORST_PATH_DIR)/$*.txt \
	  $(OPENROAD) -no_init -threads 1 -exit scripts/worst_paths.tcl > $(WORST_PATH_DIR)/$*.log 2>&1 \
	  || { tail -5 $(WORST_PATH_DIR)/$*.log; exit 1; }
	@grep '^worst_paths' $(WORST_PATH_DIR)/$*.log

# Flat, like check-flat-sta-ss-func, on signoff's netlists where they are there
freeze-path:
	@mkdir -p $(FREEZE_PATH_DIR)
	@BUILD=$(CHECK_BUILD) EXCERPT=$(FREEZE_PATH_DIR)/segments.txt \
	  $(STA) -no_init -exit scripts/freeze_path.tcl > $(FREEZE_PATH_DIR)/freeze_path.log 2>&1 \
	  || { tail -5 $(FREEZE_PATH_DIR)/freeze_path.log; exit 1; }
	@{ echo "# $(EXCERPT_RUN): flat nxu_top with four nxu_bank copies, $(call flat_source,nxu_top) and $(call flat_source,nxu_bank) (read_spef -path for each copy)"; \
	  cat $(FREEZE_PATH_DIR)/segments.txt; } > $(FREEZE_PATH_DIR)/freeze_path.txt
	@grep '^freeze_path' $(FREEZE_PATH_DIR)/freeze_path.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The top's Liberty of one revision against flat timing of its port paths,
# one corner a session (make -j2 runs two side by side)
VIEW_REVISION ?= base
VIEW_CHECKS   := $(addprefix check-views-,ss tt ff)
.PHONY: $(VIEW_CHECKS)

check-views: $(VIEW_CHECKS)

$(VIEW_CHECKS): check-views-%: handoff-$(VIEW_REVISION)
	@mkdir -p $(CHECK_DIR)/views/$(VIEW_REVISION)
	@CORNER=$* HANDOFF_DIR=build/handoff/$(VIEW_REVISION) WORK_DIR=$(CHECK_DIR)/views/$(VIEW_REVISION) \
	  $(STA) -no_init -exit scripts/check_views.tcl > $(CHECK_DIR)/views/$(VIEW_REVISION)_$*.log 2>&1; \
	  status=$$?; grep -e '^parasitics' -e '^worst' -e '^check_views' -e '^Error' $(CHECK_DIR)/views/$(VIEW_REVISION)_$*.log; \
	  exit $$status

# ----------------------------------------------------------------------------
# Access time
# ----------------------------------------------------------------------------

# Every xclk access of every bench run against the 7-cycle bound, with a probe
# bound into the register block. The same runs include one at a bound of 2,
# which must fail.
check-access-bound:
	tests/faults/access_bound.sh all

# ----------------------------------------------------------------------------
# Fault cases of the RTL that the bench must catch
# ----------------------------------------------------------------------------

# Each tests/cases/bench_*.patch is a one-line fault of the RTL; the base's,
# the ECO's and the grade's bench must each fail a run with it applied
BENCH_FAULT_CASES  := $(basename $(notdir $(wildcard tests/cases/bench_*.patch)))
BENCH_FAULT_CHECKS := $(foreach revision,base eco g11,$(addprefix check-bench-fault-$(revision)-,$(BENCH_FAULT_CASES)))

.PHONY: check-bench-faults $(BENCH_FAULT_CHECKS)

check-bench-faults: $(BENCH_FAULT_CHECKS)

$(BENCH_FAULT_CHECKS): check-bench-fault-%: eco-sources g11-sources
	tests/faults/bench_faults.sh $(firstword $(subst -, ,$*)) tests/cases/$(patsubst $(firstword $(subst -, ,$*))-%,%,$*).patch

# ----------------------------------------------------------------------------
# invalid_edges at other xclk periods
# ----------------------------------------------------------------------------

# The ECO's and the grade's bench run invalid_edges at eleven periods from
# 0.5 to 1.2 ns with three seeds, alone and after invalid. Each fault case
# of the ABORT and VALID clear edges must fail it at 1.0 ns and 909 ps.
INVALID_EDGES_CASES  := $(basename $(notdir $(wildcard tests/cases/invalid_edges_*.patch)))
INVALID_EDGES_FAULTS := $(foreach revision,eco g11,$(addprefix check-invalid-edges-fault-$(revision)-,$(INVALID_EDGES_CASES)))

.PHONY: check-invalid-edges check-invalid-edges-faults check-invalid-edges-eco check-invalid-edges-g11 \
        $(INVALID_EDGES_FAULTS)

check-invalid-edges: check-invalid-edges-eco check-invalid-edges-g11

check-invalid-edges-eco: eco-sources
	tests/faults/invalid_edges.sh sweep eco

check-invalid-edges-g11: g11-sources
	tests/faults/invalid_edges.sh sweep g11

check-invalid-edges-faults: $(INVALID_EDGES_FAULTS)

$(INVALID_EDGES_FAULTS): check-invalid-edges-fault-%: eco-sources g11-sources
	tests/faults/invalid_edges.sh fault $(firstword $(subst -, ,$*)) tests/cases/$(patsubst $(firstword $(subst -, ,$*))-%,%,$*).patch

# ----------------------------------------------------------------------------
# Fault demonstrations
# ----------------------------------------------------------------------------

# Each check is seen to fail once on a damaged copy of placed inputs
check-faults: $(foreach level,$(CHECK_LEVELS),$(CHECK_BUILD)/$(level)/placed.odb $(CHECK_BUILD)/$(level)/floorplan.odb) \
              $(PLACED_NETLISTS)/nxu_bank.v $(PLACED_NETLISTS)/nxu_top.v
	ODB=$(CHECK_BUILD)/nxu_bank/placed.odb tests/faults/check_floorplan.sh nxu_bank
	ODB=$(CHECK_BUILD)/nxu_top/placed.odb tests/faults/check_floorplan.sh nxu_top
	ODB=$(CHECK_BUILD)/nxu_bank/placed.odb tests/faults/vt_mix.sh nxu_bank
	ODB=$(CHECK_BUILD)/nxu_top/placed.odb tests/faults/vt_mix.sh nxu_top
	tests/faults/four_state.sh
	tests/faults/scan_shift.sh $(PLACED_NETLISTS)/nxu_bank.v
	tests/faults/ir_split.sh
	tests/faults/access_bound.sh
	TOP_NETLIST=$(PLACED_NETLISTS)/nxu_top.v BANK_NETLIST=$(PLACED_NETLISTS)/nxu_bank.v tests/faults/flat_sta.sh
	tests/faults/views.sh
