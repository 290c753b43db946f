PYTHON ?= python3
SEEDS ?= 1 2 3 4
JOBS ?= 4
, := ,
# regions of flow/floorplan.py: none, checks (the divider phase checks beside their dividers) or all;
# both region sets stall the static placer's legalisation on some seeds (runs/pnr-08-732b033)
FLOORPLAN ?= none

RTL_SRC := $(shell ls rtl/pkg/awash_pkg.sv rtl/pkg/awash_defaults_pkg.sv; find rtl -name '*.sv' -not -path 'rtl/pkg/*' -not -path 'rtl/sim/*' | sort)

.PHONY: test lint model-test flow-test unit-test tb tb-long fourstate gate synth copies pack-cells full lpf defaults efficiency mutants coverage mutants-units

# the test command of CI
test: lint model-test flow-test unit-test tb fourstate synth copies pack-cells mutants

lint:
	mkdir -p build
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module awash_top flow/lint.vlt $(RTL_SRC) rtl/sim/bram_check.sv rtl/sim/ecp5/*.v

model-test:
	$(PYTHON) -m pytest -q tests/model tests/pinplan

# the flow's own checks: hold on a small design, crossing and route reports, floorplan, summary,
# and the planted-fault runner
flow-test:
	$(PYTHON) -m pytest -q tests/flow tests/mutants

unit-test:
	bash tests/clock/run.sh
	sh tests/unit/core/run.sh
	$(PYTHON) tests/unit/trigger/run.py --seed 1 --target 5 --link-phase 3000
	$(PYTHON) tests/unit/trigger/run.py --seed 2 --target 3 --link-phase 7000 --no-build

tb:
	$(PYTHON) tests/tb/run.py --short

tb-long:
	$(PYTHON) tests/tb/run.py --long

# four-state run of the rtl in icarus, power-up and reset, with three planted faults
fourstate:
	bash tests/fourstate/run.sh

# smoke test of the synthesized netlist, outside CI, because the verilator build of the
# netlist took 19 to 51 minutes on the shared machine
gate: synth
	$(PYTHON) tests/gate/run.py

synth:
	$(PYTHON) scripts/flow.py synth

# register copies meant for timing closure must stay separate flip-flops in the image
copies: synth
	$(PYTHON) tests/unit/frontend/copies_check.py --image

# nextpnr's packer alone: the image mapped onto device cells with the LPF applied, no placement,
# so no configuration and no bitstream
pack-cells: synth
	$(PYTHON) scripts/flow.py pack-cells

# full-size place and route, four seeds side by side, run outside CI
# fails unless seed 1 and one other meet every clock and hold and ecppack packs the routed configuration
# of seed 1, summary in build/flow/full/summary.md
full:
	$(if $(filter checks,$(FLOORPLAN)),AWASH_REGIONS=proc_check$(,)link_check) $(PYTHON) scripts/flow.py full --seeds $(SEEDS) --committed-seed 1 --jobs $(JOBS) $(if $(filter none,$(FLOORPLAN)),,--floorplan)

lpf:
	$(PYTHON) scripts/pinplan.py

defaults:
	$(PYTHON) model/defaults.py

efficiency:
	$(PYTHON) model/efficiency.py --seeds 1-8 --events 4000 --out runs/efficiency

# planted faults, every row of tests/mutants/table.csv must be caught
mutants:
	$(PYTHON) scripts/mutants.py run

# line coverage of the rtl over every testbench, table in build/coverage/summary.md, outside CI
coverage:
	$(PYTHON) tests/coverage/run.py

# planted faults, one row per rtl file in tests/mutants/units.csv, outside CI
mutants-units:
	$(PYTHON) scripts/mutants.py --table tests/mutants/units.csv run --per-file --jobs $(JOBS)
