ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/rs
RTL := $(ROOT)/rtl
HERE := $(abspath .)
DECODER := $(RTL)/vote3.sv $(RTL)/common/tmr_register.sv $(RTL)/rs/gf16_pkg.sv $(RTL)/rs/rs_decoder_next.sv $(RTL)/rs/rs_decoder.sv
MODEL_LIB := $(BUILD)/model/libfla_model.a
VERILATE := verilator --cc --exe --build -j 8 -Wall -O2 --public-flat-rw
CFLAGS := -O2 -std=c++17 -I$(HERE) -I$(ROOT)/model
OOC_MHZ := 96.2

.PHONY: all lint test model mutants ooc clean

all: lint test model mutants

lint:
	verilator --lint-only -Wall $(DECODER) --top-module rs_decoder
	yosys -q -p "read_slang $(DECODER) --top rs_decoder"
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/rs_lint.vvp $(DECODER)

test:
	mkdir -p $(BUILD)
	$(VERILATE) -GTAG=16 --top-module rs_decoder $(DECODER) tb_rs_decoder.cpp \
	  -CFLAGS "$(CFLAGS)" -Mdir $(BUILD)/obj_rs_decoder -o tb_rs_decoder
	$(BUILD)/obj_rs_decoder/tb_rs_decoder

# Same benches, each frame also compared with the reference model.
model:
	$(MAKE) -C $(ROOT)/model lib BUILD=$(BUILD)/model
	$(VERILATE) -GTAG=16 --top-module rs_decoder $(DECODER) tb_rs_decoder.cpp \
	  -CFLAGS "$(CFLAGS) -DWITH_MODEL" -LDFLAGS "$(MODEL_LIB)" -Mdir $(BUILD)/obj_rs_model -o tb_rs_decoder
	$(BUILD)/obj_rs_model/tb_rs_decoder

# Each planted fault must make its bench fail. The mutant is built from a
# copy of the sources in the build folder.
MUTANT := $(BUILD)/mutant_rs
define plant
	rm -rf $(MUTANT)/$(1) && mkdir -p $(MUTANT)/$(1)
	cp $(DECODER) $(MUTANT)/$(1)/
	sed -i '$(3)' $(MUTANT)/$(1)/$(2)
	! cmp -s $(MUTANT)/$(1)/$(2) $(RTL)/rs/$(2)
	cd $(MUTANT)/$(1) && $(VERILATE) -GTAG=$(5) --top-module $(4) \
	  vote3.sv tmr_register.sv gf16_pkg.sv rs_decoder_next.sv rs_decoder.sv $(HERE)/tb_$(4).cpp \
	  -Wno-MULTITOP -CFLAGS "$(CFLAGS)" -Mdir obj -o bench > build.log 2>&1
	! $(MUTANT)/$(1)/obj/bench > $(MUTANT)/$(1)/run.log
	grep -m1 FAIL $(MUTANT)/$(1)/run.log
endef

mutants:
	$(call plant,range,rs_decoder.sv,s/k3_x1 != gf_exp(14)/k3_x1 != gf_exp(13)/,rs_decoder,16)
	$(call plant,newton,rs_decoder.sv,s/(k1_p1 == '"'"'0)/1'"'"'b1/,rs_decoder,16)
	$(call plant,start,rs_decoder_next.sv,s/next = 4.d1;/next = 4'"'"'d2;/,rs_decoder,16)
	$(call plant,voter,rs_decoder.sv,s/vote3 #(.WIDTH(4)) step_voter (.a(state_a), .b(state_b), .c(state_c), .q(step));/assign step = state_a;/,rs_decoder,16)
	@echo "all planted faults caught"

# Out-of-context runs at the core target a third above 72.144 MHz.
ooc:
	mkdir -p $(BUILD)
	yosys -p "read_slang $(DECODER) --top rs_decoder --keep-hierarchy; synth_ecp5 -nowidelut -json $(BUILD)/rs_decoder.json; stat" > $(BUILD)/rs_decoder_synth.log
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(BUILD)/rs_decoder.json \
	  --out-of-context --freq $(OOC_MHZ) --placer static > $(BUILD)/rs_decoder_pnr.log 2>&1
	grep -E "TRELLIS_COMB:|TRELLIS_FF:|Max frequency" $(BUILD)/rs_decoder_pnr.log | tail -n 4

clean:
	rm -rf $(BUILD)/obj_rs_decoder $(BUILD)/obj_rs_model $(MUTANT)
