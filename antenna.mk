# Strict antenna check of the finished GDS, included by the Makefile
# The kit's antenna deck counts a diode or driver on a gate's net however high the metal
# that joins it, and check_antennas in the flow sees neither the gates and metal inside a
# partition, nor all of an SRAM's own metal, nor a wire across a partition's edge as one
# net with what lies behind the pin. A copy of the deck, made at run time
# outside the repository, counts each layer's metal unless a diode is joined to the gate
# by that layer, and reads the whole GDS with the partitions and SRAMs in it.
.PHONY: antenna-strict antenna-strict-stripe antenna-strict-top antenna-strict-cases

KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
STRICT_DIR := $(B)/antenna_strict
STRICT_DECK := $(STRICT_DIR)/strict.drc
STRICT_THREADS ?= $(NUM_THREADS)
# The deck writes its report beside the GDS; the summary names each gate from the odb
strict_run = (cd $(dir $(1)) && klayout -b -r $(CURDIR)/$(STRICT_DECK) -rd input=$(notdir $(1)) -rd topcell=$(2) \
    -rd report=$(4) -rd threads=$(STRICT_THREADS)) > $(3) 2>&1

$(STRICT_DECK): $(KIT_DECKS)/antenna.drc antenna.mk
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $< > $@
	grep -q '"d" => diode, var =>' $@ && grep -q "put('has_diode', 0)" $@ || { rm $@; echo "strict deck: edit did not apply"; exit 1; }

antenna-strict: antenna-strict-stripe antenna-strict-top

antenna-strict-stripe: $(STRICT_DECK)
	test -f $(STRIPE)/final.gds
	rm -f $(STRIPE)/antenna_strict.lyrdb
	$(call strict_run,$(STRIPE)/final.gds,jyc_stripe,$(STRIPE)/reports/antenna_strict.log,antenna_strict.lyrdb)
	$(OR_PY) flow/antenna_strict.py $(STRIPE)/antenna_strict.lyrdb --out $(STRIPE)/reports/antenna_strict.txt \
	    --odb $(STRIPE)/final.odb

antenna-strict-top: $(STRICT_DECK)
	test -f $(TOP)/final.gds
	rm -f $(TOP)/antenna_strict.lyrdb
	$(call strict_run,$(TOP)/final.gds,jyc_top,$(TOP)/reports/antenna_strict.log,antenna_strict.lyrdb)
	$(OR_PY) flow/antenna_strict.py $(TOP)/antenna_strict.lyrdb --out $(TOP)/reports/antenna_strict.txt \
	    --odb $(TOP)/final.odb --partition-odb $(STRIPE)/final.odb

# The check on three small layouts: a gate under a long Metal2 wire alone must fail, with
# a diode joined on Metal2 pass, and with the diode joined only on Metal3 fail.
antenna-strict-cases: $(STRICT_DECK)
	rm -rf $(STRICT_DIR)/cases
	$(PYTHON_EXE) tests/antenna/cases.py $(STRICT_DIR)/cases
	for case in bare:1 diode:0 late:1; do \
	    name=antenna_$${case%%:*}; want=$${case##*:}; \
	    $(call strict_run,$(STRICT_DIR)/cases/$$name.gds,$$name,$(STRICT_DIR)/cases/$$name.log,$$name.lyrdb); \
	    status=0; python3 flow/antenna_strict.py $(STRICT_DIR)/cases/$$name.lyrdb --out $(STRICT_DIR)/cases/$$name.txt || status=$$?; \
	    if [ $$status != $$want ]; then echo "antenna case $$name: status $$status, expected $$want"; exit 1; fi; \
	    echo "antenna case $$name: status $$status as expected"; \
	done
