# host_regs unit test and lint
ROOT := ../../..
BUILD ?= $(ROOT)/build/net/host_regs
RTL := $(ROOT)/rtl/evb_pkg.sv $(ROOT)/rtl/qspi_slave.sv $(ROOT)/rtl/mdio_master.sv $(ROOT)/rtl/host_regs.sv

.PHONY: all test lint
all: lint test

test:
	verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module host_regs_tb \
	  -Mdir $(BUILD) -o sim $(RTL) host_regs_tb.sv > $(BUILD).build.log 2>&1 || (cat $(BUILD).build.log; false)
	$(BUILD)/sim

lint:
	verilator --lint-only -Wall lint.vlt $(RTL) --top-module host_regs
