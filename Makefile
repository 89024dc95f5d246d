# ==============================================================================
# Makefile - flow stages, benches and sign-off for every level
# ==============================================================================

SHELL   := /bin/bash
THREADS ?= 4
LEVELS  ?= rtmr_port rtmr_top

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR    ?= /tmp

.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all synth floorplan global-place place cts global-route route final bench early check-floorplan \
        signoff handoff pin-plan figures unit-cells pictures ci clean FORCE

all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp holds the digests of a stage's inputs and is rewritten only when one
# of them changes. Stages depend on stamps, so they rerun after a change of
# content, and an unchanged output leaves the stages after it alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(STAMP_EXTRA)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

rtl_files = $(shell tclsh scripts/design_files.tcl designs/$(1).json)

# Extra inputs of a level's stage may be added by a rule without a recipe, for
# example: build/rtmr_top/stamps/floorplan: build/rtmr_port/rtmr_port.lef
flow_library = flow/lib/flow.tcl flow/lib/platform.tcl flow/lib/report.tcl \
               flow/lib/checks.tcl flow/lib/scan.tcl flow/lib/spares.tcl \
               flow/lib/clock.tcl

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

build/%/stamps/synth: STAMP_EXTRA = $(SYNTH_PARAMETERS)
build/%/stamps/synth: designs/%.json $$(call rtl_files,$$*) flow/synth/synth.tcl \
                      flow/lib/platform.tcl flow/%/setup.tcl FORCE
	$(stamp)

build/%/stamps/floorplan: build/%/1_synth.v $(flow_library) flow/%/setup.tcl \
                          flow/%/floorplan.tcl flow/%/pdn.tcl $$(wildcard constraints/$$*.*.sdc) FORCE
	$(stamp)

build/%/stamps/global_place: build/%/2_floorplan.odb $(flow_library) flow/%/setup.tcl \
                             flow/%/global_place.tcl $$(wildcard constraints/$$*.*.sdc) FORCE
	$(stamp)

build/%/stamps/place: build/%/3_1_global_place.odb $(flow_library) flow/%/setup.tcl \
                      flow/%/place.tcl $$(wildcard constraints/$$*.*.sdc) FORCE
	$(stamp)

build/%/stamps/cts: build/%/3_place.odb $(flow_library) flow/%/setup.tcl \
                    flow/%/cts.tcl $$(wildcard constraints/$$*.*.sdc) FORCE
	$(stamp)

build/%/stamps/global_route: build/%/4_cts.odb $(flow_library) flow/%/setup.tcl \
                             flow/%/global_route.tcl $$(wildcard constraints/$$*.*.sdc) FORCE
	$(stamp)

build/%/stamps/route: build/%/5_1_global_route.odb $(flow_library) flow/%/setup.tcl \
                      flow/%/route.tcl FORCE
	$(stamp)

build/%/stamps/final: build/%/5_route.odb $(flow_library) flow/%/setup.tcl \
                      flow/%/final.tcl scripts/write_gds.py $$(wildcard constraints/$$*.*.sdc) FORCE
	$(stamp)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

yosys    = BLOCK=$* BUILD=build/$* yosys -c
openroad = BLOCK=$* BUILD=build/$* openroad -threads $(THREADS) -exit -no_init

# Each stage logs to build/LEVEL/logs and shows the log's end when it fails
define run_stage
	@mkdir -p build/$*/logs
	@echo "$* $(1)"
	@start=$$(date +%s); \
	if ! $(2) > build/$*/logs/$(1).log 2>&1; then \
	  tail -30 build/$*/logs/$(1).log; exit 1; \
	fi; \
	echo "$* $(1) took $$(( $$(date +%s) - start )) s"
endef

build/%/1_synth.v: build/%/stamps/synth
	$(call run_stage,1_synth,$(yosys) flow/synth/synth.tcl)

build/%/2_floorplan.odb: build/%/stamps/floorplan
	$(call run_stage,2_floorplan,$(openroad) flow/$*/floorplan.tcl)

