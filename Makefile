DESIGN_JSON ?= design.json
BUILD_DIR ?= build/flow
# ECO 1 works on a copy of the sources and a copy of the released database
ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
THREADS := 8
PYTHON_EXE ?= python3
OPENROAD := openroad -exit -no_init -threads $(THREADS)
YOSYS := yosys -q
export DESIGN_JSON BUILD_DIR PYTHON_EXE

RTL := $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
COMMON := flow/config.tcl flow/load.tcl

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
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

INPUTS_synth := flow/synth.tcl flow/config.tcl $(DESIGN_JSON) $(RTL)
INPUTS_floorplan := flow/floorplan.tcl $(COMMON) $(BUILD_DIR)/synth.v
INPUTS_pdn := flow/pdn.tcl $(COMMON) $(BUILD_DIR)/floorplan.odb
INPUTS_place := flow/place.tcl $(COMMON) flow/constraints/func.sdc $(BUILD_DIR)/pdn.odb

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

signoff-early: place
	signoff run signoff/kittiwake.toml --early $(BUILD_DIR)/place.odb --out $(BUILD_DIR)/signoff_early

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
ci: function eco-function ci-flow signoff-early eco-early

# back end
BACKEND := flow/backend.tcl $(COMMON) flow/constraints/func.sdc flow/constraints/shift.sdc
INPUTS_cts := flow/cts.tcl $(BACKEND) $(BUILD_DIR)/place.odb
INPUTS_hold := flow/shift_hold.tcl $(BACKEND) $(BUILD_DIR)/cts.odb
INPUTS_route := flow/route.tcl $(BACKEND) $(BUILD_DIR)/hold.odb
# repair rounds on the routed database, one script in four runs: func with the clock trimmed, then shift
# for the hold paths that only test mode has, then func again with the clock trimmed, antenna repair, a
# last round on the extraction of the wires that the rounds before rerouted and the slew sizes, and one
# more func round for the hold paths that the sizes made faster (two SRAM data pins in run flow-20)
ECO := flow/eco.tcl flow/extract.tcl $(BACKEND) scripts/scale_spef.py
INPUTS_eco_func := $(ECO) $(BUILD_DIR)/route.odb
INPUTS_eco_shift := $(ECO) $(BUILD_DIR)/eco_func.odb
INPUTS_eco := $(ECO) $(BUILD_DIR)/eco_shift.odb
INPUTS_eco_final := $(ECO) $(BUILD_DIR)/eco.odb
INPUTS_finish := flow/finish.tcl flow/pad_strap_slits.tcl $(BACKEND) scripts/scale_spef.py $(BUILD_DIR)/eco_final.odb

$(BUILD_DIR)/cts.inputs: $(BUILD_DIR)/place.odb
$(BUILD_DIR)/hold.inputs: $(BUILD_DIR)/cts.odb
$(BUILD_DIR)/route.inputs: $(BUILD_DIR)/hold.odb
$(BUILD_DIR)/eco_func.inputs: $(BUILD_DIR)/route.odb
$(BUILD_DIR)/eco_shift.inputs: $(BUILD_DIR)/eco_func.odb
$(BUILD_DIR)/eco.inputs: $(BUILD_DIR)/eco_shift.odb
$(BUILD_DIR)/eco_final.inputs: $(BUILD_DIR)/eco.odb
$(BUILD_DIR)/finish.inputs: $(BUILD_DIR)/eco_final.odb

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

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/finish.inputs
	FINISH_FROM=eco_final $(OPENROAD) -log $(BUILD_DIR)/finish.log flow/finish.tcl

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

# the ECO's own checks build it on the patched copy of the RTL (ECO_LEVEL=1)
BENCH_RTL = $(if $(ECO_LEVEL),$(addprefix $(ECO_SRC)/,$(RTL)),$(RTL))

