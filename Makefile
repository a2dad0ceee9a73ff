DESIGN_JSON ?= design.json
BUILD_DIR ?= build/flow
THREADS := 8
PYTHON_EXE ?= python3
OPENROAD := openroad -exit -no_init -threads $(THREADS)
YOSYS := yosys -q
export DESIGN_JSON BUILD_DIR PYTHON_EXE

RTL := $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
# a revision's settings files, which the flow's scripts source after their own (empty for revision A)
FLOW_REVISION ?=
FLOW_REVISION_BACKEND ?=
FLOW_REVISION_ECO ?=
export FLOW_REVISION FLOW_REVISION_BACKEND FLOW_REVISION_ECO
COMMON := flow/config.tcl flow/load.tcl $(FLOW_REVISION)

.PHONY: all synth floorplan pdn place picture reports ci-flow check-floorplan check-floorplan-selftest \
	check-constraints signoff-early clean FORCE

all: place

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/place.odb

# each stage reruns when the content of its inputs changes, whatever their dates
$(BUILD_DIR)/%.inputs: FORCE
	@mkdir -p $(BUILD_DIR)
	@sha256sum $(INPUTS_$*) > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

INPUTS_synth := flow/synth.tcl flow/config.tcl $(DESIGN_JSON) $(RTL)
INPUTS_floorplan := flow/floorplan.tcl $(COMMON) $(BUILD_DIR)/synth.v
INPUTS_pdn := flow/pdn.tcl $(COMMON) $(BUILD_DIR)/floorplan.odb
INPUTS_place := flow/place.tcl $(COMMON) flow/constraints/func.sdc $(BUILD_DIR)/pdn.odb $(if $(FLOW_REVISION),flow/spares.tcl)

# a stage's hash is taken once the stage before it is up to date
$(BUILD_DIR)/floorplan.inputs: $(BUILD_DIR)/synth.v
$(BUILD_DIR)/pdn.inputs: $(BUILD_DIR)/floorplan.odb
$(BUILD_DIR)/place.inputs: $(BUILD_DIR)/pdn.odb

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.inputs
	$(YOSYS) -l $(BUILD_DIR)/synth.log -c flow/synth.tcl

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.inputs
	$(OPENROAD) -log $(BUILD_DIR)/floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.inputs
	$(OPENROAD) -log $(BUILD_DIR)/pdn.log flow/pdn.tcl

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.inputs
	$(OPENROAD) -log $(BUILD_DIR)/place.log flow/place.tcl

# timing by mode and unit, and the congestion map
reports: place
	MODE=func $(OPENROAD) -log $(BUILD_DIR)/report_func.log flow/report.tcl
	MODE=shift $(OPENROAD) -log $(BUILD_DIR)/report_shift.log flow/report.tcl

picture: place
	$(OPENROAD) flow/write_def.tcl
	klayout -zz -r flow/picture.py -rd def_file=$(BUILD_DIR)/place.def -rd out=$(BUILD_DIR)/place.png -rd size=2400 \
	  -rd "macros=$$(sed -n '/^set sram_masters {/,/}/p' flow/config.tcl | grep RM_ | xargs)"

check-constraints: place
	MODE=func $(OPENROAD) -log $(BUILD_DIR)/constraints_func.log flow/check_constraints.tcl
	MODE=shift $(OPENROAD) -log $(BUILD_DIR)/constraints_shift.log flow/check_constraints.tcl

check-floorplan: place
	$(OPENROAD) -log $(BUILD_DIR)/check_floorplan.log scripts/check_floorplan.tcl

# the check must reject a plan it was not built with
check-floorplan-selftest: place
	@for wrong in "set utilization 0.45" "set core_size_x 1700.0" "set pads(north) [lreverse \$$pads(north)]" "set scan_chains 3"; do \
	  if CHECK_FLOORPLAN_OVERRIDE="$$wrong" $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/check_floorplan_selftest.log 2>&1; then \
	    echo "check_floorplan passed with '$$wrong'"; exit 1; \
	  else \
	    grep -q '^FAIL' $(BUILD_DIR)/check_floorplan_selftest.log || { echo "check_floorplan stopped without a finding on '$$wrong'"; exit 1; }; \
	    echo "check_floorplan rejected '$$wrong':"; grep '^FAIL' $(BUILD_DIR)/check_floorplan_selftest.log | head -3; \
	  fi; \
	done

# synthesis through placement, failing on unconstrained endpoints, unmatched constraints, illegal macros or open supplies
ci-flow: check-constraints check-floorplan check-floorplan-selftest

SIGNOFF_CONFIG ?= signoff/kittiwake.toml

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/place.odb --out $(BUILD_DIR)/signoff_early

clean:
	rm -rf $(BUILD_DIR)

# verification
SIGNOFF_OUT ?= build/signoff

cases:
	cd tests/cases && $(PYTHON_EXE) generate.py

model:
	$(MAKE) -C model model

function:
	signoff run signoff/kittiwake.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/function

# icarus reads the synthesized netlist, since it cannot compile the RTL's SystemVerilog
four-state: $(FOUR_STATE_NETLIST)
	$(PYTHON_EXE) scripts/run_four_state.py --netlist $(FOUR_STATE_NETLIST) --build $(CHECKS)/four_state

# the check must fail on a netlist with an open output
four-state-selftest: $(FOUR_STATE_NETLIST)
	! $(PYTHON_EXE) scripts/run_four_state.py --netlist $(FOUR_STATE_NETLIST) --fault --build $(CHECKS)/four_state_fault

# the landing checks: function of both levels, the flow through placement with its own checks, and the early
# constraint check
ci: function eco-function eco2-function eco2-turn-proof eco2-turn-proof-selftest ci-flow signoff-early eco-early eco2-early \
	revb-function revb-ci antenna-strict-selftest

# back end
BACKEND := flow/backend.tcl $(COMMON) flow/constraints/func.sdc flow/constraints/shift.sdc $(FLOW_REVISION_BACKEND)
INPUTS_cts := flow/cts.tcl $(BACKEND) $(BUILD_DIR)/place.odb
INPUTS_hold := flow/shift_hold.tcl $(BACKEND) $(BUILD_DIR)/cts.odb
INPUTS_route := flow/route.tcl $(BACKEND) $(BUILD_DIR)/hold.odb
# repair rounds on the routed database, one script in four runs: func with the clock trimmed, then shift
# for the hold paths that only test mode has, then func again with the clock trimmed, antenna repair, a
# last round on the extraction of the wires that the rounds before rerouted and the slew sizes, and one
# more func round for the hold paths that the sizes made faster (two SRAM data pins in run flow-20)
ECO := flow/eco.tcl flow/extract.tcl $(BACKEND) scripts/scale_spef.py $(FLOW_REVISION_ECO)
INPUTS_eco_func := $(ECO) $(BUILD_DIR)/route.odb
INPUTS_eco_shift := $(ECO) $(BUILD_DIR)/eco_func.odb
INPUTS_eco := $(ECO) $(BUILD_DIR)/eco_shift.odb
INPUTS_eco_final := $(ECO) $(BUILD_DIR)/eco.odb
# revision B trims the tree, the pad nets, the spares and the last hold endpoints in a func stage, then a
# shift stage and a func stage for the hold endpoints that the first one's routes moved (flow/revb_trim.tcl),
# and finishes from there
FINISH_STAGE ?= eco_final
TRIM := flow/revb_trim.tcl flow/extract.tcl $(BACKEND) scripts/scale_spef.py scripts/spef_opens.py
INPUTS_eco_trim := $(TRIM) $(BUILD_DIR)/eco_final.odb
INPUTS_eco_trim_shift := $(TRIM) $(BUILD_DIR)/eco_trim.odb
INPUTS_eco_trim_final := $(TRIM) $(BUILD_DIR)/eco_trim_shift.odb
INPUTS_finish := flow/finish.tcl flow/pad_strap_slits.tcl $(BACKEND) scripts/scale_spef.py $(BUILD_DIR)/$(FINISH_STAGE).odb