build/%/3_1_global_place.odb: build/%/stamps/global_place
	$(call run_stage,3_1_global_place,$(openroad) flow/$*/global_place.tcl)

build/%/3_place.odb: build/%/stamps/place
	$(call run_stage,3_place,$(openroad) flow/$*/place.tcl)

build/%/4_cts.odb: build/%/stamps/cts
	$(call run_stage,4_cts,$(openroad) flow/$*/cts.tcl)

build/%/5_1_global_route.odb: build/%/stamps/global_route
	$(call run_stage,5_1_global_route,$(openroad) flow/$*/global_route.tcl)

build/%/5_route.odb: build/%/stamps/route
	$(call run_stage,5_route,$(openroad) flow/$*/route.tcl)

# The final stage writes the database, the netlist and the GDS together
build/%/6_final.odb: build/%/stamps/final
	$(call run_stage,6_final,$(openroad) flow/$*/final.tcl)
	$(call run_stage,6_final_gds,$${PYTHON_EXE:-python3} scripts/write_gds.py $* build/$*)

%.synth:        build/%/1_synth.v ;
%.floorplan:    build/%/2_floorplan.odb ;
%.global-place: build/%/3_1_global_place.odb ;
%.place:        build/%/3_place.odb ;
%.cts:          build/%/4_cts.odb ;
%.global-route: build/%/5_1_global_route.odb ;
%.route:        build/%/5_route.odb ;
%.final:        build/%/6_final.odb ;

synth:        $(LEVELS:%=%.synth)
floorplan:    $(LEVELS:%=%.floorplan)
global-place: $(LEVELS:%=%.global-place)
place:        $(LEVELS:%=%.place)
cts:          $(LEVELS:%=%.cts)
global-route: $(LEVELS:%=%.global-route)
route:        $(LEVELS:%=%.route)
final:        $(LEVELS:%=%.final)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Benches of every level on RTL, as the sign-off tool runs them
bench:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench -j $(THREADS) \
	    --out build/signoff/$$level.bench || exit 1; \
	done

# Constraints and taps of the partition's placed database
early: rtmr_port.global-place
	signoff run signoff/rtmr_port.toml --early build/rtmr_port/3_1_global_place.odb -j $(THREADS)

# Floorplan and scan targets of the placed partition, then the case that must fail
check-floorplan: rtmr_port.global-place
	BLOCK=rtmr_port BUILD=build/rtmr_port openroad -threads $(THREADS) -exit -no_init \
	  scripts/check_floorplan.tcl

# Utilization, SLVT share and port-register clock figures of a routed level
figures: $(LEVELS:%=%.figures)

%.figures: build/%/6_final.odb scripts/routed_figures.tcl
	BLOCK=$* BUILD=build/$* CASE=$(CASE) openroad -threads $(THREADS) -exit -no_init \
	  scripts/routed_figures.tcl > build/$*/logs/figures.log 2>&1 || \
	  { tail -5 build/$*/logs/figures.log; exit 1; }
	@cat build/$*/reports/6_final_figures.txt

# Pin and keep-out plan of both levels, committed as a document
pin-plan: build/rtmr_port/6_final.odb build/rtmr_top/6_final.odb scripts/pin_plan.tcl
	PARTITION_DB=build/rtmr_port/6_final.odb TOP_DB=build/rtmr_top/6_final.odb OUT=doc/pin_plan.rst \
	  openroad -threads $(THREADS) -exit -no_init scripts/pin_plan.tcl > build/rtmr_top/logs/pin_plan.log 2>&1 || \
	  { tail -5 build/rtmr_top/logs/pin_plan.log; exit 1; }

