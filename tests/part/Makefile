# ============================================================================
# Makefile
# Partition unit tests in Verilator
# ============================================================================

ROOT      := $(abspath ../..)
BUILD     ?= $(ROOT)/build/part
RTL_DIR   ?= $(ROOT)/rtl
THREADS   ?= 2
SEED      ?= 1
TESTS     := clear dr1 repeat probe sat drain credit latency random rate

RTL_FILES := $(RTL_DIR)/ndt_pkg.sv \
             $(RTL_DIR)/ndt_fifo.sv \
             $(RTL_DIR)/ndt_sram_256x32.sv \
             $(RTL_DIR)/ndt_sram_256x128.sv \
             $(RTL_DIR)/ndt_moment.sv \
             $(RTL_DIR)/ndt_dispatch.sv \
             $(RTL_DIR)/ndt_bank.sv \
             $(RTL_DIR)/ndt_drain.sv \
             $(RTL_DIR)/ndt_part.sv
SIM_FILES := $(ROOT)/sim/fakeram7_256x32.v \
             $(ROOT)/sim/fakeram_256x128.v

SIM       := $(BUILD)/obj/Vtb_part

.PHONY: all lint build $(TESTS)

all: lint $(TESTS)

lint:
	verilator --lint-only -Wall lint.vlt $(RTL_FILES) $(SIM_FILES) --top-module ndt_part

build: $(SIM)

$(SIM): $(RTL_FILES) $(SIM_FILES) tb_part.sv lint.vlt
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(BUILD)/obj --top-module tb_part \
	  lint.vlt $(RTL_FILES) $(SIM_FILES) tb_part.sv

$(TESTS): $(SIM)
	@mkdir -p $(BUILD)/log
	$(SIM) +test=$@ +seed=$(SEED) > $(BUILD)/log/$@.log 2>&1 || (tail -20 $(BUILD)/log/$@.log; exit 1)
	@grep -E "^(latency|repeat|new voxels|rate|ready|reset|cover|drain|counters|PASS)" $(BUILD)/log/$@.log