$(BUILD_DIR)/cts.inputs: $(BUILD_DIR)/place.odb
$(BUILD_DIR)/hold.inputs: $(BUILD_DIR)/cts.odb
$(BUILD_DIR)/route.inputs: $(BUILD_DIR)/hold.odb
$(BUILD_DIR)/eco_func.inputs: $(BUILD_DIR)/route.odb
$(BUILD_DIR)/eco_shift.inputs: $(BUILD_DIR)/eco_func.odb
$(BUILD_DIR)/eco.inputs: $(BUILD_DIR)/eco_shift.odb
$(BUILD_DIR)/eco_final.inputs: $(BUILD_DIR)/eco.odb
$(BUILD_DIR)/eco_trim.inputs: $(BUILD_DIR)/eco_final.odb
$(BUILD_DIR)/eco_trim_shift.inputs: $(BUILD_DIR)/eco_trim.odb
$(BUILD_DIR)/eco_trim_final.inputs: $(BUILD_DIR)/eco_trim_shift.odb
$(BUILD_DIR)/finish.inputs: $(BUILD_DIR)/$(FINISH_STAGE).odb

cts: $(BUILD_DIR)/cts.odb
hold: $(BUILD_DIR)/hold.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco_final.odb
finish: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.inputs
	$(OPENROAD) -log $(BUILD_DIR)/cts.log flow/cts.tcl

$(BUILD_DIR)/hold.odb: $(BUILD_DIR)/hold.inputs
	$(OPENROAD) -log $(BUILD_DIR)/hold.log flow/shift_hold.tcl

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.inputs
	$(OPENROAD) -log $(BUILD_DIR)/route.log flow/route.tcl

$(BUILD_DIR)/eco_func.odb: $(BUILD_DIR)/eco_func.inputs
	ECO_MODE=func ECO_FROM=route ECO_TO=eco_func ECO_CLOCK_ROUNDS=2 $(OPENROAD) -log $(BUILD_DIR)/eco_func.log flow/eco.tcl

$(BUILD_DIR)/eco_shift.odb: $(BUILD_DIR)/eco_shift.inputs
	ECO_MODE=shift ECO_FROM=eco_func ECO_TO=eco_shift $(OPENROAD) -log $(BUILD_DIR)/eco_shift.log flow/eco.tcl

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.inputs
	ECO_MODE=func ECO_FROM=eco_shift ECO_TO=eco ECO_CLOCK_ROUNDS=1 ECO_ANTENNA_ROUNDS=3 ECO_LAST=1 $(OPENROAD) -log $(BUILD_DIR)/eco.log flow/eco.tcl

$(BUILD_DIR)/eco_final.odb: $(BUILD_DIR)/eco_final.inputs
	ECO_MODE=func ECO_FROM=eco ECO_TO=eco_final ECO_ANTENNA_ROUNDS=3 $(OPENROAD) -log $(BUILD_DIR)/eco_final.log flow/eco.tcl

$(BUILD_DIR)/eco_trim.odb: $(BUILD_DIR)/eco_trim.inputs
	ECO_MODE=func ECO_FROM=eco_final ECO_TO=eco_trim $(OPENROAD) -log $(BUILD_DIR)/eco_trim.log flow/revb_trim.tcl

$(BUILD_DIR)/eco_trim_shift.odb: $(BUILD_DIR)/eco_trim_shift.inputs
	ECO_MODE=shift ECO_FROM=eco_trim ECO_TO=eco_trim_shift $(OPENROAD) -log $(BUILD_DIR)/eco_trim_shift.log flow/revb_trim.tcl

$(BUILD_DIR)/eco_trim_final.odb: $(BUILD_DIR)/eco_trim_final.inputs
	ECO_MODE=func ECO_FROM=eco_trim_shift ECO_TO=eco_trim_final $(OPENROAD) -log $(BUILD_DIR)/eco_trim_final.log flow/revb_trim.tcl

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/finish.inputs
	FINISH_FROM=$(FINISH_STAGE) $(OPENROAD) -log $(BUILD_DIR)/finish.log flow/finish.tcl

INPUTS_gds := flow/gds.py flow/run_fill_macro.py $(BUILD_DIR)/final.odb
$(BUILD_DIR)/gds.inputs: $(BUILD_DIR)/final.odb

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.inputs
	PYTHON_EXE=/opt/eda/bin/python3 $(PYTHON_EXE) flow/gds.py

# hand-off views of the finished chip
VIEWS := $(BUILD_DIR)/views
VIEW_FILES := $(addprefix $(VIEWS)/kittiwake_chip,.lef .v .pwr.v _slow.spef _typical.spef _fast.spef _func.sdc _shift.sdc)
VIEW_LIBS := $(VIEWS)/kittiwake_chip_slow.lib $(VIEWS)/kittiwake_chip_fast.lib

views: gds $(VIEW_FILES) $(VIEW_LIBS)

# outputs of a failed run are removed, so that the next make repeats it
$(VIEW_FILES) &: $(BUILD_DIR)/final.odb flow/views.tcl $(BACKEND) scripts/scale_spef.py
	$(OPENROAD) -log $(BUILD_DIR)/views.log flow/views.tcl || { rm -f $(VIEW_FILES); exit 1; }

# one corner a session, so that the fast model keeps its own clock-to-output
$(VIEWS)/kittiwake_chip_%.lib: $(VIEWS)/kittiwake_chip_%.spef $(BUILD_DIR)/final.odb flow/liberty.tcl $(BACKEND)
	VIEW_CORNER=$* $(OPENROAD) -log $(BUILD_DIR)/liberty_$*.log flow/liberty.tcl || { rm -f $@; exit 1; }

.PHONY: views

.PHONY: cts hold route finish gds eco

# own checks on the layout
$(BUILD_DIR)/place.v: $(BUILD_DIR)/place.odb flow/write_netlist.tcl
	$(OPENROAD) flow/write_netlist.tcl

scan-shift: $(BUILD_DIR)/place.v
	$(PYTHON_EXE) scripts/scan_shift_sim.py --netlist $(BUILD_DIR)/place.v --scan-log $(BUILD_DIR)/place.log --build build/scan_shift

# the flush must fail on a netlist with one chain cut
scan-shift-selftest: $(BUILD_DIR)/place.v
	! $(PYTHON_EXE) scripts/scan_shift_sim.py --netlist $(BUILD_DIR)/place.v --scan-log $(BUILD_DIR)/place.log --cut 2 --build build/scan_shift_fault

.PHONY: scan-shift scan-shift-selftest four-state four-state-selftest cases model function ci

# directed runs that fail on the frozen RTL, kept outside the sign-off bench because its mutant check needs
# every bench run to pass; a run passes only on its BENCH PASS line, since the binary exits 0 either way
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
	RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_2P_256x16_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
BENCH_MISSES := build/bench_misses

# an ECO level's own checks build the bench from its patched copy of the RTL, testbench and cases
# (ECO_LEVEL=eco1 or eco2)
BENCH_SOURCES = $(if $(ECO_LEVEL),build/$(ECO_LEVEL)/src/)
# revision B's settings name its copy's design description, whose file list already carries the copy's folder
BENCH_RTL = $(if $(filter $(BENCH_SOURCES)%,$(RTL)),$(RTL),$(addprefix $(BENCH_SOURCES),$(RTL)))

