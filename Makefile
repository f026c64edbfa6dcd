SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
export TMPDIR := /tmp

TOP := concentrator_top
BUILD := build
DEVICE := --85k --package CABGA756 --speed 8

PACKAGE_SRC := rtl/common/concentrator_pkg.sv
RTL := $(PACKAGE_SRC) $(sort $(filter-out $(PACKAGE_SRC),$(shell find rtl -name '*.sv')))
MODELS := $(sort $(wildcard tests/models/ecp5/*.sv))
CELLS_BB = $(shell yosys-config --datdir)/ecp5/cells_bb.v

LPF := constraints/concentrator.lpf
PREPLACE := constraints/preplace.py
NETLIST := $(BUILD)/synth/concentrator.json

SEED := $(shell head -n 1 constraints/seed)
SEEDS := $(SEED) $(shell seq $$(($(SEED) + 1)) $$(($(SEED) + 3)))
PNR_FLAGS := $(DEVICE) --lpf $(LPF) --ignore-rel-clk --placer static --pre-place $(PREPLACE)

UNIT_TESTS := $(sort $(notdir $(patsubst %/,%,$(wildcard tests/unit/*/))))
CI_STEPS := lint unit constraints sim-short synth pack faults

.PHONY: all ci all-results ci-steps lint unit constraints generate synth pack pnr pnr-seeds bitstream faults clean
all: ci

# release lanes, run side by side by scripts/all_results.sh; each lane runs its targets in order
RESULT_LANES := "pnr-seeds bitstream flash-check ooc plant-checks" \
  "sim-full release-link" \
  "ci coverage fourstate-resets" \
  "tree pin-cases" \
  "model fourstate fourstate-plant power-cycles gatesim gatesim-eth port-retime"

# run each step, go on after a failure, and count
# A failing step listed in tests/known_failures.txt is reported as a known
# failure with its reason and does not fail the run; any other failure does.
define run_steps
	@passed=0; failed=0; known=0; \
	for step in $(1); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	  elif reason=$$(awk -F'\t' -v step=$$step '$$1 == step { print $$2 }' tests/known_failures.txt) && [ -n "$$reason" ]; then \
	    known=$$((known + 1)); result="FAILED, known failure: $$reason"; \
	  else failed=$$((failed + 1)); result=FAILED; fi; \
	  echo "$(2): $$step $$result in $$(($$(date +%s) - start)) s"; \
	done; \
	echo "$(2): $$known known failures, listed in tests/known_failures.txt and the README"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

ci:
	$(call run_steps,$(CI_STEPS),ci)

all-results:
	scripts/all_results.sh $(BUILD)/all_results $(RESULT_LANES)

ci-steps:
	@echo $(CI_STEPS)

# lint
# Verilator applies -Wall to the RTL only, the primitive models are testbench code.
# All three tools run, so one report shows every parser's complaints.
lint:
	mkdir -p $(BUILD)/lint
	printf '`verilator_config\nlint_off -file "*tests/models/*"\n' > $(BUILD)/lint/models.vlt
	status=0; \
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module $(TOP) $(BUILD)/lint/models.vlt rtl/lint.vlt \
	  $(RTL) $(MODELS) || { echo "FAIL: lint: verilator"; status=1; }; \
	iverilog -g2012 -Wimplicit -s $(TOP) -o $(BUILD)/lint/$(TOP).vvp $(RTL) $(MODELS) 2>&1 | tee $(BUILD)/lint/iverilog.log \
	  || { echo "FAIL: lint: iverilog"; status=1; }; \
	! grep 'implicit definition' $(BUILD)/lint/iverilog.log || { echo "FAIL: lint: iverilog implicit nets"; status=1; }; \
	yosys -q -l $(BUILD)/lint/yosys.log -p "read_slang -v $(CELLS_BB) $(RTL) --top $(TOP); hierarchy -check" \
	  || { echo "FAIL: lint: yosys read_slang"; status=1; }; \
	exit $$status

# unit tests
UNIT_JOBS ?= 3

unit:
	mkdir -p $(BUILD)/unit
	printf '%s\n' $(UNIT_TESTS) | xargs -P $(UNIT_JOBS) -n 1 scripts/unit_test.sh \
	  > $(BUILD)/unit/summary.log 2>&1 || true
	cat $(BUILD)/unit/summary.log
	passed=$$(grep -c '^PASS: ' $(BUILD)/unit/summary.log || true); \
	echo "unit: $$passed of $(words $(UNIT_TESTS)) passed"; \
	[ "$$passed" -eq $(words $(UNIT_TESTS)) ]

