# release verification runs, outside CI
.PHONY: fourstate fourstate-plant fourstate-resets gatesim gatesim-eth coverage coverage-uncovered sim-full

fourstate:
	scripts/fourstate.sh

# passes only when the four-state run reports the X planted in a copy of the RTL
fourstate-plant:
	scripts/fourstate.sh --plant

# soft resets of each domain, a relock of the master and of PLL_LANE, each followed by the X check
fourstate-resets:
	scripts/fourstate.sh --resets

gatesim:
	scripts/gatesim.sh

gatesim-eth:
	scripts/gatesim.sh --eth

coverage:
	scripts/coverage.sh tests/tb/coverage_scenarios.txt

# the committed list of uncovered blocks, from the last coverage run
coverage-uncovered:
	scripts/coverage_uncovered.py build/coverage tests/tb/coverage_reasons.txt runs/verification/coverage_uncovered.md

sim-full:
	scripts/sim_full.sh

# passes only when every planted run of the list fails its named checks and every clean twin passes
.PHONY: plant-checks
plant-checks:
	SIM_FULL_LIST=tests/cases/plant_checks.txt SIM_FULL_OUT=$(BUILD)/plant_checks SIM_FULL_JOBS=2 TB_BUILD_JOBS=1 \
	  scripts/sim_full.sh

# power-ups from random initial states, compared across the runs
.PHONY: power-cycles release-link
power-cycles:
	scripts/power_cycles.sh

# link-side release list, three runs at a time
release-link:
	SIM_SHORT_LIST=tests/cases/release_link.txt SIM_SHORT_OUT=$(BUILD)/release_link SIM_SHORT_JOBS=3 \
	  scripts/sim_short.sh

# The proof reads the port RTL of the commit before the retime from git, so it
# needs a clone with that commit and stays out of CI, whose checkout may be shallow.
.PHONY: port-retime
port-retime:
	tests/equiv/port_retime/test.sh

# cases at the top-level pins, three runs at a time
.PHONY: pin-cases
pin-cases:
	SIM_SHORT_LIST=tests/cases/pin_cases.txt SIM_SHORT_OUT=$(BUILD)/pin_cases SIM_SHORT_JOBS=3 \
	  scripts/sim_short.sh