# Standard cells per unit of the hierarchical synthesis, for the size table
# of the specification
units.rtmr_port = rtmr_lane_rx rtmr_block_lock rtmr_os_detect rtmr_eb_write rtmr_eb_read \
                  rtmr_tx_realign rtmr_prbs_gen rtmr_prbs_check rtmr_lane_tx rtmr_lane rtmr_cadence \
                  rtmr_lane_align rtmr_link_train rtmr_top_link rtmr_ring_node rtmr_port_regs rtmr_ring_hop
units.rtmr_top  = rtmr_sideband rtmr_regspace rtmr_event_log rtmr_ring_entry rtmr_top_regs rtmr_top_link

unit-cells: $(LEVELS:%=%.unit-cells)

%.unit-cells: build/%/1_synth.v scripts/unit_cells.py
	$${PYTHON_EXE:-python3} scripts/unit_cells.py build/$*/reports/synth_stat.txt $* $(units.$*) \
	  | tee build/$*/reports/unit_cells.txt

# Placed layout picture, cells coloured by unit
picture_units.rtmr_port = g_lane[0] g_lane[1] g_lane[2] g_lane[3] u_lane_align u_link_train u_ring_node u_top_link
picture_size.rtmr_port  = 500 1000

doc/images/%_placed.png: build/%/3_place.odb scripts/dump_placement.tcl scripts/layout_picture.py
	@mkdir -p $(@D)
	DATABASE=$< BOXES=build/$*/placed.boxes UNITS='$(picture_units.$*)' \
	  openroad -threads $(THREADS) -exit -no_init scripts/dump_placement.tcl > build/$*/logs/picture.log 2>&1
	$${PYTHON_EXE:-python3} scripts/layout_picture.py build/$*/placed.boxes $@ $(picture_size.$*)

pictures: $(LEVELS:%=doc/images/%_placed.png)

include flow/rtmr_top/rules.mk
include scripts/checks.mk

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# One sign-off run per configuration, each in its own folder, with its verdict
# kept beside the folder. A top's run reads its partition's report, so it
# waits for that run. SIGNOFF_FLAGS can add --release.
SIGNOFF_FLAGS ?=
signoff_configurations := rtmr_port rtmr_top

signoff.rtmr_port:     rtmr_port.final rtmr_port.abstract
signoff.rtmr_top:      rtmr_top.final signoff.rtmr_port

signoff.%:
	@mkdir -p build/signoff
	@echo "signoff $* started"
	@signoff run signoff/$*.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out build/signoff/$* \
	  > build/signoff/$*.log 2>&1; \
	echo $$? > build/signoff/$*.status; \
	echo "signoff $*: $$(tail -1 build/signoff/$*.log)"

# Whole sign-off of both levels from their routed databases, then the
# project's own checks. Every step runs, and any failure fails the target.
signoff: $(signoff_configurations:%=signoff.%)
	@status=0; \
	for configuration in $(signoff_configurations); do \
	  [ "$$(cat build/signoff/$$configuration.status)" = 0 ] || status=1; \
	  grep -q '^SIGNOFF PASS' build/signoff/$$configuration.log || status=1; \
	done; \
	$(MAKE) --no-print-directory figures || status=1; \
	$(MAKE) --no-print-directory unit-cells || status=1; \
	$(MAKE) --no-print-directory rtmr_top.check-routed || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory rtmr_top.flat-timing || status=1; \
	$(MAKE) --no-print-directory handoff-sdc || status=1; \
	for configuration in $(signoff_configurations); do \
	  echo "$$configuration: $$(tail -1 build/signoff/$$configuration.log)"; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The top's own views. Its Liberty is timed from both levels' netlists and
# parasitics, one corner per session. $(1) is the top's build folder, $(2) the
# partition's and $(3) the partition's abstract.
define top_views
$(1)/views/rtmr_top.lef: $(1)/6_final.odb flow/abstract/lef.tcl
	@mkdir -p $(1)/logs
	@echo "$(1) LEF"
	@BLOCK=rtmr_top BUILD=$(1) STAGE=6_final ABSTRACT=$(3) VIEWS=$(1)/views \
	  openroad -threads $(THREADS) -exit -no_init flow/abstract/lef.tcl > $(1)/logs/view_lef.log 2>&1 || \
	  { tail -30 $(1)/logs/view_lef.log; exit 1; }

