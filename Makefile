# umbagog-evb build and test targets
SHELL := /bin/bash
export TMPDIR := /tmp
# Yosys 0.69 crashed in its threaded opt_clean in several whole-design syntheses, and never in
# five with one thread
export YOSYS_MAX_THREADS := 1

YOSYS_DATA := $(shell yosys-config --datdir)
PACKAGE    := rtl/evb_pkg.sv
RTL        := $(PACKAGE) $(sort $(wildcard rtl/common/*.sv)) $(sort $(filter-out $(PACKAGE),$(wildcard rtl/*.sv)))
MODELS     := $(sort $(wildcard sim/ecp5/*.v))
LPF        := constraints/evb_top.lpf
SEED       ?= 5
# Seed 7 stops in HeAP's first legalisation on the netlist of 386170f, so seed 8 takes its place
SEEDS      ?= 5 1 6 8
NEXTPNR    := nextpnr-ecp5 --85k --package CABGA554 --speed 7

.PHONY: test lint unit top randinit synth pack resetdata pins flowcheck mutants model ooc pnr seeds crossings bitstream release fullrate coverage fourstate icarus gatesim clean FORCE

# what CI runs
test:
	bash tools/run_stages.sh lint pins+flowcheck unit top randinit synth+pack+resetdata mutants

# Domain resets are asserted asynchronously and released on the clock, so a unit may use
# one either way, and SYNCASYNCNET is waived for the whole design
lint:
	verilator --lint-only -Wall --timescale 1ns/1ps -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET --timing --top-module evb_top $(RTL) $(MODELS)

pins:
	python3 tools/check_pins.py
	bash tools/test_check_pins.sh

# the run summary's hold and completeness checks, shown failing on a hold hazard and cut logs,
# the coverage check on its bad inputs, the crossing check and the setup path list on made-up
# routed designs, and the floorplan's control-set check and stall stop
flowcheck:
	bash tools/test_pnr_summary.sh
	bash tools/test_coverage_check.sh
	bash tools/test_crossing_check.sh
	bash tools/test_setup_paths.sh
	bash tools/test_floorplan.sh
	bash tools/test_reset_data_check.sh

unit:
	bash tb/run_units.sh

# 20 tests of a few minutes each, eight at a time beside the other stages
top:
	TB_JOBS=$${TB_JOBS:-8} TB_BUILD_JOBS=$${TB_BUILD_JOBS:-8} bash tb/top/run.sh

# the smoke test and a start without the detector clock from random start values on three seeds,
# as no zero start can be relied on
randinit:
	TB_JOBS=3 TB_BUILD_JOBS=$${TB_BUILD_JOBS:-4} bash tb/top/run.sh --rand-init --seed 1 --seed 2 --seed 3 smoke detector_late

# content stamps, so that a stage is redone when its inputs change, not their dates
build/synth/sources.sha: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(YOSYS_DATA)/ecp5/cells_bb.v flow/ecp5_io_cells.sv $(RTL) > build/synth/sources.f
	@cat build/synth/sources.f flow/ecp5_io_cells.sv $(RTL) flow/synth.ys | sha256sum > $@.$$$$ && \
	  { cmp -s $@.$$$$ $@ && rm $@.$$$$ || mv $@.$$$$ $@; }

# A Yosys crash, and only a crash, is run once more
build/synth/evb_top.json: build/synth/sources.sha
	yosys -q -l build/synth/synth.log -s flow/synth.ys || { status=$$?; [ $$status -ge 128 ] || exit $$status; \
	  echo "synth: yosys crashed (exit $$status), running it once more"; yosys -q -l build/synth/synth.log -s flow/synth.ys; }
	python3 tools/utilization.py build/synth/utilization.txt

synth: build/synth/evb_top.json

build/pack/pack.log: build/synth/evb_top.json $(LPF)
	@mkdir -p $(@D)
	$(NEXTPNR) --json $< --lpf $(LPF) --pack-only --log $@ -q

pack: build/pack/pack.log

# every register or RAM write that an asynchronously asserted reset steers without clearing it
resetdata: build/synth/evb_top.json
	python3 tools/reset_data_check.py $<

mutants:
	python3 tools/mutants.py run

model:
	$(MAKE) -C model

# full-size runs, outside CI
ooc:
	bash flow/ooc_all.sh build/ooc

build/pnr/seed_%/evb_top.config: build/synth/evb_top.json $(LPF) flow/pnr.sh flow/floorplan.py flow/floorplan.txt
	bash flow/pnr.sh $* build/pnr/seed_$*

pnr: build/pnr/seed_$(SEED)/evb_top.config

seeds:
	$(MAKE) -j4 $(foreach s,$(SEEDS),build/pnr/seed_$(s)/evb_top.config)

# every clock crossing of the routed seed against the crossing table of doc/clocks_resets.rst
crossings: build/pnr/seed_$(SEED)/evb_top.config
	python3 tools/crossing_check.py build/pnr/seed_$(SEED)

# only from a routed seed that meets every clock with no hold violation
build/evb_top.bit: build/pnr/seed_$(SEED)/evb_top.config
	grep -qx "clocks failing: 0" $(<D)/summary.txt && grep -qx "hold violations: 0 (none in the complete final report)" $(<D)/summary.txt \
	  || { echo "bitstream: seed $(SEED) does not meet timing ($(<D)/summary.txt)"; exit 1; }
	ecppack --compress $< $@

bitstream: build/evb_top.bit

# 16 links at line rate with resends, MTU 1500, MTU 576 and a 10 ms credit pause, side by side
fullrate:
	bash tb/fullrate/run.sh

# line coverage of rtl/ by the 20 top-level tests and the unit testbenches in Verilator, 90% needed
coverage:
	TB_JOBS=$${TB_JOBS:-8} TB_BUILD_JOBS=$${TB_BUILD_JOBS:-8} bash tb/coverage/run.sh

# the smoke test in Icarus with no unknown output allowed, then the check caught on forced pins
fourstate:
	TB_JOBS=1 bash tb/top/run.sh --icarus smoke
	bash tb/top/run_unknown_output.sh

# the four domain-reset tests in Icarus with the four-state check, three at a time (about 25 minutes)
icarus:
	TB_JOBS=$${TB_JOBS:-3} TB_TIME_LIMIT=$${TB_TIME_LIMIT:-3600} bash tb/top/run.sh --icarus first_cycle sram_reset resets epoch

# the smoke test on the synthesized netlist, then on a copy with one LUT inverted, which must fail
build/gatesim/evb_top.v: build/synth/evb_top.json flow/gatesim.ys
	@mkdir -p $(@D)
	yosys -q -l build/gatesim/netlist.log -s flow/gatesim.ys

gatesim: build/gatesim/evb_top.v
	@export TB_JOBS=1 TB_BUILD_JOBS=$${TB_BUILD_JOBS:-2} TB_TIME_LIMIT=$${TB_TIME_LIMIT:-14400}; status=0; \
	  bash tb/top/run.sh --gate-level smoke || status=1; \
	  bash tools/gatesim_bad_lut.sh || status=1; \
	  exit $$status

# The netlist comes first, because three chains read it. The routed seeds then run at normal
# priority beside three chains of checks at a lower one, about three hours. Each item's log and
# result are in build/release.
release:
	$(MAKE) synth
	STAGE_LOGS=build/release STAGES_KEEP_GOING=1 bash tools/run_stages.sh seeds+crossings+bitstream \
	  nice:test+coverage+fourstate+icarus nice:model+ooc+fullrate nice:gatesim

clean:
	rm -rf build/synth build/pack build/pnr build/gatesim build/evb_top.bit
