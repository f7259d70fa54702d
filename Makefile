# Jabiru-YC implementation flow: jyc_stripe is hardened first, then jyc_top places it four times
SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

NUM_THREADS ?= 4
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad

B := build
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL := $(KIT)/sg13g2_stdcell
SRAM := $(KIT)/sg13g2_sram
OR_TCL := $(OPENROAD) -no_splash -exit
OR_PY := $(OPENROAD) -python -exit

export NUM_THREADS
export FLOW_DIR := $(CURDIR)/flow
export RTL_DIR := $(CURDIR)/rtl
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export SLOW_STDCELL_LIB := $(STDCELL)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_area.script
export ABC_DRIVER_CELL := sg13g2_buf_4
export ABC_LOAD_FF := 6
export CLOCK_PERIOD_PS := 7272
export MACRO_HALO := 10
export CORE_MARGIN := 5
export PLACE_DENSITY := 0.60
export CLOCK_DELAY_STEP := 0.1

sram_lef = $(SRAM)/lef/$(1).lef
sram_slow = $(SRAM)/lib/$(1)_slow_1p08V_125C.lib
sram_fast = $(SRAM)/lib/$(1)_fast_1p32V_m55C.lib
sram_typ = $(SRAM)/lib/$(1)_typ_1p20V_25C.lib

# Partition
STRIPE := $(B)/jyc_stripe
STRIPE_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist
STRIPE_VIEWS := $(STRIPE)/views/jyc_stripe.lef $(foreach corner,slow fast typ,$(STRIPE)/views/jyc_stripe_$(corner).lib)

$(STRIPE)/%: export DESIGN := jyc_stripe
$(STRIPE)/%: export LEVEL_DIR := $(CURDIR)/$(STRIPE)
$(STRIPE)/%: export SDC_FILE := $(CURDIR)/constraints/jyc_stripe.sdc
$(STRIPE)/%: export BLACKBOX_MODULES :=
$(STRIPE)/%: export MACRO_SLOW_LIBS := $(foreach m,$(STRIPE_MACROS),$(call sram_slow,$(m)))
$(STRIPE)/%: export LEF_FILES := $(STDCELL)/lef/sg13g2_tech.lef $(STDCELL)/lef/sg13g2_stdcell.lef \
    $(foreach m,$(STRIPE_MACROS),$(call sram_lef,$(m)))
$(STRIPE)/%: export SLOW_LIB_FILES := $(SLOW_STDCELL_LIB) $(foreach m,$(STRIPE_MACROS),$(call sram_slow,$(m)))
$(STRIPE)/%: export FAST_LIB_FILES := $(STDCELL)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach m,$(STRIPE_MACROS),$(call sram_fast,$(m)))
$(STRIPE)/%: export TYP_LIB_FILES := $(STDCELL)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach m,$(STRIPE_MACROS),$(call sram_typ,$(m)))
STRIPE_FLOORPLAN := SCAN_CHAINS=4 CORE_UTILIZATION=52 BANK_CHANNEL=90 PIN_LAYER_SOUTH=Metal4
STRIPE_GRID := GRID_TOP_LAYER=TopMetal1 GRID_TM1_PITCH=36.0 GRID_TM1_OFFSET=9.0 GRID_RAIL_REACH=22
# Everything that leaves a window bank runs down its channel on Metal2 and Metal4
$(STRIPE)/%: export ROUTE_ADJUSTMENTS := Metal2 0.2 Metal4 0.05
$(foreach setting,$(STRIPE_FLOORPLAN) $(STRIPE_GRID),$(eval $(STRIPE)/%: export $(subst =, := ,$(setting))))

# Top
TOP := $(B)/jyc_top
TOP_MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

