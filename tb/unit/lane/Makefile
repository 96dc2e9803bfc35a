ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/lane
RTL := $(ROOT)/rtl

RTL_SOURCES := $(ROOT)/sim/ecp5/DP16KD.v \
               $(RTL)/vote3.sv \
               $(RTL)/common/tmr_register.sv \
               $(RTL)/common/ebr_simple.sv \
               $(RTL)/lane/lane_pkg.sv \
               $(RTL)/lane/lane_fifo_pkg.sv \
               $(RTL)/lane/lane_capture_next.sv \
               $(RTL)/lane/lane_capture.sv \
               $(RTL)/lane/lane_fifo_crossing.sv \
               $(RTL)/lane/lane_fifo.sv \
               $(RTL)/lane/lane_align.sv \
               $(RTL)/lane/pick_low.sv \
               $(RTL)/lane/pick_high.sv \
               $(RTL)/lane/lane_pick.sv \
               $(RTL)/lane/align_engine.sv
SOURCES := $(RTL_SOURCES) lane_tb_top.sv

# One bench with a single lane in use and one with sixteen, both with the engine.
BENCHES := $(BUILD)/obj1/Vlane_tb_top $(BUILD)/obj16/Vlane_tb_top

.PHONY: all lint test full planted clean

all: test

$(BUILD)/obj%/Vlane_tb_top: lane_tb.vlt $(SOURCES) lane_tb.cpp
	@mkdir -p $(BUILD)
	verilator --cc --exe --build -j 4 -O2 -Wall --vpi -Wno-fatal -GACTIVE=$* \
	  --top-module lane_tb_top -Mdir $(BUILD)/obj$* -o Vlane_tb_top \
	  -CFLAGS "-O2 -std=c++17 -DACTIVE_LANES=$*" lane_tb.vlt $(SOURCES) lane_tb.cpp

lint:
	verilator --lint-only -Wall $(RTL)/vote3.sv $(RTL)/common/tmr_register.sv $(RTL)/lane/lane_capture_next.sv \
	  $(RTL)/lane/lane_capture.sv --top-module lane_capture
	verilator --lint-only -Wall $(RTL)/vote3.sv $(RTL)/common/tmr_register.sv $(RTL)/lane/lane_fifo_pkg.sv \
	  $(RTL)/lane/lane_fifo_crossing.sv $(RTL)/lane/lane_fifo.sv --top-module lane_fifo
	verilator --lint-only -Wall $(RTL)/vote3.sv $(RTL)/common/tmr_register.sv $(RTL)/lane/lane_pkg.sv \
	  $(RTL)/lane/lane_align.sv --top-module lane_align
	verilator --lint-only -Wall $(ROOT)/flow/verilator_waivers.vlt $(ROOT)/sim/ecp5/DP16KD.v $(RTL)/vote3.sv \
	  $(RTL)/common/tmr_register.sv $(RTL)/common/ebr_simple.sv $(RTL)/lane/lane_pkg.sv $(RTL)/lane/pick_low.sv \
	  $(RTL)/lane/pick_high.sv $(RTL)/lane/lane_pick.sv $(RTL)/lane/align_engine.sv \
	  --top-module align_engine
	@mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/lane_iverilog.vvp $(RTL_SOURCES)
	yosys -q -p "read_slang --keep-hierarchy $(RTL_SOURCES) --top lane_align --top align_engine --top lane_fifo \
	  --blackboxed-module DP16KD"

test: $(BENCHES)
	sh run_tests.sh $(BUILD) quick

full: $(BENCHES)
	sh run_tests.sh $(BUILD) full

planted: $(BENCHES)
	sh run_tests.sh $(BUILD) planted

clean:
	rm -rf $(BUILD)/obj1 $(BUILD)/obj16
