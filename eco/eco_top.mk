# ==============================================================================
# eco_top.mk - ECO design descriptions, top reassembly and flat timing
# ==============================================================================

# The frozen top stays as it is. The reassembly starts from its routed
# database and places the ECO'd partition's views under it.
ECO_TOP_FROZEN ?= build/rtmr_top
ECO_TOP_BUILD  ?= build/rtmr_top_eco
ECO_DESIGN     ?= build/rtmr_eco_design

.PHONY: rtmr_eco.designs rtmr_top_eco.final rtmr_top_eco.flat-timing rtmr_eco.signoff

# ------------------------------------------------------------------------------
# Patched testbench and design descriptions
# ------------------------------------------------------------------------------

eco_tb_sources := $(wildcard tb/*.sv tests/unit/*/*.sv)

# The testbench patch also touches the lane unit testbench, so both folders
# are copied
$(ECO_DESIGN)/stamps/tb: eco/tb.patch $(eco_tb_sources) FORCE
	$(stamp)

$(ECO_DESIGN)/tb/rtmr_tb.sv: $(ECO_DESIGN)/stamps/tb
	@echo "rtmr_eco patched testbench"
	@rm -rf $(ECO_DESIGN)/tb $(ECO_DESIGN)/tests
	@mkdir -p $(ECO_DESIGN)/tests
	@cp -r tb $(ECO_DESIGN)/tb
	@cp -r tests/unit $(ECO_DESIGN)/tests/unit
	@cd $(ECO_DESIGN) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/eco/tb.patch

# Each description names the patched RTL and testbench and adds the run
# min_count after the frozen runs
$(ECO_DESIGN)/%.json: designs/%.json $(ECO_BUILD)/rtmr_port.json $(ECO_DESIGN)/tb/rtmr_tb.sv
	@echo "rtmr_eco design description $*"
	@sed -e 's#"rtl/#"$(ECO_BUILD)/rtl/#' -e 's#"tb/#"$(ECO_DESIGN)/tb/#' \
	  -e 's#^\( *\)"+test=events"$$#&,\n\1"+test=min_count"#' $< > $@.new
	@grep -q '"+test=min_count"' $@.new || { echo "$@: no place for the run min_count"; exit 1; }
	@mv $@.new $@

rtmr_eco.designs: $(ECO_DESIGN)/rtmr_port.json $(ECO_DESIGN)/rtmr_top.json ;

# Frozen cells that the patch must remove, for the partition's [frozen] check,
# derived from the base database and the patch's cut points. The command
# refuses an except name that matches no change, so the list is narrowed to
# the cells that the ECO'd database no longer holds. Narrowing only drops
# names, so a cell outside the derived list that goes missing fails the check.
ECO_CUTS ?= eco/rtl.cuts

$(ECO_BUILD)/frozen_except.toml: $(ECO_FROZEN)/6_final.odb $(ECO_CUTS) scripts/eco_except.tcl $(ECO_BUILD)/6_final.odb
	$(call eco_stage,frozen_except,DATABASE=$(ECO_FROZEN)/6_final.odb CUTS=$(ECO_CUTS) EXCEPT=$@ \
	  FINAL=$(ECO_BUILD)/6_final.odb openroad -threads 1 -exit -no_init scripts/eco_except.tcl)

# ------------------------------------------------------------------------------
# Top reassembly
# ------------------------------------------------------------------------------

eco_top_stage = BLOCK=rtmr_top BUILD=$(ECO_TOP_BUILD) FROZEN=$(ECO_TOP_FROZEN) PARTITION=$(ECO_BUILD) \
                ABSTRACT=$(eco_abstract_dir) openroad -threads $(ECO_THREADS) -exit -no_init

define eco_top_step
	@mkdir -p $(ECO_TOP_BUILD)/logs
	@echo "rtmr_top_eco $(1)"
	@start=$$(date +%s); \
	if ! $(2) > $(ECO_TOP_BUILD)/logs/$(1).log 2>&1; then \
	  tail -30 $(ECO_TOP_BUILD)/logs/$(1).log; exit 1; \
	fi; \
	echo "rtmr_top_eco $(1) took $$(( $$(date +%s) - start )) s"
endef

# The frozen top's final stage writes its SPEF with the database
$(ECO_TOP_FROZEN)/6_final.spef: $(ECO_TOP_FROZEN)/6_final.odb ;

$(ECO_TOP_BUILD)/stamps/eco: $(ECO_TOP_FROZEN)/6_final.odb $(ECO_TOP_FROZEN)/6_final.spef \
                             $(eco_abstract_views) $(ECO_BUILD)/6_final.odb $(flow_library) \
                             flow/rtmr_top/setup.tcl flow/rtmr_top/eco.tcl scripts/write_gds.py \
                             $(wildcard constraints/rtmr_top.*.sdc) FORCE
	$(stamp)

# The stage writes the database, DEF, netlist and SPEF, then the GDS merged
# with the ECO'd partition's
$(ECO_TOP_BUILD)/6_final.odb: $(ECO_TOP_BUILD)/stamps/eco
	$(call eco_top_step,6_final,$(eco_top_stage) flow/rtmr_top/eco.tcl)
	$(call eco_top_step,6_final_gds,$${PYTHON_EXE:-python3} scripts/write_gds.py rtmr_top $(ECO_TOP_BUILD))

rtmr_top_eco.final: $(ECO_TOP_BUILD)/6_final.odb ;

# ------------------------------------------------------------------------------
# Flat timing of the ECO'd assembly
# ------------------------------------------------------------------------------

# The project's flat timing reads both levels' netlists and SPEF from one
# folder of views, here links to the two ECO'd final stages
eco_flat_dir := $(ECO_TOP_BUILD)/flat

$(eco_flat_dir)/rtmr_top.v: $(ECO_TOP_BUILD)/6_final.odb $(ECO_BUILD)/6_final.odb
	@mkdir -p $(eco_flat_dir)
	@ln -sfr $(ECO_TOP_BUILD)/6_final.v $(eco_flat_dir)/rtmr_top.v
	@ln -sfr $(ECO_TOP_BUILD)/6_final.spef $(eco_flat_dir)/rtmr_top.spef
	@ln -sfr $(ECO_BUILD)/6_final.v $(eco_flat_dir)/rtmr_port.v
	@ln -sfr $(ECO_BUILD)/6_final.spef $(eco_flat_dir)/rtmr_port.spef

rtmr_top_eco.flat-timing: $(eco_flat_dir)/rtmr_top.v scripts/flat_timing.tcl
	@mkdir -p $(ECO_TOP_BUILD)/logs
	@failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$(ECO_TOP_BUILD)/logs/flat_$${mode}_$${corner}.log; \
	    MODE=$$mode CORNER=$$corner VIEWS=$(eco_flat_dir) CLOCK_TREE_BUILT=1 \
	      sta -no_init -exit scripts/flat_timing.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep -E "^(instance|u_port|chip)|flat timing" $$log; \
	    [ $$status -eq 0 ] || failed=1; \
	  done; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Sign-off of the ECO
# ------------------------------------------------------------------------------

# Both ECO configurations, then flat timing of the reassembled top. The
# partition runs first, because the top's run reads its report.
rtmr_eco.signoff: signoff.rtmr_port_eco signoff.rtmr_top_eco
	@status=0; \
	for configuration in rtmr_port_eco rtmr_top_eco; do \
	  grep -q '^SIGNOFF PASS' build/signoff/$$configuration.log || status=1; \
	done; \
	$(MAKE) --no-print-directory rtmr_top_eco.flat-timing || status=1; \
	exit $$status
