# ==============================================================================
# rules.mk - partition abstract and top-level early checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Partition abstract
# ------------------------------------------------------------------------------

# The views come from the routed partition. ABSTRACT_STAGE=4_cts lets the top
# start before the partition is routed, at the cost of a clock latency that
# differs from the routed one.
ABSTRACT_STAGE ?= 6_final
abstract_dir   := build/rtmr_port/abstract
abstract_input := build/rtmr_port/$(ABSTRACT_STAGE).odb

abstract_corner_SS := slow
abstract_corner_TT := typical
abstract_corner_FF := fast

abstract_views := $(abstract_dir)/rtmr_port.lef \
                  $(abstract_dir)/rtmr_port_SS.lib \
                  $(abstract_dir)/rtmr_port_TT.lib \
                  $(abstract_dir)/rtmr_port_FF.lib

abstract = BLOCK=rtmr_port BUILD=build/rtmr_port STAGE=$(ABSTRACT_STAGE) ABSTRACT=$(abstract_dir) \
           openroad -threads $(THREADS) -exit -no_init

$(abstract_dir)/rtmr_port.lef: $(abstract_input) flow/abstract/lef.tcl
	@mkdir -p build/rtmr_port/logs
	@echo "rtmr_port abstract LEF"
	@$(abstract) flow/abstract/lef.tcl > build/rtmr_port/logs/abstract_lef.log 2>&1 || \
	  { tail -30 build/rtmr_port/logs/abstract_lef.log; exit 1; }

# One session per corner, so that no view takes another corner's delays
$(abstract_dir)/rtmr_port_%.lib: $(abstract_input) flow/abstract/liberty.tcl flow/abstract/view.tcl \
                                 constraints/rtmr_port.func.sdc
	@mkdir -p build/rtmr_port/logs
	@echo "rtmr_port abstract Liberty $*"
	@CORNER=$(abstract_corner_$*) $(abstract) flow/abstract/liberty.tcl > build/rtmr_port/logs/abstract_$*.log 2>&1 || \
	  { tail -30 build/rtmr_port/logs/abstract_$*.log; exit 1; }

rtmr_port.abstract: $(abstract_views) ;

# ------------------------------------------------------------------------------
# Top stages
# ------------------------------------------------------------------------------

build/rtmr_top/stamps/floorplan:    $(abstract_dir)/rtmr_port.lef $(abstract_dir)/rtmr_port_SS.lib
build/rtmr_top/stamps/global_place: $(abstract_dir)/rtmr_port_SS.lib
build/rtmr_top/stamps/place:        $(abstract_dir)/rtmr_port_SS.lib

# Repair from the clock tree on works at the slow and the fast corner
build/rtmr_top/stamps/cts:          $(abstract_dir)/rtmr_port_SS.lib $(abstract_dir)/rtmr_port_FF.lib
build/rtmr_top/stamps/global_route: $(abstract_dir)/rtmr_port_SS.lib $(abstract_dir)/rtmr_port_FF.lib
build/rtmr_top/stamps/route:        $(abstract_dir)/rtmr_port.lef
build/rtmr_top/stamps/final:        $(abstract_dir)/rtmr_port_SS.lib $(abstract_dir)/rtmr_port_FF.lib

# ------------------------------------------------------------------------------
# Floorplan targets of the placed top
# ------------------------------------------------------------------------------

# CASE=tests/cases/rtmr_top_misplaced.tcl shows the check failing
rtmr_top.check-floorplan: build/rtmr_top/3_place.odb scripts/check_top_floorplan.tcl
	BLOCK=rtmr_top BUILD=build/rtmr_top openroad -threads $(THREADS) -exit -no_init \
	  scripts/check_top_floorplan.tcl

# The same targets on the routed top, and no signal wire inside the keep-out
rtmr_top.check-routed: build/rtmr_top/6_final.odb scripts/check_top_floorplan.tcl scripts/keepout_wires.py
	BLOCK=rtmr_top BUILD=build/rtmr_top STAGE=6_final openroad -threads $(THREADS) -exit -no_init \
	  scripts/check_top_floorplan.tcl
	$${PYTHON_EXE:-python3} scripts/keepout_wires.py build/rtmr_top/6_final.def

# ------------------------------------------------------------------------------
# Static drop estimate
# ------------------------------------------------------------------------------

# IR_STAGE=4_cts gives an earlier estimate from a placed database
IR_STAGE ?= 6_final

rtmr_top.ir: build/rtmr_top/$(IR_STAGE).odb flow/rtmr_top/ir.tcl
	BLOCK=rtmr_top BUILD=build/rtmr_top STAGE=$(IR_STAGE) openroad -threads $(THREADS) -exit -no_init \
	  flow/rtmr_top/ir.tcl | grep -A10 "IR report"

# ------------------------------------------------------------------------------
# Flat timing across both levels
# ------------------------------------------------------------------------------

