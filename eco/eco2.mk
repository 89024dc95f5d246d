# ==============================================================================
# eco2.mk - release 1.1 start-rule ECO on the ECO'd partition
# ==============================================================================

# Release 1.1 is built from release 1.0's ECO'd databases, which stay as they
# are. Its RTL is the frozen RTL with both patches, and its testbench the
# frozen testbench with both testbench patches.
ECO2_BASE       ?= $(ECO_BUILD)
ECO2_BUILD      ?= build/rtmr_port_eco2
ECO2_TOP_BASE   ?= $(ECO_TOP_BUILD)
ECO2_TOP_BUILD  ?= build/rtmr_top_eco2
ECO2_DESIGN     ?= build/rtmr_eco2_design

eco2_rtl_files := $(addprefix $(ECO2_BUILD)/,$(call rtl_files,rtmr_port))

.PHONY: rtmr_port_eco2.rtl rtmr_port_eco2.synth rtmr_port_eco2.final rtmr_port_eco2.abstract \
        rtmr_eco2.designs rtmr_top_eco2.final rtmr_top_eco2.flat-timing rtmr_eco2.signoff

define eco2_step
	@mkdir -p $(1)/logs
	@echo "$(notdir $(1)) $(2)"
	@start=$$(date +%s); \
	if ! $(3) > $(1)/logs/$(2).log 2>&1; then \
	  tail -30 $(1)/logs/$(2).log; exit 1; \
	fi; \
	echo "$(notdir $(1)) $(2) took $$(( $$(date +%s) - start )) s"
endef

# ------------------------------------------------------------------------------
# Patched RTL and its synthesis
# ------------------------------------------------------------------------------

$(ECO2_BUILD)/stamps/rtl: eco/rtl.patch eco/rtl2.patch designs/rtmr_port.json $(eco_rtl_sources) FORCE
	$(stamp)

$(ECO2_BUILD)/rtmr_port.json: $(ECO2_BUILD)/stamps/rtl
	@echo "rtmr_port_eco2 patched RTL"
	@rm -rf $(ECO2_BUILD)/rtl
	@mkdir -p $(ECO2_BUILD)
	@cp -r rtl $(ECO2_BUILD)/rtl
	@cd $(ECO2_BUILD) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch
	@cd $(ECO2_BUILD) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/eco/rtl2.patch
	@sed 's#"rtl/#"$(ECO2_BUILD)/rtl/#' designs/rtmr_port.json > $@

$(eco2_rtl_files): $(ECO2_BUILD)/rtmr_port.json ;

rtmr_port_eco2.rtl: $(ECO2_BUILD)/rtmr_port.json ;

$(ECO2_BUILD)/stamps/synth: STAMP_EXTRA = $(SYNTH_PARAMETERS)
$(ECO2_BUILD)/stamps/synth: $(ECO2_BUILD)/rtmr_port.json $(eco2_rtl_files) flow/synth/synth.tcl \
                            flow/lib/platform.tcl flow/rtmr_port/setup.tcl FORCE
	$(stamp)

$(ECO2_BUILD)/1_synth.v: $(ECO2_BUILD)/stamps/synth
	$(call eco2_step,$(ECO2_BUILD),1_synth,BLOCK=rtmr_port BUILD=$(ECO2_BUILD) RTL_FILES="$(eco2_rtl_files)" \
	  yosys -c flow/synth/synth.tcl)

rtmr_port_eco2.synth: $(ECO2_BUILD)/1_synth.v ;

# ------------------------------------------------------------------------------
# ECO on the ECO'd routed database
# ------------------------------------------------------------------------------

# The first ECO's stage writes its SPEF with the database
$(ECO2_BASE)/6_final.spef: $(ECO2_BASE)/6_final.odb ;

# No register is cut. The change does not fit the spare cells left by the
# first ECO (the design notes give the count), so new cells are placed
# beside them with every base cell locked.
ECO2_SETTINGS := BASE_ECO=1 CUT_PATTERN= METAL_ONLY=0

