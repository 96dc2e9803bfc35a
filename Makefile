
BUILD ?= build
SEED ?= 1
SEEDS ?= 1 2 3 4
PYTHON ?= python3

RTL_PKG := rtl/fla_pkg.sv
RTL_ALL := $(sort $(shell find rtl -name '*.sv'))
RTL_PACKAGES := $(RTL_PKG) $(filter-out $(RTL_PKG),$(filter %_pkg.sv,$(RTL_ALL)))
RTL := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(RTL_ALL))
PRIMITIVES := $(sort $(wildcard sim/ecp5/*.v))
PRIMITIVE_NAMES := $(basename $(notdir $(PRIMITIVES)))
LPF := constraints/fla.lpf
STAGE := $(PYTHON) scripts/stage.py

.PHONY: test netlist lint model-test unit-tests lpf-check tb-smoke synth tmr-check tmr-negative mutants pack-check floorplan-check check-tests region-check post-route fourstate gate-smoke coverage \
        breakdown pnr timing pack seeds signoff long rates flash-image ooc model full clean

UNITS := coding rs lane builder merge out trigger monitors
TEST_GROUPS := lint model-test $(addprefix unit-,$(UNITS)) lpf-check check-tests netlist \
               tb-smoke fourstate mutants
TEST_JOBS ?= 8

# Groups run side by side, each with its own log, and every group runs even
# after another fails. A group that leaves no result counts as failed.
test:
	@rm -rf $(BUILD)/groups && mkdir -p $(BUILD)/groups
	@$(MAKE) -k -j$(TEST_JOBS) $(addprefix group-,$(TEST_GROUPS)); \
	passed=$$(ls $(BUILD)/groups | grep -c '\.passed$$'); \
	failed=$$(( $(words $(TEST_GROUPS)) - passed )); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

group-%:
	@start=$$(date +%s); \
	if $(MAKE) -j1 $* > $(BUILD)/groups/$*.log 2>&1; then \
	    touch $(BUILD)/groups/$*.passed; \
	    echo "group $* passed in $$(( $$(date +%s) - start )) s"; \
	else \
	    echo "test group $* failed, end of $(BUILD)/groups/$*.log:"; \
	    tail -n 40 $(BUILD)/groups/$*.log; \
	fi

netlist:
	$(MAKE) synth
	$(MAKE) tmr-check
	$(MAKE) pack-check
	$(MAKE) floorplan-check

# LINT
lint:
	scripts/lint.sh $(BUILD)/lint $(RTL) -- $(PRIMITIVES)

# REFERENCE MODEL
model-test:
	$(MAKE) -C model test BUILD=$(abspath $(BUILD))/model

# POST-ROUTE CHECKS ON HAND-MADE INPUTS
check-tests:
	scripts/test_checks.sh
	scripts/test_check_timing.sh
	scripts/test_flash_image.sh $(BUILD)/flash-test
	scripts/test_flash_gate.sh
	scripts/test_check_regions.sh

# UNIT BENCHES
unit-tests: $(addprefix unit-,$(UNITS))

UNIT_BUILDS := $(addprefix $(BUILD)/,builder coding rs lane merge outfix trigger monitors)

unit-%:
	@mkdir -p $(UNIT_BUILDS)
	$(MAKE) -C tb/unit/$* test

unit-coding unit-rs:
	@mkdir -p $(UNIT_BUILDS)
	$(MAKE) -C tb/unit/$(@:unit-%=%) test
	$(MAKE) -C tb/unit/$(@:unit-%=%) model

# PINS
lpf-check:
	$(PYTHON) scripts/check_lpf.py $(LPF)
	scripts/test_check_lpf.sh

# SYNTHESIS
MAPPING := flow/map_area.ys flow/map_area.abc

$(BUILD)/synth/fla_top.json: $(RTL) $(PRIMITIVES) flow/synth.sh $(MAPPING)
	@mkdir -p $(BUILD)/synth
	$(STAGE) synth --inputs $(RTL) $(PRIMITIVES) flow/synth.sh $(MAPPING) --outputs $@ -- \
	    flow/synth.sh $(BUILD)/synth fla_top "$(PRIMITIVE_NAMES)" $(PRIMITIVES) $(RTL)

synth: $(BUILD)/synth/fla_top.json

# Every module kept whole, for the utilisation per unit
$(BUILD)/breakdown/stat.txt: $(RTL) $(PRIMITIVES) flow/breakdown.sh $(MAPPING)
	@mkdir -p $(BUILD)/breakdown
	$(STAGE) breakdown --inputs $(RTL) $(PRIMITIVES) flow/breakdown.sh $(MAPPING) --outputs $@ -- \
	    flow/breakdown.sh $(BUILD)/breakdown fla_top "$(PRIMITIVE_NAMES)" $(PRIMITIVES) $(RTL)

breakdown: $(BUILD)/breakdown/stat.txt

tmr-check: synth tmr-negative
	$(PYTHON) scripts/check_tmr.py $(BUILD)/synth/fla_top.json flow/tmr_units.txt

tmr-negative:
	scripts/test_check_tmr.sh $(BUILD)/tmr-negative "$(PRIMITIVE_NAMES)" $(PRIMITIVES) $(RTL)

# PLANTED FAULTS
mutants:
	$(PYTHON) scripts/mutants.py run --build $(BUILD)/mutants

# PACKING ONLY, FOR CI
pack-check: synth
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(BUILD)/synth/fla_top.json \
	    --lpf $(LPF) --pack-only --log $(BUILD)/synth/pack.log

floorplan-check: synth
	scripts/test_check_floorplan.sh $(BUILD)/synth/fla_top.json $(LPF) $(BUILD)/floorplan

# PLACE AND ROUTE
pnr: $(BUILD)/pnr/seed$(SEED)/fla_top.config

FLOORPLAN := constraints/floorplan.py
REGIONS := constraints/regions.txt
# The copy regions place but do not yet route (runs/full-dd8fb8e), so they
# are applied only with REGIONS_ON=1.
REGIONS_ON ?= 0
PLACER ?= static
ROUTER ?= router1

$(BUILD)/pnr/seed%/fla_top.config: $(BUILD)/synth/fla_top.json $(LPF) $(FLOORPLAN) $(REGIONS) flow/pnr.sh
	@mkdir -p $(dir $@)
	$(STAGE) pnr-seed$*-regions$(REGIONS_ON)-$(PLACER)-$(ROUTER) --inputs $(BUILD)/synth/fla_top.json $(LPF) $(FLOORPLAN) $(REGIONS) flow/pnr.sh --outputs $@ -- \
	    env FLA_REGIONS=$(REGIONS_ON) FLA_PLACER=$(PLACER) FLA_ROUTER=$(ROUTER) flow/pnr.sh $(dir $@) $(BUILD)/synth/fla_top.json $(LPF) $* $(FLOORPLAN)

# Every check of a routed seed: clocks, copy regions, crossings, hold
post-route: pnr
	scripts/signoff_seed.sh $(BUILD)/pnr/seed$(SEED) $(REGIONS) $(foreach c,$(CLOCKS),'$(c)')

region-check: pnr
	$(PYTHON) scripts/check_regions.py $(BUILD)/pnr/seed$(SEED)/routed.json $(REGIONS)

# The bitstream is packed from a routed run even when a clock is missed, so
# that the configuration is seen to pack, and the target then fails on the miss.
CLOCKS := $$glbnet$$clk_core $$glbnet$$clk_osc $$glbnet$$clk_trigger $$glbnet$$sclk_left \
          $$glbnet$$sclk_out $$glbnet$$sclk_right bc_clk$$TRELLIS_IO_IN

timing: pnr
	$(PYTHON) scripts/check_timing.py $(BUILD)/pnr/seed$(SEED)/report.json $(foreach c,$(CLOCKS),'$(c)')

pack: $(BUILD)/pnr/seed$(SEED)/fla_top.bit
	$(PYTHON) scripts/check_timing.py $(BUILD)/pnr/seed$(SEED)/report.json $(foreach c,$(CLOCKS),'$(c)')

$(BUILD)/pnr/seed%/fla_top.bit: $(BUILD)/pnr/seed%/fla_top.config
	ecppack --compress $< $@

seeds:
	$(MAKE) -j4 $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s)/fla_top.config)

# FLASH IMAGE
# Both images come from routed seeds that already exist and pass every
# post-route check; a missing or failing seed stops the target rather than
# starting a place and route. The golden image can never be rewritten in
# the field, so it gets the same checks.
OPERATING_SEED ?= $(SEED)
GOLDEN_SEED ?= $(OPERATING_SEED)
ECPPACK ?= ecppack

flash-image:
	@for seed in $(OPERATING_SEED) $(GOLDEN_SEED); do \
	    scripts/signoff_seed.sh $(BUILD)/pnr/seed$$seed $(REGIONS) $(foreach c,$(CLOCKS),'$(c)') || { \
	        echo "flash-image: seed $$seed is not signed off, no image packed"; exit 1; }; \
	done
	@mkdir -p $(BUILD)/flash
	$(ECPPACK) --compress --bootaddr 0x000000 $(BUILD)/pnr/seed$(OPERATING_SEED)/fla_top.config $(BUILD)/flash/operating.bit
	$(ECPPACK) --compress --bootaddr 0x000000 $(BUILD)/pnr/seed$(GOLDEN_SEED)/fla_top.config $(BUILD)/flash/golden.bit
	$(PYTHON) scripts/flash_image.py --operating $(BUILD)/flash/operating.bit \
	    --golden $(BUILD)/flash/golden.bit --flash $(BUILD)/flash/fla_flash.bin \
	    --slot $(BUILD)/flash/operating.bin

# UNITS OUT OF CONTEXT
ooc:
	OOC_UNITS="$(OOC_UNITS)" OOC_SEEDS="$(OOC_SEEDS)" flow/ooc.sh $(BUILD)/ooc "$(PRIMITIVE_NAMES)" $(PRIMITIVES) -- $(RTL)

# TESTBENCH
tb-smoke:
	scripts/known_miss.sh tb-smoke $(MAKE) -C tb/top smoke

# FOUR-STATE START-UP, GATE-LEVEL SMOKE, COVERAGE
fourstate:
	$(MAKE) -C tb/fourstate run plant

gate-smoke: synth
	$(MAKE) -C tb/gate smoke SYNTH_JSON=$(abspath $(BUILD))/synth/fla_top.json

coverage:
	$(MAKE) -C tb/coverage long

# PROTOCOL MODELS, OUTSIDE CI
model:
	$(MAKE) -C formal model

# FULL-SIZE RESULTS
# Release rule: every seed is signed off and reported, and the committed seed
# and at least one other must pass.
signoff: seeds
	@passed=""; for seed in $(SEEDS); do \
	    scripts/signoff_seed.sh $(BUILD)/pnr/seed$$seed $(REGIONS) $(foreach c,$(CLOCKS),'$(c)') \
	        && passed="$$passed $$seed"; \
	done; \
	echo "seeds signed off:$${passed:- none}"; \
	case " $$passed " in *" $(SEED) "*) ;; *) echo "signoff: committed seed $(SEED) not signed off"; exit 1;; esac; \
	test $$(echo $$passed | wc -w) -ge 2 || { echo "signoff: no second seed signed off"; exit 1; }

long:
	$(MAKE) -C tb/top long

rates:
	$(MAKE) -C tb/top rates

# Every stage runs even after another fails (-k), and the records are written
# from whatever ran; the target fails if any stage did.
FULL_STAGES := test ooc breakdown signoff pack long rates gate-smoke coverage flash-image

full:
	@status=0; $(MAKE) -k $(FULL_STAGES) || status=$$?; \
	$(PYTHON) scripts/report.py $(BUILD) runs/latest || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
