# Integration reports on the finished levels: clock arrival at the port registers and
# the constraints' exceptions, included by the Makefile
.PHONY: clock-arrival exception-report

# Every figure names the build that made it
BUILD_NAME ?=
build_name_given = $(if $(BUILD_NAME),,$(error name the build: make $@ BUILD_NAME=NAME))

# Clock arrival at the port registers, both levels, slow and fast
# Scan groups are measured in both modes, the others in func. Each level's rows are
# gathered into a table for the integration notes.
arrival_border := ===== ====== ============================ ======== ========= ======= ======= =======

clock-arrival:
	$(build_name_given)
	mkdir -p $(MEASURE)/jyc_stripe $(MEASURE)/jyc_top
	failed=""; \
	$(foreach level,jyc_stripe jyc_top,$(foreach mode,func shift,$(foreach corner,slow fast,\
	    BUILD_NAME=$(BUILD_NAME) $(call sta_run,clock_arrival.tcl,$(level),$(mode),$(corner),arrival_$(mode)_$(corner))))) \
	$(verdict)
	for level in jyc_stripe jyc_top; do \
	    { echo "$(arrival_border)"; \
	      printf '%-5s %-6s %-28s %-8s %9s %7s %7s %7s\n' mode corner group clock registers mean min max; \
	      echo "$(arrival_border)"; \
	      for mode in func shift; do for corner in slow fast; do \
	          sed -n 's/^ARRIVAL //p' $(MEASURE)/$$level/arrival_$${mode}_$$corner.log; \
	      done; done; \
	      echo "$(arrival_border)"; } > $(MEASURE)/$$level/clock_arrival.rst; \
	    echo "$$level, build $(BUILD_NAME)"; cat $(MEASURE)/$$level/clock_arrival.rst; \
	done

# Exceptions and case analysis of both levels in both modes, on the final database at the
# slow corner. The top reads the stripe by its hand-off view, as sign-off does. An exception
# may match nothing in one mode (a bound that starts at registers, where shift reaches the
# same pins from the reset ports), but it must match in some mode.
EXCEPTION_TABLE = $(MEASURE)/exceptions.txt
CONSTRAINTS ?= constraints
EXCEPTION_LEVELS ?= jyc_stripe jyc_top
exception_libs = $(stdcell_lib_slow) $(if $(filter jyc_top,$(1)),$(foreach m,$(TOP_MACROS),$(call sram_slow,$(m))) \
    $(STRIPE)/handoff/jyc_stripe_slow.lib,$(foreach m,$(STRIPE_MACROS),$(call sram_slow,$(m))))
exception_run = DESIGN=$(1) SIGNOFF_MODE=$(2) LEVEL_DIR=$(B)/$(1) SDC_FILE=$(CONSTRAINTS)/$(1).sdc \
    LIB_FILES="$(call exception_libs,$(1))" BUILD_NAME=$(BUILD_NAME) $(OR_TCL) flow/exception_report.tcl 2>&1 \
    | tee $(MEASURE)/$(1)/exceptions_$(2).log || failed="$$failed $(1)/$(2)";

exception-report:
	$(build_name_given)
	mkdir -p $(foreach level,$(EXCEPTION_LEVELS),$(MEASURE)/$(level))
	failed=""; \
	$(foreach level,$(EXCEPTION_LEVELS),$(foreach mode,func shift,$(call exception_run,$(level),$(mode)))) \
	$(verdict)
	cat $(foreach level,$(EXCEPTION_LEVELS),$(MEASURE)/$(level)/exceptions_func.log $(MEASURE)/$(level)/exceptions_shift.log) \
	    | sed -n 's/^EXCEPTION //p' > $(EXCEPTION_TABLE)
	cat $(EXCEPTION_TABLE)
	cat $(foreach level,$(EXCEPTION_LEVELS),$(MEASURE)/$(level)/exceptions_*.log) \
	    | awk '$$1 == "COVERS" && $$4 != "set_case_analysis" && $$4 != "create_generated_clock" { \
	          key = $$2 " line " $$3 " " $$4; total[key] += $$5 } \
	      END { for (key in total) if (total[key] == 0) { print "FAIL " key " matches no path in any mode"; bad = 1 } \
	          exit bad }'
	@echo "EXCEPTIONS COUNTED, build $(BUILD_NAME)"