$(BENCH_MISSES)/obj/bench: $(BENCH_SOURCES)tb/cell_models.sv $(BENCH_RTL) $(wildcard $(BENCH_SOURCES)tb/*.sv $(BENCH_SOURCES)tb/*.svh)
	@mkdir -p $(BENCH_MISSES)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(BENCH_MISSES)/obj --cc --main --exe --build \
	  -j $(THREADS) --prefix Vbench --top-module kittiwake_tb -o bench --x-initial unique --x-assign unique \
	  -I$(BENCH_SOURCES)tb -I$(BENCH_SOURCES)rtl $(BENCH_SOURCES)tb/cell_models.sv $(SRAM_MODELS) $(BENCH_RTL) \
	  $(BENCH_SOURCES)tb/kittiwake_tb.sv > $(BENCH_MISSES)/build.log 2>&1 || { tail -20 $(BENCH_MISSES)/build.log; exit 1; }

# a pass-through packet cut at its input while its output link resets too (design review DR-29)
link-reset-overlap: $(BENCH_MISSES)/obj/bench
	$(BENCH_MISSES)/obj/bench +verilator+seed+1 +test=overlap +seed=1 +link_phase_ps=3100 +period_ns=10 \
	  +cases=$(BENCH_SOURCES)tests/cases > $(BENCH_MISSES)/overlap.log 2>&1; \
	  grep '^BENCH\|^ERROR' $(BENCH_MISSES)/overlap.log | head -12
	grep -q '^BENCH PASS' $(BENCH_MISSES)/overlap.log

# mixed traffic with the check that local in gets its turn at a busy link output (design review DR-30)
local-in-wait: $(BENCH_MISSES)/obj/bench
	$(BENCH_MISSES)/obj/bench +verilator+seed+1 +test=mixed +local_wait_check +period_ns=10 \
	  +cases=$(BENCH_SOURCES)tests/cases > $(BENCH_MISSES)/local_in_wait.log 2>&1; grep '^BENCH\|^ERROR' $(BENCH_MISSES)/local_in_wait.log | head -12
	grep -q '^BENCH PASS' $(BENCH_MISSES)/local_in_wait.log

.PHONY: link-reset-overlap local-in-wait

# a header granted a free output while its input link goes down in the next core cycle, swept over the loss
# time in 2 ns steps (design review DR-43)
link-grant-cut: $(BENCH_MISSES)/obj/bench
	$(BENCH_MISSES)/obj/bench +verilator+seed+1 +test=grant_cut +seed=1 +link_phase_ps=3100 +period_ns=10 \
	  +cases=$(BENCH_SOURCES)tests/cases > $(BENCH_MISSES)/grant_cut.log 2>&1; \
	  grep '^BENCH\|^ERROR' $(BENCH_MISSES)/grant_cut.log | head -12
	grep -q '^BENCH PASS' $(BENCH_MISSES)/grant_cut.log

.PHONY: link-grant-cut

# the wake interval inside the RTL, from the link buffer's synchronized write pointer to the woken thread's first
# issue, measured by a probe bound into the bench (tb/wake_probe.sv). The probe reaches into the DUT, so it stays
# outside the sign-off bench and runs on the RTL only.
WAKE_BUILD = $(BENCH_MISSES)/wake
WAKE_LIMIT ?= 10
WAKE_RUN := +verilator+seed+1 +test=wake +period_ns=10

# arguments: the folder of the build and the RTL files
define wake_bench
	@mkdir -p $(1)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(1)/obj --cc --main --exe --build \
	  -j $(THREADS) --prefix Vbench --top-module kittiwake_tb -o bench --x-initial unique --x-assign unique \
	  -I$(BENCH_SOURCES)tb -I$(BENCH_SOURCES)rtl $(BENCH_SOURCES)tb/cell_models.sv $(SRAM_MODELS) $(2) \
	  $(BENCH_SOURCES)tb/kittiwake_tb.sv tb/wake_probe.sv > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

$(WAKE_BUILD)/obj/bench: tb/wake_probe.sv $(BENCH_SOURCES)tb/cell_models.sv $(BENCH_RTL) \
		$(wildcard $(BENCH_SOURCES)tb/*.sv $(BENCH_SOURCES)tb/*.svh)
	$(call wake_bench,$(WAKE_BUILD),$(BENCH_RTL))

wake-latency: $(WAKE_BUILD)/obj/bench
	$(WAKE_BUILD)/obj/bench $(WAKE_RUN) +wake_limit=$(WAKE_LIMIT) +cases=$(BENCH_SOURCES)tests/cases \
	  > $(WAKE_BUILD)/wake.log 2>&1; grep '^wake probe\|^bench: wake\|^FIGURE wake\|^BENCH\|^WAKE PROBE\|^ERROR' $(WAKE_BUILD)/wake.log
	grep -q '^BENCH PASS' $(WAKE_BUILD)/wake.log
	grep -q '^WAKE PROBE PASS' $(WAKE_BUILD)/wake.log

# A copy of the RTL whose wake flag passes one more register must raise the worst interval by one cycle and fail
# at the limit that the unchanged RTL just meets. The same limit on the unchanged RTL must pass, so that the
# failure comes from the slower wake and not from the limit.
WAKE_FAULT_RTL = $(patsubst $(BENCH_SOURCES)rtl/%,$(WAKE_BUILD)/fault/rtl/%,$(BENCH_RTL))

$(WAKE_BUILD)/fault/obj/bench: tb/wake_probe.sv $(BENCH_SOURCES)tb/cell_models.sv $(BENCH_RTL) \
		$(wildcard $(BENCH_SOURCES)tb/*.sv $(BENCH_SOURCES)tb/*.svh)
	rm -rf $(WAKE_BUILD)/fault
	mkdir -p $(WAKE_BUILD)/fault/rtl
	cp $(BENCH_RTL) $(WAKE_BUILD)/fault/rtl/
	$(PYTHON_EXE) -c "import sys; p = sys.argv[1]; s = open(p).read(); \
	  edits = [('  logic [7:0]      wake_next;\n', '  logic [7:0]      wake_next;\n  logic [7:0]      wake_late;\n'), \
	  ('      thread_wake <= 8\'d0;\n', '      thread_wake <= 8\'d0;\n      wake_late <= 8\'d0;\n'), \
	  ('      thread_wake <= wake_next;\n', '      wake_late <= wake_next;\n      thread_wake <= wake_late;\n')]; \
	  assert all(s.count(old) == 1 for old, new in edits), 'wake flag edit does not match'; \
	  [s := s.replace(old, new) for old, new in edits]; open(p, 'w').write(s)" \
	  $(WAKE_BUILD)/fault/rtl/channel_end_unit.sv
	$(call wake_bench,$(WAKE_BUILD)/fault,$(WAKE_FAULT_RTL))

wake-latency-selftest: $(WAKE_BUILD)/obj/bench $(WAKE_BUILD)/fault/obj/bench
	$(WAKE_BUILD)/obj/bench $(WAKE_RUN) +cases=$(BENCH_SOURCES)tests/cases > $(WAKE_BUILD)/selftest.log 2>&1; \
	  grep -q '^WAKE PROBE PASS' $(WAKE_BUILD)/selftest.log || { echo "wake probe fails on the unchanged RTL"; exit 1; }; \
	worst=$$(sed -n 's/^FIGURE wake_latency_measured_cycles //p' $(WAKE_BUILD)/selftest.log); test -n "$$worst"; \
	$(WAKE_BUILD)/obj/bench $(WAKE_RUN) +wake_limit=$$worst +cases=$(BENCH_SOURCES)tests/cases \
	  > $(WAKE_BUILD)/selftest_limit.log 2>&1; \
	grep -q '^WAKE PROBE PASS' $(WAKE_BUILD)/selftest_limit.log || { echo "wake probe fails at its own worst $$worst"; exit 1; }; \
	$(WAKE_BUILD)/fault/obj/bench $(WAKE_RUN) +wake_limit=$$worst +cases=$(BENCH_SOURCES)tests/cases \
	  > $(WAKE_BUILD)/selftest_fault.log 2>&1; \
	grep '^FIGURE wake\|^BENCH\|^WAKE PROBE' $(WAKE_BUILD)/selftest_fault.log; \
	grep -q "^FIGURE wake_latency_measured_cycles $$((worst + 1))$$" $(WAKE_BUILD)/selftest_fault.log \
	  || { echo "the slower wake did not measure $$((worst + 1)) core cycles"; exit 1; }; \
	grep -q "^WAKE PROBE FAIL: worst wake $$((worst + 1)) core cycles is over the limit of $$worst$$" \
	  $(WAKE_BUILD)/selftest_fault.log || { echo "the slower wake passed at the limit of $$worst"; exit 1; }; \
	echo "wake probe: $$worst core cycles on the RTL, $$((worst + 1)) with the slower wake, which fails at $$worst"

.PHONY: wake-latency wake-latency-selftest

# link credit across a short neighbour reset, on two link ports face to face (tb/link_pair_tb.sv); a run passes
# only on its BENCH PASS line
LINK_PAIR = $(BENCH_MISSES)/link_pair
LINK_PAIR_RTL = $(addprefix $(BENCH_SOURCES)rtl/,clock_gate.sv sync_cell.sv reset_sync.sv sram_dp_256x16.sv \
	link_receiver.sv link_transmitter.sv link_port.sv)
# the bench's error calls must not stop the run before its verdict
LINK_PAIR_RUN := +verilator+seed+1 +verilator+error+limit+10000

$(LINK_PAIR)/obj/bench: tb/link_pair_tb.sv $(BENCH_SOURCES)tb/cell_models.sv $(LINK_PAIR_RTL)
	@mkdir -p $(LINK_PAIR)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(LINK_PAIR)/obj --cc --main --exe --build \
	  -j 4 --prefix Vbench --top-module link_pair_tb -o bench --x-initial unique --x-assign unique \
	  $(BENCH_SOURCES)tb/cell_models.sv $(SRAM_MODELS) $(LINK_PAIR_RTL) tb/link_pair_tb.sv \
	  > $(LINK_PAIR)/build.log 2>&1 || { tail -20 $(LINK_PAIR)/build.log; exit 1; }

link-credit-reset: $(LINK_PAIR)/obj/bench
	timeout 300 $(LINK_PAIR)/obj/bench $(LINK_PAIR_RUN) > $(LINK_PAIR)/run.log 2>&1; \
	  grep '^link pair\|^LENGTH\|^LEAST\|^BENCH' $(LINK_PAIR)/run.log
	grep -q '^BENCH PASS' $(LINK_PAIR)/run.log

# accepting a neighbour reset of 5 cycles must fail, and on the credit of a trial of 5 cycles
link-credit-reset-selftest: $(LINK_PAIR)/obj/bench
	timeout 300 $(LINK_PAIR)/obj/bench $(LINK_PAIR_RUN) +shortest_reset=5 > $(LINK_PAIR)/selftest.log 2>&1; \
	  grep '^LENGTH\|^BENCH' $(LINK_PAIR)/selftest.log
	grep -q '^BENCH FAIL' $(LINK_PAIR)/selftest.log
	grep -q '^RESULT pair .* reset_cycles 5 .* MISMATCH$$' $(LINK_PAIR)/selftest.log
	grep '%Error: .* pair [0-9]* phase_ps [0-9]* traffic [01]: credit .* after 5 reset cycles$$' \
	  $(LINK_PAIR)/selftest.log | head -3 | grep .

.PHONY: link-credit-reset link-credit-reset-selftest

# sign-off
# the chip rebuilt to GDS with its views, the command's verdict in both modes at every corner, and the
# project's own checks on the same database; every check runs, and any failure fails the target
# the own checks read the finished chip in CHECK_DIR, the release's by default and the ECO's for its level
CHECK_DIR ?= $(BUILD_DIR)
CHECKS ?= build/checks
SCAN_LOG ?= $(BUILD_DIR)/place.log
FOUR_STATE_NETLIST ?= $(BUILD_DIR)/synth.v
FINAL := $(CHECK_DIR)/final.odb
FINAL_SPEF := $(CHECK_DIR)/final.spef
# the same with CORNER for slow, typical or fast, capacitance scaled by corner
FINAL_CORNER_SPEF := $(CHECK_DIR)/final_CORNER.spef
# the sustained workload's activity on the final netlist, as the sign-off power run leaves it
POWER_ACTIVITY ?=
POWER_SCOPE ?=
# or its power by instance, as the sign-off power run writes it for this database
POWER_INSTANCES ?=
LAYOUT_CHECKS := four-state four-state-selftest scan-shift-final scan-shift-final-selftest \
	tm2-spacing tm2-spacing-selftest clock-report clock-report-selftest clock-slew clock-slew-selftest \
	power-grid power-grid-selftest signal-layers signal-layers-selftest board-slew board-slew-selftest \
	antenna-strict antenna-strict-selftest \
	handoff-tables handoff-tables-selftest link-reset-overlap local-in-wait link-grant-cut link-credit-reset link-credit-reset-selftest \
	wake-latency wake-latency-selftest
OWN_CHECKS := check-floorplan $(LAYOUT_CHECKS)

# SIGNOFF_RECORD=1 makes the run write its main figures to runs/signoff.csv, the record that later runs are
# held to (commit the file after such a run)
SIGNOFF_RECORD ?=
# a sign-off build routes even when global-route timing misses the route stage's gate
# Each level of revision A is signed off as soon as its views are built, at four threads, so that the sign-off
# of a lower level and its own checks overlap the build of the next ECO and the three runs overlap each other.
# Revision B (Release 2.0, then the diodes of Release 2.1 on its database) is built beside revision A from the
# start, and level kittiwake_b signs off Release 2.1 once revision A's stages are done, so that no more than two
# builds and two sign-off runs share the machine. A level's own checks run beside its
# sign-off run, those that read the run's instance power after it. The ECO levels' and revision B's checks read
# their own database and sources. A failing own check fails the target unless signoff/pending lists it as
# LEVEL-CHECK.
signoff: export ROUTE_ANYWAY := 1
signoff:
	status=0; \
	{ $(MAKE) revb-views && $(MAKE) revb-picture && $(MAKE) revb-diodes-views && $(MAKE) diodes-picture; } \
	  > build/revb_build.log 2>&1 & revb=$$!; \
	levels=""; \
	if $(MAKE) views; then \
	  $(MAKE) signoff-level LEVEL=kittiwake CHECK_LIST="$(OWN_CHECKS)" > build/level_kittiwake.log 2>&1 & \
	    levels="kittiwake:$$!"; \
	  if $(MAKE) eco-views; then \
	    $(MAKE) signoff-level LEVEL=kittiwake_eco1 CHECK_LIST="$(LAYOUT_CHECKS)" $(CHECK_SETTINGS_eco1) \
	      > build/level_kittiwake_eco1.log 2>&1 & levels="$$levels kittiwake_eco1:$$!"; \
	    if $(MAKE) eco2-views; then \
	      $(MAKE) signoff-level LEVEL=kittiwake_eco2 CHECK_LIST="$(LAYOUT_CHECKS) eco2-turn-proof eco2-turn-proof-selftest" \
	        $(CHECK_SETTINGS_eco2) > build/level_kittiwake_eco2.log 2>&1 & levels="$$levels kittiwake_eco2:$$!"; \
	    else status=1; fi; \
	  else status=1; fi; \
	else status=1; fi; \
	if wait $$revb; then \
	  $(MAKE) revb-diodes-signoff > build/level_kittiwake_b.log 2>&1 & levels="$$levels kittiwake_b:$$!"; \
	else status=1; tail -40 build/revb_build.log; fi; \
	for level in $$levels; do \
	  wait $${level#*:} || status=1; echo "== $${level%:*}"; tail -60 build/level_$${level%:*}.log; \
	done; \
	exit $$status

# the checks that read the instance power of the level's sign-off run; handoff-tables reads the report that
# power-grid has just written
POWER_CHECKS := power-grid handoff-tables handoff-tables-selftest

signoff-level:
	status=0; \
	signoff run $(LEVEL_CONFIG) -j $(SIGNOFF_THREADS) $(if $(SIGNOFF_RECORD),--record) \
	  --out $(SIGNOFF_OUT)/$(LEVEL) > build/signoff_$(LEVEL).log 2>&1 & run=$$!; \
	$(MAKE) own-checks-level CHECK_LIST="$(filter-out $(POWER_CHECKS),$(CHECK_LIST))" || status=1; \
	wait $$run || status=1; tail -40 build/signoff_$(LEVEL).log; \
	$(MAKE) own-checks-level CHECK_LIST="$(filter $(POWER_CHECKS),$(CHECK_LIST))" HANDOFF_POWER= \
	  POWER_INSTANCES=$(SIGNOFF_OUT)/$(LEVEL)/power/instances.tsv || status=1; \
	exit $$status

SIGNOFF_THREADS := 4
# a level's configuration; level kittiwake_b signs off Release 2.1 with signoff/kittiwake_b_diodes.toml
LEVEL_CONFIG ?= signoff/$(LEVEL).toml

own-checks: $(OWN_CHECKS)

# every check of the list runs; the failures that signoff/pending does not list as LEVEL-CHECK fail the target
own-checks-level:
	@failed=""; for check in $(CHECK_LIST); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; status=0; \
	for check in $$failed; do \
	  if grep -q "^$(LEVEL)-$$check " signoff/pending; then echo "$(LEVEL): $$check fails, listed in signoff/pending"; \
	  else echo "$(LEVEL): $$check fails"; status=1; fi; \
	done; \
	test -n "$$failed" || echo "$(LEVEL): every own check passed"; exit $$status

scan-shift-final: $(FINAL)
	$(PYTHON_EXE) scripts/scan_shift_sim.py --netlist $(CHECK_DIR)/final.v --scan-log $(SCAN_LOG) --build $(CHECKS)/scan

scan-shift-final-selftest: $(FINAL)
	! $(PYTHON_EXE) scripts/scan_shift_sim.py --netlist $(CHECK_DIR)/final.v --scan-log $(SCAN_LOG) --cut 2 --build $(CHECKS)/scan_fault

tm2-spacing: $(FINAL)
	openroad -python -exit scripts/check_tm2_spacing.py --db $(FINAL) --report $(CHECKS)/tm2_spacing.rpt

tm2-spacing-selftest: $(FINAL)
	! openroad -python -exit scripts/check_tm2_spacing.py --db $(FINAL) --fault --report $(CHECKS)/tm2_spacing_fault.rpt

# the slow corner's own scaled extraction, as the ECO rounds time it
clock-report: $(FINAL)
	CLOCK_DB=$(FINAL) CLOCK_SPEF=$(subst CORNER,slow,$(FINAL_CORNER_SPEF)) CLOCK_OUT=$(CHECKS)/clock_report.rpt $(OPENROAD) scripts/clock_report.tcl

clock-report-selftest: $(FINAL)
	! CLOCK_FAULT=1 CLOCK_DB=$(FINAL) CLOCK_SPEF=$(subst CORNER,slow,$(FINAL_CORNER_SPEF)) CLOCK_OUT=$(CHECKS)/clock_report_fault.rpt $(OPENROAD) scripts/clock_report.tcl

clock-slew: $(FINAL)
	SLEW_DB=$(FINAL) SLEW_SPEF=$(FINAL_CORNER_SPEF) $(OPENROAD) scripts/clock_slew.tcl

# a limit far below any clock edge must fail
clock-slew-selftest: $(FINAL)
	@mkdir -p $(CHECKS)
	echo 'set_max_transition -clock_path 0.02 [all_clocks]' > $(CHECKS)/clock_slew_fault.sdc
	! SLEW_DB=$(FINAL) SLEW_SPEF=$(FINAL_CORNER_SPEF) SLEW_EXTRA_SDC=$(CHECKS)/clock_slew_fault.sdc $(OPENROAD) scripts/clock_slew.tcl

power-grid: $(FINAL)
	$(PYTHON_EXE) scripts/power_grid_report.py --db $(FINAL) --spef $(FINAL_SPEF) \
	  $(if $(POWER_ACTIVITY),--activity $(POWER_ACTIVITY) --scope $(POWER_SCOPE)) \
	  $(if $(POWER_INSTANCES),--instance-power $(POWER_INSTANCES)) --out $(CHECKS)/power

# straps cut to a 0.05 um sliver at each source pad must fail, and on the current of a sliver itself, since any
# other failure would pass this test (at 0.5 um, with a source on each of a slit strap's three strips, the worst
# narrowed strip read 24.5% of its limit and the case passed in run flow-15)
power-grid-selftest: $(FINAL)
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/power_grid_report.py --db $(FINAL) --spef $(FINAL_SPEF) --narrow 0.05 \
	  --out $(CHECKS)/power_fault > $(CHECKS)/power_fault.log; status=$$?; cat $(CHECKS)/power_fault.log; \
	test $$status -ne 0 && grep -q '^POWER GRID FAIL: .* of its DC limit .* strap ([^)]*) - ([^)]*), 0.05 um wide' \
	  $(CHECKS)/power_fault.log

# the pad, grid and power tables of the integration notes, from the finished chip and its power grid report
HANDOFF_OUT ?= $(CHECKS)/handoff

# with DOCUMENT=doc/integration.rst the tables there are replaced, for a run that is to be handed off
HANDOFF_POWER ?= power-grid

handoff-tables: $(HANDOFF_POWER)
	openroad -python -exit scripts/handoff_tables.py --db $(FINAL) --power $(CHECKS)/power --out $(HANDOFF_OUT) \
	  $(if $(RUN),--run $(RUN)) $(if $(DOCUMENT),--document $(DOCUMENT))

# a core supply pad moved off its side must fail, and on the side of that pad, since any other failure would
# pass this test
handoff-tables-selftest: $(HANDOFF_POWER)
	@mkdir -p $(CHECKS)
	openroad -python -exit scripts/handoff_tables.py --db $(FINAL) --power $(CHECKS)/power --fault \
	  --out $(CHECKS)/handoff_fault > $(CHECKS)/handoff_fault.log 2>&1; status=$$?; cat $(CHECKS)/handoff_fault.log; \
	test $$status -ne 0 && grep -q '^HANDOFF TABLES FAIL: cannot tell the side of pad ' $(CHECKS)/handoff_fault.log

.PHONY: signoff signoff-level own-checks own-checks-level $(OWN_CHECKS)

# signals on Metal1 to Metal5 only; chip pins above may stand only on their own bond pad
signal-layers: $(FINAL)
	openroad -python -exit scripts/check_signal_layers.py --db $(FINAL) --report $(CHECKS)/signal_layers.rpt

# a wire added on TopMetal2 to one signal net must fail
signal-layers-selftest: $(FINAL)
	! openroad -python -exit scripts/check_signal_layers.py --db $(FINAL) --fault --report $(CHECKS)/signal_layers_fault.rpt

# slew at every pin in both modes at three corners, the board side of the output pads let off
board-slew: $(FINAL)
	SLEW_DB=$(FINAL) SLEW_SPEF=$(FINAL_CORNER_SPEF) $(OPENROAD) scripts/board_slew.tcl

# a limit far below any edge must fail
board-slew-selftest: $(FINAL)
	@mkdir -p $(CHECKS)
	echo 'set_max_transition 0.05 [current_design]' > $(CHECKS)/board_slew_fault.sdc
	! SLEW_DB=$(FINAL) SLEW_SPEF=$(FINAL_CORNER_SPEF) SLEW_EXTRA_SDC=$(CHECKS)/board_slew_fault.sdc $(OPENROAD) scripts/board_slew.tcl

.PHONY: signal-layers signal-layers-selftest board-slew board-slew-selftest

# the kit's antenna deck on the streamed GDS, which holds the metal and gates inside cells and macros, with a
# diffusion counted only from the metal layer that joins it to the net
ANTENNA_THREADS := 4

antenna-strict: $(CHECK_DIR)/final.gds
	$(PYTHON_EXE) scripts/antenna_strict.py --gds $(CHECK_DIR)/final.gds --def $(CHECK_DIR)/final.def \
	  --build $(CHECKS)/antenna --report $(CHECKS)/antenna_strict.rpt --threads $(ANTENNA_THREADS)

# a gate under a large plate, a gate whose diode joins it only above its plate, an SRAM address pin with a long
# wire and a flipped inverter with a plate on its input must fail, each on its rule, and three smaller cases must pass
antenna-strict-selftest:
	$(PYTHON_EXE) scripts/antenna_strict.py --cases --build $(CHECKS)/antenna_cases

.PHONY: antenna-strict antenna-strict-selftest

# spare cells against the plan of revision B: counts, cluster extent, reach, ties, clocks and scan chains
spares: $(FINAL)
	openroad -python -exit scripts/check_spares.py --db $(FINAL) --plan flow/revb.tcl --report $(CHECKS)/spares.rpt \
	  --table $(CHECKS)/spares_table.rst $(if $(RUN),--run $(RUN))

spares-placed: $(BUILD_DIR)/place.odb
	openroad -python -exit scripts/check_spares.py --db $(BUILD_DIR)/place.odb --plan flow/revb.tcl \
	  --report $(CHECKS)/spares_placed.rpt

# a placed database without spares (revision A) must fail
SPARES_FAULT_DB ?= build/flow/place.odb

spares-selftest: $(SPARES_FAULT_DB)
	@mkdir -p $(CHECKS)
	openroad -python -exit scripts/check_spares.py --db $(SPARES_FAULT_DB) --plan flow/revb.tcl \
	  --report $(CHECKS)/spares_fault.rpt > $(CHECKS)/spares_fault.log 2>&1; status=$$?; cat $(CHECKS)/spares_fault.log; \
	test $$status -ne 0 && grep -q '^SPARES FAIL:' $(CHECKS)/spares_fault.log

.PHONY: spares spares-placed spares-selftest

# ECO levels. A level applies its patches in order to a copy of the sources in its own folder, and every
# stage starts from the finished database of the level below it, whose sources and scripts stay as they
# are. The arguments are the level's folder, which also names its new cells and nets, the prefix of its
# targets, the folder of its start database, its patches in eco/ and its sign-off level.
ECO_LIBRARY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_MASTERS := $(shell sed -n '/^set sram_masters {/,/}/p' flow/config.tcl | grep RM_ | xargs)
ECO_VIEW_NAMES := $(addprefix kittiwake_chip,.lef .v .pwr.v _slow.spef _typical.spef _fast.spef _func.sdc _shift.sdc)

define eco_level
build/$(1)/%.inputs: FORCE
	@mkdir -p build/$(1)/flow
	@sha256sum $$(INPUTS_$(1)_$$*) > $$@.$$$$$$$$; if cmp -s $$@.$$$$$$$$ $$@; then rm $$@.$$$$$$$$; else mv $$@.$$$$$$$$ $$@; fi

INPUTS_$(1)_source := eco/source.py $(addprefix eco/,$(4)) design.json $(wildcard rtl/*.sv tb/* model/*.py) \
	tests/cases/generate.py
INPUTS_$(1)_synth := flow/synth.tcl flow/config.tcl build/$(1)/src/design.json build/$(1)/src/rtl/*.sv
INPUTS_$(1)_edits := eco/netlist_eco.py $(3)/final.v build/$(1)/synth/synth.v
INPUTS_$(1)_edit := eco/apply.tcl $(COMMON) flow/backend.tcl flow/constraints/func.sdc $(3)/final.odb \
	build/$(1)/edits.txt
INPUTS_$(1)_repair_func := eco/repair.tcl $(BACKEND) flow/extract.tcl scripts/scale_spef.py build/$(1)/flow/edit.odb
INPUTS_$(1)_repair_shift := eco/repair.tcl $(BACKEND) flow/extract.tcl scripts/scale_spef.py \
	build/$(1)/flow/repair_func.odb
INPUTS_$(1)_repair_final := eco/repair.tcl $(BACKEND) flow/extract.tcl scripts/scale_spef.py \
	build/$(1)/flow/repair_shift.odb
INPUTS_$(1)_finish := $(INPUTS_finish:$(BUILD_DIR)/eco_final.odb=build/$(1)/flow/repair_final.odb)
INPUTS_$(1)_gds := flow/gds.py flow/run_fill_macro.py build/$(1)/flow/final.odb

build/$(1)/synth.inputs: build/$(1)/src/design.json
build/$(1)/edits.inputs: $(3)/final.odb build/$(1)/synth/synth.v
build/$(1)/edit.inputs: build/$(1)/edits.txt
build/$(1)/repair_func.inputs: build/$(1)/flow/edit.odb
build/$(1)/repair_shift.inputs: build/$(1)/flow/repair_func.odb
build/$(1)/repair_final.inputs: build/$(1)/flow/repair_shift.odb
build/$(1)/finish.inputs: build/$(1)/flow/repair_final.odb
build/$(1)/gds.inputs: build/$(1)/flow/final.odb

build/$(1)/src/design.json: build/$(1)/source.inputs
	$(PYTHON_EXE) eco/source.py $(addprefix --patch eco/,$(4)) --out build/$(1)/src

# the frozen synthesis settings on the patched sources
build/$(1)/synth/synth.v: build/$(1)/synth.inputs
	@mkdir -p build/$(1)/synth
	DESIGN_JSON=build/$(1)/src/design.json BUILD_DIR=build/$(1)/synth $(YOSYS) -l build/$(1)/synth/synth.log \
	  -c flow/synth.tcl

# the registers whose next state changed, and the logic that replaces their cones in the start netlist
build/$(1)/edits.txt: build/$(1)/edits.inputs
	$(PYTHON_EXE) eco/netlist_eco.py --old $(3)/final.v --new build/$(1)/synth/synth.v --liberty $(ECO_LIBRARY) \
	  --prefix $(1) $(ECO_NETLIST_OPTIONS_$(1)) --edits $$@ --report build/$(1)/netlist_eco.rpt \
	  --frozen build/$(1)/frozen_except.txt || { rm -f $$@; exit 1; }

build/$(1)/flow/edit.odb: build/$(1)/edit.inputs
	cp $(3)/final.odb build/$(1)/flow/start.odb
	BUILD_DIR=build/$(1)/flow DESIGN_JSON=build/$(1)/src/design.json ECO_PREFIX=$(1) ECO_NEAREST=$(ECO_NEAREST_$(1)) \
	  ECO_LATE_DELETE=$(ECO_LATE_DELETE_$(1)) ECO_ISOLATE=$(ECO_ISOLATE_$(1)) \
	  ECO_EDITS=build/$(1)/edits.txt \
	  ECO_REPORT=build/$(1)/netlist_eco.rpt $(OPENROAD) -log build/$(1)/flow/edit.log eco/apply.tcl
	$(PYTHON_EXE) eco/netlist_eco.py --old $(3)/final.v --new build/$(1)/synth/synth.v --liberty $(ECO_LIBRARY) \
	  $(ECO_VERIFY_OPTIONS_$(1)) --edits /dev/null --report build/$(1)/edit_verify.rpt --verify build/$(1)/flow/edit.v \
	  || { rm -f $$@; exit 1; }

build/$(1)/flow/repair_func.odb: build/$(1)/repair_func.inputs
	BUILD_DIR=build/$(1)/flow DESIGN_JSON=build/$(1)/src/design.json REPAIR_MODE=func REPAIR_FROM=edit \
	  REPAIR_TO=repair_func $(OPENROAD) -log build/$(1)/flow/repair_func.log eco/repair.tcl

build/$(1)/flow/repair_shift.odb: build/$(1)/repair_shift.inputs
	BUILD_DIR=build/$(1)/flow DESIGN_JSON=build/$(1)/src/design.json REPAIR_MODE=shift REPAIR_FROM=repair_func \
	  REPAIR_TO=repair_shift $(OPENROAD) -log build/$(1)/flow/repair_shift.log eco/repair.tcl

# the routes of the first two repairs move timing, so func is repaired once more on their extraction
build/$(1)/flow/repair_final.odb: build/$(1)/repair_final.inputs
	BUILD_DIR=build/$(1)/flow DESIGN_JSON=build/$(1)/src/design.json REPAIR_MODE=func REPAIR_FROM=repair_shift \
	  REPAIR_TO=repair_final REPAIR_LAST=1 $(OPENROAD) -log build/$(1)/flow/repair_final.log eco/repair.tcl

# the release's own finishing, streaming and view scripts on the level's folder
build/$(1)/flow/final.odb: build/$(1)/finish.inputs
	BUILD_DIR=build/$(1)/flow DESIGN_JSON=build/$(1)/src/design.json FINISH_FROM=repair_final \
	  $(OPENROAD) -log build/$(1)/flow/finish.log flow/finish.tcl

build/$(1)/flow/final.gds: build/$(1)/gds.inputs
	BUILD_DIR=build/$(1)/flow DESIGN_JSON=build/$(1)/src/design.json PYTHON_EXE=/opt/eda/bin/python3 \
	  $(PYTHON_EXE) flow/gds.py

$(addprefix build/$(1)/flow/views/,$(ECO_VIEW_NAMES)) &: build/$(1)/flow/final.odb flow/views.tcl $(BACKEND) \
		scripts/scale_spef.py
	BUILD_DIR=build/$(1)/flow DESIGN_JSON=build/$(1)/src/design.json $(OPENROAD) -log build/$(1)/flow/views.log \
	  flow/views.tcl || { rm -f $(addprefix build/$(1)/flow/views/,$(ECO_VIEW_NAMES)); exit 1; }

build/$(1)/flow/views/kittiwake_chip_%.lib: build/$(1)/flow/views/kittiwake_chip_%.spef build/$(1)/flow/final.odb \
		flow/liberty.tcl $(BACKEND)
	BUILD_DIR=build/$(1)/flow DESIGN_JSON=build/$(1)/src/design.json VIEW_CORNER=$$* \
	  $(OPENROAD) -log build/$(1)/flow/liberty_$$*.log flow/liberty.tcl || { rm -f $$@; exit 1; }

# the cells that [frozen] lets go are those that the edit removes; the committed list must match them
$(2)-frozen: build/$(1)/edits.txt
	$(PYTHON_EXE) eco/frozen_list.py --config signoff/$(5).toml --removed build/$(1)/frozen_except.txt

# nets whose wires differ from the start database, split into those the ECO changed and the neighbours
# that the router moved
$(2)-rerouted: build/$(1)/flow/final.odb
	openroad -python -exit eco/rerouted.py --before $(3)/final.odb --after build/$(1)/flow/final.odb \
	  --changed build/$(1)/flow/changed_nets.txt --report build/$(1)/rerouted.rpt

$(2)-picture: build/$(1)/flow/final.odb
	klayout -zz -r flow/picture.py -rd def_file=build/$(1)/flow/final.def -rd out=build/$(1)/layout.png -rd size=700 \
	  -rd "macros=$(SRAM_MASTERS)"

$(2)-source: build/$(1)/src/design.json
$(2)-synth: build/$(1)/synth/synth.v
$(2)-edit: build/$(1)/flow/edit.odb
$(2)-gds: build/$(1)/flow/final.gds $(2)-frozen
$(2)-views: $(2)-gds $(2)-rerouted $(addprefix build/$(1)/flow/views/,$(ECO_VIEW_NAMES)) \
	build/$(1)/flow/views/kittiwake_chip_slow.lib build/$(1)/flow/views/kittiwake_chip_fast.lib

# the function checks of the level, on its patched copy
$(2)-function: build/$(1)/src/design.json
	signoff run signoff/$(5).toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(SIGNOFF_OUT)/$(1)_function

# the level's constraints on its synthesized netlist, since CI places no ECO
$(2)-early: build/$(1)/synth/synth.v
	signoff run signoff/$(5).toml --early build/$(1)/synth/synth.v --out $(SIGNOFF_OUT)/$(1)_early

# the own checks of the level on its database; DESIGN_JSON stays the release's, or make would rebuild the
# release stages that the checks reach from the patched sources
CHECK_SETTINGS_$(1) := CHECK_DIR=build/$(1)/flow CHECKS=build/checks_$(1) SCAN_LOG=build/$(1)/flow/edit.log \
	FOUR_STATE_NETLIST=build/$(1)/synth/synth.v ECO_LEVEL=$(1) BENCH_MISSES=build/bench_misses_$(1) \
	HANDOFF_OUT=build/checks_$(1)/handoff

.PHONY: $(addprefix $(2)-,source synth edit gds views frozen function early rerouted picture)
endef

# ECO 1, Release 1.2: the link flush handshake (design review DR-29) on the database of Release 1.1
$(eval $(call eco_level,eco1,eco,$(BUILD_DIR),eco1.patch,kittiwake_eco1))

# ECO 2, Release 1.3: the token switch's output arbitration on the database of ECO 1; its new cells are
# placed by the nearest pin of each net (eco/apply.tcl)
ECO_NEAREST_eco2 := 1
# its edit leaves 375 nets without a pin, and deleting them inside the incremental global route crashed it
ECO_LATE_DELETE_eco2 := 1
# new loads more than 30 um from a released net's driver take a buffer beside the driver (eco/apply.tcl)
ECO_ISOLATE_eco2 := 30
# A cut point there gave the new value of one output's waiting flag to a released net that other registers
# read as well (four of them differed once the edits were applied), so ECO 2 copies its cones whole.
# The new grant term waits for the added local_due registers and is too rare for the random patterns, so
# matching by value reused released nets that miss it (60 registers differed at sign-off in run eco2-01).
# Every net behind an added register is therefore copied from the new synthesis.
# Other released nets are still matched by value, and a match can differ from its net in a few states (a
# held register's next state, a request that one new term widens), so the edited netlist is checked
# against the new one formally (Yosys and ABC), the matches behind each differing register are proved,
# and the wrong ones are built from the new netlist (14 registers and 80 matches on the first attempt).
ECO_NETLIST_OPTIONS_eco2 := --no-cut-points --fresh-behind-added --prove-edits
ECO_VERIFY_OPTIONS_eco2 := --prove-edits
$(eval $(call eco_level,eco2,eco2,build/eco1/flow,eco1.patch eco2.patch,kittiwake_eco2))

# the SBY proof of local in's turn at the link outputs on the ECO 2 copy (design review DR-30 and DR-32), or on
# revision B's copy of the same sources; sby exits 0 only on a proof, so a failed or undecided one, or a
# time-out, fails the target
TURN_SOURCES ?= build/eco2/src
TURN_BUILD := $(patsubst %/src,%,$(TURN_SOURCES))

eco2-turn-proof: $(TURN_SOURCES)/design.json
	rm -rf $(TURN_SOURCES)/tests/formal/output_turn
	cd $(TURN_SOURCES)/tests/formal && timeout 600 sby -f output_turn.sby > ../../../turn_proof.log 2>&1 \
	  || { tail -5 $(TURN_BUILD)/turn_proof.log; exit 1; }
	grep 'DONE' $(TURN_BUILD)/turn_proof.log

# a copy in which local_due is never set must fail the proof, and on local_turn_bound
eco2-turn-proof-selftest: $(TURN_SOURCES)/design.json
	rm -rf $(TURN_BUILD)/turn_fault
	mkdir -p $(TURN_BUILD)/turn_fault/tests
	cp -r $(TURN_SOURCES)/rtl $(TURN_SOURCES)/tb $(TURN_BUILD)/turn_fault/
	cp -r $(TURN_SOURCES)/tests/formal $(TURN_BUILD)/turn_fault/tests/
	rm -rf $(TURN_BUILD)/turn_fault/tests/formal/output_turn
	$(PYTHON_EXE) -c "import sys; p = sys.argv[1]; s = open(p).read(); t = s.replace(\"local_due[t] <= 1'b1;\", \"local_due[t] <= 1'b0;\"); assert t != s; open(p, 'w').write(t)" \
	  $(TURN_BUILD)/turn_fault/rtl/token_switch.sv
	cd $(TURN_BUILD)/turn_fault/tests/formal && ! timeout 600 sby -f output_turn.sby > ../../turn_fault.log 2>&1
	grep 'failed assertion .*local_turn_bound' $(TURN_BUILD)/turn_fault/turn_fault.log

.PHONY: eco2-turn-proof eco2-turn-proof-selftest

# Revision B: a new layout of the sources of level kittiwake_eco2, with spare cells and its own clock tree
# settings (flow/revb.tcl), in build/revb. The release's stage rules run on its folder.
REVB := build/revb
REVB_SETTINGS := BUILD_DIR=$(REVB)/flow DESIGN_JSON=$(REVB)/src/design.json FLOW_REVISION=flow/revb.tcl \
	FLOW_REVISION_BACKEND=flow/revb_backend.tcl FLOW_REVISION_ECO=flow/revb_eco.tcl FINISH_STAGE=eco_trim_final
INPUTS_revb_source := eco/source.py eco/eco1.patch eco/eco2.patch eco/eco3.patch design.json $(wildcard rtl/*.sv tb/* model/*.py) \
	tests/cases/generate.py

$(REVB)/source.inputs: FORCE
	@mkdir -p $(REVB)
	@sha256sum $(INPUTS_revb_source) > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(REVB)/src/design.json: $(REVB)/source.inputs
	$(PYTHON_EXE) eco/source.py --patch eco/eco1.patch --patch eco/eco2.patch --patch eco/eco3.patch --out $(REVB)/src

revb-source: $(REVB)/src/design.json

revb-%: $(REVB)/src/design.json
	$(MAKE) $* $(REVB_SETTINGS)

.PHONY: revb-source

# revision B's own checks on its database and its copy of the sources
REVB_CHECKS := check-floorplan $(LAYOUT_CHECKS) eco2-turn-proof eco2-turn-proof-selftest spares spares-selftest \
	compare-revisions compare-revisions-selftest
CHECK_SETTINGS_revb := CHECK_DIR=$(REVB)/flow CHECKS=build/checks_revb SCAN_LOG=$(REVB)/flow/place.log \
	FOUR_STATE_NETLIST=$(REVB)/flow/synth.v ECO_LEVEL=revb BENCH_MISSES=build/bench_misses_revb \
	HANDOFF_OUT=$(REVB)/flow/views/handoff TURN_SOURCES=$(REVB)/src SIGNOFF_CONFIG=signoff/kittiwake_b.toml

# the function checks of the level, on its copy of the sources
revb-function: $(REVB)/src/design.json
	signoff run signoff/kittiwake_b.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(SIGNOFF_OUT)/revb_function

# the landing checks of revision B: its flow through placement with the floorplan, constraint and spare checks;
# the spare check's fault case is revision A's placement
revb-ci: $(REVB)/src/design.json place
	$(MAKE) ci-flow signoff-early spares-placed spares-selftest $(REVB_SETTINGS) $(CHECK_SETTINGS_revb)

revb-picture: $(REVB)/src/design.json
	$(MAKE) gds $(REVB_SETTINGS)
	@mkdir -p $(REVB)/flow/views
	klayout -zz -r flow/picture.py -rd def_file=$(REVB)/flow/final.def -rd out=$(REVB)/flow/views/layout.png -rd size=700 \
	  -rd "macros=$(SRAM_MASTERS)"

.PHONY: revb-function revb-ci revb-picture

# revision B keeps revision A's die, chip pins, pad ring, macros and grid: its finished layout against that of
# revision A's ECO 2, which is handed over beside it
COMPARE_FIRST ?= build/eco2/flow/final.def
COMPARE_SECOND ?= $(REVB)/flow/final.def

compare-revisions: $(COMPARE_FIRST) $(COMPARE_SECOND)
	$(PYTHON_EXE) scripts/compare_revisions.py $(COMPARE_FIRST) $(COMPARE_SECOND)

# one chip pin moved by 1 um in a copy of revision B's layout must fail, and on that pin
compare-revisions-selftest: $(COMPARE_FIRST) $(COMPARE_SECOND)
	@mkdir -p build/checks_revb
	$(PYTHON_EXE) scripts/compare_revisions.py --fault-pin build/checks_revb/moved_pin.def $(COMPARE_FIRST) \
	  $(COMPARE_SECOND) > build/checks_revb/compare_fault.log 2>&1; status=$$?; cat build/checks_revb/compare_fault.log; \
	rm -f build/checks_revb/moved_pin.def; test $$status -ne 0 && grep -q '^  pin ' build/checks_revb/compare_fault.log

.PHONY: compare-revisions compare-revisions-selftest


# Release 2.1: diodes at the hard macros' inputs, a layout ECO on revision B's finished database (Release 2.0,
# which make still builds unchanged in build/revb), in a copy in build/revb_diodes; the finishing stage, GDS and
# views are those of the release's flow
DIODES := build/revb_diodes
DIODES_SETTINGS := BUILD_DIR=$(DIODES)/flow DESIGN_JSON=$(REVB)/src/design.json FLOW_REVISION=flow/revb.tcl \
	FLOW_REVISION_BACKEND=flow/revb_backend.tcl FLOW_REVISION_ECO=flow/revb_eco.tcl FINISH_STAGE=diodes_repair
INPUTS_diodes := flow/revb_diodes.tcl $(BACKEND) $(BUILD_DIR)/released.odb
$(BUILD_DIR)/diodes.inputs: $(BUILD_DIR)/released.odb
# slew and hold on the diodes' nets
INPUTS_diodes_repair := flow/revb_diodes_repair.tcl flow/extract.tcl $(BACKEND) scripts/scale_spef.py $(BUILD_DIR)/diodes.odb
$(BUILD_DIR)/diodes_repair.inputs: $(BUILD_DIR)/diodes.odb

# the released database, copied only when its content changes
$(DIODES)/flow/released.odb: FORCE
	$(MAKE) finish $(REVB_SETTINGS)
	@mkdir -p $(DIODES)/flow
	@cmp -s $(REVB)/flow/final.odb $@ || cp $(REVB)/flow/final.odb $@

$(BUILD_DIR)/diodes.odb: $(BUILD_DIR)/diodes.inputs
	ECO_FROM=released ECO_TO=diodes $(OPENROAD) -log $(BUILD_DIR)/diodes.log flow/revb_diodes.tcl

$(BUILD_DIR)/diodes_repair.odb: $(BUILD_DIR)/diodes_repair.inputs
	ECO_FROM=diodes ECO_TO=diodes_repair $(OPENROAD) -log $(BUILD_DIR)/diodes_repair.log flow/revb_diodes_repair.tcl

revb-diodes-%: $(REVB)/src/design.json
	$(MAKE) $* $(DIODES_SETTINGS)

# level kittiwake_b's own checks on the database of Release 2.1; the floorplan check reads revision B's placement
CHECK_SETTINGS_diodes := CHECK_DIR=$(DIODES)/flow CHECKS=build/checks_diodes SCAN_LOG=$(REVB)/flow/place.log \
	FOUR_STATE_NETLIST=$(REVB)/flow/synth.v ECO_LEVEL=revb BENCH_MISSES=build/bench_misses_revb \
	HANDOFF_OUT=$(DIODES)/flow/views/handoff TURN_SOURCES=$(REVB)/src SIGNOFF_CONFIG=signoff/kittiwake_b_diodes.toml \
	COMPARE_SECOND=$(DIODES)/flow/final.def

# level kittiwake_b: the sign-off run and own checks on the database of Release 2.1
revb-diodes-signoff:
	$(MAKE) signoff-level LEVEL=kittiwake_b LEVEL_CONFIG=signoff/kittiwake_b_diodes.toml CHECK_LIST="$(REVB_CHECKS)" \
	  $(REVB_SETTINGS) $(CHECK_SETTINGS_diodes)

diodes-picture: $(REVB)/src/design.json
	$(MAKE) gds $(DIODES_SETTINGS)
	@mkdir -p $(DIODES)/flow/views
	klayout -zz -r flow/picture.py -rd def_file=$(DIODES)/flow/final.def -rd out=$(DIODES)/flow/views/layout.png -rd size=700 \
	  -rd "macros=$(SRAM_MASTERS)"

.PHONY: diodes-picture revb-diodes-signoff
