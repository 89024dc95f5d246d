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
$(abstract_dir)/rtmr_port_%.lib: $(abstract_input) flow/abstract/liberty.tcl constraints/rtmr_port.func.sdc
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

# ------------------------------------------------------------------------------
# Early checks of the top
# ------------------------------------------------------------------------------

# CI holds the top's constraints to their limits on its synthesized netlist,
# which needs no partition views.
rtmr_top.early: build/rtmr_top/1_synth.v
	signoff run signoff/rtmr_top.toml --early build/rtmr_top/1_synth.v -j $(THREADS)

.PHONY: rtmr_port.abstract rtmr_top.early
