# Komarno-PBC build

FLOW_HOME ?= /opt/orfs/flow
WORK = build/flow
RESULTS = $(WORK)/results/asap7/pbc_top/base
REPORTS = $(WORK)/reports/asap7/pbc_top/base

# Repeat the platform's list of unused cells, which the command line replaces. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/pbc_top/config.mk \
	WORK_HOME=$(WORK) NUM_CORES=8 "DONT_USE_CELLS=$(DONT_USE)"
OPENROAD = openroad -no_init -threads 8 -exit

RTL = $(filter rtl/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# Each stage runs again when the content of its own inputs changes (scripts/stamp.sh), not their dates. The
# floorplan scripts call nothing in flow/lib/clock.tcl, which the clock and ECO stages use, in
# flow/lib/clock_eco.tcl, which only the ECO stage uses, in flow/lib/hold.tcl, which the clock, global
# routing and ECO stages use, nor in flow/lib/session.tcl, which serves stand-alone sessions.
STAMPS = build/stamps
SYNTH_IN = $(RTL) design.json flow/pbc_top/config.mk flow/pbc_top/func.sdc flow/pbc_top/scan.sdc flow/pbc_top/shift.sdc
FLOORPLAN_IN = flow/pbc_top/config.mk $(filter-out flow/lib/clock.tcl flow/lib/clock_eco.tcl flow/lib/hold.tcl flow/lib/session.tcl,$(wildcard flow/lib/*.tcl)) flow/pbc_top/setup.tcl flow/pbc_top/floorplan.tcl \
	flow/pbc_top/pins.tcl flow/pbc_top/pdn.tcl
PLACE_IN = flow/pbc_top/config.mk flow/lib/scan.tcl flow/pbc_top/scan.tcl flow/pbc_top/place.tcl
CTS_IN = flow/pbc_top/backend.mk flow/lib/clock.tcl flow/lib/hold.tcl flow/lib/scan.tcl flow/pbc_top/clock_tree.tcl flow/pbc_top/clock.tcl \
	flow/pbc_top/scan_order.tcl $(wildcard flow/pbc_top/*.sdc)
ROUTE_IN = flow/pbc_top/backend.mk flow/lib/hold.tcl flow/pbc_top/global_route.tcl
ECO_IN = flow/pbc_top/backend.mk flow/lib/clock.tcl flow/lib/clock_eco.tcl flow/lib/hold.tcl flow/lib/scan.tcl flow/pbc_top/extract.tcl \
	flow/pbc_top/eco.tcl
FINAL_IN = flow/pbc_top/backend.mk flow/pbc_top/final.tcl

.PHONY: FORCE synth synth-units floorplan place cts grt route eco final check-place test-check-placed timing-place \
	power-sources
FORCE:
$(STAMPS)/%.sha: FORCE
	@scripts/stamp.sh $@ $($(shell echo $* | tr a-z A-Z)_IN)

# Synthesis
synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth

# Floorplan, macros, pins, taps and power grid
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

# Global placement, scan stitching, repair and detailed placement
place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	$(ORFS) clean_place
	$(ORFS) place

# Clock structure, tree, SRAM taps and timing repair against the tree
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(ORFS) clean_cts
	$(ORFS) cts

# Global routing with repair and antenna repair, judged before detailed routing starts
grt: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha
	$(ORFS) clean_route
	$(ORFS) grt

# Detailed routing and filler cells
route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	rm -f $(RESULTS)/5_2_route.odb $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb
	$(ORFS) route

# Timing ECO on the routed database (flow/pbc_top/eco.tcl): repairs what routing left against extracted
# parasitics at every corner, places only the new cells and routes the changed nets again, then extracts the
# result; a second round repairs again only where that extraction still breaks a limit. It reads the router's
# own result with fill (5_3_fillcell.odb), so that it can run again on the same input, and copies its result
# to 5_route.odb, which the final stage reads; the ECO's own result is dated after that copy.
eco: $(RESULTS)/5_4_eco.odb
$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_route.odb $(STAMPS)/eco.sha
	rm -f $(RESULTS)/5_4_eco.odb $(RESULTS)/5_4_eco_1.odb $(RESULTS)/5_4_eco_before.spef $(RESULTS)/5_4_eco_1.spef \
		$(RESULTS)/5_4_eco_after.spef
	$(ORFS) PBC_EXTRACT_IN=5_3_fillcell.odb PBC_EXTRACT_SPEF=$(RESULTS)/5_4_eco_before.spef \
		RUN_SCRIPT=flow/pbc_top/extract.tcl RUN_LOG_NAME_STEM=5_4_extract run
	test -f $(RESULTS)/5_4_eco_before.spef
	$(ORFS) PBC_ECO_ROUND=1 PBC_ECO_IN=5_3_fillcell.odb PBC_ECO_SPEF=$(RESULTS)/5_4_eco_before.spef \
		PBC_ECO_OUT=5_4_eco_1.odb PBC_ECO_SPEF_OUT=5_4_eco_1 RUN_SCRIPT=flow/pbc_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	test -f $(RESULTS)/5_4_eco_1.odb -a -f $(RESULTS)/5_4_eco_1.spef
	$(ORFS) PBC_ECO_ROUND=2 PBC_ECO_IN=5_4_eco_1.odb PBC_ECO_SPEF=$(RESULTS)/5_4_eco_1.spef \
		PBC_ECO_OUT=5_4_eco.odb PBC_ECO_SPEF_OUT=5_4_eco_after RUN_SCRIPT=flow/pbc_top/eco.tcl \
		RUN_LOG_NAME_STEM=5_4_eco_2 run
	test -f $(RESULTS)/5_4_eco.odb -a -f $(RESULTS)/5_4_eco_after.spef
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	touch $(RESULTS)/5_4_eco.odb

# Fill, final database, GDS and the flow's own reports, after the ECO
final: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(RESULTS)/5_4_eco.odb $(STAMPS)/final.sha
	$(ORFS) clean_finish
	$(ORFS) finish

# Whole sign-off: every stage from the RTL, the sign-off command, then the project's own checks on the final
# netlist and database, and the hand-off views with their checks. Each step runs whatever the others give, and the target fails if any failed.
.PHONY: signoff
signoff: $(RESULTS)/6_final.gds
	status=0; \
	signoff run signoff/pbc_top.toml || status=1; \
	for check in scan-sim test-scan-sim xprop-sim test-xprop-sim measure test-measure views test-views; do \
		$(MAKE) --no-print-directory $$check || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Cell count of each unit, from a hierarchical synthesis of its own
synth-units: $(STAMPS)/synth.sha
	$(ORFS) FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 clean_synth
	$(ORFS) FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
		$(WORK)/results/asap7/pbc_top/units/1_2_yosys.v
	awk '/^=== /{unit = $$2} / cells$$/{printf "%-24s %8d\n", unit, $$1}' \
		$(WORK)/reports/asap7/pbc_top/units/synth_stat.txt | tee $(WORK)/reports/asap7/pbc_top/units/unit_cells.txt

# Constraints, legality and supplies of the placed design, then its floorplan and scan targets
check-place: $(RESULTS)/3_place.odb
	PBC_ODB=$(RESULTS)/3_place.odb PBC_MODE=func $(OPENROAD) scripts/check_flow.tcl
	PBC_ODB=$(RESULTS)/3_place.odb PBC_MODE=shift $(OPENROAD) scripts/check_flow.tcl
	$(OPENROAD) -python scripts/check_placed.py $(RESULTS)/2_floorplan.odb $(RESULTS)/3_place.odb flow/pbc_top/config.mk

# Show that the placed-design check fails on two swapped south pins
test-check-placed: $(RESULTS)/3_place.odb
	mkdir -p $(WORK)/tests
	$(OPENROAD) -python tests/cases/swap_pins.py $(RESULTS)/3_place.odb $(WORK)/tests/swapped_pins.odb
	! $(OPENROAD) -python scripts/check_placed.py $(RESULTS)/2_floorplan.odb $(WORK)/tests/swapped_pins.odb \
		flow/pbc_top/config.mk > $(WORK)/tests/swapped_pins.log
	grep -q "FAIL: vtx_data\[0\] is not west of vtx_data\[1\]" $(WORK)/tests/swapped_pins.log
	@echo "The check failed on the swapped pins, as it must"

# Slow-corner timing of the placed design
timing-place: $(RESULTS)/3_place.odb
	PBC_ODB=$(RESULTS)/3_place.odb $(OPENROAD) scripts/report_timing.tcl | tee $(REPORTS)/timing_place.txt

# Feed points for the static drop, as signoff's [power] sources
power-sources: $(RESULTS)/2_floorplan.odb
	PBC_ODB=$(RESULTS)/2_floorplan.odb $(OPENROAD) scripts/power_sources.tcl | grep '^sources' > $(REPORTS)/power_sources.toml
	@echo "Feed points written to $(REPORTS)/power_sources.toml"

# Static drop of a trial grid on a database, with a sign-off run's instance power, as an estimate for sizing
# the grid before routing. GRID_PDN names a grid script to build in place of the database's own. The
# resistances are the kit's sheet and cut values (ohms a square and a cut) that the sign-off drop uses.
GRID_ODB ?= $(RESULTS)/3_place.odb
GRID_PDN ?=
GRID_POWER ?= build/signoff/pbc_top/power/instances.tsv
GRID_OUT ?= build/grid_trial
KIT_OHMS = V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 \
	M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401
.PHONY: grid-trial clock-breakdown
grid-trial:
	mkdir -p $(GRID_OUT)
	TRIAL_ODB=$(GRID_ODB) TRIAL_PDN=$(GRID_PDN) TRIAL_POWER=$(GRID_POWER) TRIAL_CONFIG=signoff/pbc_top.toml \
		TRIAL_LIMITS=signoff/pbc_top.limits.toml TRIAL_OHMS="$(KIT_OHMS)" TRIAL_OUT=$(GRID_OUT) \
		PBC_MACRO_HALO=2 $(OPENROAD) scripts/grid_trial.tcl | tee $(GRID_OUT)/grid_trial.log
	grep -q "Percentage drop" $(GRID_OUT)/grid_trial.log

# Clock insertion of clk by segment at each corner, on extracted parasitics where BREAKDOWN_SPEF_DIR holds
# them (CORNER.spef), else on placement parasitics
BREAKDOWN_ODB ?= $(RESULTS)/6_final.odb
BREAKDOWN_SPEF_DIR ?=
clock-breakdown:
	mkdir -p $(MEASURE)
	for corner in $(MEASURE_CORNERS); do \
		MEASURE_ODB=$(BREAKDOWN_ODB) MEASURE_CORNER=$$corner MEASURE_OUT=$(MEASURE)/clock_breakdown_$$corner.txt \
		$(if $(BREAKDOWN_SPEF_DIR),MEASURE_SPEF=$(BREAKDOWN_SPEF_DIR)/$$corner.spef) \
		$(OPENROAD) scripts/clock_breakdown.tcl || exit 1; \
	done

# Clock arrival of clk by leaf buffer at one corner, the clock stage's placement estimate against the extraction
# in LEAVES_SPEF_DIR (scripts/clock_leaves.tcl)
LEAVES_ODB ?= $(RESULTS)/6_final.odb
LEAVES_SPEF_DIR ?= build/signoff/pbc_top/parasitics
LEAVES_CORNER ?= SS
.PHONY: clock-leaves
clock-leaves:
	mkdir -p $(MEASURE)
	rm -f $(MEASURE)/clock_leaves_$(LEAVES_CORNER).txt
	MEASURE_ODB=$(LEAVES_ODB) MEASURE_CORNER=$(LEAVES_CORNER) MEASURE_SPEF=$(LEAVES_SPEF_DIR)/$(LEAVES_CORNER).spef \
		MEASURE_OUT=$(MEASURE)/clock_leaves_$(LEAVES_CORNER).txt $(OPENROAD) scripts/clock_leaves.tcl
	grep -q "gap of leaf means" $(MEASURE)/clock_leaves_$(LEAVES_CORNER).txt

# Hold slack of every endpoint of a database on the flow's placement estimate and on extracted parasitics, at
# the fast and the slow corner, with the gap between them summarized (scripts/hold_estimate.tcl)
ESTIMATE_ODB ?= $(RESULTS)/6_final.odb
ESTIMATE_SPEF_DIR ?= build/signoff/pbc_top/parasitics
ESTIMATE_OUT ?= build/hold_estimate
.PHONY: hold-estimate
hold-estimate:
	mkdir -p $(ESTIMATE_OUT)
	for corner in FF SS; do \
		ESTIMATE_ODB=$(ESTIMATE_ODB) ESTIMATE_CORNER=$$corner ESTIMATE_SPEF=$(ESTIMATE_SPEF_DIR)/$$corner.spef \
		ESTIMATE_OUT=$(ESTIMATE_OUT)/$$corner.tsv $(OPENROAD) scripts/hold_estimate.tcl > $(ESTIMATE_OUT)/$$corner.log \
		|| { tail -n 5 $(ESTIMATE_OUT)/$$corner.log; exit 1; }; \
		grep '^hold_estimate:' $(ESTIMATE_OUT)/$$corner.log; \
	done

# Slew of every signal input pin at SS on extracted parasitics and on the platform's and M2's wire estimates,
# summarized by the ratio of extracted to estimated slew (scripts/slew_estimate.tcl). By default it reads the
# routed database before the ECO and the extraction that the ECO reads.
SLEW_ODB ?= $(RESULTS)/5_3_fillcell.odb
SLEW_SPEF ?= $(RESULTS)/5_4_eco_before.spef
SLEW_OUT ?= build/slew_estimate
.PHONY: slew-estimate
slew-estimate:
	mkdir -p $(SLEW_OUT)
	SLEW_ODB=$(SLEW_ODB) SLEW_SPEF=$(SLEW_SPEF) SLEW_OUT=$(SLEW_OUT)/slews.tsv \
		$(OPENROAD) scripts/slew_estimate.tcl > $(SLEW_OUT)/slew_estimate.log || { tail -n 5 $(SLEW_OUT)/slew_estimate.log; exit 1; }
	grep '^slew_estimate:' $(SLEW_OUT)/slew_estimate.log

# Picture of a stage's database
image-%: $(RESULTS)/%.odb
	mkdir -p build/flow_pics
	PBC_ODB=$< PBC_IMAGE=build/flow_pics/pbc_top_$*.png QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/save_image.tcl

# Later stages, straight from the flow
orfs-%:
	$(ORFS) $*

# Reference model tests, and the committed cases against fresh ones
.PHONY: cases check-cases ci
cases:
	python3 tests/gen_cases.py

check-cases:
	python3 tests/test_model.py
	python3 tests/gen_cases.py --check

# The test command of CI
ci:
	scripts/ci.sh

# Transfer words of the clock crossing stay off the clock gates
.PHONY: check-transfer-words test-check-transfer-words
check-transfer-words: $(RESULTS)/1_synth.odb
	python3 scripts/check_transfer_words.py $(RESULTS)/1_2_yosys.v

# Show that the check fails with one configuration word flop behind a gate
test-check-transfer-words: $(RESULTS)/1_synth.odb
	mkdir -p $(WORK)/tests
	python3 tests/cases/gate_transfer_word.py $(RESULTS)/1_2_yosys.v $(WORK)/tests/gated_word.v
	! python3 scripts/check_transfer_words.py $(WORK)/tests/gated_word.v > $(WORK)/tests/gated_word.log
	grep -q "FAIL: u_cfg_sync.config_word" $(WORK)/tests/gated_word.log
	@echo "The check failed on the gated transfer word, as it must"

# Design targets that sign-off does not report
MEASURE = build/measure
ODB ?= $(RESULTS)/6_final.odb
FLOORPLAN_ODB ?= $(RESULTS)/2_floorplan.odb
CTS_ODB ?= $(RESULTS)/4_cts.odb
BENCH_LOG ?= $(MEASURE)/signoff_bench/bench/run.test=workload.log
MEASURE_CORNERS ?= SS FF TT
PARASITICS ?= auto
BENCH_IN = design.json signoff/pbc_top.toml signoff/pbc_top.limits.toml $(RTL) \
	$(wildcard tb/*.sv macros/*.sv tests/cases/*/*.hex)

.PHONY: measure test-measure
measure: $(MEASURE)/signoff_bench/report.json
	FLOW_HOME=$(FLOW_HOME) python3 scripts/measure_targets.py --odb $(ODB) --floorplan $(FLOORPLAN_ODB) \
		--bench-log '$(BENCH_LOG)' --corners '$(MEASURE_CORNERS)' --parasitics $(PARASITICS) --out $(MEASURE)/targets.txt

# Workload log of the bench, as signoff writes it
$(MEASURE)/signoff_bench/report.json: $(BENCH_IN)
	signoff run signoff/pbc_top.toml -j 4 --only bench --out $(MEASURE)/signoff_bench

# Show that each measurement fails on a bad input
test-measure: $(MEASURE)/signoff_bench/report.json
	FLOW_HOME=$(FLOW_HOME) python3 scripts/test_measure_targets.py $(FLOORPLAN_ODB) $(CTS_ODB) '$(BENCH_LOG)' \
		$(MEASURE)/tests

# Gate-level simulation
NETLIST ?= $(RESULTS)/6_final.v
GATESIM = build/gatesim
GATESIM_PYTHON = FLOW_HOME=$(FLOW_HOME) python3

.PHONY: gatesim-netlist scan-sim test-scan-sim xprop-sim test-xprop-sim

# Netlist of the placed design, to try the simulations before the final stage
gatesim-netlist:
	mkdir -p $(GATESIM)
	PBC_ODB=$(RESULTS)/3_place.odb PBC_NETLIST=$(GATESIM)/3_place.v openroad -no_init -threads 4 -exit \
		scripts/gatesim_netlist.tcl

# Shift a random sequence through all eight scan chains
scan-sim:
	$(GATESIM_PYTHON) scripts/scan_sim.py $(NETLIST) --build $(GATESIM)/scan

# Show that the scan check fails on a chain that skips a flop, and on a flop whose scan enable is tied low
test-scan-sim:
	mkdir -p $(GATESIM)/tests
	$(GATESIM_PYTHON) tests/cases/break_chain.py $(NETLIST) $(GATESIM)/tests/skipped_flop.v
	! $(GATESIM_PYTHON) scripts/scan_sim.py $(GATESIM)/tests/skipped_flop.v \
		--build $(GATESIM)/tests/skipped_flop > $(GATESIM)/tests/skipped_flop.log
	grep -q "FAIL: trace: .* is on no scan chain" $(GATESIM)/tests/skipped_flop.log
	$(GATESIM_PYTHON) tests/cases/break_chain.py --mode scan-enable $(NETLIST) $(GATESIM)/tests/scan_enable_low.v
	! $(GATESIM_PYTHON) scripts/scan_sim.py $(GATESIM)/tests/scan_enable_low.v \
		--build $(GATESIM)/tests/scan_enable_low --window 64 > $(GATESIM)/tests/scan_enable_low.log
	grep -q "FAIL: chain 3: .*, [1-9][0-9]* wrong" $(GATESIM)/tests/scan_enable_low.log
	@echo "The scan check failed on both broken chains, as it must"

# Reset the netlist in four states and require known control outputs
xprop-sim:
	$(GATESIM_PYTHON) scripts/xprop_sim.py $(NETLIST) --build $(GATESIM)/xprop

# Show that the reset check fails when the flop behind vtx_ready has no reset
test-xprop-sim:
	mkdir -p $(GATESIM)/tests
	$(GATESIM_PYTHON) tests/cases/unreset_output.py $(NETLIST) $(GATESIM)/tests/unreset_output.v
	! $(GATESIM_PYTHON) scripts/xprop_sim.py $(GATESIM)/tests/unreset_output.v \
		--build $(GATESIM)/tests/unreset_output > $(GATESIM)/tests/unreset_output.log
	grep -q "FAIL: vtx_ready is x" $(GATESIM)/tests/unreset_output.log
	@echo "The reset check failed on the unreset vtx_ready flop, as it must"

# Hand-off views of a routed database: GDS, abstract, timing models, netlists, parasitics, constraints, pin file
# and the sign-off reports, then a check of each. Every input can be named on the command line; the reports and
# parasitics must come from the sign-off run that judged this database and GDS, which collect.py holds to the
# report's own record of its inputs.
VIEWS_OUT ?= build/views
VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(RESULTS)/6_final.gds
VIEWS_SPEF_DIR ?= build/signoff/pbc_top/parasitics
VIEWS_REPORT ?= build/signoff/pbc_top/report.json
VIEWS_TIMING_DIR ?= build/signoff/pbc_top/timing
VIEWS_CORNERS ?= SS TT FF
VIEWS_OPENROAD = openroad -no_init -threads 4 -exit
VIEWS_PYTHON = FLOW_HOME=$(FLOW_HOME) openroad -python -no_init -threads 4
VIEWS_MODELS = $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(VIEWS_OUT)/pbc_top_$(corner).lib,$(VIEWS_OUT)/pbc_top_arrivals_$(corner).tsv)
VIEWS_MODES ?= func shift
VIEWS_SDC_DIR = flow/pbc_top
VIEWS_CONSTRAINTS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
	$(corner)=$(VIEWS_OUT)/sdc/pbc_top_$(mode)_$(corner).sdc,$(VIEWS_OUT)/pbc_top_$(corner).spef,$(VIEWS_OUT)/work/pbc_top_$(mode)_$(corner).slacks.tsv))

