# Finishing stage and hand-off views of both levels, included by the Makefile
.PHONY: finish handoff stripe-finish stripe-gds stripe-handoff top-finish top-gds top-handoff

PYTHON_EXE ?= python3

sram_gds = $(SRAM)/gds/$(1).gds
STRIPE_GDS := $(STDCELL)/gds/sg13g2_stdcell.gds $(foreach m,$(STRIPE_MACROS),$(call sram_gds,$(m)))
TOP_GDS := $(STDCELL)/gds/sg13g2_stdcell.gds $(foreach m,$(TOP_MACROS),$(call sram_gds,$(m)))

$(STRIPE)/%: export GDS_FILES := $(STRIPE_GDS)
$(STRIPE)/%: export BLOCK_GDS_FILES :=
$(TOP)/%: export GDS_FILES := $(TOP_GDS)
$(TOP)/%: export BLOCK_GDS_FILES := $(CURDIR)/$(STRIPE)/final.gds

# The top's typical views, named after its slow ones
$(TOP)/%: export TYP_LIB_FILES = $(subst _slow_1p08V_125C.lib,_typ_1p20V_25C.lib,$(subst _slow.lib,_typ.lib,$(SLOW_LIB_FILES)))

handoff_files = $(addprefix $(B)/$(1)/handoff/$(1),.lef .v .cdl _func.sdc _shift.sdc \
    $(foreach corner,slow fast typ,_$(corner).lib _$(corner).spef))
STRIPE_HANDOFF := $(call handoff_files,jyc_stripe)
TOP_HANDOFF := $(call handoff_files,jyc_top)

# The top's hand-off views see each stripe through the stripe's own hand-off views, from
# its extracted final layout, as sign-off does, and not through the views of its clock tree
# that the top's flow stages use. The settings are private, so that a flow stage that make
# reruns on the way to the views keeps the stage's own libraries.
handoff_stdcell_lib = $(STDCELL)/lib/sg13g2_stdcell_$(1)$(if $(filter slow,$(1)),_1p08V_125C,$(if $(filter fast,$(1)),_1p32V_m40C,_1p20V_25C)).lib
top_handoff_libs = $(call handoff_stdcell_lib,$(1)) $(foreach m,$(TOP_MACROS),$(call sram_$(1),$(m))) \
    $(CURDIR)/$(STRIPE)/handoff/jyc_stripe_$(1).lib
$(TOP_HANDOFF): private export SLOW_LIB_FILES := $(call top_handoff_libs,slow)
$(TOP_HANDOFF): private export FAST_LIB_FILES := $(call top_handoff_libs,fast)
$(TOP_HANDOFF): private export TYP_LIB_FILES := $(call top_handoff_libs,typ)

# The top's ECO times the stripes through their hand-off views. The views of the stripe's
# clock-tree database, which the earlier stages use, read the setup of rst_n into a stripe
# more kindly than its finished layout, and the top timed flat missed it by 0.046 ns after
# an ECO that had kept 0.02 ns.
$(TOP)/eco.odb: private export SLOW_LIB_FILES := $(call top_handoff_libs,slow)
$(TOP)/eco.odb: private export FAST_LIB_FILES := $(call top_handoff_libs,fast)
$(TOP)/eco_touch.odb: private export SLOW_LIB_FILES := $(call top_handoff_libs,slow)
$(TOP)/eco_touch.odb: private export FAST_LIB_FILES := $(call top_handoff_libs,fast)

finish: stripe-finish top-finish
handoff: stripe-handoff top-handoff

stripe-finish: $(STRIPE)/final.odb stripe-gds
stripe-gds: $(STRIPE)/final.gds
stripe-handoff: $(STRIPE_HANDOFF) $(STRIPE)/handoff/jyc_stripe.gds $(STRIPE)/handoff/view_clocks.pass
top-finish: $(TOP)/final.odb top-gds
top-gds: $(TOP)/final.gds
top-handoff: $(TOP_HANDOFF) $(TOP)/handoff/jyc_top.gds $(TOP)/handoff/view_clocks.pass

# Final database, netlist and parasitics
$(foreach level,jyc_stripe jyc_top,$(eval $(call stamp,$(B)/$(level)/finish.hash,\
    $(B)/$(level)/eco_final.odb flow/finish.tcl $(PLATFORM_DIR)/rcx_patterns.rules,)))

$(B)/%/final.odb $(B)/%/final.def $(B)/%/final.v $(B)/%/final_slow.spef $(B)/%/final_fast.spef \
    $(B)/%/final_typ.spef: $(B)/%/finish.hash
	$(OR_TCL) flow/finish.tcl 2>&1 | tee $(@D)/finish.log

# Layout
level_gds = $(if $(filter jyc_top,$(1)),$(TOP_GDS) $(STRIPE)/final.gds,$(STRIPE_GDS))
$(foreach level,jyc_stripe jyc_top,$(eval $(call stamp,$(B)/$(level)/gds.hash,\
    $(B)/$(level)/final.def flow/stream_gds.py $(call level_gds,$(level)),)))

