# ==============================================================================
# eco.mk - minimum-count SKIP ECO of the routed rtmr_port
# ==============================================================================

# The frozen RTL and scripts stay as they are. The patch is applied to a copy
# of the RTL, and the ECO runs on the frozen routed database.
ECO_FROZEN ?= build/rtmr_port
ECO_BUILD  ?= build/rtmr_port_eco

# The router's result follows the thread count, and the ECO's goals (cells
# added, nets rerouted) were set from a run at four threads, so the ECO
# stages keep that count whatever THREADS the frozen flow uses.
ECO_THREADS := 4

eco_rtl_sources := $(wildcard rtl/*/*.sv)
eco_rtl_files   := $(addprefix $(ECO_BUILD)/,$(call rtl_files,rtmr_port))

.PHONY: rtmr_port_eco.rtl rtmr_port_eco.synth rtmr_port_eco.final rtmr_port_eco.abstract

define eco_stage
	@mkdir -p $(ECO_BUILD)/logs
	@echo "rtmr_port_eco $(1)"
	@start=$$(date +%s); \
	if ! $(2) > $(ECO_BUILD)/logs/$(1).log 2>&1; then \
	  tail -30 $(ECO_BUILD)/logs/$(1).log; exit 1; \
	fi; \
	echo "rtmr_port_eco $(1) took $$(( $$(date +%s) - start )) s"
endef

# ------------------------------------------------------------------------------
# Patched RTL
# ------------------------------------------------------------------------------

$(ECO_BUILD)/stamps/rtl: eco/rtl.patch designs/rtmr_port.json $(eco_rtl_sources) FORCE
	$(stamp)

# The design description of the copy names the patched files
$(ECO_BUILD)/rtmr_port.json: $(ECO_BUILD)/stamps/rtl
	@echo "rtmr_port_eco patched RTL"
	@rm -rf $(ECO_BUILD)/rtl
	@mkdir -p $(ECO_BUILD)
	@cp -r rtl $(ECO_BUILD)/rtl
	@cd $(ECO_BUILD) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch
	@sed 's#"rtl/#"$(ECO_BUILD)/rtl/#' designs/rtmr_port.json > $@

$(eco_rtl_files): $(ECO_BUILD)/rtmr_port.json ;

rtmr_port_eco.rtl: $(ECO_BUILD)/rtmr_port.json ;

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

$(ECO_BUILD)/stamps/synth: STAMP_EXTRA = $(SYNTH_PARAMETERS)
$(ECO_BUILD)/stamps/synth: $(ECO_BUILD)/rtmr_port.json $(eco_rtl_files) flow/synth/synth.tcl \
                           flow/lib/platform.tcl flow/rtmr_port/setup.tcl FORCE
	$(stamp)

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/stamps/synth
	$(call eco_stage,1_synth,BLOCK=rtmr_port BUILD=$(ECO_BUILD) RTL_FILES="$(eco_rtl_files)" \
	  yosys -c flow/synth/synth.tcl)

rtmr_port_eco.synth: $(ECO_BUILD)/1_synth.v ;

# ------------------------------------------------------------------------------
# ECO on the routed database
# ------------------------------------------------------------------------------

# The frozen final stage writes its SPEF with the database
$(ECO_FROZEN)/6_final.spef: $(ECO_FROZEN)/6_final.odb ;

$(ECO_BUILD)/stamps/eco: $(ECO_BUILD)/1_synth.v $(ECO_FROZEN)/1_synth.v $(ECO_FROZEN)/6_final.odb \
                         $(ECO_FROZEN)/6_final.spef $(flow_library) flow/rtmr_port/setup.tcl \
                         flow/rtmr_port/eco.tcl scripts/write_gds.py \
                         $(wildcard constraints/rtmr_port.*.sdc) FORCE
	$(stamp)

# The ECO writes the database, netlist, SPEF and DEF together, then the GDS
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/stamps/eco
	$(call eco_stage,6_final,BLOCK=rtmr_port BUILD=$(ECO_BUILD) FROZEN=$(ECO_FROZEN) \
	  openroad -threads $(ECO_THREADS) -exit -no_init flow/rtmr_port/eco.tcl)
	$(call eco_stage,6_final_gds,$${PYTHON_EXE:-python3} scripts/write_gds.py rtmr_port $(ECO_BUILD))

# Shift mode of the frozen and the changed database, one session each
eco_timing = BLOCK=rtmr_port BUILD=$(ECO_BUILD) FROZEN=$(ECO_FROZEN) MODE=shift LABEL=$(1) DATABASE=$(2) \
             openroad -threads $(ECO_THREADS) -exit -no_init flow/rtmr_port/eco.tcl

$(ECO_BUILD)/reports/eco_timing_shift_after.txt: $(ECO_BUILD)/6_final.odb
	$(call eco_stage,timing_shift_before,$(call eco_timing,before,$(ECO_FROZEN)))
	$(call eco_stage,timing_shift_after,$(call eco_timing,after,$(ECO_BUILD)))
	@cat $(ECO_BUILD)/reports/eco_timing_shift_before.txt $@

rtmr_port_eco.final: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/reports/eco_timing_shift_after.txt ;

# ------------------------------------------------------------------------------
# Abstract views
# ------------------------------------------------------------------------------

eco_abstract_dir   := $(ECO_BUILD)/abstract
eco_abstract_views := $(eco_abstract_dir)/rtmr_port.lef \
                      $(eco_abstract_dir)/rtmr_port_SS.lib \
                      $(eco_abstract_dir)/rtmr_port_TT.lib \
                      $(eco_abstract_dir)/rtmr_port_FF.lib

eco_abstract = BLOCK=rtmr_port BUILD=$(ECO_BUILD) STAGE=6_final ABSTRACT=$(eco_abstract_dir) \
               openroad -threads $(ECO_THREADS) -exit -no_init

$(eco_abstract_dir)/rtmr_port.lef: $(ECO_BUILD)/6_final.odb flow/abstract/lef.tcl
	$(call eco_stage,abstract_lef,$(eco_abstract) flow/abstract/lef.tcl)

# One session per corner, as for the frozen views
$(eco_abstract_dir)/rtmr_port_%.lib: $(ECO_BUILD)/6_final.odb flow/abstract/liberty.tcl flow/abstract/view.tcl \
                                     constraints/rtmr_port.func.sdc
	$(call eco_stage,abstract_$*,CORNER=$(abstract_corner_$*) $(eco_abstract) flow/abstract/liberty.tcl)

rtmr_port_eco.abstract: $(eco_abstract_views) ;