$(ECO2_BUILD)/stamps/eco: private STAMP_EXTRA = $(ECO2_SETTINGS)
$(ECO2_BUILD)/stamps/eco: $(ECO2_BUILD)/1_synth.v $(ECO2_BASE)/1_synth.v $(ECO2_BASE)/6_final.odb \
                          $(ECO2_BASE)/6_final.spef $(flow_library) flow/rtmr_port/setup.tcl \
                          flow/rtmr_port/eco.tcl scripts/write_gds.py $(wildcard constraints/rtmr_port.*.sdc) FORCE
	$(stamp)

# The change writes its database, netlist, SPEF and DEF as 6_change
$(ECO2_BUILD)/6_change.odb: $(ECO2_BUILD)/stamps/eco
	$(call eco2_step,$(ECO2_BUILD),6_change,BLOCK=rtmr_port BUILD=$(ECO2_BUILD) FROZEN=$(ECO2_BASE) $(ECO2_SETTINGS) \
	  openroad -threads $(ECO_THREADS) -exit -no_init flow/rtmr_port/eco.tcl)
	@cd $(ECO2_BUILD) && for suffix in odb def v spef views; do mv 6_final.$$suffix 6_change.$$suffix; done

# The copied cones load nets of the base, which slowed the EB read's cap
# paths, so a repair round on the routed database follows, with every base
# cell in its place, and threshold swaps on its extraction. It writes the
# final database and the GDS.
$(ECO2_BUILD)/stamps/repair: $(ECO2_BUILD)/6_change.odb $(ECO2_BASE)/6_final.odb flow/rtmr_port/eco_repair.tcl \
                             flow/rtmr_port/eco_swap.tcl $(flow_library) flow/rtmr_port/setup.tcl \
                             $(wildcard constraints/rtmr_port.*.sdc) FORCE
	$(stamp)

$(ECO2_BUILD)/6_final.odb: $(ECO2_BUILD)/stamps/repair
	$(call eco2_step,$(ECO2_BUILD),6_final,BLOCK=rtmr_port BUILD=$(ECO2_BUILD) FROZEN=$(ECO2_BASE) \
	  openroad -threads $(ECO_THREADS) -exit -no_init flow/rtmr_port/eco_repair.tcl)
	$(call eco2_step,$(ECO2_BUILD),6_final_swap,BLOCK=rtmr_port BUILD=$(ECO2_BUILD) \
	  openroad -threads $(ECO_THREADS) -exit -no_init flow/rtmr_port/eco_swap.tcl)
	$(call eco2_step,$(ECO2_BUILD),6_final_gds,$${PYTHON_EXE:-python3} scripts/write_gds.py rtmr_port $(ECO2_BUILD))

# Shift mode of the base and the changed database, one session each
eco2_timing = BLOCK=rtmr_port BUILD=$(ECO2_BUILD) FROZEN=$(ECO2_BASE) MODE=shift LABEL=$(1) DATABASE=$(2) \
              openroad -threads $(ECO_THREADS) -exit -no_init flow/rtmr_port/eco.tcl

$(ECO2_BUILD)/reports/eco_timing_shift_after.txt: $(ECO2_BUILD)/6_final.odb
	$(call eco2_step,$(ECO2_BUILD),timing_shift_before,$(call eco2_timing,before,$(ECO2_BASE)))
	$(call eco2_step,$(ECO2_BUILD),timing_shift_after,$(call eco2_timing,after,$(ECO2_BUILD)))
	@cat $(ECO2_BUILD)/reports/eco_timing_shift_before.txt $@

$(ECO2_BUILD)/6_final.spef $(ECO2_BUILD)/6_final.def $(ECO2_BUILD)/6_final.v: $(ECO2_BUILD)/6_final.odb ;

rtmr_port_eco2.final: $(ECO2_BUILD)/6_final.odb $(ECO2_BUILD)/reports/eco_timing_shift_after.txt ;