$(B)/%/final.gds: $(B)/%/gds.hash
	$(PYTHON_EXE) flow/stream_gds.py 2>&1 | tee $(@D)/stream_gds.log

# Hand-off views
# The top's views take the stripe's netlist for layout versus schematic and its Liberty.
level_cdl = $(if $(filter jyc_top,$(1)),$(STRIPE)/handoff/jyc_stripe.cdl)
level_handoff_libs = $(if $(filter jyc_top,$(1)),$(foreach corner,slow fast typ,$(STRIPE)/handoff/jyc_stripe_$(corner).lib))
$(foreach level,jyc_stripe jyc_top,$(eval $(call stamp,$(B)/$(level)/handoff.hash,\
    $(addprefix $(B)/$(level)/,final.odb final.v final_slow.spef final_fast.spef final_typ.spef) \
    $(call level_views,$(level)) $(call level_cdl,$(level)) $(call level_handoff_libs,$(level)) \
    flow/views.tcl flow/clock_tree_paths.tcl flow/write_cdl.tcl \
    constraints/$(level).sdc,)))

# Netlists for layout versus schematic: the kit's cells and SRAMs, and at the top the stripe's
sram_cdl = $(SRAM)/cdl/$(1).cdl
$(STRIPE)/%: export CDL_MASTERS := $(STDCELL)/cdl/sg13g2_stdcell.cdl $(foreach m,$(STRIPE_MACROS),$(call sram_cdl,$(m)))
$(STRIPE)/%: export CDL_BLACK_BOXES := $(foreach m,$(STRIPE_MACROS),$(call sram_cdl,$(m)))
$(TOP)/%: export CDL_BLACK_BOXES :=
$(TOP)/%: export CDL_MASTERS := $(STDCELL)/cdl/sg13g2_stdcell.cdl $(foreach m,$(TOP_MACROS),$(call sram_cdl,$(m))) \
    $(CURDIR)/$(STRIPE)/handoff/jyc_stripe.cdl

define handoff_views
	mkdir -p $(@D)
	for corner in slow fast typ; do \
	    SIGNOFF_MODE=func VIEW_KIND=liberty VIEW_CORNER=$$corner $(OR_TCL) flow/views.tcl 2>&1 | tee $(@D)/$$corner.log; \
	done
	for mode in func shift; do \
	    SIGNOFF_MODE=$$mode VIEW_KIND=sdc VIEW_CORNER=slow $(OR_TCL) flow/views.tcl 2>&1 | tee $(@D)/$$mode.log; \
	done
	cp $$LEVEL_DIR/final.v $(@D)/$$DESIGN.v
	CDL_OUTPUT=$(@D)/$$DESIGN.cdl $(OR_TCL) flow/write_cdl.tcl 2>&1 | tee $(@D)/cdl.log
	for corner in slow fast typ; do cp $$LEVEL_DIR/final_$$corner.spef $(@D)/$${DESIGN}_$$corner.spef; done
endef

$(STRIPE_HANDOFF) &: $(STRIPE)/handoff.hash
	$(handoff_views)

# The top's views count each stripe's tree from the stripe's views, which must pass first.
$(TOP_HANDOFF) &: $(TOP)/handoff.hash | $(STRIPE)/handoff/view_clocks.pass
	$(handoff_views)

# View checks, a session a corner in sta
# Each level's clock tree paths are compared with its sinks timed flat, the stripes at the
# top as their netlists with their own parasitics. At the top the setup and hold slack at
# every stripe pin, into and out of the stripes, is also read through the stripes' views
# and flat in both modes, and the views may not read more.
level_check_inputs = $(foreach level,$(1) $(if $(filter jyc_top,$(1)),jyc_stripe),$(B)/$(level)/final.v \
    $(foreach corner,slow fast typ,$(B)/$(level)/final_$(corner).spef)) \
    $(if $(filter jyc_top,$(1)),flow/check_view_slack.tcl)
$(foreach level,jyc_stripe jyc_top,$(eval $(call stamp,$(B)/$(level)/view_clocks.hash,\
    $(foreach corner,slow fast typ,$(B)/$(level)/handoff/$(level)_$(corner).lib) $(call level_check_inputs,$(level)) \
    $(call level_handoff_libs,$(level)) flow/check_view_clocks.tcl flow/clock_tree_paths.tcl flow/measure_load.tcl \
    constraints/$(level).sdc,)))

# $(1) level, $(2) corner, $(3) the folder that holds the views, $(1)'s own or a change's.
# A change of the top sets TOP_FINAL to its own final netlist and parasitics.
view_clock_run = $(call session,$(1),func,$(2)) VIEW_FILE=$(3)/handoff/$(1)_$(2).lib \
    $(STA) -no_splash -threads $(NUM_THREADS) -exit flow/check_view_clocks.tcl 2>&1 \
    | tee $(3)/handoff/check_clocks_$(2).log || failed="$$failed clocks/$(2)";

# $(1) corner, $(2) mode, $(3) the folder of the views
view_slack_run = VIEW_SLACK_FILE=$(3)/handoff/view_slack_$(2)_$(1).pins; export VIEW_SLACK_FILE; \
    rm -f $$VIEW_SLACK_FILE; \
    $(call session,jyc_top,$(2),$(1)) NETLISTS=$(TOP_FINAL).v PARTITION_LIB=$(STRIPE)/handoff/jyc_stripe_$(1).lib \
    $(STA) -no_splash -threads $(NUM_THREADS) -exit flow/check_view_slack.tcl 2>&1 \
    | tee $(3)/handoff/check_slack_view_$(2)_$(1).log || failed="$$failed slack/$(2)/$(1)"; \
    $(call session,jyc_top,$(2),$(1)) $(STA) -no_splash -threads $(NUM_THREADS) -exit flow/check_view_slack.tcl 2>&1 \
    | tee $(3)/handoff/check_slack_flat_$(2)_$(1).log || failed="$$failed slack/$(2)/$(1)";

# Each corner's rows are gathered into tables, also when a corner fails.
view_clocks_border := ========== ====== ===== ======== ==== ======== ======== ========= ========= ========== =======
view_slack_border := ===== ====== ===== ==== ==== ==================== ====================== =======

# The top's slack summary, a row a mode, corner, check and direction, with the range of
# the view's gain over flat timing (slack in, arrival out). A session that stopped before
# its summary leaves a row of dashes that fails.
define view_slack_table
{ echo "$(view_slack_border)"; \
  printf '%-5s %-6s %-5s %-4s %4s %-20s %-22s %s\n' mode corner check way pins "view gain (ns)" \
      "worst slack flat, view" verdict; \
  echo "$(view_slack_border)"; \
  for mode in func shift; do for corner in slow fast typ; do for check in setup hold; do for direction in in out; do \
      log=$(@D)/check_slack_flat_$${mode}_$$corner.log; \
      [ -f $$log ] || log=/dev/null; \
      awk -v mode=$$mode -v corner=$$corner -v check=$$check -v direction=$$direction \
          '$$1 == "RESULT" && $$4 == check && $$5 == direction { \
               row = sprintf("%-5s %-6s %-5s %-4s %4s %-20s %-22s %s", mode, corner, check, direction, $$6, \
                   $$7 " to " $$8, $$9 ", " $$10, $$11) } \
           END { if (row == "") row = sprintf("%-5s %-6s %-5s %-4s %4s %-20s %-22s %s", mode, corner, check, \
                   direction, "--", "--", "--", "FAIL"); print row }' $$log; \
  done; done; done; done; \
  echo "$(view_slack_border)"; } > $(@D)/view_slack.rst; \
cat $(@D)/view_slack.rst;
endef

# $(1) level, $(2) the folder of its views
define view_check
$(2)/handoff/view_clocks.pass: $(2)/view_clocks.hash
	rm -f $$@
	failed=""; \
	$$(foreach corner,slow fast typ,$$(call view_clock_run,$(1),$$(corner),$(2))) \
	$$(if $$(filter jyc_top,$(1)),$$(foreach mode,func shift,$$(foreach corner,slow fast typ,\
	    $$(call view_slack_run,$$(corner),$$(mode),$(2))))) \
	{ echo "$$(view_clocks_border)"; \
	  printf '%-10s %-6s %5s %-8s %-4s %8s %8s %9s %9s %10s %s\n' level corner slew clock edge "view min" "view max" \
	      "sinks min" "sinks max" difference verdict; \
	  echo "$$(view_clocks_border)"; \
	  for corner in slow fast typ; do sed -n 's/^TREE //p' $$(@D)/check_clocks_$$$$corner.log; done; \
	  echo "$$(view_clocks_border)"; } > $$(@D)/view_clocks.rst; \
	cat $$(@D)/view_clocks.rst; \
	$$(if $$(filter jyc_top,$(1)),$$(view_slack_table)) \
	if [ -n "$$$$failed" ]; then echo "views disagree with the layout timed flat:$$$$failed"; exit 1; fi
	cp $$< $$@
endef

$(foreach level,jyc_stripe jyc_top,$(eval $(call view_check,$(level),$(B)/$(level))))

# Layout beside the other views, with a stamp of its own so that a new GDS alone does not
# rewrite the timing views
$(foreach level,jyc_stripe jyc_top,$(eval $(call stamp,$(B)/$(level)/handoff_gds.hash,$(B)/$(level)/final.gds,)))

$(B)/jyc_stripe/handoff/jyc_stripe.gds: $(B)/jyc_stripe/handoff_gds.hash
	mkdir -p $(@D)
	cp $(B)/jyc_stripe/final.gds $@

$(B)/jyc_top/handoff/jyc_top.gds: $(B)/jyc_top/handoff_gds.hash
	mkdir -p $(@D)
	cp $(B)/jyc_top/final.gds $@
