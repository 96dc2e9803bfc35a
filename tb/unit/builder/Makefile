ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/builder
RTL ?= $(ROOT)/rtl
MODEL := $(ROOT)/model
MODEL_LIB := $(BUILD)/model/libfla_model.a

DECODER := $(RTL)/vote3.sv \
           $(RTL)/common/tmr_register.sv \
           $(RTL)/common/tmr_memory.sv \
           $(RTL)/builder/builder_pkg.sv \
           $(RTL)/coding/encode_8b10b.sv \
           $(RTL)/coding/decode_8b10b.sv \
           $(RTL)/builder/slow_control.sv \
           $(RTL)/builder/elink_decoder.sv \
           $(RTL)/builder/elink_datapath.sv
BUILDER := $(DECODER) \
           $(RTL)/coding/secded72_encode.sv \
           $(RTL)/coding/secded72_decode.sv \
           $(RTL)/builder/block_step.sv \
           $(RTL)/builder/block_builder.sv
SLICE := $(RTL)/core/monitors_pkg.sv \
         $(BUILDER) \
         $(RTL)/common/ebr_dual.sv \
         $(RTL)/lane/lane_pkg.sv \
         $(RTL)/lane/lane_fifo_pkg.sv \
         $(RTL)/lane/lane_capture_next.sv \
         $(RTL)/lane/lane_capture.sv \
         $(RTL)/lane/lane_fifo_crossing.sv \
         $(RTL)/lane/lane_fifo.sv \
         $(RTL)/lane/align_engine.sv \
         $(RTL)/lane/lane_align.sv \
         $(RTL)/rs/gf16_pkg.sv \
         $(RTL)/rs/rs_decoder_next.sv \
         $(RTL)/rs/rs_decoder.sv \
         $(RTL)/slice/lane_slice.sv
DP16KD := $(ROOT)/sim/ecp5/DP16KD.v
VERILATE := verilator --cc --exe --build -j 8 -O2 -Wno-fatal -CFLAGS "-O2 -std=c++17 -I$(MODEL)"

.PHONY: all lint test full decoder builder frame-time planted clean

all: lint test

# The model's own make decides what is stale, so a changed header never meets
# an old library.
$(MODEL_LIB): FORCE
	$(MAKE) -C $(MODEL) lib BUILD=$(BUILD)/model

FORCE:

lint:
	@mkdir -p $(BUILD)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module elink_decoder $(DECODER)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module block_builder $(BUILDER)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module lane_slice $(ROOT)/flow/verilator_waivers.vlt lint_waivers.vlt $(DP16KD) $(SLICE)
	iverilog -g2012 -o $(BUILD)/lane_slice.vvp -s lane_slice $(DP16KD) $(SLICE)
	yosys -q -p "read_slang $(DP16KD) $(SLICE) --top lane_slice --keep-hierarchy --blackboxed-module DP16KD; hierarchy -top lane_slice"

$(BUILD)/decoder/Vdecoder_tb_top: $(DECODER) pair_check.sv decoder_tb_top.sv decoder_tb.cpp $(MODEL_LIB)
	$(VERILATE) --top-module decoder_tb_top -Mdir $(BUILD)/decoder -o Vdecoder_tb_top \
	  -LDFLAGS $(MODEL_LIB) $(DECODER) pair_check.sv decoder_tb_top.sv decoder_tb.cpp

BUILDER_BENCH := pair_check.sv builder_lane_tb.sv builder_tb_top.sv

$(BUILD)/bench/Vbuilder_tb_top: $(BUILDER) $(BUILDER_BENCH) builder_tb.cpp $(MODEL_LIB)
	$(VERILATE) --top-module builder_tb_top -Mdir $(BUILD)/bench -o Vbuilder_tb_top \
	  -LDFLAGS $(MODEL_LIB) $(DP16KD) $(BUILDER) $(RTL)/common/ebr_dual.sv $(BUILDER_BENCH) \
	  builder_tb.cpp

decoder: $(BUILD)/decoder/Vdecoder_tb_top
	$(BUILD)/decoder/Vdecoder_tb_top

builder: $(BUILD)/bench/Vbuilder_tb_top
	$(BUILD)/bench/Vbuilder_tb_top

# Block ageing must follow elapsed frame times whatever the frame spacing,
# in both lanes of a pair and at both parities.
$(BUILD)/frame_time/run: $(DECODER) pair_check.sv decoder_tb_top.sv frame_time_tb.sv frame_time.sh
	@mkdir -p $(BUILD)/frame_time
	iverilog -g2012 -o $(BUILD)/frame_time/frame_time.vvp -s frame_time_tb $(DECODER) \
	  pair_check.sv decoder_tb_top.sv frame_time_tb.sv
	cp frame_time.sh $@
	chmod +x $@

frame-time: $(BUILD)/frame_time/run
	$(BUILD)/frame_time/run

test: decoder builder frame-time

# The phase sweep with more frames, the pair cases with more chunks, and the
# length sweep with lane 0 held as well.
full: $(BUILD)/decoder/Vdecoder_tb_top $(BUILD)/bench/Vbuilder_tb_top frame-time
	$(BUILD)/decoder/Vdecoder_tb_top full
	$(BUILD)/bench/Vbuilder_tb_top full

planted:
	sh planted.sh $(PLANTS)

clean:
	rm -rf $(BUILD)/decoder $(BUILD)/bench $(BUILD)/frame_time
