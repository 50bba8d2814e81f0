# Checks of every landing. The flow runs the partition through placement,
# and the early sign-off runs judge each level's constraints.
#
# The parts are independent apart from the early runs, which wait for the
# placed partition and the top's netlist. `make -j 4 ci NUM_CORES=4` runs
# them side by side: the two levels' function checks take 4 and 3 threads,
# the flow 4, the own checks up to 2 and the model tests one, within 14 of
# the machine's 15 cores. The probe build is given 30 minutes, since on a
# loaded machine it did not end in 15.

CI_OUT := build/signoff/ci
CI_PARTITION_DB := $(CURDIR)/build/sbe_partition/base/results/3_place.odb
CI_ENGINE_NETLIST := $(CURDIR)/build/ci/sbe_engine_early.v

.PHONY: ci ci-model ci-function ci-function-engine ci-function-partition ci-flow ci-early ci-own
ci: ci-model ci-function ci-own ci-flow ci-early
	@echo "ci: every check passed"

ci-model:
	python3 -m pytest -q model
	python3 tests/gen_cases.py --check

ci-function: ci-function-engine ci-function-partition

ci-function-engine:
	signoff run signoff/sbe_engine.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI_OUT)/engine

ci-function-partition:
	signoff run signoff/sbe_partition.toml --only lock,design,mutants,coverage -j 3 --out $(CI_OUT)/partition

ci-own:
	python3 scripts/xprop_check.py
	python3 tb/run_probes.py --jobs 2 --timeout 1800 --work build/ci/probes
	python3 tests/gen_part_cases.py --check
	python3 tb/run_part_bench.py --jobs 1 --work build/ci/part_bench
	python3 tb/run_part_bench.py --jobs 1 --work build/ci/part_bench_mutant --patch tests/cases/mutant_wall_compare.patch --expect-fail
	python3 tb/run_part_bench.py --jobs 1 --work build/ci/part_bench_negative --patch tests/cases/mutant_wall_compare_negative.patch --expect-fail

ci-flow: $(CI_PARTITION_DB)
	$(MAKE) --no-print-directory sbe_partition-check-floorplan CHECK_DB=$(CI_PARTITION_DB)
	CHECK_DB=$(CI_PARTITION_DB) openroad -no_init -no_splash -threads 1 -exit scripts/check_macros_supply.tcl

$(CI_ENGINE_NETLIST): $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/sbe_engine.json"))["files"]))') scripts/synth_engine_early.tcl
	@mkdir -p $(dir $@)
	EARLY_NETLIST=$@ yosys -q -l $(dir $@)synth_engine_early.log -c scripts/synth_engine_early.tcl

ci-early: $(CI_PARTITION_DB) $(CI_ENGINE_NETLIST)
	signoff run signoff/sbe_partition.toml --early $(CI_PARTITION_DB) -j 2 --out $(CI_OUT)/partition_early
	signoff run signoff/sbe_engine.toml --early $(CI_ENGINE_NETLIST) -j 2 --out $(CI_OUT)/engine_early