# Cells of the base database that the change must remove, derived as for the
# first ECO from the base database and the patch's cut points
$(ECO2_BUILD)/frozen_except.toml: $(ECO2_BASE)/6_final.odb eco/rtl2.cuts scripts/eco_except.tcl $(ECO2_BUILD)/6_final.odb
	$(call eco2_step,$(ECO2_BUILD),frozen_except,DATABASE=$(ECO2_BASE)/6_final.odb CUTS=eco/rtl2.cuts EXCEPT=$@ \
	  FINAL=$(ECO2_BUILD)/6_final.odb openroad -threads 1 -exit -no_init scripts/eco_except.tcl)

# ------------------------------------------------------------------------------
# Abstract views
# ------------------------------------------------------------------------------

eco2_abstract_dir   := $(ECO2_BUILD)/abstract
eco2_abstract_views := $(eco2_abstract_dir)/rtmr_port.lef \
                       $(eco2_abstract_dir)/rtmr_port_SS.lib \
                       $(eco2_abstract_dir)/rtmr_port_TT.lib \
                       $(eco2_abstract_dir)/rtmr_port_FF.lib

eco2_abstract = BLOCK=rtmr_port BUILD=$(ECO2_BUILD) STAGE=6_final ABSTRACT=$(eco2_abstract_dir) \
                openroad -threads $(ECO_THREADS) -exit -no_init

$(eco2_abstract_dir)/rtmr_port.lef: $(ECO2_BUILD)/6_final.odb flow/abstract/lef.tcl
	$(call eco2_step,$(ECO2_BUILD),abstract_lef,$(eco2_abstract) flow/abstract/lef.tcl)

# One session per corner, as for the frozen views
$(eco2_abstract_dir)/rtmr_port_%.lib: $(ECO2_BUILD)/6_final.odb flow/abstract/liberty.tcl flow/abstract/view.tcl \
                                      constraints/rtmr_port.func.sdc
	$(call eco2_step,$(ECO2_BUILD),abstract_$*,CORNER=$(abstract_corner_$*) $(eco2_abstract) flow/abstract/liberty.tcl)

rtmr_port_eco2.abstract: $(eco2_abstract_views) ;

# ------------------------------------------------------------------------------
# Patched testbench and design descriptions
# ------------------------------------------------------------------------------

$(ECO2_DESIGN)/stamps/tb: eco/tb.patch eco/tb2.patch $(eco_tb_sources) FORCE
	$(stamp)

$(ECO2_DESIGN)/tb/rtmr_tb.sv: $(ECO2_DESIGN)/stamps/tb
	@echo "rtmr_eco2 patched testbench"
	@rm -rf $(ECO2_DESIGN)/tb $(ECO2_DESIGN)/tests
	@mkdir -p $(ECO2_DESIGN)/tests
	@cp -r tb $(ECO2_DESIGN)/tb
	@cp -r tests/unit $(ECO2_DESIGN)/tests/unit
	@cd $(ECO2_DESIGN) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/eco/tb.patch
	@cd $(ECO2_DESIGN) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/eco/tb2.patch

# Each description names the twice-patched RTL and testbench and adds the
# runs of both ECOs after the frozen runs
ECO2_RUNS ?= min_count

$(ECO2_DESIGN)/%.json: designs/%.json $(ECO2_BUILD)/rtmr_port.json $(ECO2_DESIGN)/tb/rtmr_tb.sv
	@echo "rtmr_eco2 design description $*"
	@sed -e 's#"rtl/#"$(ECO2_BUILD)/rtl/#' -e 's#"tb/#"$(ECO2_DESIGN)/tb/#' \
	  -e 's#^\( *\)"+test=events"$$#&$(foreach run,$(ECO2_RUNS),,\n\1"+test=$(run)")#' $< > $@.new
	@for run in $(ECO2_RUNS); do \
	  grep -q "\"+test=$$run\"" $@.new || { echo "$@: no place for the run $$run"; exit 1; }; \
	done
	@mv $@.new $@

