# ==============================================================================
# checks.mk - the project's own scan and four-state checks
# ==============================================================================

CHECKS_BUILD   ?= build/checks
CHECKS_THREADS ?= 2
LEVEL          ?= rtmr_port rtmr_top
STAGE          ?= 6_final
SIMULATOR      ?= verilator

.PHONY: four-state scan-shift

# A run of either check with CASE set takes a file of tests/cases that must make
# it fail, and writes to its own folder.
checks_folder = $(CHECKS_BUILD)/$(1)$(if $(CASE),.case)

# ------------------------------------------------------------------------------
# Four-state simulation after reset
# ------------------------------------------------------------------------------

four-state: $(LEVEL:%=four-state.%)

four-state.rtmr_port four-state.rtmr_top: four-state.%:
	@echo "four-state $*"
	@start=$$(date +%s); \
	CASE=$(CASE) bash scripts/four_state.sh $* $(call checks_folder,four_state) || exit 1; \
	echo "four-state $* took $$(( $$(date +%s) - start )) s"

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------

# The netlists come from the databases of STAGE at both levels, which must
# exist. The partition's stage under the top may differ (PORT_STAGE).
scan-shift: $(LEVEL:%=scan-shift.%)

scan-shift.rtmr_port scan-shift.rtmr_top: scan-shift.%:
	@echo "scan shift $* at $(STAGE)"
	@start=$$(date +%s); \
	CASE=$(CASE) PORT_STAGE=$(PORT_STAGE) THREADS=$(CHECKS_THREADS) SIMULATOR=$(SIMULATOR) \
	  bash scripts/scan_shift.sh $* $(STAGE) $(call checks_folder,scan_shift)/$*.$(STAGE) || exit 1; \
	echo "scan shift $* took $$(( $$(date +%s) - start )) s"