unit-%:
	scripts/unit_test.sh $*

# constraints
constraints:
	mkdir -p $(BUILD)/constraints/generated
	python3 scripts/gen_constraints.py --lpf $(BUILD)/constraints/generated/concentrator.lpf \
	  --preplace $(BUILD)/constraints/generated/preplace.py
	python3 scripts/gen_pin_doc.py --out $(BUILD)/constraints/generated/pins.rst
	diff -u $(LPF) $(BUILD)/constraints/generated/concentrator.lpf
	diff -u $(PREPLACE) $(BUILD)/constraints/generated/preplace.py
	diff -u doc/pins.rst $(BUILD)/constraints/generated/pins.rst
	python3 scripts/crossing_check.py doc
	python3 scripts/check_constraints.py --lpf $(LPF)

generate:
	python3 scripts/gen_constraints.py
	python3 scripts/gen_pin_doc.py

# synthesis
# The units keep their hierarchy, so every cell name starts with its instance
# path for the pre-place regions, and each unit is counted on its own.
UNIT_MODULES := master_rx master_tx clock_core downstream_port timeslot_builder udp_framer \
  eth_mac sync_gen control_unit relay_hub

synth: $(NETLIST)
	cat $(BUILD)/synth/units.txt

# A stage is redone when the content of its inputs changes, not their dates,
# because a fresh checkout gives every file a new date. Each stage depends on
# a hash file that is rewritten only when the hash differs.
define content_hash
	mkdir -p $(@D)
	{ sha256sum $(1); printf '%s\n' '$(2)'; } | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# The synthesis stage hashes its own command, so an edit elsewhere in this
# file does not start it again.
SYNTH_SCRIPT = read_slang --keep-hierarchy -v $(CELLS_BB) $(RTL) --top $(TOP); \
  hierarchy -top $(TOP); setattr -mod -set keep_hierarchy 1 $(foreach unit,$(UNIT_MODULES),$(unit)\$$*); \
  flatten; synth_ecp5 -nowidelut -noflatten -top $(TOP) -json $(NETLIST).tmp; tee -q -o $(BUILD)/synth/stat.txt stat

$(BUILD)/synth/inputs.sha: FORCE
	$(call content_hash,$(RTL) scripts/unit_report.py,$(SYNTH_SCRIPT))

$(NETLIST): $(BUILD)/synth/inputs.sha
	mkdir -p $(@D)
	yosys -q -l $(BUILD)/synth/yosys.log -p "$(SYNTH_SCRIPT)"
	python3 scripts/unit_report.py $@.tmp > $(BUILD)/synth/units.txt
	mv $@.tmp $@

# packing and place and route
pack: $(NETLIST)
	mkdir -p $(BUILD)/pack
	python3 scripts/check_constraints.py --lpf $(LPF) --netlist $(NETLIST) --region-fill $(NETLIST)
	nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $(NETLIST) --pack-only -l $(BUILD)/pack/nextpnr.log -q
	python3 scripts/placer_fill.py $(BUILD)/pack/nextpnr.log

pnr: $(BUILD)/pnr/seed_$(SEED)/hold.json $(BUILD)/pnr/seed_$(SEED)/crossing.json
	status=0; python3 scripts/pnr_report.py seed_$(SEED)=$(<D)/report.json || status=1; \
	python3 scripts/crossing_check.py summary seed_$(SEED)=$(<D)/crossing.json || status=1; exit $$status

# nextpnr runs on one core, so the four seeds run side by side
pnr-seeds:
	-$(MAKE) --no-print-directory -k -j $(words $(SEEDS)) \
	  $(foreach seed,$(SEEDS),$(BUILD)/pnr/seed_$(seed)/hold.json $(BUILD)/pnr/seed_$(seed)/crossing.json)
	status=0; python3 scripts/pnr_report.py $(foreach seed,$(SEEDS),seed_$(seed)=$(BUILD)/pnr/seed_$(seed)/report.json) || status=1; \
	python3 scripts/crossing_check.py summary $(foreach seed,$(SEEDS),seed_$(seed)=$(BUILD)/pnr/seed_$(seed)/crossing.json) \
	  || status=1; exit $$status