$(TOP)/%: export DESIGN := jyc_top
$(TOP)/%: export LEVEL_DIR := $(CURDIR)/$(TOP)
$(TOP)/%: export SDC_FILE := $(CURDIR)/constraints/jyc_top.sdc
$(TOP)/%: export BLACKBOX_MODULES := jyc_stripe
# The stripe's RTL is parsed for its ports, so its macro must be known too
$(TOP)/%: export MACRO_SLOW_LIBS := $(foreach m,$(TOP_MACROS) $(STRIPE_MACROS),$(call sram_slow,$(m)))
$(TOP)/%: export LEF_FILES := $(STDCELL)/lef/sg13g2_tech.lef $(STDCELL)/lef/sg13g2_stdcell.lef \
    $(foreach m,$(TOP_MACROS),$(call sram_lef,$(m))) $(CURDIR)/$(STRIPE)/views/jyc_stripe.lef
$(TOP)/%: export SLOW_LIB_FILES := $(SLOW_STDCELL_LIB) $(foreach m,$(TOP_MACROS),$(call sram_slow,$(m))) \
    $(CURDIR)/$(STRIPE)/views/jyc_stripe_slow.lib
$(TOP)/%: export FAST_LIB_FILES := $(STDCELL)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach m,$(TOP_MACROS),$(call sram_fast,$(m))) $(CURDIR)/$(STRIPE)/views/jyc_stripe_fast.lib
TOP_FLOORPLAN := SCAN_CHAINS=8 STRIPE_SPACING=20 TOP_EDGE=40 BAND_HEIGHT=670 FIFO_CHANNEL=100 \
    PIN_LAYER_SOUTH=Metal4 PIN_LAYER_WEST=Metal3
TOP_GRID := GRID_TOP_LAYER=TopMetal2 GRID_TM1_PITCH=50.4 GRID_TM1_OFFSET=9.0 GRID_RAIL_REACH=0
$(TOP)/%: export ROUTE_ADJUSTMENTS :=
$(TOP)/%: export PARTITION_VIEW := $(CURDIR)/$(STRIPE)/views/jyc_stripe_slow.lib
$(foreach setting,$(TOP_FLOORPLAN) $(TOP_GRID),$(eval $(TOP)/%: export $(subst =, := ,$(setting))))

# Content stamps
# A stage reruns only when the hash of its inputs and settings changes, never on dates.
# Paths are hashed relative to the checkout, so that any clone gives the same stamps.
# $(1) stamp, $(2) input files, $(3) settings
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(patsubst $(CURDIR)/%,%,$(2)); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