rtmr_eco2.designs: $(ECO2_DESIGN)/rtmr_port.json $(ECO2_DESIGN)/rtmr_top.json ;

# ------------------------------------------------------------------------------
# Top reassembly
# ------------------------------------------------------------------------------

$(ECO2_TOP_BASE)/6_final.spef: $(ECO2_TOP_BASE)/6_final.odb ;

$(ECO2_TOP_BUILD)/stamps/eco: $(ECO2_TOP_BASE)/6_final.odb $(ECO2_TOP_BASE)/6_final.spef \
                              $(eco2_abstract_views) $(ECO2_BUILD)/6_final.odb $(flow_library) \
                              flow/rtmr_top/setup.tcl flow/rtmr_top/eco.tcl scripts/write_gds.py \
                              $(wildcard constraints/rtmr_top.*.sdc) FORCE
	$(stamp)

$(ECO2_TOP_BUILD)/6_final.odb: $(ECO2_TOP_BUILD)/stamps/eco
	$(call eco2_step,$(ECO2_TOP_BUILD),6_final,BLOCK=rtmr_top BUILD=$(ECO2_TOP_BUILD) FROZEN=$(ECO2_TOP_BASE) \
	  PARTITION=$(ECO2_BUILD) ABSTRACT=$(eco2_abstract_dir) openroad -threads $(ECO_THREADS) -exit -no_init \
	  flow/rtmr_top/eco.tcl)
	$(call eco2_step,$(ECO2_TOP_BUILD),6_final_gds,$${PYTHON_EXE:-python3} scripts/write_gds.py rtmr_top $(ECO2_TOP_BUILD))

rtmr_top_eco2.final: $(ECO2_TOP_BUILD)/6_final.odb ;

# ------------------------------------------------------------------------------
# Flat timing of the release 1.1 assembly
# ------------------------------------------------------------------------------

eco2_flat_dir := $(ECO2_TOP_BUILD)/flat

$(eco2_flat_dir)/rtmr_top.v: $(ECO2_TOP_BUILD)/6_final.odb $(ECO2_BUILD)/6_final.odb
	@mkdir -p $(eco2_flat_dir)
	@ln -sfr $(ECO2_TOP_BUILD)/6_final.v $(eco2_flat_dir)/rtmr_top.v
	@ln -sfr $(ECO2_TOP_BUILD)/6_final.spef $(eco2_flat_dir)/rtmr_top.spef
	@ln -sfr $(ECO2_BUILD)/6_final.v $(eco2_flat_dir)/rtmr_port.v
	@ln -sfr $(ECO2_BUILD)/6_final.spef $(eco2_flat_dir)/rtmr_port.spef

rtmr_top_eco2.flat-timing: $(eco2_flat_dir)/rtmr_top.v scripts/flat_timing.tcl
	@mkdir -p $(ECO2_TOP_BUILD)/logs
	@failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$(ECO2_TOP_BUILD)/logs/flat_$${mode}_$${corner}.log; \
	    MODE=$$mode CORNER=$$corner VIEWS=$(eco2_flat_dir) CLOCK_TREE_BUILT=1 \
	      sta -no_init -exit scripts/flat_timing.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep -E "^(instance|u_port|chip)|flat timing" $$log; \
	    [ $$status -eq 0 ] || failed=1; \
	  done; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Sign-off of release 1.1
# ------------------------------------------------------------------------------

rtmr_eco2.signoff: signoff.rtmr_port_eco2 signoff.rtmr_top_eco2
	@status=0; \
	for configuration in rtmr_port_eco2 rtmr_top_eco2; do \
	  grep -q '^SIGNOFF PASS' build/signoff/$$configuration.log || status=1; \
	done; \
	$(MAKE) --no-print-directory rtmr_top_eco2.flat-timing || status=1; \
	exit $$status