.PRECIOUS: $(BUILD)/pnr/seed_%/inputs.sha

$(BUILD)/pnr/seed_%/inputs.sha: $(NETLIST) FORCE
	$(call content_hash,$(NETLIST) $(LPF) $(PREPLACE) scripts/hold_check.py,$(PNR_FLAGS))

# A seed that misses a clock still gets its report and hold check, and
# pnr_report.py fails it from the report's figures. A seed that has not
# finished after PNR_TIMEOUT seconds is stopped and fails, because the
# annealing refinement after the static placer has been seen to stall.
PNR_TIMEOUT ?= 5400

$(BUILD)/pnr/seed_%/report.json: $(BUILD)/pnr/seed_%/inputs.sha
	mkdir -p $(@D)
	status=0; HOLD_STAGE=aliases HOLD_OUT=$(@D) timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(PNR_FLAGS) --seed $* --json $(NETLIST) \
	  --report $@.tmp --textcfg $(@D)/concentrator.config --post-route scripts/hold_check.py \
	  --write $(@D)/routed.json --sdf $(@D)/routed.sdf -l $(@D)/nextpnr.log -q || status=$$?; \
	echo $$status > $(@D)/nextpnr.status; \
	if [ $$status -eq 124 ]; then echo "FAIL: nextpnr seed $* did not finish within $(PNR_TIMEOUT) s"; exit 1; fi; \
	test -f $@.tmp && test -f $(@D)/routed.json || { echo "FAIL: nextpnr seed $* stopped with status $$status"; exit 1; }
	mv $@.tmp $@

# The hold check runs on the routed design loaded again, with the cell delays
# from the SDF and the net aliases that the same run saved. hold.json is kept
# when the check fails, so that pnr_report.py fails the seed with its figures,
# and report.json is kept although only hold.json names it.
.PRECIOUS: $(BUILD)/pnr/seed_%/report.json $(BUILD)/pnr/seed_%/hold.json

$(BUILD)/pnr/seed_%/hold.json: $(BUILD)/pnr/seed_%/report.json scripts/hold_check.py
	HOLD_SDF=$(@D)/routed.sdf HOLD_ALIASES=$(@D)/net_aliases.json HOLD_LPF=$(LPF) HOLD_OUT=$(@D) \
	  nextpnr-ecp5 $(DEVICE) --json $(@D)/routed.json --run scripts/hold_check.py -l $(@D)/hold.log -q

# The crossing check runs the same way, with the crossing table of the
# constraints, and crossing.json is kept when it fails.
.PRECIOUS: $(BUILD)/pnr/seed_%/crossing.json

$(BUILD)/pnr/seed_%/crossing.json: $(BUILD)/pnr/seed_%/report.json scripts/crossing_check.py constraints/crossings.csv
	CROSSING_SDF=$(@D)/routed.sdf CROSSING_ALIASES=$(@D)/net_aliases.json CROSSING_LPF=$(LPF) \
	  CROSSING_TABLE=constraints/crossings.csv CROSSING_OUT=$(@D) \
	  nextpnr-ecp5 $(DEVICE) --json $(@D)/routed.json --run scripts/crossing_check.py -l $(@D)/crossing.log -q

# bitstream of the committed seed
bitstream: $(BUILD)/pnr/seed_$(SEED)/concentrator.bit

$(BUILD)/pnr/seed_%/concentrator.bit: $(BUILD)/pnr/seed_%/report.json
	ecppack --bootaddr 0 $(@D)/concentrator.config $@

# planted faults
faults:
	python3 scripts/plant_faults.py

# release runs outside CI
-include mk/release.mk
-include mk/ooc.mk
-include mk/tree.mk

# targets whose scripts are added later fail until their script exists
define hook
.PHONY: $(1)
$(1):
	@test -x $(2) || { echo "FAIL: make $(1) needs $(2), which does not exist yet"; exit 1; }
	$(2)
endef
$(eval $(call hook,sim,scripts/sim_full.sh))
$(eval $(call hook,sim-short,scripts/sim_short.sh))
$(eval $(call hook,model,scripts/run_models.sh))

.PHONY: flash-check
flash-check:
	scripts/flash_check.sh $(BUILD)

clean:
	rm -rf $(BUILD)/*
