SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include flow/flow.mk
include flow/handoff.mk

.DEFAULT_GOAL := all

.PHONY: all ci bench mutants coverage early reset-sim reset-sim-fault queue-bound queue-bound-fault bench-rule-fault bench-late-rule-fault bench-flush-rule-fault bench-96 macro-lib \
  rates rates-fault
.PHONY: power-sources layout-image signoff signoff-run own-checks m7-check m7-check-fault vt-check vt-check-fault final-floorplan-check

SIGNOFF := signoff run signoff/iw.toml -j 6

all: place

# the memories' timing view for sign-off, without their own power, which the power settings count instead
MACRO_LIB := build/macro/fakeregfile_32x46.lib

macro-lib: platform
	@mkdir -p build/macro
	$(PYTHON_EXE) scripts/macro_power_lib.py $(IW_PLATFORM)/lib/NLDM/fakeregfile_32x46.lib $(MACRO_LIB)

# function checks on the sources
bench: macro-lib
	$(SIGNOFF) --only lock,design,bench --out build/signoff-bench

mutants: macro-lib
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff-mutants

coverage: macro-lib
	$(SIGNOFF) --only coverage --out build/signoff-coverage

early: place macro-lib
	$(SIGNOFF) --early $(IW_RESULTS)/3_place.odb --out build/signoff-early

# everything that runs on each landing
ci: mutants early check-floorplan-fault reset-sim reset-sim-fault queue-bound queue-bound-fault bench-rule-fault \
  bench-late-rule-fault bench-flush-rule-fault bench-96 rates rates-fault

check-floorplan-fault: place

# the IR feed points of the sign-off settings, the north and south ends of every M7 strap of the placed grid
power-sources: place
	openroad -python -exit scripts/power_sources.py $(IW_RESULTS)/3_place.odb signoff/iw.power.toml

# the whole sign-off: every check of the command on the final database, then the project's own checks
signoff: final
	$(MAKE) signoff-run own-checks

signoff-run: macro-lib
	$(SIGNOFF) --out build/signoff/iw

FINAL_ODB = $(IW_FINAL_ODB)
FINAL_GDS = $(IW_FINAL_GDS)

own-checks: final-floorplan-check m7-check m7-check-fault vt-check vt-check-fault scan-sim scan-sim-fault reset-sim reset-sim-fault \
  m7-bus-timing m7-bus-timing-fault m7-bus-timing-open-fault handoff-abstract-check handoff-abstract-check-fault handoff-model-check \
  handoff-model-check-fault

# the starting utilization is judged by the check of the placed database
final-floorplan-check: check-floorplan
	IW_ODB=$(FINAL_ODB) IW_ROUTED=1 openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# no M7 shape of the routed block on or beside a reserved track
m7-check:
	$(PYTHON_EXE) scripts/check_m7_reserve.py $(FINAL_GDS) iw

m7-check-fault:
	@mkdir -p build/m7-check-fault
	$(PYTHON_EXE) tests/cases/m7_shape_on_reserved.py $(FINAL_GDS) build/m7-check-fault/bad.gds
	@if $(PYTHON_EXE) scripts/check_m7_reserve.py build/m7-check-fault/bad.gds iw; then \
	  echo "m7-check-fault: a wire on a reserved track passed"; exit 1; fi
	@echo "m7-check-fault: the check refused the wire on a reserved track"

# setup at SS with the top's buses on every reserved M7 track, beside the same timing with the tracks empty
.PHONY: m7-bus-timing m7-bus-timing-fault m7-bus-timing-open-fault