$(1)/views/rtmr_top_%.lib: $(1)/6_final.odb $(2)/6_final.odb flow/abstract/top_liberty.tcl \
                           flow/abstract/view.tcl constraints/rtmr_top.func.sdc
	@mkdir -p $(1)/logs
	@echo "$(1) Liberty $$*"
	@CORNER=$$(abstract_corner_$$*) TOP_BUILD=$(1) PARTITION_BUILD=$(2) VIEWS=$(1)/views \
	  sta -no_init -exit flow/abstract/top_liberty.tcl > $(1)/logs/view_$$*.log 2>&1 || \
	  { tail -30 $(1)/logs/view_$$*.log; exit 1; }
endef

$(eval $(call top_views,build/rtmr_top,build/rtmr_port,$(abstract_dir)))

# Each level's constraints of both modes, resolved on its final database so
# that they read without the sign-off installation. The top's folder also
# takes the flat chip's, which add the partitions' own rules.
handoff_sdc.rtmr_port := rtmr_port.func.sdc rtmr_port.shift.sdc
handoff_sdc.rtmr_top  := rtmr_top.func.sdc rtmr_top.shift.sdc rtmr_top_flat.func.sdc rtmr_top_flat.shift.sdc

$(CONSTRAINT_VIEWS)/rtmr_port.%.sdc: build/rtmr_port/6_final.odb constraints/rtmr_port.%.sdc scripts/handoff_sdc.tcl
	$(call level_constraints,rtmr_port,6_final,build/rtmr_port/6_final.spef)

$(CONSTRAINT_VIEWS)/rtmr_top.%.sdc: build/rtmr_top/6_final.odb $(abstract_dir)/rtmr_port_SS.lib \
                                    $(abstract_dir)/rtmr_port_TT.lib $(abstract_dir)/rtmr_port_FF.lib \
                                    constraints/rtmr_top.%.sdc scripts/handoff_sdc.tcl
	$(call level_constraints,rtmr_top,6_final,build/rtmr_top/6_final.spef)

# One folder per level under build/handoff, with the database, GDS,
# netlist after scan insertion, SPEF, LEF, Liberty at SS, TT and FF, the SDC
# above and a list of digests. $(1) is the level, $(2) its build folder and
# $(3) the folder of its LEF and Liberty views.
define handoff_views
build/handoff/$(1)/MANIFEST: $(2)/6_final.odb $(3)/$(1).lef $(3)/$(1)_SS.lib $(3)/$(1)_TT.lib \
                             $(3)/$(1)_FF.lib $(addprefix $(CONSTRAINT_VIEWS)/,$(handoff_sdc.$(1)))
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@for suffix in odb gds v spef; do cp $(2)/6_final.$$$$suffix $$(@D)/$(1).$$$$suffix || exit 1; done
	@cp $(3)/$(1).lef $(3)/$(1)_SS.lib $(3)/$(1)_TT.lib $(3)/$(1)_FF.lib $$(@D)/
	@cp $(addprefix $(CONSTRAINT_VIEWS)/,$(handoff_sdc.$(1))) $$(@D)/
	@cd $$(@D) && sha256sum $$$$(ls | grep -v MANIFEST) > MANIFEST.new && mv MANIFEST.new MANIFEST
	@echo "hand-off $(1): $$$$(grep -c . $$@) files in $$(@D)"
endef

$(eval $(call handoff_views,rtmr_port,build/rtmr_port,$(abstract_dir)))
$(eval $(call handoff_views,rtmr_top,build/rtmr_top,build/rtmr_top/views))

handoff: build/handoff/rtmr_port/MANIFEST build/handoff/rtmr_top/MANIFEST

ci:
	bash .ci/run

clean:
	rm -rf $(LEVELS:%=build/%)

FORCE:
