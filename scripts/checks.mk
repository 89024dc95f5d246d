# ==============================================================================
# checks.mk - the project's own scan, four-state and constraint checks
# ==============================================================================

CHECKS_BUILD   ?= build/checks
CHECKS_THREADS ?= 2
LEVEL          ?= rtmr_port rtmr_top
STAGE          ?= 6_final
SIMULATOR      ?= verilator

.PHONY: four-state scan-shift handoff-sdc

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

# ------------------------------------------------------------------------------
# Hand-off constraints
# ------------------------------------------------------------------------------

# Each hand-off SDC is read in plain sta, with every source refused, on the
# final netlist it constrains: the partition's own, or both levels for the
# top's and the flat chip's. The partition's and the flat chip's must also
# bound each crossing between core_clk and a receive clock or ring_clk, with
# no hold check, and derate every register file by 10%. SDC_DIR points the
# check at another set of files of the same names, and
# CASE=tests/cases/handoff_sdc_dropped_rules.tcl shows it failing.
SDC_DIR    ?= $(CONSTRAINT_VIEWS)
sdc_checks := rtmr_port:rtmr_port:1 rtmr_top:rtmr_top:0 rtmr_top_flat:rtmr_top:1
sdc_files  := $(foreach mode,func shift,$(foreach check,$(sdc_checks),$(SDC_DIR)/$(firstword $(subst :, ,$(check))).$(mode).sdc))

handoff-sdc: $(filter $(CONSTRAINT_VIEWS)/%,$(sdc_files))
	@mkdir -p $(call checks_folder,handoff_sdc)
	@failed=0; \
	for mode in func shift; do \
	  for check in $(sdc_checks); do \
	    IFS=: read name design judge <<< "$$check"; \
	    log=$(call checks_folder,handoff_sdc)/$$name.$$mode.log; \
	    SDC=$(SDC_DIR)/$$name.$$mode.sdc DESIGN=$$design JUDGE=$$judge CASE=$(CASE) \
	      sta -no_init -exit scripts/check_handoff_sdc.tcl > $$log 2>&1; \
	    status=$$?; \
	    sed -n -e '/cannot be read/p' -e '/^checking /,$$p' $$log; \
	    [ $$status -eq 0 ] || failed=1; \
	  done; \
	done; \
	exit $$failed