.PHONY: views views-build views-check test-views
views: views-build
	$(MAKE) --no-print-directory views-check

# The models are timed without the input drivers of func.sdc, since write_timing_model would count the
# driver of the clock port into every arc. A driving cell cannot be unset in a session, so each model reads a
# copy of func.sdc without that line. The constraints are written one file a mode and corner, since each port
# delay holds its corner's clock arrival in place of the sign-off procedure that measures it.
views-build:
	@case "$(VIEWS_OUT)" in *..*|build/flow|build/flow/*|build/signoff|build/signoff/*) \
		echo "views: VIEWS_OUT must not be in the flow's or sign-off's folders"; exit 1;; \
		build/?*) ;; *) echo "views: VIEWS_OUT must be a folder under build/"; exit 1;; esac
	rm -rf $(VIEWS_OUT)
	mkdir -p $(VIEWS_OUT)/work $(VIEWS_OUT)/sdc
	python3 scripts/views/collect.py --config signoff/pbc_top.toml --odb $(VIEWS_ODB) --gds $(VIEWS_GDS) \
		--spef-dir $(VIEWS_SPEF_DIR) --corners '$(VIEWS_CORNERS)' --report $(VIEWS_REPORT) \
		--timing-dir $(VIEWS_TIMING_DIR) --modes '$(VIEWS_MODES)' --sdc-dir $(VIEWS_SDC_DIR) --out $(VIEWS_OUT)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$(VIEWS_OUT) $(VIEWS_OPENROAD) scripts/views/abstract.tcl
	$(VIEWS_PYTHON) scripts/views/pin_file.py $(VIEWS_ODB) $(VIEWS_OUT)/pbc_top_pins.csv
	test $$(grep -c '^set_driving_cell ' flow/pbc_top/func.sdc) -eq 1
	grep -v '^set_driving_cell ' flow/pbc_top/func.sdc > $(VIEWS_OUT)/work/func_models.sdc
	for corner in $(VIEWS_CORNERS); do \
		VIEWS_CORNER=$$corner VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_OUT)/pbc_top_$$corner.spef \
		VIEWS_SDC=$(VIEWS_OUT)/work/func_models.sdc VIEWS_LIB=$(VIEWS_OUT)/pbc_top_$$corner.lib \
		VIEWS_ARRIVALS=$(VIEWS_OUT)/pbc_top_arrivals_$$corner.tsv \
		$(VIEWS_OPENROAD) scripts/views/timing_model.tcl || exit 1; \
	done
	for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
		VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_OUT)/pbc_top_$$corner.spef \
		VIEWS_SDC=$(VIEWS_SDC_DIR)/$$mode.sdc VIEWS_WORK=$(VIEWS_OUT)/work \
		VIEWS_CONSTRAINTS=$(VIEWS_OUT)/sdc/pbc_top_$${mode}_$$corner.sdc FLOW_HOME=$(FLOW_HOME) \
		$(VIEWS_OPENROAD) scripts/views/constraints.tcl || exit 1; \
	done; done

# Abstract, models and netlists against the database, the pin file and the port budgets. The constraints are
# read in a plain OpenSTA session with the netlist and parasitics and nothing of the flow's, and must time each
# port as the flow's constraints did on the database.
views-check:
	status=0; \
	$(VIEWS_PYTHON) scripts/views/check_lef.py $(VIEWS_OUT)/pbc_top.lef $(VIEWS_ODB) $(VIEWS_OUT)/pbc_top_pins.csv \
		|| { echo "make views: the abstract check failed"; status=1; }; \
	$(VIEWS_PYTHON) scripts/views/check_liberty.py $(VIEWS_ODB) signoff/pbc_top.toml $(VIEWS_OUT)/work $(VIEWS_MODELS) \
		|| { echo "make views: the timing model check failed"; status=1; }; \
	$(VIEWS_PYTHON) scripts/views/check_netlist.py $(VIEWS_ODB) $(VIEWS_OUT)/pbc_top.v \
		|| { echo "make views: the logical netlist check failed"; status=1; }; \
	$(VIEWS_PYTHON) scripts/views/check_netlist.py --supplies $(VIEWS_ODB) $(VIEWS_OUT)/pbc_top_pg.v \
		|| { echo "make views: the netlist check with supplies failed"; status=1; }; \
	FLOW_HOME=$(FLOW_HOME) python3 scripts/views/check_sdc.py $(VIEWS_OUT)/pbc_top.v $(VIEWS_OUT)/work $(VIEWS_CONSTRAINTS) \
		|| { echo "make views: the constraints check failed"; status=1; }; \
	exit $$status

# Show that each views check fails on a broken view: an abstract with two south pins swapped, an SS model
# without vtx_valid, an SS model with a slow clock-to-output arc on vtx_ready, the SS model given as the FF
# model, the block's arrivals without the earliest one of vtx_ready, a netlist without a macro, and SS
# constraints that source the sign-off procedures, call at_mean_arrival, name a port the block lacks or give
# vtx_ready its budget without the clock arrival
test-views:
	@test -f $(VIEWS_OUT)/pbc_top.lef || { echo "test-views: no views in $(VIEWS_OUT), run make views first"; exit 1; }
	mkdir -p $(VIEWS_OUT)/tests
	python3 tests/cases/swap_lef_pins.py $(VIEWS_OUT)/pbc_top.lef $(VIEWS_OUT)/tests/swapped_pins.lef
	! $(VIEWS_PYTHON) scripts/views/check_lef.py $(VIEWS_OUT)/tests/swapped_pins.lef $(VIEWS_ODB) \
		$(VIEWS_OUT)/pbc_top_pins.csv > $(VIEWS_OUT)/tests/swapped_pins.log
	grep -q "FAIL: south edge: vtx_data\[1\] stands at place 0 where the pin file has vtx_data\[0\]" \
		$(VIEWS_OUT)/tests/swapped_pins.log
	python3 tests/cases/break_model.py --mode drop-port --port vtx_valid $(VIEWS_OUT)/pbc_top_SS.lib \
		$(VIEWS_OUT)/tests/dropped_port.lib
	! $(VIEWS_PYTHON) scripts/views/check_liberty.py $(VIEWS_ODB) signoff/pbc_top.toml $(VIEWS_OUT)/tests/work \
		SS=$(VIEWS_OUT)/tests/dropped_port.lib,$(VIEWS_OUT)/pbc_top_arrivals_SS.tsv > $(VIEWS_OUT)/tests/dropped_port.log
	grep -q "FAIL: SS: port vtx_valid of the database is missing from the model" $(VIEWS_OUT)/tests/dropped_port.log
	python3 tests/cases/break_model.py --mode slow-arc --port vtx_ready $(VIEWS_OUT)/pbc_top_SS.lib \
		$(VIEWS_OUT)/tests/slow_arc.lib
	! $(VIEWS_PYTHON) scripts/views/check_liberty.py $(VIEWS_ODB) signoff/pbc_top.toml $(VIEWS_OUT)/tests/work \
		SS=$(VIEWS_OUT)/tests/slow_arc.lib,$(VIEWS_OUT)/pbc_top_arrivals_SS.tsv > $(VIEWS_OUT)/tests/slow_arc.log
	grep -q "FAIL: SS: vtx_ready setup against clk: .* outside its window" $(VIEWS_OUT)/tests/slow_arc.log
	! $(VIEWS_PYTHON) scripts/views/check_liberty.py $(VIEWS_ODB) signoff/pbc_top.toml $(VIEWS_OUT)/tests/work \
		SS=$(VIEWS_OUT)/pbc_top_SS.lib,$(VIEWS_OUT)/pbc_top_arrivals_SS.tsv \
		FF=$(VIEWS_OUT)/pbc_top_SS.lib,$(VIEWS_OUT)/pbc_top_arrivals_SS.tsv > $(VIEWS_OUT)/tests/slow_as_fast.log
	grep -q "FAIL: FF: clk insertion .* ps is not below the SS model's" $(VIEWS_OUT)/tests/slow_as_fast.log
	grep -v -P '^arrival\tmin\tvtx_ready\t' $(VIEWS_OUT)/pbc_top_arrivals_SS.tsv > $(VIEWS_OUT)/tests/dropped_arrival.tsv
	! $(VIEWS_PYTHON) scripts/views/check_liberty.py $(VIEWS_ODB) signoff/pbc_top.toml $(VIEWS_OUT)/tests/work \
		SS=$(VIEWS_OUT)/pbc_top_SS.lib,$(VIEWS_OUT)/tests/dropped_arrival.tsv > $(VIEWS_OUT)/tests/dropped_arrival.log
	grep -q "FAIL: SS: the block's min arrival of vtx_ready against clk is missing from the arrivals" \
		$(VIEWS_OUT)/tests/dropped_arrival.log
	python3 tests/cases/drop_macro.py $(VIEWS_OUT)/pbc_top.v $(VIEWS_OUT)/tests/dropped_macro.v
	! $(VIEWS_PYTHON) scripts/views/check_netlist.py $(VIEWS_ODB) $(VIEWS_OUT)/tests/dropped_macro.v \
		> $(VIEWS_OUT)/tests/dropped_macro.log
	grep -q "FAIL: macro u_index_store.g_half\[0\].u_rf.u_macro (fakeregfile_128x64) is missing" \
		$(VIEWS_OUT)/tests/dropped_macro.log
	for mode in source proc port; do \
		python3 tests/cases/break_sdc.py --mode $$mode $(VIEWS_OUT)/sdc/pbc_top_func_SS.sdc \
			$(VIEWS_OUT)/tests/constraints_$$mode.sdc || exit 1; \
		! FLOW_HOME=$(FLOW_HOME) python3 scripts/views/check_sdc.py $(VIEWS_OUT)/pbc_top.v $(VIEWS_OUT)/tests/work \
			SS=$(VIEWS_OUT)/tests/constraints_$$mode.sdc > $(VIEWS_OUT)/tests/constraints_$$mode.log || exit 1; \
	done
	grep -q "FAIL: .*constraints_source.sdc line [0-9]* sources /opt/signoff/sdc.tcl" \
		$(VIEWS_OUT)/tests/constraints_source.log
	grep -q "FAIL: .*constraints_proc.sdc line [0-9]* uses at_mean_arrival, which plain OpenSTA does not have" \
		$(VIEWS_OUT)/tests/constraints_proc.log
	grep -q "FAIL: .*constraints_port.sdc does not read cleanly: Warning .*port 'vtx_spare' not found" \
		$(VIEWS_OUT)/tests/constraints_port.log
	python3 tests/cases/break_sdc.py --mode budget $(VIEWS_OUT)/sdc/pbc_top_func_SS.sdc $(VIEWS_OUT)/tests/constraints_budget.sdc
	! FLOW_HOME=$(FLOW_HOME) python3 scripts/views/check_sdc.py $(VIEWS_OUT)/pbc_top.v $(VIEWS_OUT)/tests/work \
		SS=$(VIEWS_OUT)/tests/constraints_budget.sdc,$(VIEWS_OUT)/pbc_top_SS.spef,$(VIEWS_OUT)/work/pbc_top_func_SS.slacks.tsv \
		> $(VIEWS_OUT)/tests/constraints_budget.log
	grep -q "FAIL: .*constraints_budget.sdc: vtx_ready max slack .* ps, where the flow's constraints give .* ps" \
		$(VIEWS_OUT)/tests/constraints_budget.log
	@echo "Each views check failed on its broken view, as it must"

# Hold buffers by the endpoints they fix, and sign-off's power by group, unit, clock level and macro
BREAKDOWN_NETLIST ?= $(RESULTS)/6_final.v
BREAKDOWN_POWER_DIR ?= build/signoff/pbc_top
BREAKDOWN_LIMITS ?= signoff/pbc_top.limits.toml
BREAKDOWN_OUT ?= build/breakdown
BREAKDOWN_TESTS ?= build/breakdown_tests
BREAKDOWN_PYTHON = FLOW_HOME=$(FLOW_HOME) python3
BREAKDOWN_POWER_CASES = drop-column bad-row drop-row drop-file report-figure activity-line limits

.PHONY: breakdown test-breakdown
breakdown:
	mkdir -p $(BREAKDOWN_OUT)
	$(BREAKDOWN_PYTHON) scripts/breakdown_hold.py $(BREAKDOWN_NETLIST) --report $(BREAKDOWN_POWER_DIR)/report.json \
		--out $(BREAKDOWN_OUT)/hold_buffers.txt
	$(BREAKDOWN_PYTHON) scripts/breakdown_power.py --netlist $(BREAKDOWN_NETLIST) --power-dir $(BREAKDOWN_POWER_DIR) \
		--limits $(BREAKDOWN_LIMITS) --out $(BREAKDOWN_OUT)/power.txt

# Show that each breakdown fails on a bad input. The hold breakdown gets no netlist, a line that is no Verilog, a
# cell without LEF, a hold buffer with an open output and a report with another cell area. The power breakdown
# gets a power table without a column, with a total that is no number and without a hold buffer, a folder
# without its clock log, a report with another clock power, an activity that is no number and limits without
# the macro estimates.
test-breakdown:
	mkdir -p $(BREAKDOWN_TESTS)
	! $(BREAKDOWN_PYTHON) scripts/breakdown_hold.py $(BREAKDOWN_TESTS)/missing.v > $(BREAKDOWN_TESTS)/missing.log
	grep -q "FAIL: no netlist" $(BREAKDOWN_TESTS)/missing.log
	for mode in garbage unknown-cell open-hold; do \
		python3 tests/cases/break_hold_netlist.py --mode $$mode $(BREAKDOWN_NETLIST) $(BREAKDOWN_TESTS)/$$mode.v || exit 1; \
		! $(BREAKDOWN_PYTHON) scripts/breakdown_hold.py $(BREAKDOWN_TESTS)/$$mode.v > $(BREAKDOWN_TESTS)/$$mode.log || exit 1; \
	done
	grep -q "FAIL: .*expected '(', found 'is'" $(BREAKDOWN_TESTS)/garbage.log
	grep -q "FAIL: no model for 1 cells: .*_NO_LEF" $(BREAKDOWN_TESTS)/unknown-cell.log
	grep -q "FAIL: 1 hold buffers reach no register, macro or port" $(BREAKDOWN_TESTS)/open-hold.log
	python3 tests/cases/break_power_dir.py --mode report-figure --figure cell_area_um2 $(BREAKDOWN_POWER_DIR) \
		$(BREAKDOWN_TESTS)/cell-area
	! $(BREAKDOWN_PYTHON) scripts/breakdown_hold.py $(BREAKDOWN_NETLIST) --report $(BREAKDOWN_TESTS)/cell-area/report.json \
		> $(BREAKDOWN_TESTS)/cell-area.log
	grep -q "FAIL: the cell area is .* um2, the report's cell_area_um2" $(BREAKDOWN_TESTS)/cell-area.log
	for mode in $(BREAKDOWN_POWER_CASES); do \
		python3 tests/cases/break_power_dir.py --mode $$mode --limits $(BREAKDOWN_LIMITS) $(BREAKDOWN_POWER_DIR) \
			$(BREAKDOWN_TESTS)/$$mode || exit 1; \
		limits=$(BREAKDOWN_LIMITS); test $$mode != limits || limits=$(BREAKDOWN_TESTS)/limits/limits.toml; \
		! $(BREAKDOWN_PYTHON) scripts/breakdown_power.py --netlist $(BREAKDOWN_NETLIST) \
			--power-dir $(BREAKDOWN_TESTS)/$$mode --limits $$limits > $(BREAKDOWN_TESTS)/power_$$mode.log || exit 1; \
	done
	grep -q "FAIL: .*instances.tsv: the header is .* (missing leakage_w)" $(BREAKDOWN_TESTS)/power_drop-column.log
	grep -q "FAIL: .*instances.tsv:2: a power is not a number" $(BREAKDOWN_TESTS)/power_bad-row.log
	grep -q "FAIL: 1 instances of the netlist have no power: hold" $(BREAKDOWN_TESTS)/power_drop-row.log
	grep -q "FAIL: no clock log .*clocks.log" $(BREAKDOWN_TESTS)/power_drop-file.log
	grep -q "FAIL: the sums differ from the report: clock_power_mw" $(BREAKDOWN_TESTS)/power_report-figure.log
	grep -q "FAIL: .*activity.tcl:[0-9]*: cannot read the activity" $(BREAKDOWN_TESTS)/power_activity-line.log
	grep -q "FAIL: .*limits.toml has no \[power\] macro_mw" $(BREAKDOWN_TESTS)/power_limits.log
	@echo "Each breakdown failed on its bad input, as it must"
