ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/monitors
RTL := $(ROOT)/rtl
SEEDS ?= 1 2

SOURCES := $(RTL)/core/monitors_pkg.sv $(RTL)/vote3.sv $(RTL)/common/tmr_register.sv \
           $(RTL)/coding/secded72_encode.sv $(RTL)/coding/secded72_decode.sv \
           $(RTL)/common/ebr_simple.sv $(RTL)/core/monitors_ram.sv $(RTL)/core/monitors.sv
MODELS := $(ROOT)/sim/ecp5/DP16KD.v
VERILATOR := verilator --binary --timing -j 4 -O1 -Wno-fatal -Wno-lint -Wno-style \
             --x-initial unique --x-assign unique

.PHONY: test bench clean

test: bench
	sh run_tests.sh $(BUILD) "$(SEEDS)"

bench: $(BUILD)/bench

$(BUILD)/bench: tb_monitors.sv $(SOURCES) $(MODELS)
	@mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_monitors -Mdir $(BUILD)/obj -o ../bench \
	  $(MODELS) $(SOURCES) tb_monitors.sv > $(BUILD)/build.log 2>&1 || \
	  { tail -n 30 $(BUILD)/build.log; exit 1; }

clean:
	rm -rf $(BUILD)
