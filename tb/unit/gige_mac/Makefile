# gige_mac unit test and lint
ROOT := ../../..
BUILD ?= $(ROOT)/build/net/gige_mac
RTL := $(ROOT)/rtl/evb_pkg.sv $(ROOT)/rtl/mac_crc_pkg.sv $(ROOT)/rtl/common/sync_bit.sv $(ROOT)/rtl/common/async_fifo.sv \
       $(ROOT)/rtl/mac_frame_fifo.sv $(ROOT)/rtl/mac_pulse_sync.sv $(ROOT)/rtl/mac_transmit.sv \
       $(ROOT)/rtl/mac_receive.sv $(ROOT)/sim/ecp5/IDDRX1F.v $(ROOT)/sim/ecp5/ODDRX1F.v $(ROOT)/rtl/gige_mac.sv

.PHONY: test lint all
all: lint test ddr
test:
	verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module gige_mac_tb \
	  -Mdir $(BUILD) -o sim $(RTL) gige_mac_tb.sv > $(BUILD).build.log 2>&1 || (cat $(BUILD).build.log; false)
	$(BUILD)/sim

lint:
	verilator --lint-only -Wall lint.vlt $(RTL) --top-module gige_mac

# DDR cell models under both simulators
.PHONY: ddr
ddr:
	iverilog -g2012 -o $(BUILD).ddr.vvp ddr_cells_tb.v $(ROOT)/sim/ecp5/IDDRX1F.v $(ROOT)/sim/ecp5/ODDRX1F.v
	vvp -n $(BUILD).ddr.vvp
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module ddr_cells_tb \
	  -Mdir $(BUILD).ddr -o sim ddr_cells_tb.v $(ROOT)/sim/ecp5/IDDRX1F.v $(ROOT)/sim/ecp5/ODDRX1F.v > /dev/null
	$(BUILD).ddr/sim