M7_BUS := build/m7bus
M7_BUS_ODB = $(or $(IW_ODB),$(IW_FINAL_ODB))
M7_BUS_CASES := empty filled
M7_BUS_FACTOR := 2
M7_BUS_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT SLVT, \
  $(wildcard $(IW_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(wildcard $(IW_PLATFORM)/lib/NLDM/fakeregfile_32x46.lib)

# two sessions of two threads side by side
m7-bus-timing:
	@test -f $(M7_BUS_ODB) || { echo "m7-bus-timing: no database $(M7_BUS_ODB)"; exit 1; }
	@test $(words $(M7_BUS_LIBS)) -eq 11 || { echo "m7-bus-timing: $(words $(M7_BUS_LIBS)) of 11 SS Liberty files"; exit 1; }
	@mkdir -p $(M7_BUS)
	@rm -f $(foreach case,$(M7_BUS_CASES),$(M7_BUS)/$(case).log)
	@status=0; pids=""; \
	for case in $(M7_BUS_CASES); do \
	  IW_ODB=$(M7_BUS_ODB) IW_M7_CASE=$$case IW_M7_OUT=$(M7_BUS) IW_SLOW_LIBS="$(M7_BUS_LIBS)" \
	    IW_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules IW_BUS_COUPLING_FACTOR=$(M7_BUS_FACTOR) \
	    PYTHON_EXE=$(PYTHON_EXE) openroad -exit -no_init -no_splash -threads 2 flow/m7_bus_timing.tcl \
	    > $(M7_BUS)/$$case.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for case in $(M7_BUS_CASES); do \
	  grep -h -E '^(m7 bus|Found .*unannotated)|^(\[ERROR|Error)' $(M7_BUS)/$$case.log || echo "$(M7_BUS)/$$case.log: no result"; \
	done; \
	exit $$status
	@slack=$$(sed -nE 's/^m7 bus filled: worst setup slack (-?[0-9]+\.[0-9]) ps, total -?[0-9]+\.[0-9] ps at slow$$/\1/p' \
	  $(M7_BUS)/filled.log); \
	test -n "$$slack" || { echo "m7-bus-timing: no worst setup slack in $(M7_BUS)/filled.log"; exit 1; }; \
	if awk -v slack=$$slack 'BEGIN { exit !(slack < 0) }'; then \
	  echo "m7-bus-timing: FAIL filled-track worst setup slack $$slack ps"; exit 1; \
	fi; \
	for case in $(M7_BUS_CASES); do \
	  open=$$(sed -nE 's/^m7 bus [a-z]+: ([0-9]+) loaded nets without full parasitics.*/\1/p' $(M7_BUS)/$$case.log); \
	  test -n "$$open" || { echo "m7-bus-timing: no count of nets without full parasitics in $(M7_BUS)/$$case.log"; exit 1; }; \
	  if [ "$$open" -ne 0 ]; then \
	    echo "m7-bus-timing: FAIL $$open loaded nets without full parasitics with the tracks $$case"; exit 1; \
	  fi; \
	done; \
	echo "m7-bus-timing: PASS filled-track worst setup slack $$slack ps, every loaded net extracted"

# the bus coupling scaled by 200 in place of 2 must fail
m7-bus-timing-fault:
	@mkdir -p $(M7_BUS)/fault
	@if $(MAKE) --no-print-directory m7-bus-timing M7_BUS=$(M7_BUS)/fault M7_BUS_CASES=filled M7_BUS_FACTOR=200 \
	    > $(M7_BUS)/fault/check.log 2>&1; then \
	  cat $(M7_BUS)/fault/check.log; echo "m7-bus-timing-fault: the check passed a coupling scaled by 200"; exit 1; \
	fi
	@grep -E '^m7 bus|^m7-bus-timing' $(M7_BUS)/fault/check.log
	@grep -q '^m7-bus-timing: FAIL filled-track worst setup slack' $(M7_BUS)/fault/check.log
	@echo "m7-bus-timing-fault: the check refused the coupling scaled by 200"

# a database with one loaded net's wire taken off must fail on that net
m7-bus-timing-open-fault:
	@mkdir -p $(M7_BUS)/open-fault
	IW_ODB=$(M7_BUS_ODB) IW_BAD_ODB=$(M7_BUS)/open-fault/open.odb openroad -exit -no_init -no_splash \
	  tests/cases/m7_open_net.tcl > $(M7_BUS)/open-fault/make.log 2>&1 || { cat $(M7_BUS)/open-fault/make.log; exit 1; }
	@grep '^m7 open fault' $(M7_BUS)/open-fault/make.log
	@if $(MAKE) --no-print-directory m7-bus-timing M7_BUS=$(M7_BUS)/open-fault M7_BUS_CASES=filled \
	    IW_ODB=$(M7_BUS)/open-fault/open.odb > $(M7_BUS)/open-fault/check.log 2>&1; then \
	  cat $(M7_BUS)/open-fault/check.log; echo "m7-bus-timing-open-fault: the check passed an open net"; exit 1; \
	fi
	@grep -E '^m7 bus filled: [0-9]+ loaded|^m7-bus-timing' $(M7_BUS)/open-fault/check.log
	@grep -q '^m7-bus-timing: FAIL 1 loaded nets without full parasitics' $(M7_BUS)/open-fault/check.log
	@echo "m7-bus-timing-open-fault: the check refused the open net"

vt-check:
	openroad -python -exit scripts/check_vt_share.py $(FINAL_ODB)

vt-check-fault:
	@mkdir -p build/vt-check-fault
	openroad -python -exit tests/cases/vt_all_slvt.py $(FINAL_ODB) build/vt-check-fault/bad.odb
	@if openroad -python -exit scripts/check_vt_share.py build/vt-check-fault/bad.odb; then \
	  echo "vt-check-fault: an all-SLVT database passed"; exit 1; fi
	@echo "vt-check-fault: the check refused the all-SLVT database"

# every hold buffer of a database by the path it serves, the final database unless IW_ODB names another
.PHONY: hold-buffers

hold-buffers:
	IW_ODB=$(or $(IW_ODB),$(FINAL_ODB)) openroad -exit -no_init -no_splash -threads 4 scripts/hold_buffers.tcl

# the bench's own check of the sender rules must stop a run in which the sender breaks one
BENCH_FILES = $(IW_VERILOG_FILES) model/fakeregfile_32x46.sv tb/cells/ICGx1_ASAP7_75t_L.v \
  tb/cells/DFFASRHQNx1_ASAP7_75t_L.v tb/iw_model.sv tb/iw_tb.sv

bench-rule-fault:
	@mkdir -p build/bench-rule-fault
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module iw_tb \
	  --Mdir build/bench-rule-fault/obj -o bench $(BENCH_FILES) > build/bench-rule-fault/build.log 2>&1 \
	  || { tail -20 build/bench-rule-fault/build.log; exit 1; }
	build/bench-rule-fault/obj/bench +test=config +break_rule=disabled_slot +period_ns=1.25 \
	  > build/bench-rule-fault/run.log 2>&1 || true
	@grep -m1 'sender: disp_valid' build/bench-rule-fault/run.log \
	  || { tail -5 build/bench-rule-fault/run.log; echo "bench-rule-fault: the broken sender rule was not reported"; exit 1; }
	@grep -q '^BENCH FAIL' build/bench-rule-fault/run.log && ! grep -q '^BENCH PASS' build/bench-rule-fault/run.log \
	  || { echo "bench-rule-fault: the run did not end in BENCH FAIL"; exit 1; }
	@echo "bench-rule-fault: the bench refused the valid slot on a disabled port"

# a late tag sent after its load has retired must stop the run as well
bench-late-rule-fault: bench-rule-fault
	build/bench-rule-fault/obj/bench +test=race +break_rule=late_after_retire +period_ns=1.25 \
	  > build/bench-rule-fault/late.log 2>&1 || true
	@grep -m1 'sender: late tag' build/bench-rule-fault/late.log \
	  || { tail -5 build/bench-rule-fault/late.log; echo "bench-late-rule-fault: the late tag after retire was not reported"; exit 1; }
	@grep -q '^BENCH FAIL' build/bench-rule-fault/late.log && ! grep -q '^BENCH PASS' build/bench-rule-fault/late.log \
	  || { echo "bench-late-rule-fault: the run did not end in BENCH FAIL"; exit 1; }
	@echo "bench-late-rule-fault: the bench refused the late tag of a retired load"

bench-flush-rule-fault: bench-rule-fault
	build/bench-rule-fault/obj/bench +test=exception +break_rule=flush_completed +period_ns=1.25 \
	  > build/bench-rule-fault/flush.log 2>&1 || true
	@grep -m1 'sender: flush_entry' build/bench-rule-fault/flush.log \
	  || { tail -5 build/bench-rule-fault/flush.log; echo "bench-flush-rule-fault: the flush of a completed micro-op was not reported"; exit 1; }
	@grep -q '^BENCH FAIL' build/bench-rule-fault/flush.log && ! grep -q '^BENCH PASS' build/bench-rule-fault/flush.log \
	  || { echo "bench-flush-rule-fault: the run did not end in BENCH FAIL"; exit 1; }
	@echo "bench-flush-rule-fault: the bench refused the flush of a completed micro-op"

# the workload at the smallest window that the architects accept; the bench may not override the design's parameter,
# since the sign-off runs on netlists have none, so the design's default is changed in a copy of its top instead
BENCH_96_FILES = $(filter-out $(IW_ROOT)/rtl/iw.sv,$(BENCH_FILES)) build/entries/96/iw.sv

build/entries/96/iw.sv: rtl/iw.sv
	@mkdir -p $(@D)
	sed 's/parameter int ENTRIES = 128/parameter int ENTRIES = 96/' $< > $@
	@grep -q 'parameter int ENTRIES = 96' $@ || { echo "$@: rtl/iw.sv has no ENTRIES default of 128"; rm -f $@; exit 1; }

build/entries/128/iw.sv: rtl/iw.sv
	@mkdir -p $(@D)
	cp $< $@

bench-96: build/entries/96/iw.sv
	@mkdir -p build/bench-96
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module iw_tb -GENTRIES=96 \
	  --Mdir build/bench-96/obj -o bench $(BENCH_96_FILES) > build/bench-96/build.log 2>&1 \
	  || { tail -20 build/bench-96/build.log; exit 1; }
	build/bench-96/obj/bench +test=workload +period_ns=1.25 > build/bench-96/run.log 2>&1 || true
	@grep -E '^(workload|FIGURE)' build/bench-96/run.log || true
	@! grep -q '^BENCH FAIL' build/bench-96/run.log && test "$$(grep -v '^- ' build/bench-96/run.log | tail -1)" = "BENCH PASS" \
	  || { grep -m5 '^cycle' build/bench-96/run.log; echo "bench-96: the workload did not end in BENCH PASS"; exit 1; }
	@echo "bench-96: the workload passed at 96 entries"

# sustained rates at 128 and 96 entries over ten seeds, for the mixes of the performance table and for shares of
# single-cycle micro-ops beyond it, from a run-time copy of the bench whose first workload mix is set at run time
RATES_FILES = $(filter-out $(IW_ROOT)/rtl/iw.sv tb/iw_tb.sv,$(BENCH_FILES))
RATES_JOBS ?= 8

build/rates/iw_tb.sv: tb/iw_tb.sv scripts/rates_bench.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/rates_bench.py $< $@

build/rates/%/obj/bench: build/entries/%/iw.sv build/rates/iw_tb.sv $(RATES_FILES)
	@mkdir -p build/rates/$*
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module iw_tb -GENTRIES=$* \
	  --Mdir build/rates/$*/obj -o bench $(RATES_FILES) build/rates/iw_tb.sv $< > build/rates/$*/build.log 2>&1 \
	  || { tail -20 build/rates/$*/build.log; exit 1; }

rates: build/rates/128/obj/bench build/rates/96/obj/bench scripts/sustained_rates.py tests/cases/sustained_mixes.txt
	$(PYTHON_EXE) scripts/sustained_rates.py tests/cases/sustained_mixes.txt build/rates/rates.txt \
	  --bench 128=build/rates/128/obj/bench --bench 96=build/rates/96/obj/bench --jobs $(RATES_JOBS)

# a share beyond the stated range must be refused
rates-fault: build/rates/96/obj/bench scripts/sustained_rates.py tests/cases/sustained_mixes_beyond.txt
	@if $(PYTHON_EXE) scripts/sustained_rates.py tests/cases/sustained_mixes_beyond.txt build/rates/beyond.txt \
	  --bench 96=build/rates/96/obj/bench --seeds 2 --jobs 2 > build/rates/beyond.log 2>&1; then \
	  cat build/rates/beyond.log; echo "rates-fault: 99% single-cycle micro-ops at 96 entries held 3.95"; exit 1; fi
	@grep -q 'below the sustained four a cycle (at least 3.95)' build/rates/beyond.log \
	  || { cat build/rates/beyond.log; echo "rates-fault: the runs failed for another reason"; exit 1; }
	@echo "rates-fault: the check refused 99% single-cycle micro-ops at 96 entries"

# depth of the queue of waiting results against every grant sequence of the four ports
queue-bound:
	$(PYTHON_EXE) scripts/result_queue_bound.py rtl/iw_wakeup.sv

# a queue one entry short must be refused
queue-bound-fault:
	@if $(PYTHON_EXE) scripts/result_queue_bound.py rtl/iw_wakeup.sv --capacity 7; then \
	  echo "queue-bound-fault: a seven-entry queue passed"; exit 1; fi
	@echo "queue-bound-fault: the check refused a seven-entry queue"

# four-state reset simulation in Icarus
RESET_SIM_MODELS = model/fakeregfile_32x46.sv tb/cells/ICGx1_ASAP7_75t_L.v tb/cells/DFFASRHQNx1_ASAP7_75t_L.v tb/iw_reset_tb.sv

define reset_sim
	@mkdir -p $(1)
	iverilog -g2012 -o $(1)/sim -s iw_reset_tb $(2) $(RESET_SIM_MODELS) 2> $(1)/compile.log || { cat $(1)/compile.log; exit 1; }
	vvp -n $(1)/sim > $(1)/sim.log
	@grep "RESET SIM" $(1)/sim.log
endef

reset-sim:
	$(call reset_sim,build/reset-sim,$(IW_VERILOG_FILES))
	@grep -q '^RESET SIM PASS' build/reset-sim/sim.log

# a copy of the RTL whose issue valid flops lose their reset must fail
reset-sim-fault:
	rm -rf build/reset-sim-fault
	tests/cases/reset_sim_unreset_valid.sh build/reset-sim-fault/rtl
	$(call reset_sim,build/reset-sim-fault,$(subst $(IW_ROOT)/rtl/,build/reset-sim-fault/rtl/,$(IW_VERILOG_FILES)))
	@if grep -q '^RESET SIM PASS' build/reset-sim-fault/sim.log; then echo "reset-sim-fault: an unreset valid passed"; exit 1; fi
	@echo "reset-sim-fault: the simulation refused the unreset valid"

# the layout picture of the README: cells by unit, memories, bank columns and the M7 straps
LAYOUT_ODB ?= $(IW_FINAL_ODB)

layout-image:
	openroad -python -exit -threads 2 flow/layout_image.py $(LAYOUT_ODB) runs/iw_layout.png
