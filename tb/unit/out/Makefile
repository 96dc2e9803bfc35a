ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/outfix
RTL := $(ROOT)/rtl
SEEDS ?= 1 2 3

PACKAGES := $(RTL)/fla_pkg.sv $(RTL)/common/gray_pkg.sv
COMMON := $(RTL)/vote3.sv $(RTL)/common/tmr_register.sv $(RTL)/common/sync_bit.sv \
          $(RTL)/common/ebr_dual.sv $(RTL)/common/ebr_simple.sv $(RTL)/coding/secded72_encode.sv \
          $(RTL)/coding/secded72_decode.sv $(RTL)/coding/encode_8b10b.sv \
          $(RTL)/coding/decode_8b10b.sv
FIFO := $(RTL)/out/async_fifo_write_next.sv $(RTL)/out/async_fifo_read_next.sv \
        $(RTL)/out/async_fifo_scrubber.sv \
        $(RTL)/out/async_fifo.sv $(RTL)/out/output_fifo.sv $(RTL)/out/record_fifo.sv
MODELS := $(ROOT)/sim/ecp5/DP16KD.v
SOURCES := $(PACKAGES) $(COMMON) $(filter-out $(FIFO),$(wildcard $(RTL)/out/*.sv)) $(FIFO)
VERILATOR := verilator --binary --timing -j 4 -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
             --x-initial unique --x-assign unique

BENCHES := tb_block_fifo tb_record_fifo tb_transmitter tb_return_receiver tb_register_file \
           tb_command_receiver tb_encode_table tb_flash_master tb_record_mux tb_return_restart

.PHONY: test benches planted lint clean

test: benches
	sh run_tests.sh $(BUILD) "$(SEEDS)"

benches: $(BENCHES:%=$(BUILD)/%/bench)

# BENCHES
define bench
	@mkdir -p $(dir $@)
	$(VERILATOR) --top-module $(1) $(2) -Mdir $(dir $@) -o bench \
	  $(MODELS) $(SOURCES) tb_8b10b_pkg.sv $(1).sv > $(dir $@)build.log 2>&1 || \
	  { tail -n 30 $(dir $@)build.log; exit 1; }
endef

$(BUILD)/tb_block_fifo/bench: tb_fifo.sv $(SOURCES) $(MODELS)
	$(call bench,tb_fifo,-GBLOCK=1)

$(BUILD)/tb_record_fifo/bench: tb_fifo.sv $(SOURCES) $(MODELS)
	$(call bench,tb_fifo,-GBLOCK=0)

$(BUILD)/%/bench: %.sv tb_8b10b_pkg.sv $(SOURCES) $(MODELS)
	$(call bench,$*,)

# LINT OF THE OUTPUT SIDE
lint:
	verilator --lint-only -Wall -Wno-MULTITOP lint.vlt $(MODELS) $(PACKAGES) $(COMMON) \
	  $(RTL)/common/reset_sync_ctrl.sv $(RTL)/common/reset_sync.sv $(RTL)/out/*.sv

# PLANTED FAULTS
planted:
	sh planted.sh $(BUILD)/planted $(PLANTS)

clean:
	rm -rf $(BUILD)
