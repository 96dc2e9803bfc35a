TOP := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(TOP)/build/tb
CASES := $(TOP)/tests/cases/tb
MODEL_LIBRARY := $(BUILD)/model/libfla_model.a

VERILATOR ?= verilator
IVERILOG ?= iverilog
JOBS ?= 8

# SOURCES
PRIMITIVES := $(sort $(wildcard $(TOP)/sim/ecp5/*.v))
PACKAGES := $(TOP)/rtl/fla_pkg.sv $(sort $(wildcard $(TOP)/rtl/*/*_pkg.sv))
RTL_DIRS := $(sort $(dir $(wildcard $(TOP)/rtl/*/*.sv)))
RTL_FILES := $(wildcard $(TOP)/rtl/*.sv $(TOP)/rtl/*/*.sv)

# The stand-in fabric in the build folder is used only while rtl/core has no
# fla_core, and the run says so.
ifeq ($(wildcard $(TOP)/rtl/core/fla_core.sv),)
STANDIN := $(BUILD)/standin
CORE_NOTE := echo "note: fla_core missing, running on the stand-in in $(STANDIN)"
else
STANDIN :=
CORE_NOTE := true
endif

# Only the registers of the control copies, the block RAMs and the bench's
# probes are public (public.vlt), because making every signal public slowed
# the full design down several times. PUBLIC=--public-flat-rw opens every
# signal to trace and report paths. The symbol table is built at -O0
# (OPT_SLOW) because at -O2 it takes minutes to compile.
PUBLIC ?= $(TOP)/tb/top/public.vlt
VERILATOR_FLAGS := --cc --exe --build --timing --vpi $(PUBLIC) -O3 \
	--timescale 1ps/1fs +define+FLA_SIM_TAP_BY_TB \
	-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
	--top-module fla_top +libext+.sv+.v \
	$(addprefix -y ,$(STANDIN) $(RTL_DIRS) $(TOP)/rtl $(TOP)/sim/ecp5) \
	-CFLAGS "-std=c++20 -I$(TOP)/model" -LDFLAGS "$(MODEL_LIBRARY)" -j $(JOBS) \
	-MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O0 OPT_GLOBAL=-O2"

BENCH := $(BUILD)/obj/Vfla_top
TB_SOURCES := $(TOP)/tb/top/tb_main.cpp $(TOP)/tb/top/bench.cpp $(TOP)/tb/top/flash.cpp $(TOP)/tb/top/counters.cpp

.PHONY: all primitives build smoke long rates case clean

all: smoke

# PRIMITIVE MODELS
primitives:
	@mkdir -p $(BUILD)/primitives
	$(IVERILOG) -g2012 -o $(BUILD)/primitives/icarus.vvp $(TOP)/tb/top/primitives_tb.sv $(PRIMITIVES)
	vvp -n $(BUILD)/primitives/icarus.vvp | tee $(BUILD)/primitives/icarus.log
	grep -q " 0 failed" $(BUILD)/primitives/icarus.log
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module primitives_tb \
		-Mdir $(BUILD)/primitives/obj -j $(JOBS) $(TOP)/tb/top/primitives_tb.sv $(PRIMITIVES) > $(BUILD)/primitives/verilate.log
	$(BUILD)/primitives/obj/Vprimitives_tb | tee $(BUILD)/primitives/verilator.log
	grep -q " 0 failed" $(BUILD)/primitives/verilator.log

# TOP-LEVEL BENCH
# The model library is built in this bench's own build folder, because BUILD
# given on the command line also reaches the model's make.
$(MODEL_LIBRARY): FORCE
	$(MAKE) -C $(TOP)/model lib BUILD=$(BUILD)/model

$(BENCH): $(MODEL_LIBRARY) $(TB_SOURCES) $(TOP)/tb/top/bench.hpp $(TOP)/tb/top/flash.hpp $(TOP)/tb/top/counters.hpp $(PRIMITIVES) $(RTL_FILES) $(wildcard $(STANDIN)/*.sv)
	@test -f $(TOP)/rtl/top/fla_top.sv || { echo "rtl/top/fla_top.sv missing"; exit 1; }
	@$(CORE_NOTE)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(BUILD)/obj $(PACKAGES) $(TOP)/rtl/top/fla_top.sv $(TB_SOURCES) \
		> $(BUILD)/verilate.log 2>&1 || { tail -40 $(BUILD)/verilate.log; exit 1; }

build: $(BENCH)

FORCE:

# Runs of one case go in order and cases go side by side (run_cases.sh).
RUN_JOBS ?= 6

define run_cases
	@$(TOP)/tb/top/run_cases.sh $(BENCH) $(CASES) $(BUILD)/runs $(RUN_JOBS) $(1)
endef

include $(TOP)/tb/top/cases.mk

RATES_JOBS ?= 3

smoke: primitives $(BENCH)
	$(call run_cases,$(SMOKE_RUNS))

long: $(BENCH)
	$(call run_cases,$(LONG_RUNS))

rates: $(BENCH)
	@$(TOP)/tb/top/run_cases.sh $(BENCH) $(CASES) $(BUILD)/runs $(RATES_JOBS) $(RATES_RUNS)

case: $(BENCH)
	$(call run_cases,$(CASE):$(or $(MODE),plain))

clean:
	rm -rf $(BUILD)/obj $(BUILD)/runs $(BUILD)/primitives