$(BENCH_MISSES)/obj/bench: tb/cell_models.sv $(BENCH_RTL) $(wildcard tb/*.sv tb/*.svh)
	@mkdir -p $(BENCH_MISSES)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(BENCH_MISSES)/obj --cc --main --exe --build \
	  -j $(THREADS) --prefix Vbench --top-module kittiwake_tb -o bench --x-initial unique --x-assign unique -Itb -Irtl \
	  tb/cell_models.sv $(SRAM_MODELS) $(BENCH_RTL) tb/kittiwake_tb.sv > $(BENCH_MISSES)/build.log 2>&1 || { tail -20 $(BENCH_MISSES)/build.log; exit 1; }

# a pass-through packet cut at its input while its output link resets too (design review DR-29)
link-reset-overlap: $(BENCH_MISSES)/obj/bench
	$(BENCH_MISSES)/obj/bench +verilator+seed+1 +test=overlap +seed=1 +link_phase_ps=3100 +period_ns=10 \
	  > $(BENCH_MISSES)/overlap.log 2>&1; grep '^BENCH\|^ERROR' $(BENCH_MISSES)/overlap.log | head -12
	grep -q '^BENCH PASS' $(BENCH_MISSES)/overlap.log

# mixed traffic with the check that local in gets its turn at a busy link output (design review DR-30)
local-in-wait: $(BENCH_MISSES)/obj/bench
	$(BENCH_MISSES)/obj/bench +verilator+seed+1 +test=mixed +local_wait_check +period_ns=10 \
	  > $(BENCH_MISSES)/local_in_wait.log 2>&1; grep '^BENCH\|^ERROR' $(BENCH_MISSES)/local_in_wait.log | head -12
	grep -q '^BENCH PASS' $(BENCH_MISSES)/local_in_wait.log

.PHONY: link-reset-overlap local-in-wait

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
	handoff-tables handoff-tables-selftest link-reset-overlap local-in-wait
OWN_CHECKS := check-floorplan $(LAYOUT_CHECKS)

# SIGNOFF_RECORD=1 makes the run write its main figures to runs/signoff.csv, the record that later runs are
# held to (commit the file after such a run)
SIGNOFF_RECORD ?=
# a sign-off build routes even when global-route timing misses the route stage's gate
# Both levels are signed off side by side at half the threads each, then each level's own checks run. A
# failing own check fails the target unless signoff/pending lists it as LEVEL-CHECK.
signoff: export ROUTE_ANYWAY := 1
signoff: views eco-views
	status=0; \
	signoff run signoff/kittiwake.toml -j $(SIGNOFF_THREADS) $(if $(SIGNOFF_RECORD),--record) \
	  --out $(SIGNOFF_OUT)/kittiwake > build/signoff_kittiwake.log 2>&1 & release=$$!; \
	signoff run signoff/kittiwake_eco1.toml -j $(SIGNOFF_THREADS) $(if $(SIGNOFF_RECORD),--record) \
	  --out $(SIGNOFF_OUT)/kittiwake_eco1 > build/signoff_kittiwake_eco1.log 2>&1 & change=$$!; \
	wait $$release || status=1; tail -40 build/signoff_kittiwake.log; \
	wait $$change || status=1; tail -40 build/signoff_kittiwake_eco1.log; \
	$(MAKE) own-checks-level LEVEL=kittiwake CHECK_LIST="$(OWN_CHECKS)" \
	  POWER_INSTANCES=$(SIGNOFF_OUT)/kittiwake/power/instances.tsv || status=1; \
	$(MAKE) own-checks-level LEVEL=kittiwake_eco1 CHECK_LIST="$(LAYOUT_CHECKS)" $(ECO_CHECK_SETTINGS) \
	  POWER_INSTANCES=$(SIGNOFF_OUT)/kittiwake_eco1/power/instances.tsv || status=1; \
	exit $$status

SIGNOFF_THREADS := 4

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
handoff-tables: power-grid
	openroad -python -exit scripts/handoff_tables.py --db $(FINAL) --power $(CHECKS)/power --out $(HANDOFF_OUT) \
	  $(if $(RUN),--run $(RUN)) $(if $(DOCUMENT),--document $(DOCUMENT))

# a core supply pad moved off its side must fail, and on the side of that pad, since any other failure would
# pass this test
handoff-tables-selftest: power-grid
	@mkdir -p $(CHECKS)
	openroad -python -exit scripts/handoff_tables.py --db $(FINAL) --power $(CHECKS)/power --fault \
	  --out $(CHECKS)/handoff_fault > $(CHECKS)/handoff_fault.log 2>&1; status=$$?; cat $(CHECKS)/handoff_fault.log; \
	test $$status -ne 0 && grep -q '^HANDOFF TABLES FAIL: cannot tell the side of pad ' $(CHECKS)/handoff_fault.log

.PHONY: signoff own-checks own-checks-level $(OWN_CHECKS)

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

# ECO 1: the link flush handshake (design review DR-29) as a functional change of the released chip. The
# patch applies to a copy of the sources, and every stage starts from the released database, whose
# sources and scripts stay as they are.
ECO_FLOW := $(ECO_DIR)/flow
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_LIBRARY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_RUN := BUILD_DIR=$(ECO_FLOW) DESIGN_JSON=$(ECO_DESIGN)
# the own checks of the ECO's level, on its database; DESIGN_JSON stays the release's, since the ECO's
# stages start from the release's database
ECO_CHECK_SETTINGS := CHECK_DIR=$(ECO_FLOW) CHECKS=build/checks_eco1 SCAN_LOG=$(ECO_FLOW)/edit.log \
	FOUR_STATE_NETLIST=$(ECO_DIR)/synth/synth.v ECO_LEVEL=1 BENCH_MISSES=build/bench_misses_eco1 \
	HANDOFF_OUT=build/checks_eco1/handoff

$(ECO_DIR)/%.inputs: FORCE
	@mkdir -p $(ECO_DIR) $(ECO_FLOW)
	@sha256sum $(INPUTS_ECO_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

INPUTS_ECO_source := eco/source.py eco/eco1.patch design.json $(wildcard rtl/*.sv tb/* model/*.py) tests/cases/generate.py
INPUTS_ECO_synth := flow/synth.tcl flow/config.tcl $(ECO_DESIGN) $(ECO_SRC)/rtl/*.sv
INPUTS_ECO_edits := eco/netlist_eco.py $(BUILD_DIR)/final.v $(ECO_DIR)/synth/synth.v
INPUTS_ECO_edit := eco/apply.tcl $(COMMON) flow/backend.tcl flow/constraints/func.sdc $(BUILD_DIR)/final.odb \
	$(ECO_DIR)/edits.txt
INPUTS_ECO_repair_func := eco/repair.tcl $(BACKEND) flow/extract.tcl scripts/scale_spef.py $(ECO_FLOW)/edit.odb
INPUTS_ECO_repair_shift := eco/repair.tcl $(BACKEND) flow/extract.tcl scripts/scale_spef.py $(ECO_FLOW)/repair_func.odb
INPUTS_ECO_repair_final := eco/repair.tcl $(BACKEND) flow/extract.tcl scripts/scale_spef.py $(ECO_FLOW)/repair_shift.odb
INPUTS_ECO_finish := $(INPUTS_finish:$(BUILD_DIR)/eco_final.odb=$(ECO_FLOW)/repair_final.odb)
INPUTS_ECO_gds := flow/gds.py flow/run_fill_macro.py $(ECO_FLOW)/final.odb

$(ECO_DIR)/synth.inputs: $(ECO_DESIGN)
$(ECO_DIR)/edits.inputs: $(BUILD_DIR)/final.odb $(ECO_DIR)/synth/synth.v
$(ECO_DIR)/edit.inputs: $(ECO_DIR)/edits.txt
$(ECO_DIR)/repair_func.inputs: $(ECO_FLOW)/edit.odb
$(ECO_DIR)/repair_shift.inputs: $(ECO_FLOW)/repair_func.odb
$(ECO_DIR)/repair_final.inputs: $(ECO_FLOW)/repair_shift.odb
$(ECO_DIR)/finish.inputs: $(ECO_FLOW)/repair_final.odb
$(ECO_DIR)/gds.inputs: $(ECO_FLOW)/final.odb

$(ECO_DESIGN): $(ECO_DIR)/source.inputs
	$(PYTHON_EXE) eco/source.py --patch eco/eco1.patch --out $(ECO_SRC)

# the frozen synthesis settings on the patched sources
$(ECO_DIR)/synth/synth.v: $(ECO_DIR)/synth.inputs
	@mkdir -p $(ECO_DIR)/synth
	DESIGN_JSON=$(ECO_DESIGN) BUILD_DIR=$(ECO_DIR)/synth $(YOSYS) -l $(ECO_DIR)/synth/synth.log -c flow/synth.tcl

# the registers whose next state changed, and the logic that replaces their cones in the released netlist
$(ECO_DIR)/edits.txt: $(ECO_DIR)/edits.inputs
	$(PYTHON_EXE) eco/netlist_eco.py --old $(BUILD_DIR)/final.v --new $(ECO_DIR)/synth/synth.v --liberty $(ECO_LIBRARY) \
	  --edits $@ --report $(ECO_DIR)/netlist_eco.rpt --frozen $(ECO_DIR)/frozen_except.txt

$(ECO_FLOW)/edit.odb: $(ECO_DIR)/edit.inputs
	cp $(BUILD_DIR)/final.odb $(ECO_FLOW)/start.odb
	$(ECO_RUN) ECO_EDITS=$(ECO_DIR)/edits.txt ECO_REPORT=$(ECO_DIR)/netlist_eco.rpt \
	  $(OPENROAD) -log $(ECO_FLOW)/edit.log eco/apply.tcl
	$(PYTHON_EXE) eco/netlist_eco.py --old $(BUILD_DIR)/final.v --new $(ECO_DIR)/synth/synth.v --liberty $(ECO_LIBRARY) \
	  --edits /dev/null --report $(ECO_DIR)/edit_verify.rpt --verify $(ECO_FLOW)/edit.v || { rm -f $@; exit 1; }

$(ECO_FLOW)/repair_func.odb: $(ECO_DIR)/repair_func.inputs
	$(ECO_RUN) REPAIR_MODE=func REPAIR_FROM=edit REPAIR_TO=repair_func \
	  $(OPENROAD) -log $(ECO_FLOW)/repair_func.log eco/repair.tcl

$(ECO_FLOW)/repair_shift.odb: $(ECO_DIR)/repair_shift.inputs
	$(ECO_RUN) REPAIR_MODE=shift REPAIR_FROM=repair_func REPAIR_TO=repair_shift \
	  $(OPENROAD) -log $(ECO_FLOW)/repair_shift.log eco/repair.tcl

# the routes of the first two repairs move timing, so func is repaired once more on their extraction
$(ECO_FLOW)/repair_final.odb: $(ECO_DIR)/repair_final.inputs
	$(ECO_RUN) REPAIR_MODE=func REPAIR_FROM=repair_shift REPAIR_TO=repair_final REPAIR_LAST=1 \
	  $(OPENROAD) -log $(ECO_FLOW)/repair_final.log eco/repair.tcl

# the release's own finishing, streaming and view scripts on the ECO's folder
$(ECO_FLOW)/final.odb: $(ECO_DIR)/finish.inputs
	$(ECO_RUN) FINISH_FROM=repair_final $(OPENROAD) -log $(ECO_FLOW)/finish.log flow/finish.tcl

$(ECO_FLOW)/final.gds: $(ECO_DIR)/gds.inputs
	$(ECO_RUN) PYTHON_EXE=/opt/eda/bin/python3 $(PYTHON_EXE) flow/gds.py

ECO_VIEWS := $(ECO_FLOW)/views
ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS)/kittiwake_chip,.lef .v .pwr.v _slow.spef _typical.spef _fast.spef _func.sdc _shift.sdc)
ECO_VIEW_LIBS := $(ECO_VIEWS)/kittiwake_chip_slow.lib $(ECO_VIEWS)/kittiwake_chip_fast.lib

$(ECO_VIEW_FILES) &: $(ECO_FLOW)/final.odb flow/views.tcl $(BACKEND) scripts/scale_spef.py
	$(ECO_RUN) $(OPENROAD) -log $(ECO_FLOW)/views.log flow/views.tcl || { rm -f $(ECO_VIEW_FILES); exit 1; }

$(ECO_VIEWS)/kittiwake_chip_%.lib: $(ECO_VIEWS)/kittiwake_chip_%.spef $(ECO_FLOW)/final.odb flow/liberty.tcl $(BACKEND)
	$(ECO_RUN) VIEW_CORNER=$* $(OPENROAD) -log $(ECO_FLOW)/liberty_$*.log flow/liberty.tcl || { rm -f $@; exit 1; }

# the cells that [frozen] lets go are those that the edit removes; the committed list must match them
eco-frozen: $(ECO_DIR)/edits.txt
	$(PYTHON_EXE) eco/frozen_list.py --config signoff/kittiwake_eco1.toml --removed $(ECO_DIR)/frozen_except.txt

# nets whose wires differ from the release, split into those the ECO changed and the neighbours that the
# router moved
eco-rerouted: $(ECO_FLOW)/final.odb
	openroad -python -exit eco/rerouted.py --before $(BUILD_DIR)/final.odb --after $(ECO_FLOW)/final.odb \
	  --changed $(ECO_FLOW)/changed_nets.txt --report $(ECO_DIR)/rerouted.rpt

# the finished ECO's layout picture
eco-picture: $(ECO_FLOW)/final.odb
	klayout -zz -r flow/picture.py -rd def_file=$(ECO_FLOW)/final.def -rd out=$(ECO_DIR)/layout.png -rd size=700 \
	  -rd "macros=$$(sed -n '/^set sram_masters {/,/}/p' flow/config.tcl | grep RM_ | xargs)"

eco-source: $(ECO_DESIGN)
eco-synth: $(ECO_DIR)/synth/synth.v
eco-edit: $(ECO_FLOW)/edit.odb
eco-gds: $(ECO_FLOW)/final.gds eco-frozen
eco-views: eco-gds eco-rerouted $(ECO_VIEW_FILES) $(ECO_VIEW_LIBS)

# the function checks of the ECO's level, on the patched copy
eco-function: $(ECO_DESIGN)
	signoff run signoff/kittiwake_eco1.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(SIGNOFF_OUT)/eco1_function

# the ECO's constraints on its synthesized netlist, since CI places no ECO
eco-early: $(ECO_DIR)/synth/synth.v
	signoff run signoff/kittiwake_eco1.toml --early $(ECO_DIR)/synth/synth.v --out $(SIGNOFF_OUT)/eco1_early

.PHONY: eco-source eco-synth eco-edit eco-gds eco-views eco-frozen eco-function eco-early eco-rerouted eco-picture
