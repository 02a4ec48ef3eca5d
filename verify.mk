# Verification and sign-off targets

SIGNOFF ?= signoff
CI_OUT := build/signoff/ci
CI_JOBS := 3

.PHONY: ci ci-function-top ci-function-row ci-function-fe ci-layout ci-early-fe ci-early-top

# Everything that CI runs, in parallel
ci:
	$(MAKE) --no-print-directory -j 7 ci-function-top ci-function-row ci-function-fe ci-layout ci-early-fe ci-early-top row-bench
	@echo "ci: all checks passed"

# Bench and mutants of each level
ci-function-top:
	$(SIGNOFF) run signoff/asd_top.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/function_top -j $(CI_JOBS)

ci-function-row:
	$(SIGNOFF) run signoff/asd_row.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/function_row -j $(CI_JOBS)

ci-function-fe:
	$(SIGNOFF) run signoff/asd_fe.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/function_fe -j $(CI_JOBS)

# ROW through global placement, its early checks and its floorplan targets
ci-layout:
	$(MAKE) --no-print-directory ci-flow
	$(SIGNOFF) run signoff/asd_row.toml --early build/asd_row/3_2_stitch.odb --out $(CI_OUT)/early_row
	$(OPENROAD) -python -exit signoff/check_floorplan.py asd_row build/asd_row/3_2_stitch.odb flow/config/asd_row.mk
	sh tests/cases/check_floorplan/run.sh build/asd_row/3_2_stitch.odb

# Early checks of the levels that CI does not place
ci-early-fe:
	$(MAKE) --no-print-directory LEVEL=asd_fe synth
	$(SIGNOFF) run signoff/asd_fe.toml --early build/asd_fe/synth.v --out $(CI_OUT)/early_fe

ci-early-top:
	$(MAKE) --no-print-directory LEVEL=asd_top synth
	$(SIGNOFF) run signoff/asd_top.toml --early build/asd_top/synth.v --out $(CI_OUT)/early_top

