# ============================================================================
# ci.mk
# Checks run on every landing
# ============================================================================

CI_OUT   := build/ci
CI_JOBS  ?= 7

# Two streams run side by side, each a list of checks run one after the
# other, so that CI stays near 20 minutes on 15 cores
CI_STREAM_1 := bank-function top-eco-function top-g11-function access-bound bench-faults
CI_STREAM_2 := top-function bank-flow bank-early top-early bank-targets bank-g11-function invalid-edges
CI_CHECKS   := $(CI_STREAM_1) $(CI_STREAM_2)

.PHONY: ci ci-stream $(addprefix ci-,$(CI_CHECKS))

# Each stream's log is printed when both have ended, and the closing line
# counts passes and failures over both
ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/stream_*
	@( $(MAKE) --no-print-directory ci-stream CHECKS="$(CI_STREAM_1)" > $(CI_OUT)/stream_1.log 2>&1 ) & \
	( $(MAKE) --no-print-directory ci-stream CHECKS="$(CI_STREAM_2)" > $(CI_OUT)/stream_2.log 2>&1 ) & \
	wait; \
	cat $(CI_OUT)/stream_1.log $(CI_OUT)/stream_2.log; \
	passed=$$(cat $(CI_OUT)/stream_*.passed | awk '{total += $$1} END {print total}'); \
	failed=$$(cat $(CI_OUT)/stream_*.failed | awk '{total += $$1} END {print total}'); \
	echo "$$passed passed, $$failed failed"; \
	test "$$passed" -eq $(words $(CI_CHECKS)) && test "$$failed" -eq 0

# One stream: each check runs on, and its counts are kept for the total
ci-stream:
	@passed=0; failed=0; \
	for check in $(CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory ci-$$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$check"; fi; \
	done; \
	stream=$$(echo "$(CHECKS)" | md5sum | cut -c1-8); \
	echo $$passed > $(CI_OUT)/stream_$$stream.passed; \
	echo $$failed > $(CI_OUT)/stream_$$stream.failed; \
	test $$failed -eq 0

# Function: lock, design, bench, mutants and, since the RTL freeze, coverage
# at both levels
ci-bank-function:
	signoff run signoff/nxu_bank.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(CI_OUT)/nxu_bank.function

# The ECO revision's patched RTL and testbench
ci-top-eco-function:
	$(MAKE) --no-print-directory eco-sources
	signoff run signoff/nxu_top_eco.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(CI_OUT)/nxu_top_eco.function

ci-top-function:
	signoff run signoff/nxu_top.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(CI_OUT)/nxu_top.function

# The 1.1 GHz grade, on the ECO revision's sources and the grade's patches
ci-bank-g11-function:
	$(MAKE) --no-print-directory g11-sources
	signoff run signoff/nxu_bank_g11.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(CI_OUT)/nxu_bank_g11.function

ci-top-g11-function:
	$(MAKE) --no-print-directory g11-sources
	signoff run signoff/nxu_top_g11.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(CI_OUT)/nxu_top_g11.function

# Partition flow through placement; the stages fail on unconstrained
# endpoints, unmatched constraints, illegal macros and open supplies.
ci-bank-flow:
	$(MAKE) --no-print-directory bank-place THREADS=$(CI_JOBS)

# Constraints and taps before routing
ci-bank-early: ci-bank-flow
	signoff run signoff/nxu_bank.toml --early build/nxu_bank/placed.odb -j $(CI_JOBS) --out $(CI_OUT)/nxu_bank.early

ci-top-early:
	$(MAKE) --no-print-directory top-synth THREADS=$(CI_JOBS)
	signoff run signoff/nxu_top.toml --early build/nxu_top/synth.v -j $(CI_JOBS) --out $(CI_OUT)/nxu_top.early

# Floorplan and scan targets of the placed partition
ci-bank-targets: ci-bank-flow
	$(MAKE) --no-print-directory check-floorplan-nxu_bank

# The access time of every xclk access against its bound of 7 cycles, in the
# short bench run of each revision (the bench through sign-off with the
# probe of tests/faults/access_bound.sh), which must also fail at a bound
# of 2; make checks runs every bench run
ci-access-bound:
	ACCESS_BOUND_DIR=$(CI_OUT)/access_bound_base tests/faults/access_bound.sh short base
	$(MAKE) --no-print-directory eco-sources
	ACCESS_BOUND_DIR=$(CI_OUT)/access_bound_eco tests/faults/access_bound.sh short eco
	$(MAKE) --no-print-directory g11-sources
	ACCESS_BOUND_DIR=$(CI_OUT)/access_bound_g11 tests/faults/access_bound.sh short g11

# The fault cases of the RTL in tests/cases/bench_*.patch, each of which the
# base's, the ECO's and the grade's bench must catch, three at a time
ci-bench-faults:
	$(MAKE) --no-print-directory eco-sources g11-sources
	$(MAKE) --no-print-directory -j 3 check-bench-faults BENCH_FAULTS_DIR=$(CI_OUT)/bench_faults BENCH_FAULTS_JOBS=2

# invalid_edges of the ECO's and the grade's bench at eleven xclk periods
ci-invalid-edges:
	$(MAKE) --no-print-directory check-invalid-edges INVALID_EDGES_DIR=$(CI_OUT)/invalid_edges
