SHELL := /bin/bash
TOP := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HERE := $(TOP)/tb/coverage
BUILD ?= $(TOP)/build/verif/coverage
CASE_DIR := $(TOP)/tests/cases/tb

VERILATOR ?= verilator
VERILATOR_COVERAGE ?= verilator_coverage
PYTHON ?= python3
THRESHOLD ?= 90
CASES ?= smoke
# Every case of the long top-level set with its fault runs, taken from the
# bench's own lists; planted cases and double-fault runs, which are made to
# fail, are left out
include $(TOP)/tb/top/cases.mk
LONG_CASES := $(foreach run,$(filter-out planted_%,$(LONG_RUNS)),$(if $(findstring :differ:,$(run)),, \
	$(if $(filter %:plain,$(run)),$(run:%:plain=%),$(subst :fault:,+,$(run)))))

.PHONY: all build run report long clean

all: report

# SOURCES
PACKAGES := $(TOP)/rtl/fla_pkg.sv $(sort $(wildcard $(TOP)/rtl/*/*_pkg.sv))
RTL_ALL := $(wildcard $(TOP)/rtl/*.sv $(TOP)/rtl/*/*.sv)

ifeq ($(wildcard $(TOP)/rtl/core/fla_core.sv),)
STANDIN := $(TOP)/build/tb/standin
CORE_NOTE := echo "note: fla_core missing, measuring on the stand-in in $(STANDIN)"
else
STANDIN :=
CORE_NOTE := true
endif

LIBRARIES := $(STANDIN) $(sort $(dir $(RTL_ALL))) $(TOP)/sim/ecp5

$(BUILD)/design.txt: FORCE
	@mkdir -p $(BUILD)
	@$(CORE_NOTE)
	$(HERE)/design_files.py --top fla_top $(addprefix --package ,$(PACKAGES)) \
		$(addprefix --library ,$(LIBRARIES)) --exclude $(TOP)/sim $(TOP)/rtl/top/fla_top.sv > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# BENCH
# The top-level bench is built by its own Makefile in this build folder, with
# line coverage and the hook that saves the counts added to its Verilator
# command. The model library follows BUILD into model/ below it. A change of
# the hook alone forces a rebuild.
BENCH := $(BUILD)/obj/Vfla_top
HOOK := $(HERE)/coverage_hook.sv $(HERE)/coverage_hook.cpp

$(BUILD)/hook.stamp: $(HOOK)
	@mkdir -p $(BUILD)
	rm -f $(BENCH)
	touch $@

build: $(BUILD)/hook.stamp
	start=$$(date +%s); \
	$(MAKE) -C $(TOP)/tb/top build BUILD=$(BUILD) STANDIN=$(STANDIN) \
		VERILATOR="$(VERILATOR) --coverage-line $(HOOK)"; \
	status=$$?; echo "bench build $$(( $$(date +%s) - start )) s" | tee $(BUILD)/build_time.txt; exit $$status

# RUNS
# The cases run side by side, at most RUN_JOBS at a time, and each writes its
# own counts. A failing case is reported and its counts are still merged,
# because the lines it ran were run. A name such as
# smoke_errors+smoke_errors.fault runs the case with that fault file
# appended, as the fault runs of tb/top do.
RUN_JOBS ?= 6

run: build
	@mkdir -p $(BUILD)/runs
	rm -f $(BUILD)/runs/*.dat $(BUILD)/runs/*.status
	cd $(BUILD)/runs && printf '%s\n' $(CASES) | xargs -P $(RUN_JOBS) -I NAME sh -c '\
		start=$$(date +%s); \
		cat $$(echo NAME | sed "s|^[^+]*|&.case|; s|+| |g; s|[^ ][^ ]*|$(CASE_DIR)/&|g") > NAME.case; \
		FLA_COVERAGE_FILE=NAME.dat $(BENCH) NAME.case > NAME.log 2>&1; \
		echo "$$? $$(( $$(date +%s) - start ))" > NAME.status'
	cd $(BUILD)/runs && for name in $(CASES); do \
		read status seconds < $$name.status; \
		echo "$$(tail -1 $$name.log), $$seconds s"; \
		[ $$status -eq 0 ] || echo "note: case $$name failed, log $(BUILD)/runs/$$name.log"; \
		test -s $$name.dat || { echo "FAIL case $$name wrote no coverage"; exit 1; }; \
	done

# REPORT
report: run $(BUILD)/design.txt
	$(VERILATOR_COVERAGE) --write $(BUILD)/merged.dat $(BUILD)/runs/*.dat
	$(VERILATOR_COVERAGE) --write-info $(BUILD)/merged.info $(BUILD)/merged.dat
	$(PYTHON) $(HERE)/coverage_report.py $(BUILD)/merged.info --rtl $(TOP)/rtl \
		--design $(BUILD)/design.txt --threshold $(THRESHOLD) | tee $(BUILD)/report.txt; \
		exit $${PIPESTATUS[0]}

long:
	$(MAKE) -f $(HERE)/Makefile report CASES="$(LONG_CASES)"

clean:
	rm -rf $(BUILD)