synth_inputs = $(sort rtl/$(1).sv $(addprefix rtl/,$(notdir $(if $(wildcard $(B)/$(1)/synth.files),$(shell cat $(B)/$(1)/synth.files),$(wildcard rtl/*.sv)))))

.PHONY: all synth floorplan grid place abstract ci-place FORCE \
    stripe-synth stripe-floorplan stripe-grid stripe-place stripe-abstract \
    top-synth top-floorplan top-grid top-place clean-stripe clean-top \
    cts route stripe-cts stripe-route top-cts top-route stripe-eco top-eco

all: place

synth: stripe-synth top-synth
floorplan: stripe-floorplan top-floorplan
grid: stripe-grid top-grid
place: stripe-place top-place
abstract: stripe-abstract
cts: stripe-cts top-cts
route: stripe-route top-route

ci-place: stripe-place

stripe-synth: $(STRIPE)/synth.v
stripe-floorplan: $(STRIPE)/floorplan.odb
stripe-grid: $(STRIPE)/grid.odb
stripe-place: $(STRIPE)/place.odb $(STRIPE)/checks.pass
stripe-abstract: $(STRIPE_VIEWS)
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-grid: $(TOP)/grid.odb
top-place: $(TOP)/place.odb $(TOP)/checks.pass
stripe-cts: $(STRIPE)/cts.odb
stripe-route: $(STRIPE)/route.odb
stripe-eco: $(STRIPE)/eco.odb
top-cts: $(TOP)/cts.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco.odb

# Synthesis
$(foreach level,jyc_stripe jyc_top,$(eval $(call stamp,$(B)/$(level)/synth.hash,\
    $(call synth_inputs,$(level)) flow/synth.tcl $(SLOW_STDCELL_LIB) $(ABC_SCRIPT),\
    $(CLOCK_PERIOD_PS) $(DONT_USE_CELLS))))

$(B)/%/synth.v: $(B)/%/synth.hash
	$(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl > /dev/null
	@grep -A3 "Chip area for top module" $(@D)/synth_stat.txt

# Floorplan, pins and macros
$(eval $(call stamp,$(STRIPE)/floorplan.hash,$(STRIPE)/synth.v flow/floorplan.py flow/tracks.tcl,\
    $(STRIPE_FLOORPLAN) $(CORE_MARGIN) $(MACRO_HALO)))
$(eval $(call stamp,$(TOP)/floorplan.hash,$(TOP)/synth.v $(STRIPE_VIEWS) flow/floorplan.py flow/tracks.tcl,\
    $(TOP_FLOORPLAN) $(CORE_MARGIN) $(MACRO_HALO)))

$(B)/%/floorplan.odb: $(B)/%/floorplan.hash
	$(OR_PY) flow/floorplan.py 2>&1 | tee $(@D)/floorplan.log

# Power grid
$(eval $(call stamp,$(STRIPE)/grid.hash,$(STRIPE)/floorplan.odb flow/grid.tcl,$(STRIPE_GRID)))
$(eval $(call stamp,$(TOP)/grid.hash,$(TOP)/floorplan.odb flow/grid.tcl,$(TOP_GRID)))

$(B)/%/grid.odb: $(B)/%/grid.hash
	$(OR_TCL) flow/grid.tcl 2>&1 | tee $(@D)/grid.log

# Placement
place_scripts := flow/place_global.tcl flow/scan_stitch.py flow/place_detail.tcl flow/spares.tcl \
    flow/spares_record.tcl flow/route_layers.tcl flow/load.tcl
level_views = $(if $(filter jyc_top,$(1)),$(STRIPE_VIEWS))
level_chains = $(if $(filter jyc_top,$(1)),$(STRIPE)/scan_chains.json)
$(foreach level,jyc_stripe jyc_top,$(eval $(call stamp,$(B)/$(level)/place.hash,\
    $(B)/$(level)/grid.odb $(call level_views,$(level)) $(call level_chains,$(level)) $(place_scripts) \
    constraints/$(level).sdc,$(PLACE_DENSITY))))

$(B)/%/place.odb: $(B)/%/place.hash
	SIGNOFF_MODE=func $(OR_TCL) flow/place_global.tcl 2>&1 | tee $(@D)/place_global.log
	$(OR_PY) flow/scan_stitch.py 2>&1 | tee $(@D)/scan_stitch.log
	SIGNOFF_MODE=func $(OR_TCL) flow/place_detail.tcl 2>&1 | tee $(@D)/place_detail.log

# The placement stage's scan stitch leaves the level's chain summary beside its database,
# which the top's stitch reads for the partition's chains.
$(foreach level,jyc_stripe jyc_top,$(B)/$(level)/scan_chains.json): $(B)/%/scan_chains.json: $(B)/%/place.odb
	test -f $@

# Checks on the placed database
# Either mode's constraints must match and cover every endpoint, so both are checked.
$(foreach level,jyc_stripe jyc_top,$(eval $(call stamp,$(B)/$(level)/checks.hash,\
    $(B)/$(level)/place.odb $(call level_views,$(level)) flow/check_constraints.tcl flow/check_floorplan.py \
    constraints/$(level).sdc,)))

$(B)/%/checks.pass: $(B)/%/checks.hash
	rm -f $@
	for mode in func shift; do \
	    SIGNOFF_MODE=$$mode $(OR_TCL) flow/check_constraints.tcl 2>&1 | tee $(@D)/check_$$mode.log; \
	    if grep -E '^\[WARNING STA-[0-9]+\].*(not found|no valid objects)' $(@D)/check_$$mode.log; then \
	        echo "constraints in mode $$mode name objects that do not exist"; exit 1; fi; \
	done
	$(OR_PY) flow/check_floorplan.py $(@D)/place.odb 2>&1 | tee $(@D)/check_floorplan.log
	cp $< $@

# Clock trees and timing repair
# The tree and each repair load one corner alone: setup at the slow corner, hold at the
# fast one, and setup again after the hold buffers.
$(foreach level,jyc_stripe jyc_top,$(eval $(call stamp,$(B)/$(level)/cts.hash,\
    $(B)/$(level)/place.odb $(call level_views,$(level)) flow/cts.tcl flow/repair.tcl flow/gate_enables.tcl flow/load_corner.tcl \
    constraints/$(level).sdc,)))

$(B)/%/cts.odb: $(B)/%/cts.hash | $(B)/%/checks.pass
	SIGNOFF_MODE=func STAGE_CORNER=slow $(OR_TCL) flow/cts.tcl 2>&1 | tee $(@D)/cts.log
	SIGNOFF_MODE=func STAGE_CORNER=slow REPAIR_INPUT=cts_tree REPAIR_OUTPUT=cts_setup \
	    $(OR_TCL) flow/repair.tcl 2>&1 | tee $(@D)/cts_setup.log
	SIGNOFF_MODE=func STAGE_CORNER=fast REPAIR_INPUT=cts_setup REPAIR_OUTPUT=cts_hold \
	    $(OR_TCL) flow/repair.tcl 2>&1 | tee $(@D)/cts_hold.log
	SIGNOFF_MODE=func STAGE_CORNER=slow REPAIR_INPUT=cts_hold REPAIR_OUTPUT=cts \
	    $(OR_TCL) flow/repair.tcl 2>&1 | tee $(@D)/cts_repair.log

# Routing
# The global route, antenna diodes and filler make one stage and the detailed route the
# next. At the partition the pass over the bank pins is part of the detailed route (review
# finding R11).
$(foreach level,jyc_stripe jyc_top,$(eval $(call stamp,$(B)/$(level)/groute.hash,\
    $(B)/$(level)/cts.odb $(call level_views,$(level)) flow/route.tcl flow/route_layers.tcl flow/load.tcl \
    constraints/$(level).sdc,$$(ROUTE_ADJUSTMENTS))))

$(B)/%/groute.odb: $(B)/%/groute.hash
	SIGNOFF_MODE=func $(OR_TCL) flow/route.tcl 2>&1 | tee $(@D)/route.log

$(foreach level,jyc_stripe jyc_top,$(eval $(call stamp,$(B)/$(level)/route.hash,\
    $(B)/$(level)/groute.odb $(call level_views,$(level)) flow/route_detail.tcl flow/load.tcl \
    flow/check_bank_pins.py constraints/$(level).sdc,)))

$(B)/%/route.odb: $(B)/%/route.hash
	SIGNOFF_MODE=func $(OR_TCL) flow/route_detail.tcl 2>&1 | tee $(@D)/route_detail.log
	if [ $* = jyc_stripe ]; then $(OR_PY) flow/check_bank_pins.py $@ 2>&1 | tee $(@D)/reports/route_bank_pins.txt; fi

# ECO on the routed database
# One corner a session, as at the tree: design rules, setup and hold at the slow corner in
# the functional mode, hold at the fast one in shift with the test controls free, which
# also times the resets' removal past the synchronizers, and last design rules and setup
# at the slow corner again, on the extracted result, with the hold buffers left alone.
# At a top a trim step repairs design rules and setup once more on the extraction of that
# result, since the rules step times its own edits by estimate.
level_eco_views = $(if $(filter jyc_top,$(1)),$(foreach corner,slow fast,$(STRIPE)/handoff/jyc_stripe_$(corner).lib))
$(foreach level,jyc_stripe jyc_top,$(eval $(call stamp,$(B)/$(level)/eco.hash,\
    $(B)/$(level)/route.odb $(call level_views,$(level)) $(call level_eco_views,$(level)) flow/eco.tcl flow/extract.tcl flow/load_corner.tcl flow/gate_enables.tcl \
    constraints/$(level).sdc,)))

$(B)/%/eco.odb: $(B)/%/eco.hash
	STAGE_CORNER=slow ECO_INPUT=route $(OR_TCL) flow/extract.tcl 2>&1 | tee $(@D)/eco_extract_setup.log
	SIGNOFF_MODE=func STAGE_CORNER=slow ECO_STEP=setup ECO_INPUT=route ECO_OUTPUT=eco_setup \
	    $(OR_TCL) flow/eco.tcl 2>&1 | tee $(@D)/eco_setup.log
	STAGE_CORNER=fast ECO_INPUT=eco_setup $(OR_TCL) flow/extract.tcl 2>&1 | tee $(@D)/eco_extract_hold.log
	SIGNOFF_MODE=shift STAGE_CORNER=fast ECO_STEP=hold ECO_INPUT=eco_setup ECO_OUTPUT=eco_hold \
	    $(OR_TCL) flow/eco.tcl 2>&1 | tee $(@D)/eco_hold.log
	STAGE_CORNER=slow ECO_INPUT=eco_hold $(OR_TCL) flow/extract.tcl 2>&1 | tee $(@D)/eco_extract_rules.log
	SIGNOFF_MODE=func STAGE_CORNER=slow ECO_STEP=rules ECO_INPUT=eco_hold ECO_OUTPUT=$(if $(filter jyc_top,$*),eco_rules,eco) \
	    $(OR_TCL) flow/eco.tcl 2>&1 | tee $(@D)/eco_rules.log
	if [ $* = jyc_top ]; then \
	    STAGE_CORNER=slow ECO_INPUT=eco_rules $(OR_TCL) flow/extract.tcl 2>&1 | tee $(@D)/eco_extract_trim.log && \
	    SIGNOFF_MODE=func STAGE_CORNER=slow ECO_STEP=trim ECO_INPUT=eco_rules ECO_OUTPUT=eco \
	        $(OR_TCL) flow/eco.tcl 2>&1 | tee $(@D)/eco_trim.log; fi

# Hold touch at a top
# Hold endpoints that the trim and rules steps' routing left under 0.05 ns at the fast
# corner are mended once more, on the extraction of the ECO's result, in a stage of its own.
$(eval $(call stamp,$(TOP)/eco_touch.hash,\
    $(TOP)/eco.odb $(call level_views,jyc_top) $(call level_eco_views,jyc_top) flow/eco.tcl flow/eco_touch.tcl \
    flow/extract.tcl flow/load_corner.tcl flow/gate_enables.tcl constraints/jyc_top.sdc,))

$(TOP)/eco_touch.odb: $(TOP)/eco_touch.hash
	STAGE_CORNER=fast ECO_INPUT=eco $(OR_TCL) flow/extract.tcl 2>&1 | tee $(@D)/eco_extract_touch.log
	SIGNOFF_MODE=func STAGE_CORNER=fast ECO_STEP=touch ECO_INPUT=eco ECO_OUTPUT=eco_touch \
	    $(OR_TCL) flow/eco.tcl 2>&1 | tee $(@D)/eco_touch.log

# Diodes at the gates that the ECO left over the antenna rule
eco_last = $(if $(filter jyc_top,$(1)),eco_touch,eco)
$(foreach level,jyc_stripe jyc_top,$(eval $(call stamp,$(B)/$(level)/eco_final.hash,\
    $(B)/$(level)/$(call eco_last,$(level)).odb flow/antenna_fix.tcl,)))

$(B)/%/eco_final.odb: $(B)/%/eco_final.hash
	ECO_LAST=$(call eco_last,$*) $(OR_TCL) flow/antenna_fix.tcl 2>&1 | tee $(@D)/antenna_fix.log

# Partition views for the top
# Each corner's Liberty comes from a session that loads that corner alone, since with
# several corners loaded every view gets the slow clock-to-output. The views are written
# from the partition's clock-tree database, so the top sees the latency of the real tree.
$(eval $(call stamp,$(STRIPE)/abstract.hash,$(STRIPE)/cts.odb flow/abstract.tcl constraints/jyc_stripe.sdc,))

$(STRIPE_VIEWS) &: $(STRIPE)/abstract.hash
	mkdir -p $(STRIPE)/views
	for corner in slow fast typ; do \
	    SIGNOFF_MODE=func VIEW_CORNER=$$corner $(OR_TCL) flow/abstract.tcl 2>&1 | tee $(STRIPE)/views/$$corner.log; \
	done

# Routing trial of the partition
# A trial clock tree and the global route, then the detailed route only if the global
# route ends without overflow. The pass file stands for every window bank pin reached.
.PHONY: stripe-route-trial
stripe-route-trial: $(STRIPE)/route_trial.pass

$(eval $(call stamp,$(STRIPE)/route_trial.hash,$(STRIPE)/place.odb flow/route_global.tcl flow/route_trial.tcl \
    flow/check_bank_pins.py flow/route_layers.tcl flow/load.tcl constraints/jyc_stripe.sdc,))

$(STRIPE)/route_trial.pass: $(STRIPE)/route_trial.hash $(STRIPE)/checks.pass
	rm -f $@
	SIGNOFF_MODE=func $(OR_TCL) flow/route_global.tcl 2>&1 | tee $(@D)/route_global.log
	SIGNOFF_MODE=func $(OR_TCL) flow/route_trial.tcl 2>&1 | tee $(@D)/route_trial.log
	$(OR_PY) flow/check_bank_pins.py $(@D)/route_trial.odb 2>&1 | tee $(@D)/reports/route_bank_pins.txt
	cp $< $@

clean-stripe:
	rm -rf $(STRIPE)

clean-top:
	rm -rf $(TOP)

# The locked bench reads its cases under build/rev3/tests/cases, where the patched copy of
# release 1.2 kept them. The link gives it the committed cases at that path.
BENCH_CASES := $(B)/rev3/tests/cases
.PHONY: bench-cases
bench-cases:
	mkdir -p $(dir $(BENCH_CASES))
	ln -sfn $(CURDIR)/tests/cases $(BENCH_CASES)

include finish.mk
include scan.mk
include measure.mk
include power.mk
include handoff.mk
include ci.mk
include eco.mk
include antenna.mk

# Full sign-off from the committed files: the stripe, then the top that places it four
# times, then the project's own checks on the finished top. Every step runs, and the target
# fails at the end if any of them failed.
.PHONY: signoff
signoff: stripe-handoff stripe-gds top-handoff top-gds bench-cases
	failed=""; \
	signoff run signoff/jyc_stripe.toml -j $(NUM_THREADS) --out $(B)/signoff/jyc_stripe || failed="$$failed jyc_stripe"; \
	signoff run signoff/jyc_top.toml -j $(NUM_THREADS) --out $(B)/signoff/jyc_top || failed="$$failed jyc_top"; \
	$(MAKE) scan-sim-stripe SCAN_DB=eco_final.odb || failed="$$failed scan-stripe"; \
	$(MAKE) scan-sim-top SCAN_DB=final.odb || failed="$$failed scan-top"; \
	XCHECK_BUILD=$(CURDIR)/$(B)/xcheck tests/xcheck/run.sh || failed="$$failed xcheck"; \
	for target in clock-report flat-timing endpoint-slack ir-drop idle-power antenna-strict; do \
	    $(MAKE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi
