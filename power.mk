# Power reports of both levels for the hand-off, and the cell count of each level by module
.PHONY: power-reports size-report

POWER := $(MEASURE)/power
STRIPE_COPIES := u_stripe0 u_stripe1 u_stripe2 u_stripe3
power_reports = $(foreach window,full idle,$(B)/$(1)/handoff/$(1)_power_$(window).rpt)

power-reports: $(call power_reports,jyc_top) $(call power_reports,jyc_stripe)

# Both windows must annotate the same pins, since the idle window's activities are set over the full window's
same_pins = cmp <(cut -d' ' -f1 $(1)) <(cut -d' ' -f1 $(2))

# Top, flat with every stripe copy
$(call power_reports,jyc_top) $(POWER)/copies.txt &: $(ACTIVITY)/full.activity $(ACTIVITY)/idle.activity \
    flow/power_report.tcl flow/activity.tcl flow/measure_load.tcl $(TOP_FINAL).v $(STRIPE_FINAL).v \
    $(TOP_FINAL)_typ.spef $(STRIPE_FINAL)_typ.spef
	mkdir -p $(POWER) $(TOP)/handoff
	$(call same_pins,$(ACTIVITY)/full.activity,$(ACTIVITY)/idle.activity)
	$(call session,jyc_top,func,typ) COPIES="$(STRIPE_COPIES)" ACTIVITY_PATTERN=$(ACTIVITY)/%s.activity \
	    RUN_LOG_PATTERN=$(ACTIVITY)/%s_run.log REPORT_PATTERN=$(TOP)/handoff/jyc_top_power_%s.rpt \
	    COPY_SUMMARY=$(POWER)/copies.txt \
	    $(STA) -no_splash -threads $(NUM_THREADS) -exit flow/power_report.tcl 2>&1 | tee $(POWER)/jyc_top.log

# Stripe, alone with the activity of its busiest copy in the flat run
# The copy's pins are found in the flat activity under the copy's name.
$(call power_reports,jyc_stripe) &: $(POWER)/copies.txt $(ACTIVITY)/full.activity $(ACTIVITY)/idle.activity \
    flow/power_report.tcl flow/activity.tcl flow/measure_load.tcl $(STRIPE_FINAL).v $(STRIPE_FINAL)_typ.spef
	mkdir -p $(STRIPE)/handoff
	copy=$$(awk '$$1 == "busiest" {print $$2}' $(POWER)/copies.txt); \
	for window in full idle; do \
	    sed -n "s|^$$copy/||p" $(ACTIVITY)/$$window.activity > $(POWER)/jyc_stripe_$$window.activity; \
	done; \
	$(call same_pins,$(POWER)/jyc_stripe_full.activity,$(POWER)/jyc_stripe_idle.activity); \
	$(call session,jyc_stripe,func,typ) COPY=$$copy CONTEXT=$(POWER)/copies.txt \
	    ACTIVITY_PATTERN=$(POWER)/jyc_stripe_%s.activity RUN_LOG_PATTERN=$(ACTIVITY)/%s_run.log \
	    REPORT_PATTERN=$(STRIPE)/handoff/jyc_stripe_power_%s.rpt \
	    $(STA) -no_splash -threads $(NUM_THREADS) -exit flow/power_report.tcl 2>&1 | tee $(POWER)/jyc_stripe.log

# Cells of each level by module and function at synthesis, and by kind in the final layout
size-report: $(STRIPE)/synth.v $(STRIPE)/final.def $(TOP)/synth.v $(TOP)/final.def flow/size_report.py
	mkdir -p $(MEASURE)
	$(PYTHON) flow/size_report.py $(stdcell_lib_typ) $(MEASURE)/size_report.txt \
	    jyc_stripe $(STRIPE)/synth.v $(STRIPE)/final.def jyc_top $(TOP)/synth.v $(TOP)/final.def
