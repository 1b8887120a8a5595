# port_scheduler unit test and lint
ROOT := ../../..
BUILD ?= $(ROOT)/build/net/port_scheduler
RTL := $(ROOT)/rtl/evb_pkg.sv $(ROOT)/rtl/common/skid_buffer.sv $(ROOT)/rtl/scheduler_port.sv $(ROOT)/rtl/port_scheduler.sv

.PHONY: all test lint
all: lint test

test:
	verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module port_scheduler_tb \
	  -Mdir $(BUILD) -o sim $(RTL) port_scheduler_tb.sv > $(BUILD).build.log 2>&1 || (cat $(BUILD).build.log; false)
	$(BUILD)/sim

lint:
	verilator --lint-only -Wall lint.vlt $(RTL) --top-module port_scheduler