# Every mode is timed at SS and FF, one corner a session, from both levels'
# final netlists and extracted parasitics, under the flat chip's hand-off
# constraints in CONSTRAINT_VIEWS. FLAT_STAGE names an earlier stage of both
# databases instead, whose views and constraints are then written to
# FLAT_DIR, with the parasitics estimated from placement until the stage is
# routed.
FLAT_STAGE       ?= 6_final
FLAT_DIR         ?= build/rtmr_top/flat
CONSTRAINT_VIEWS ?= build/constraints

ifeq ($(FLAT_STAGE),6_final)
flat_inputs      := build/rtmr_top/6_final.odb build/rtmr_port/6_final.odb
flat_views       :=
flat_constraints := $(CONSTRAINT_VIEWS)
else
flat_inputs      := $(FLAT_DIR)/rtmr_top.v $(FLAT_DIR)/rtmr_port.v
flat_views       := VIEWS=$(FLAT_DIR) CLOCK_TREE_BUILT=$(if $(filter 4_% 5_%,$(FLAT_STAGE)),1,0)
flat_constraints := $(FLAT_DIR)
endif

$(FLAT_DIR)/%.v: build/%/$(FLAT_STAGE).odb scripts/flat_timing_views.tcl
	@mkdir -p $(FLAT_DIR)/logs
	@echo "$* views at $(FLAT_STAGE) for flat timing"
	@BLOCK=$* BUILD=build/$* STAGE=$(FLAT_STAGE) OUT=$(FLAT_DIR) \
	  openroad -threads $(THREADS) -exit -no_init scripts/flat_timing_views.tcl > $(FLAT_DIR)/logs/views_$*.log 2>&1 || \
	  { tail -30 $(FLAT_DIR)/logs/views_$*.log; exit 1; }

# One level's constraints of the mode in the target's name, resolved on a
# database so that they read without the sign-off installation. $(1) is the
# level, $(2) the stage and $(3) its parasitics.
define level_constraints
	@mkdir -p $(@D)/logs
	@echo "$(@F) from $(1) at $(2)"
	@BLOCK=$(1) BUILD=build/$(1) STAGE=$(2) SPEF=$(3) MODE=$* OUTPUT=$@ \
	  openroad -threads $(THREADS) -exit -no_init scripts/handoff_sdc.tcl > $(@D)/logs/$(@F).log 2>&1 || \
	  { tail -30 $(@D)/logs/$(@F).log; exit 1; }
endef

ifneq ($(FLAT_STAGE),6_final)
$(FLAT_DIR)/rtmr_top.%.sdc: $(FLAT_DIR)/rtmr_top.v constraints/rtmr_top.%.sdc scripts/handoff_sdc.tcl
	$(call level_constraints,rtmr_top,$(FLAT_STAGE),$(FLAT_DIR)/rtmr_top.spef)
endif

# The flat chip's constraints: the top's as resolved, and the partitions' own
# rules under the top's clock names
$(flat_constraints)/rtmr_top_flat.%.sdc: $(flat_constraints)/rtmr_top.%.sdc $(flat_inputs) \
                                         constraints/rtmr_top_flat.%.sdc scripts/flat_sdc.tcl
	@mkdir -p $(@D)/logs
	@echo "$(@F) from $(<F) and the partitions' rules"
	@MODE=$* TOP_SDC=$< OUTPUT=$@ $(flat_views) \
	  sta -no_init -exit scripts/flat_sdc.tcl > $(@D)/logs/$(@F).log 2>&1 || \
	  { tail -30 $(@D)/logs/$(@F).log; exit 1; }

rtmr_top.flat-timing: $(flat_inputs) $(flat_constraints)/rtmr_top_flat.func.sdc \
                      $(flat_constraints)/rtmr_top_flat.shift.sdc scripts/flat_timing.tcl
	@mkdir -p $(FLAT_DIR)/logs
	@failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$(FLAT_DIR)/logs/$${mode}_$${corner}.log; \
	    MODE=$$mode CORNER=$$corner FLAT_SDC=$(flat_constraints)/rtmr_top_flat.$$mode.sdc $(flat_views) \
	      sta -no_init -exit scripts/flat_timing.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep -E "^(instance|u_port|chip)|flat timing" $$log; \
	    [ $$status -eq 0 ] || failed=1; \
	  done; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Placed layout picture
# ------------------------------------------------------------------------------

picture_units.rtmr_top = u_sideband0 u_sideband1 u_sideband2 u_sideband3 u_link u_regspace u_event_log u_ring_entry
picture_size.rtmr_top  = 1000 400

# ------------------------------------------------------------------------------
# Early checks of the top
# ------------------------------------------------------------------------------

# CI holds the top's constraints to their limits on its synthesized netlist,
# which needs no partition views.
rtmr_top.early: build/rtmr_top/1_synth.v
	signoff run signoff/rtmr_top.toml --early build/rtmr_top/1_synth.v -j $(THREADS)

.PHONY: rtmr_port.abstract rtmr_top.early rtmr_top.check-floorplan rtmr_top.flat-timing rtmr_top.ir
