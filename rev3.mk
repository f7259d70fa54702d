# Revision 3 of the register map, made in metal on the finished top of release 1.1
# The RTL, bench, model and cases of revision 3 are eco/rev3.patch applied to a copy of
# rtl/, tb/, model/ and tests/ in build/rev3. The copy is synthesised only as the reference
# for equivalence, and the layout change is eco/rev3_layout.patch on the top's final database.
.PHONY: rev3-copy rev3-synth rev3 rev3-handoff

REV3 := $(B)/rev3
REV3_PATCH := eco/rev3.patch
rev3_sources := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.v model/*.py tests/*/*.py tests/*/*.sv tests/*/*.v \
    tests/*/*.sh tests/*/*.tcl))

rev3-copy: $(REV3)/design.json
rev3-synth: $(REV3)/synth.v

# The patched copy, whose cases are written again by its own model
$(eval $(call stamp,$(REV3)/copy.hash,$(REV3_PATCH) $(rev3_sources) flow/patched_design.py design.json,))

$(REV3)/design.json: $(REV3)/copy.hash
	rm -rf $(addprefix $(REV3)/,rtl tb model tests)
	mkdir -p $(REV3)
	cp -r rtl tb model tests $(REV3)/
	rm -rf $(REV3)/tests/cases
	patch -p1 -s -d $(REV3) < $(REV3_PATCH)
	python3 $(REV3)/model/make_cases.py --out $(REV3)/tests/cases
	python3 flow/patched_design.py design.json $(REV3) $@

# Synthesis of the copy, with the top's settings
$(REV3)/%: export DESIGN := jyc_top
$(REV3)/%: export LEVEL_DIR := $(CURDIR)/$(REV3)
$(REV3)/%: export RTL_DIR := $(CURDIR)/$(REV3)/rtl
$(REV3)/%: export BLACKBOX_MODULES := jyc_stripe
$(REV3)/%: export MACRO_SLOW_LIBS := $(foreach m,$(TOP_MACROS) $(STRIPE_MACROS),$(call sram_slow,$(m)))

$(eval $(call stamp,$(REV3)/synth.hash,$(REV3)/copy.hash flow/synth.tcl $(SLOW_STDCELL_LIB) $(ABC_SCRIPT),\
    $(CLOCK_PERIOD_PS) $(DONT_USE_CELLS)))

$(REV3)/synth.v: $(REV3)/synth.hash
	$(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl > /dev/null
	@grep -A3 "Chip area for top module" $(@D)/synth_stat.txt

# The patch again from an edited copy: make rev3-copy, edit build/rev3, make rev3-patch.
# The cases are left out, since the copy's model writes them.
.PHONY: rev3-patch
rev3-patch:
	rm -rf $(REV3)/diff
	mkdir -p $(REV3)/diff/a $(REV3)/diff/b
	cp -r rtl tb model tests $(REV3)/diff/a/
	cp -r $(addprefix $(REV3)/,rtl tb model tests) $(REV3)/diff/b/
	rm -rf $(REV3)/diff/a/tests/cases $(REV3)/diff/b/tests/cases
	find $(REV3)/diff -name __pycache__ -prune -exec rm -rf {} +
	cd $(REV3)/diff && { diff -ruN a b || test $$? = 1; } \
	    | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/' > $(CURDIR)/$(REV3_PATCH)
	rm -rf $(REV3)/diff
	grep -c '^+++ ' $(REV3_PATCH)

# The layout change on the 1.1 top, built in the same run as the top
.PHONY: rev3-layout
REV3_LAYOUT := $(TOP)/rev3

rev3-layout: $(call change_outputs,$(REV3_LAYOUT),jyc_top)

$(eval $(call metal_change,$(REV3_LAYOUT),jyc_top,$(TOP),eco/rev3_layout.patch,built))

# Everything of revision 3 that sign-off judges: the copy, its synthesis, and the layout
# with its hand-off views, which make handoff gives as the top's
rev3-handoff: rev3-layout
rev3: rev3-copy rev3-synth rev3-layout
