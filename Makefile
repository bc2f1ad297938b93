SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

PYTHON ?= python3
BUILD  ?= build
RTL    := $(shell find rtl -name '*.v' | LC_ALL=C sort)
LPF    := constraints/mxv_top.lpf
CASES  := $(notdir $(patsubst %/,%,$(dir $(wildcard tests/cases/*/host.mem))))
SEED   ?= 1
SEEDS  ?= 1 2 3 4
# block rams fixed to their quadrant rows, every engine unit of a channel held
# in its clock quadrant by hierarchy, see runs/pnr-hierarchy.md
FLOORPLAN ?= flow/floorplan_regions.py
DEVICE := --85k --package CABGA756 --speed 8

export TMPDIR := /tmp
export TERM   := xterm

.PHONY: test lint pytest pins unit negative sim sims synth pack mutants mutants-full model full pnr pnr-seeds crossings crossings-netlist budget coverage gate fourstate rate phase-sweep bitstream images update ooc clean

# continuous integration, with every simulation in one pool of sims
test: lint pytest pins sims synth crossings-netlist pack mutants

lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	    --top-module mxv_top $(RTL) flow/lint_primitives.v 2>&1 | tee $(BUILD)/lint.log
	! grep -q '^%' $(BUILD)/lint.log

pytest:
	$(PYTHON) -m pytest -q tests

pins:
	$(PYTHON) tools/check_pins.py $(LPF)

unit:
	$(PYTHON) tools/run_sim.py unit all --sim icarus

negative:
	$(PYTHON) tools/run_sim.py negative all

sim:
	$(PYTHON) tools/run_sim.py top all --sim verilator

# unit, negative and sim together, the longest simulations first. The simulations and the planted-fault
# copies run at a lower priority, so that synthesis, which is one thread and the longest step, keeps its core.
sims:
	nice -n 10 $(PYTHON) tools/run_sim.py all

synth: $(BUILD)/synth/mxv_top.json

$(BUILD)/synth/mxv_top.json: $(RTL) flow/synth.tcl
	mkdir -p $(BUILD)/synth
	RTL="$(RTL)" BUILD_DIR=$(BUILD)/synth yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl
	$(PYTHON) tools/report_synth.py $(BUILD)/synth/yosys.log | tee $(BUILD)/synth/summary.txt

# every path between two clocks in the synthesized netlist ends at a row of the crossing table
crossings-netlist: $(BUILD)/synth/mxv_top.json
	$(PYTHON) tools/crossings_structure.py $< --resets constraints/reset_paths.tsv --list $(BUILD)/synth/crossings.txt | tee $(BUILD)/synth/crossings_summary.txt

pack: $(BUILD)/synth/mxv_top.json
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only --log $(BUILD)/synth/pack.log
	grep -q 'Info: Device utilisation' $(BUILD)/synth/pack.log

mutants:
	nice -n 10 $(PYTHON) tools/mutate.py check --table tests/mutants.tsv --scope ci --jobs 4

# the whole draw, four mutant copies at once sharing the simulation slots
mutants-full:
	$(PYTHON) tools/mutate.py check --table tests/mutants.tsv --scope all --jobs 4 --sim-jobs 8

# protocol models, outside continuous integration
model:
	$(MAKE) -C model/murphi BUILD=$(abspath $(BUILD))/murphi

# full-size runs for a release
full: rate phase-sweep pnr-seeds pnr crossings crossings-netlist budget coverage gate fourstate images mutants-full

# each channel unit keeps 95% of its cells inside its channel's clock quadrant
pnr: $(BUILD)/pnr/seed$(SEED)/nextpnr.log
	test "$$(cat $(BUILD)/pnr/seed$(SEED)/exit_code)" = 0
	$(PYTHON) tools/placement_png.py $(dir $<)routed.json $(dir $<)placement.png --shares --target 95 \
	    | tee $(dir $<)shares.txt

# a seed that misses a clock keeps its log and report for the summary, and only a clean run leaves a config
$(BUILD)/pnr/seed%/nextpnr.log: $(BUILD)/synth/mxv_top.json $(LPF) $(sort $(FLOORPLAN) $(if $(FLOORPLAN),flow/floorplan.py))
	mkdir -p $(dir $@)
	rm -f $(dir $@)mxv_top.config $(dir $@)exit_code
	code=0; nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --seed $* --placer static $(if $(FLOORPLAN),--pre-place $(FLOORPLAN)) \
	    --textcfg $(dir $@)mxv_top.config.tmp --report $(dir $@)report.json --detailed-timing-report \
	    --write $(dir $@)routed.json --log $@.tmp || code=$$?; echo $$code > $(dir $@)exit_code
	if [ "$$(cat $(dir $@)exit_code)" = 0 ]; then mv $(dir $@)mxv_top.config.tmp $(dir $@)mxv_top.config; fi
	mv $@.tmp $@

$(BUILD)/pnr/seed%/mxv_top.config: $(BUILD)/pnr/seed%/nextpnr.log
	test "$$(cat $(dir $@)exit_code)" = 0
	test -f $@

# the committed seed goes first, the summary judges it and the others
pnr-seeds: $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s)/nextpnr.log)
	$(PYTHON) tools/timing_summary.py $(BUILD)/pnr/seed$(SEED) $(foreach s,$(filter-out $(SEED),$(SEEDS)),$(BUILD)/pnr/seed$(s)) \
	    | tee $(BUILD)/pnr/summary.txt

# units alone, placed and routed out of context on every seed
ooc:
	flow/ooc/run_ooc.sh $(BUILD)/ooc $(SEEDS)

crossings: $(BUILD)/pnr/seed$(SEED)/mxv_top.config
	$(PYTHON) tools/crossings.py $(BUILD)/pnr/seed$(SEED) | tee $(BUILD)/pnr/crossings.txt

# interface budgets from the trellis timing database and the committed seed
budget: $(BUILD)/pnr/seed$(SEED)/mxv_top.config
	$(PYTHON) tools/io_budget.py $(BUILD)/pnr/seed$(SEED) | tee $(BUILD)/pnr/io_budget.txt

# golden image, boots the update at 0x400000
bitstream: $(BUILD)/pnr/seed$(SEED)/mxv_top.config
	ecppack --compress --bootaddr 0x400000 $< $(BUILD)/pnr/seed$(SEED)/mxv_top.bit

# update image, boots back to address 0, and the factory flash image
update:
	GOLDEN=0 $(MAKE) pnr BUILD=$(BUILD)/update

images: bitstream update
	ecppack --compress --bootaddr 0 $(BUILD)/update/pnr/seed$(SEED)/mxv_top.config $(BUILD)/update/pnr/seed$(SEED)/mxv_top.bit
	$(PYTHON) tools/flash_image.py --golden $(BUILD)/pnr/seed$(SEED)/mxv_top.bit --golden-netlist $(BUILD)/synth/mxv_top.json \
	    --update $(BUILD)/update/pnr/seed$(SEED)/mxv_top.bit --update-netlist $(BUILD)/update/synth/mxv_top.json \
	    --output $(BUILD)/flash.bin

rate:
	$(PYTHON) tools/run_sim.py top full_8192 --sim verilator
	$(PYTHON) tools/run_sim.py top full_top1_8192 --sim verilator
	$(PYTHON) tools/run_sim.py top full_top1_vocab --sim verilator
	$(PYTHON) tools/run_sim.py top full_top1_65535 --sim verilator

phase-sweep:
	$(PYTHON) tools/run_sim.py top reset_phase_sweep --sim verilator

coverage:
	$(PYTHON) tools/run_sim.py top all --sim verilator --coverage

gate: $(BUILD)/synth/mxv_top.json
	$(PYTHON) tools/run_sim.py top smoke --sim verilator --netlist $(BUILD)/synth/mxv_top_netlist.v

fourstate:
	$(PYTHON) tools/run_sim.py top smoke --sim icarus --fourstate

clean:
	rm -rf $(BUILD)/*
