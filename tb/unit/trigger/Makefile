ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/trigger
RTL := $(ROOT)/rtl
SEEDS ?= 1 2 3

MODELS := $(ROOT)/sim/ecp5/DP16KD.v
SOURCES := $(RTL)/fla_pkg.sv $(RTL)/vote3.sv $(RTL)/common/gray_pkg.sv $(RTL)/common/sync_bit.sv \
           $(RTL)/common/tmr_register.sv $(RTL)/common/ebr_simple.sv $(RTL)/trigger/trigger_pkg.sv \
           $(RTL)/trigger/trigger_decoder_next.sv $(RTL)/trigger/trigger_record_next.sv \
           $(RTL)/trigger/trigger_decoder.sv

.PHONY: all lint test planted ooc clean

all: lint test planted

$(BUILD):
	mkdir -p $@

lint: | $(BUILD)
	verilator --lint-only -Wall --top-module trigger_decoder lint.vlt $(MODELS) $(SOURCES)
	iverilog -g2012 -o $(BUILD)/lint.vvp -s trigger_decoder $(MODELS) $(SOURCES)
	yosys -q -p "read_slang $(MODELS) $(SOURCES) --top trigger_decoder --keep-hierarchy --blackboxed-module DP16KD; \
	  hierarchy -top trigger_decoder"

$(BUILD)/trigger_tb.vvp: $(MODELS) $(SOURCES) trigger_tb.sv | $(BUILD)
	iverilog -g2012 -o $@ -s trigger_tb $(MODELS) $(SOURCES) trigger_tb.sv

# Each seed runs clean and with upsets, and the two record logs must match.
test: $(BUILD)/trigger_tb.vvp
	for seed in $(SEEDS); do \
	  vvp -n $< +seed=$$seed +log=$(BUILD)/clean_$$seed.log > $(BUILD)/clean_$$seed.out; \
	  tail -n 12 $(BUILD)/clean_$$seed.out; \
	  grep -q '^PASS' $(BUILD)/clean_$$seed.out || exit 1; \
	  vvp -n $< +seed=$$seed +flips +log=$(BUILD)/flips_$$seed.log > $(BUILD)/flips_$$seed.out; \
	  tail -n 2 $(BUILD)/flips_$$seed.out; \
	  grep -q '^PASS' $(BUILD)/flips_$$seed.out || exit 1; \
	  cmp $(BUILD)/clean_$$seed.log $(BUILD)/flips_$$seed.log || exit 1; \
	done

# Each planted fault must make the testbench fail: orbit length, a check-bit
# equation, the full test of the queue, the record port in reset, the
# trigger-side voter bypassed by copy A (seen only with upsets), the accept
# count register without its plus one, the BCR count queued in place of
# the frame errors, and the queue read at the read pointer in place of the
# next one, a cycle late.
MUTANT := $(BUILD)/mutant

define plant
	mkdir -p $(MUTANT)/$(1)
	cp $(RTL)/trigger/*.sv $(MUTANT)/$(1)/
	sed -i '$(3)' $(MUTANT)/$(1)/$(2)
	! cmp -s $(RTL)/trigger/$(2) $(MUTANT)/$(1)/$(2)
	iverilog -g2012 -o $(MUTANT)/$(1)/tb.vvp -s trigger_tb $(MODELS) $(filter-out $(RTL)/trigger/%,$(SOURCES)) \
	  $(addprefix $(MUTANT)/$(1)/,trigger_pkg.sv trigger_decoder_next.sv trigger_record_next.sv \
	  trigger_decoder.sv) trigger_tb.sv
	vvp -n $(MUTANT)/$(1)/tb.vvp +seed=1 $(4) +log=$(MUTANT)/$(1)/records.log > $(MUTANT)/$(1)/run.out
	! grep -q '^PASS' $(MUTANT)/$(1)/run.out || ! cmp -s $(MUTANT)/$(1)/records.log $(BUILD)/clean_1.log
	@echo "planted fault $(1) caught"
endef

planted: test
	$(call plant,orbit,trigger_pkg.sv,s/ORBIT_CROSSINGS = 3564/ORBIT_CROSSINGS = 3565/,)
	$(call plant,hamming,trigger_pkg.sv,s/d\[1\] ^ d\[2\] ^ d\[4\] ^ d\[5\] ^ d\[7\]/d[1] ^ d[2] ^ d[4] ^ d[5]/,)
	$(call plant,full,trigger_decoder_next.sv,s/read_gray ^ 5.b11000/read_gray ^ 5'"'"'b10000/,)
	$(call plant,port,trigger_record_next.sv,s/assign record_valid = holding & ~flushing;/assign record_valid = holding;/,)
	$(call plant,voter,trigger_decoder.sv,s/.b(decoder_b)/.b(decoder_a)/;s/.c(decoder_c)/.c(decoder_a)/,+flips)
	$(call plant,accepts,trigger_decoder.sv,s/trigger_count + 32.d1/trigger_count/,)
	$(call plant,counts,trigger_decoder.sv,s/decoder\[FRAME_ERRORS +: 16\]/decoder[BCR_COUNT +: 16]/,)
	$(call plant,queue_read,trigger_decoder.sv,s/read_next_gray = reader_next\[/read_next_gray = reader[/,)
	@echo "all planted faults caught"

# Out of context, trigger domain at 53.5 MHz and core domain at 96.2 MHz.
ooc: | $(BUILD)
	mkdir -p $(BUILD)/ooc
	yosys -q -l $(BUILD)/ooc/synth.log -p "read_slang $(MODELS) $(SOURCES) --top trigger_decoder --keep-hierarchy \
	  --blackboxed-module DP16KD; \
	  synth_ecp5 -top trigger_decoder -nowidelut -json $(BUILD)/ooc/trigger_decoder.json; \
	  tee -q -o $(BUILD)/ooc/stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(BUILD)/ooc/trigger_decoder.json \
	  --out-of-context --pre-pack ooc_clocks.py --placer static --seed 1 \
	  --report $(BUILD)/ooc/report.json --log $(BUILD)/ooc/pnr.log > /dev/null 2>&1
	grep -A12 "Device utilisation" $(BUILD)/ooc/pnr.log | tail -n 12
	grep "Max frequency for clock" $(BUILD)/ooc/pnr.log | tail -n 2

clean:
	rm -rf $(BUILD)/*.vvp $(BUILD)/*.log $(BUILD)/*.out
