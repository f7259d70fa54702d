# Checks of every landing, called by .ci/run as `make ci`
.PHONY: ci ci-model ci-unit ci-extra ci-xcheck ci-signoff-top ci-signoff-stripe ci-early

SIGNOFF ?= signoff
CI_CORES ?= 4
# The top's mutants take most of CI's time: 728 s at 8 cores on release 1.2, and the gated
# RTL simulates about three times slower (204 s of bench runs against 65 s)
CI_MUTANT_CORES ?= 12

ci: ci-model ci-unit ci-extra ci-xcheck ci-signoff-top ci-signoff-stripe ci-place ci-early antenna-strict-cases

ci-model:
	python3 -m pytest -q tests/model

ci-unit:
	UNIT_JOBS=3 tests/unit/run.sh

# Top-level cases beyond the twelve runs of sign-off's bench
ci-extra:
	tests/extra/run.sh

ci-xcheck:
	tests/xcheck/run.sh

# Mutants and coverage run at the top, whose bench drives every unit
ci-signoff-top: bench-cases
	$(SIGNOFF) run signoff/jyc_top.toml --only lock,design,bench,coverage,mutants -j $(CI_MUTANT_CORES) --out $(B)/signoff/ci_top

ci-signoff-stripe: bench-cases
	$(SIGNOFF) run signoff/jyc_stripe.toml --only lock,design,bench -j $(CI_CORES) --out $(B)/signoff/ci_stripe

# The stripe is judged on the database that CI placed, the top on its netlist
ci-early: ci-place top-synth
	$(SIGNOFF) run signoff/jyc_stripe.toml --early $(STRIPE)/place.odb --out $(B)/signoff/ci_early_stripe
	$(SIGNOFF) run signoff/jyc_top.toml --early $(TOP)/synth.v --out $(B)/signoff/ci_early_top

# Pictures for runs/pictures, from the placed and the finished databases
.PHONY: pictures
picture = LEVEL_DIR=$(1) PICTURE_STAGE=$(2) PICTURE_RESOLUTION=$(3) PICTURE_FILE=runs/pictures/$(4).png \
    QT_QPA_PLATFORM=offscreen $(OR_TCL) flow/picture.tcl
pictures: $(STRIPE)/place.odb $(TOP)/place.odb $(STRIPE)/final.odb $(TOP)/final.odb
	mkdir -p runs/pictures
	$(call picture,$(STRIPE),place,2.0,jyc_stripe_place)
	$(call picture,$(TOP),place,4.0,jyc_top_place)
	$(call picture,$(STRIPE),final,2.0,jyc_stripe_final)
	$(call picture,$(TOP),final,4.0,jyc_top_final)