# ROW testbench at every accepted size
# signoff runs it at the default size alone, as an extra bench of the ROW.
ROW_BENCH_SIZES := 256 512 1024
ROW_BENCH_RUNS := test=apply test=rekey test=core_reset test=random,seed=1 test=random,seed=2
ROW_BENCH_FILES := rtl/common/asd_clock_gate.sv rtl/common/asd_sram_128x64.sv $(wildcard rtl/row/*.sv) \
	models/fakeregfile_128x64.sv checks/four_state_icg.sv tb/asd_row_tb.sv
comma := ,

.PHONY: row-bench $(addprefix row-bench-,$(ROW_BENCH_SIZES))
row-bench: $(addprefix row-bench-,$(ROW_BENCH_SIZES))
	@echo "row-bench: every run passed at $(ROW_BENCH_SIZES) buckets"

$(addprefix row-bench-,$(ROW_BENCH_SIZES)): row-bench-%:
	mkdir -p build/row_bench/$*
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -DROW_BUCKETS=$* \
	  --top-module asd_row_tb --Mdir build/row_bench/$* -o asd_row_tb $(ROW_BENCH_FILES) > build/row_bench/$*/build.log 2>&1
	$(foreach run,$(ROW_BENCH_RUNS),build/row_bench/$*/asd_row_tb +$(subst $(comma), +,$(run)) | tee build/row_bench/$*/$(run).log && \
	  grep -qx "BENCH PASS" build/row_bench/$*/$(run).log &&) true

# Project checks: no unknown control output after reset, scan shift through every chain
.PHONY: four-state scan-shift

four-state:
	sh checks/four_state.sh

scan-shift:
	sh checks/scan_shift.sh

# Full sign-off from a clean checkout
# Every level is built to GDS in both revisions, then signoff runs on each with
# the release bars (nothing may be open), and the project's own checks run on
# all of them; the target fails if any of them fails. With make -j, ROW and FE
# are built side by side, each level is signed off once its own layout is
# there, and a top's run waits for its partitions' runs, which its levels
# check reads.
SIGNOFF_OUT := build/signoff/full
SIGNOFF_JOBS := 4

.PHONY: signoff layout-all layout-row layout-fe layout-top signoff-row signoff-fe signoff-top signoff-row-eco signoff-fe-eco signoff-top-eco eco-checks

layout-row layout-fe: layout-%:
	$(MAKE) LEVEL=asd_$* final abstract eco eco-abstract

# ROW's pins come first
# FE's floorplan reads them and makes them in a make of its own, so with both
# layouts side by side two makes wrote ROW's first stages at once and left
# its pin stage's database unreadable (release run D).
.PHONY: pins-row
pins-row:
	$(MAKE) LEVEL=asd_row build/asd_row/2_4_pins.odb

layout-row layout-fe: pins-row

layout-top: layout-row layout-fe
	$(MAKE) LEVEL=asd_top final abstract eco

layout-all: layout-top

signoff-row signoff-fe: signoff-%: layout-%
signoff-row-eco signoff-fe-eco: signoff-%-eco: layout-%
signoff-top: layout-top signoff-row signoff-fe
signoff-top-eco: layout-top signoff-row-eco signoff-fe-eco

signoff-row signoff-fe signoff-top:
	$(SIGNOFF) run signoff/asd_$(subst signoff-,,$@).toml --release --out $(SIGNOFF_OUT)/asd_$(subst signoff-,,$@) -j $(SIGNOFF_JOBS)

signoff-row-eco signoff-fe-eco signoff-top-eco:
	$(SIGNOFF) run signoff/asd_$(subst -,_,$(subst signoff-,,$@)).toml --release --out $(SIGNOFF_OUT)/asd_$(subst -,_,$(subst signoff-,,$@)) -j $(SIGNOFF_JOBS)

signoff:
	$(MAKE) -k --no-print-directory signoff-row signoff-fe signoff-top signoff-row-eco signoff-fe-eco signoff-top-eco project-checks

.PHONY: project-checks
project-checks: layout-all
	$(MAKE) -k --no-print-directory four-state scan-shift flat-timing clock-tree clock-slew targets eco-count eco-targets eco-flat-timing eco-clock-tree eco-clock-slew

# Flat timing, clock tree, clock slew and layout targets of the routed levels
.PHONY: flat-timing clock-tree clock-slew targets

flat-timing:
	$(PYTHON) checks/flat_timing.py

clock-tree:
	$(PYTHON) checks/clock_tree.py

clock-slew:
	$(PYTHON) checks/clock_slew.py

targets:
	$(OPENROAD) -python -exit checks/targets.py

# The ECO revision's own checks
# Its levels are gathered under one folder, as the checks read LEVEL/final.*.
ECO_BUILD := build/revision_eco

eco-checks: layout-all
	$(MAKE) -k --no-print-directory eco-count eco-targets eco-flat-timing eco-clock-tree eco-clock-slew

.PHONY: eco-folder eco-count eco-targets eco-flat-timing eco-clock-tree eco-clock-slew
eco-folder:
	mkdir -p $(ECO_BUILD)
	$(foreach level,asd_row asd_fe asd_top,ln -sfn ../$(level)/eco $(ECO_BUILD)/$(level) &&) true

eco-count:
	$(foreach level,asd_row asd_fe asd_top,$(OPENROAD) -python -exit checks/eco_count.py build/$(level)/final.odb build/$(level)/eco/final.odb &&) true

# The revision's threshold swaps are held to the same SLVT share
eco-targets:
	$(OPENROAD) -python -exit checks/targets.py --only slvt $(foreach level,asd_row asd_fe asd_top,--db $(level)=build/$(level)/eco/final.odb)

eco-flat-timing: eco-folder
	$(PYTHON) checks/flat_timing.py --build $(ECO_BUILD) --top-config signoff/asd_top_eco.toml --period 1000 --out build/checks/flat_timing_eco

eco-clock-tree: eco-folder
	$(PYTHON) checks/clock_tree.py --build $(ECO_BUILD) --top-config signoff/asd_top_eco.toml --out build/checks/clock_tree_eco

eco-clock-slew: eco-folder
	$(PYTHON) checks/clock_slew.py --build $(ECO_BUILD) --top-config signoff/asd_top_eco.toml --out build/checks/clock_slew_eco
