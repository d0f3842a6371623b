# ===========================================================================
# Makefile  Stromac-RMW build from RTL to placed layout
# ===========================================================================

include tools/tools.mk
include model/model.mk
include flow/route.mk

.DEFAULT_GOAL := all

BUILD    := build
ENTRIES  ?= 129
THREADS  ?= 8
PYTHON   ?= python3

DESIGN   ?= design.json
SIGNOFF_CONFIG ?= signoff/stromac.toml
SOURCES  := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))")
SDC      := constraints/func.sdc
SDC_ALL  := $(filter-out constraints/flow.sdc,$(wildcard constraints/*.sdc))
VIEWS    := $(BUILD)/views/sky130hd.lyt \
            $(BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
            $(BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
NETLIST  := $(BUILD)/synth/stromac.v
STAMPS   := $(BUILD)/stamps

# The stream map is given on the command line, since the platform's
# settings would replace it otherwise.
FLOW     := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=flow/config.mk WORK_HOME=$(BUILD)/flow BUILD=$(BUILD) \
            NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
            KLAYOUT_TECH_FILE=$(BUILD)/views/sky130hd.lyt
RESULTS  := $(BUILD)/flow/results/sky130hd/stromac/base
# The flow must not redo synthesis: its two results are taken as given.
KEEP     := -o $(abspath $(RESULTS)/1_2_yosys.v) -o $(abspath $(RESULTS)/1_2_yosys.sdc)
PLACED   := $(BUILD)/place/stromac.def
PLACED_NETLIST := $(BUILD)/place/stromac.v

.PHONY: all views synth equiv sim sim-broken sim-verdict-broken floorplan place cts grt route eco final gds handoff handoff-views equiv-routed check-grid \
        report-route trial-route report-place report-scan check-floorplan early \
        scan-shift scan-shift-broken reset-check reset-check-broken verdict-latency ci signoff release clean FORCE
all: place

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# Repair rounds on the routed database, eight at most, since each round
# still adds buffers whose slew only extraction shows. A round whose input
# is clean changes nothing (flow/eco.tcl), so the rounds end on a layout
# that an extraction checked once they reach one. In run mends-final the
# base's rounds resized 99, 29, 13, 5 and 2 drivers for slew, and the final
# revision's rounds were clean from the fifth on.
ECO_ROUNDS ?= 8
ECO_STAMP  := $(ECO_SETTINGS)$(if $(filter-out 3,$(ECO_ROUNDS)), rounds=$(ECO_ROUNDS))

# A stamp holds the checksums of a stage's inputs and settings, and is
# rewritten only when they change, so a stage is redone when the content of
# its inputs changes, not their time.
define stamp
$(STAMPS)/$(1).sum: FORCE $(filter $(STAMPS)/%,$(2))
	@mkdir -p $(STAMPS)
	@{ md5sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,views,scripts/kit_views.py,$(PDK_ROOT) $(FLOW_HOME)))
$(eval $(call stamp,synth,$(SOURCES) $(SDC_ALL) tools/synth.tcl tools/synth_report.tcl $(STAMPS)/views.sum,ENTRIES=$(ENTRIES)))
$(eval $(call stamp,floorplan,$(STAMPS)/synth.sum flow/config.mk flow/outline.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/tapcell.tcl flow/pdn.tcl,THREADS=$(THREADS)))
$(eval $(call stamp,place,$(STAMPS)/floorplan.sum flow/place_pre.tcl flow/table.tcl flow/capture.tcl flow/place_post.tcl flow/scan_stitch.tcl flow/write_def.tcl,TABLE_ARRAY=$(TABLE_ARRAY) TABLE_ORDER=$(TABLE_ORDER)))
$(eval $(call stamp,cts,$(STAMPS)/place.sum $(SDC_ALL) constraints/flow.sdc flow/padding.tcl flow/cts_post.tcl flow/clock_root.tcl flow/clock_cells.tcl flow/port_lift.tcl flow/clock_trim.tcl flow/port_registers.tcl,$(CTS_ARGS) $(CTS_SETTINGS)))
$(eval $(call stamp,grt,$(STAMPS)/cts.sum flow/grt_pre.tcl flow/grt_post.tcl flow/pin_access.tcl $(LAYOUT_HOOKS),$(GRT_SETTINGS)))
$(eval $(call stamp,route,$(STAMPS)/grt.sum,$(ROUTE_SETTINGS)))
$(eval $(call stamp,eco,$(STAMPS)/route.sum flow/extract.tcl flow/routed_read.tcl flow/corner_libraries.tcl flow/eco.tcl flow/clock_eco.tcl flow/clock_cells.tcl flow/reroute.tcl flow/clock_trim.tcl flow/port_registers.tcl $(LAYOUT_HOOKS),$(ECO_STAMP)))
$(eval $(call stamp,final,$(STAMPS)/eco.sum,$(FINAL_SETTINGS)))

# ---------------------------------------------------------------------------
# Kit views
# ---------------------------------------------------------------------------

views: $(VIEWS)
$(VIEWS) &: $(STAMPS)/views.sum
	$(PYTHON) scripts/kit_views.py $(BUILD)/views

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.sum $(VIEWS)
	rm -rf $(BUILD)/synth
	$(SYNTH_RUN) $(ENTRIES) $(BUILD)/synth $(SDC) $(SOURCES) > $(BUILD)/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/synth.log; exit 1; }
	$(SYNTH_REPORT) $(BUILD)/synth $(SDC) > $(BUILD)/synth/report.log 2>&1
	@grep -h "scan mapping" $(BUILD)/synth.log
	@grep -m1 cells $(BUILD)/synth/cells.txt

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

equiv: $(NETLIST)
	$(EQUIV_RUN) $(BUILD)/equiv $(ENTRIES) $(NETLIST) $(BUILD)/synth/stages $(SOURCES)

# the final netlist, which leaves out fill, tap, decap and diode cells
equiv-routed: $(RESULTS)/6_final.def
	$(EQUIV_ROUTED_RUN) $(BUILD)/equiv-routed $(ENTRIES) $(RESULTS)/6_final.v $(BUILD)/synth/stages $(SOURCES)

# ---------------------------------------------------------------------------
# Testbench in the four-state simulator
# ---------------------------------------------------------------------------

BENCH_LIST ?= tb/stromac_tb.f
RUNS       := $(shell $(PYTHON) -c "import json; print(' '.join(p.replace(' ', ',') for p in json.load(open('$(DESIGN)'))['bench']['plusargs']))")

$(BENCH_LIST): $(DESIGN) $(SIGNOFF_CONFIG) scripts/bench_filelist.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/bench_filelist.py --design $(DESIGN) --config $(SIGNOFF_CONFIG) --output $@

# Every run of design.json. The bench fails a run in which a control
# output is unknown after reset, and a run passes when the simulator exits
# with status 0 and the last bench line is BENCH PASS.
sim: $(BENCH_LIST)
	mkdir -p $(BUILD)/sim
	@failed=0; for run in $(RUNS); do \
	    log=$(BUILD)/sim/$$(echo $$run | tr -d '+').log; \
	    $(BENCH_RUN) $(BENCH_LIST) --top stromac_tb $$(echo $$run | tr ',' ' ') +period_ns=10 > $$log 2>&1; \
	    status=$$?; \
	    result=$$(grep -h "^BENCH" $$log | tail -1); \
	    [ $$status -eq 0 ] || result="exit status $$status, $${result:-no result}"; \
	    echo "$$run: $${result:-no result}"; \
	    case "$$result" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; exit $$failed

# A copy of one RTL file, changed by a sed expression, and a file list that
# names the copy: $(call broken_copy,TARGET,SOURCE,FOLDER,SED)
define broken_copy
	mkdir -p $(3)
	sed $(4) $(2) > $(3)/$(notdir $(2))
	@! cmp -s $(2) $(3)/$(notdir $(2)) || { echo "$(1): FAIL, the copy of $(notdir $(2)) is unchanged"; exit 1; }
	sed "s|^$(2)$$|$(3)/$(notdir $(2))|" $(BENCH_LIST) > $(3)/stromac_tb.f
	@! cmp -s $(BENCH_LIST) $(3)/stromac_tb.f || { echo "$(1): FAIL, $(notdir $(2)) is not in the file list"; exit 1; }
endef

# In the simulator's runs the bench also checks that no SRAM is selected at
# a clk edge of the core reset. A copy of the RTL whose SRAM wrappers keep
# their write enable through reset must fail that check.
WRAPPER        := $(filter %/sram_512x32.sv,$(SOURCES))
BROKEN_FOLDER  := $(BUILD)/sim/broken
sim-broken: $(BENCH_LIST)
	$(call broken_copy,sim-broken,$(WRAPPER),$(BROKEN_FOLDER),"/write_en_q *<= 1'b0;/d")
	@if $(BENCH_RUN) $(BROKEN_FOLDER)/stromac_tb.f --top stromac_tb +test=resets +seed=7 +period_ns=10 \
	    > $(BROKEN_FOLDER)/resets.log 2>&1; then echo "sim-broken: FAIL, the bench passed"; exit 1; fi
	@grep -q "SRAM selected during core reset" $(BROKEN_FOLDER)/resets.log \
	    || { echo "sim-broken: FAIL, the bench failed for another reason"; tail -5 $(BROKEN_FOLDER)/resets.log; exit 1; }
	@echo "sim-broken: PASS, an SRAM select during core reset was caught"

# The bench checks cmd_ready in every cycle against the intake's credits,
# and test full takes the four verdict places again after the table was
# full. A copy of the completion arbiter that compares three kind bits
# returns no credit for the verdicts of entries 128 and up, and must fail
# one of those checks first.
ARBITER        := $(filter %/cpl_arbiter.sv,$(SOURCES))
VERDICT_FOLDER := $(BUILD)/sim/verdict-broken
sim-verdict-broken: $(BENCH_LIST)
	$(call broken_copy,sim-verdict-broken,$(ARBITER),$(VERDICT_FOLDER),"s/(cpl_data\[31:30\] == KIND_VERDICT)/(cpl_data[31:29] == KIND_VERDICT)/")
	@if $(BENCH_RUN) $(VERDICT_FOLDER)/stromac_tb.f --top stromac_tb +test=full +seed=4 +period_ns=10 \
	    > $(VERDICT_FOLDER)/full.log 2>&1; then echo "sim-verdict-broken: FAIL, the bench passed"; exit 1; fi
	@grep -q "^BENCH FAIL" $(VERDICT_FOLDER)/full.log \
	    || { echo "sim-verdict-broken: FAIL, the bench did not finish"; tail -5 $(VERDICT_FOLDER)/full.log; exit 1; }
	@grep -m1 "^ERROR" $(VERDICT_FOLDER)/full.log \
	    | grep -E "against the intake credits|while the completion port was held after a full table" \
	    || { echo "sim-verdict-broken: FAIL, the bench failed for another reason"; grep -m3 "^ERROR" $(VERDICT_FOLDER)/full.log; exit 1; }
	@echo "sim-verdict-broken: PASS, a verdict without its credit was caught"

# ---------------------------------------------------------------------------
# Floorplan and placement
# ---------------------------------------------------------------------------

# The synthesized netlist and constraints enter the flow as its synthesis
# results. The function constraints source stromac.sdc from their own folder.
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum $(NETLIST)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_*
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	cp constraints/stromac.sdc $(RESULTS)/stromac.sdc
	$(FLOW) $(KEEP) floorplan

place: $(PLACED)
$(PLACED): $(STAMPS)/place.sum $(RESULTS)/2_floorplan.odb
	rm -f $(RESULTS)/3_*
	$(FLOW) $(KEEP) place
	mkdir -p $(BUILD)/place
	PLACED_ODB=$(RESULTS)/3_place.odb PLACED_DEF=$@ PLACED_NETLIST=$(PLACED_NETLIST) \
	    $(OPENROAD_EXE) -exit flow/write_def.tcl

# ---------------------------------------------------------------------------
# Clock tree and routing
# ---------------------------------------------------------------------------

# Each stage removes the results of its own and later stages only, so a run
# goes on from the first stage whose inputs changed.
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum $(PLACED)
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(FLOW) $(KEEP) do-cts

grt: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sum $(RESULTS)/4_cts.odb
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(FLOW) $(KEEP) do-5_1_grt

# detailed route and filler cells
route: $(RESULTS)/5_3_fillcell.odb
$(RESULTS)/5_3_fillcell.odb: $(STAMPS)/route.sum $(RESULTS)/5_1_grt.odb
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(FLOW) $(KEEP) do-5_2_route do-5_3_fillcell

# Passes on the routed database, each on parasitics extracted from its
# input: $(call routed_passes,NAME,COUNT,SCRIPT,PREFIX) runs flow/SCRIPT
# COUNT times from the database named by the shell variable input, writes
# NAME1.odb and on, leaves input at the last one and shows the log lines
# that begin with PREFIX.
define routed_passes
for pass in $$(seq $(2)); do \
	    output=$(RESULTS)/5_4_$(1)$$pass.odb; \
	    echo "$(1) pass $$pass on $$input"; \
	    EXTRACT_DB=$$input EXTRACT_FOLDER=$(BUILD)/eco/$(1)_spef$$pass \
	        $(OPENROAD_EXE) -threads $(THREADS) -exit flow/extract.tcl > $(BUILD)/eco/$(1)_extract$$pass.log 2>&1 \
	        || { tail -20 $(BUILD)/eco/$(1)_extract$$pass.log; exit 1; }; \
	    ECO_INPUT=$$input ECO_OUTPUT=$$output ECO_SDC=$(FLOW_MODE_SDC) ECO_SPEF=$(BUILD)/eco/$(1)_spef$$pass \
	        $(OPENROAD_EXE) -threads $(THREADS) -exit flow/$(3) > $(BUILD)/eco/$(1)$$pass.log 2>&1 \
	        || { tail -20 $(BUILD)/eco/$(1)$$pass.log; exit 1; }; \
	    grep "^$(4)" $(BUILD)/eco/$(1)$$pass.log; \
	    input=$$output; \
	done
endef

# The clock passes (CLOCK_ECO_PASSES, none by default) and then the repair
# rounds (ECO_ROUNDS), each on parasitics extracted from the routed
# database; the last round's result takes the place of the flow's routed
# database.
eco: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(STAMPS)/eco.sum $(RESULTS)/5_3_fillcell.odb
	rm -rf $(RESULTS)/5_route.* $(RESULTS)/5_4_eco* $(RESULTS)/5_4_clock* $(RESULTS)/6_* $(BUILD)/eco
	mkdir -p $(BUILD)/eco
	@input=$(RESULTS)/5_3_fillcell.odb; \
	$(call routed_passes,clock,$(CLOCK_ECO_PASSES),clock_eco.tcl,clock eco:); \
	$(call routed_passes,eco,$(ECO_ROUNDS),eco.tcl,eco:)
	cp $(RESULTS)/5_4_eco$(ECO_ROUNDS).odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_route.sdc

# metal fill, final database, netlist and DEF, then the merged GDS
final: $(RESULTS)/6_final.def
$(RESULTS)/6_final.def: $(STAMPS)/final.sum $(RESULTS)/5_route.odb
	rm -f $(RESULTS)/6_*
	$(FLOW) $(KEEP) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

gds: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def $(VIEWS)
	rm -f $(BUILD)/flow/objects/sky130hd/stromac/base/klayout*.lyt
	$(FLOW) $(KEEP) do-gds

# trial route of the turned SRAMs' pins and supplies alone
trial-route: $(NETLIST) $(VIEWS)
	mkdir -p $(BUILD)/trial
	TRIAL_NETLIST=$(NETLIST) TRIAL_FOLDER=$(BUILD)/trial VIEWS=$(BUILD)/views \
	    $(OPENROAD_EXE) -threads $(THREADS) -exit flow/trial_route.tcl > $(BUILD)/trial/trial.log 2>&1
	grep -E "Number of violations|PSM-0040" $(BUILD)/trial/trial.log | tail -3

# Timing, global routing, density map and a picture of the placed layout.
# The picture is drawn by OpenROAD itself from the DEF.
LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
        $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
        $(BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef

report-place: $(PLACED)
	mkdir -p $(BUILD)/place
	RESULTS=$(RESULTS) REPORTS=$(BUILD)/place $(OPENROAD_EXE) -threads $(THREADS) -exit flow/report_place.tcl \
	    > $(BUILD)/place/report.log 2>&1
	grep -E "^worst slack|^tns|^endpoints|GRT-9011" $(BUILD)/place/report.log
	$(PYTHON) scripts/density_map.py --def $(PLACED) $(addprefix --lef ,$(wordlist 2,3,$(LEFS))) \
	    --congestion $(BUILD)/place/congestion.rpt --png $(BUILD)/place/density.png
	QT_QPA_PLATFORM=offscreen PICTURE_WIRES=0 PICTURE_WIDTH=3000 PICTURE_DEF=$(abspath $(PLACED)) \
	    PICTURE_PNG=$(abspath $(BUILD)/place/layout.png) PICTURE_LEFS="$(abspath $(LEFS))" \
	    openroad -exit scripts/layout_picture.tcl > $(BUILD)/place/picture.log 2>&1

# scan enable tree of the placed layout
report-scan: $(PLACED)
	mkdir -p $(BUILD)/place
	RESULTS=$(RESULTS) REPORTS=$(BUILD)/place $(OPENROAD_EXE) -threads $(THREADS) -exit flow/scan_report.tcl \
	    > $(BUILD)/place/scan_report.log 2>&1 || { tail -5 $(BUILD)/place/scan_report.log; exit 1; }
	grep "^scan_en tree" $(BUILD)/place/scan_report.log

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# The timing views are written one corner a session, from the block's own
# constraints less the driving cells, which name the slow library.
# make handoff writes both revisions, the final one under build/q-flow.
HANDOFF := $(BUILD)/handoff
handoff: handoff-views q-handoff-views
handoff-views: $(RESULTS)/6_final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/work
	cp $(RESULTS)/6_final.gds $(HANDOFF)/stromac.gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/stromac.v
	EXTRACT_DB=$(RESULTS)/6_final.odb EXTRACT_FOLDER=$(HANDOFF)/spef EXTRACT_CORNERS="slow typical fast" \
	    $(OPENROAD_EXE) -threads $(THREADS) -exit flow/extract.tcl > $(HANDOFF)/work/extract.log 2>&1
	HANDOFF_DB=$(RESULTS)/6_final.odb HANDOFF_SDC=$(SDC) HANDOFF_FOLDER=$(HANDOFF) \
	    $(OPENROAD_EXE) -threads $(THREADS) -exit flow/handoff.tcl > $(HANDOFF)/work/handoff.log 2>&1
	grep -v "^set_driving_cell" $(HANDOFF)/stromac.sdc > $(HANDOFF)/work/views.sdc
	for corner in slow typical fast; do \
	    HANDOFF_DB=$(RESULTS)/6_final.odb HANDOFF_SDC=$(HANDOFF)/work/views.sdc HANDOFF_CORNER=$$corner \
	    HANDOFF_FOLDER=$(HANDOFF) $(OPENROAD_EXE) -threads $(THREADS) -exit flow/handoff_view.tcl \
	        > $(HANDOFF)/work/view_$$corner.log 2>&1 || exit 1; \
	done
	ls $(HANDOFF)

# clock arrivals of the routed layout at both corners, and a picture of it
report-route: $(RESULTS)/6_final.def
	rm -rf $(BUILD)/route
	mkdir -p $(BUILD)/route
	EXTRACT_DB=$(RESULTS)/6_final.odb EXTRACT_FOLDER=$(BUILD)/route/spef \
	    $(OPENROAD_EXE) -threads $(THREADS) -exit flow/extract.tcl > $(BUILD)/route/extract.log 2>&1
	CLOCK_DEF=$(RESULTS)/6_final.def CLOCK_SDC=$(SDC) CLOCK_REPORT=$(BUILD)/route/clocks \
	    CLOCK_SPEF_SLOW=$(BUILD)/route/spef/slow.spef CLOCK_SPEF_FAST=$(BUILD)/route/spef/fast.spef \
	    openroad -threads $(THREADS) -exit scripts/clock_report.tcl > $(BUILD)/route/clocks.log 2>&1 \
	    || { grep -E "FAIL|Error" $(BUILD)/route/clocks.log; exit 1; }
	cat $(BUILD)/route/clocks/summary.txt
	QT_QPA_PLATFORM=offscreen PICTURE_WIRES=1 PICTURE_WIDTH=3000 PICTURE_DEF=$(abspath $(RESULTS)/6_final.def) \
	    PICTURE_PNG=$(abspath $(BUILD)/route/layout.png) PICTURE_LEFS="$(abspath $(LEFS))" \
	    openroad -exit scripts/layout_picture.tcl > $(BUILD)/route/picture.log 2>&1

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# The utilization target is the plan's, and the routed band fill and the
# SRAM places of a start layout are held when given (ROUTED, START).
FILL ?= 0.52
check-floorplan: $(PLACED)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED) --config flow/config.mk \
	    --netlist $(NETLIST) --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	    --lef $(BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef --pending signoff/pending --fill $(FILL) \
	    $(if $(ROUTED),--routed $(ROUTED)) $(if $(START),--start $(START))

check-grid: $(RESULTS)/6_final.def
	GRID_DB=$(RESULTS)/6_final.odb $(OPENROAD_EXE) -threads $(THREADS) -exit flow/check_grid.tcl \
	    > $(BUILD)/check_grid.log 2>&1 || { grep "check grid" $(BUILD)/check_grid.log; exit 1; }
	grep "check grid" $(BUILD)/check_grid.log

early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED)

# ---------------------------------------------------------------------------
# Scan shift and reset simulations
# ---------------------------------------------------------------------------

# Each run passes only on the simulator's exit 0 together with the
# testbench's own pass line, so a run that stops early is a failure.
SCAN_FOLDER  ?= $(BUILD)/scan
RESET_FOLDER ?= $(BUILD)/reset

# Shift through every chain of a stitched netlist (the placed one unless
# NETLIST and CHAINS are given).
scan-shift: NETLIST = $(PLACED_NETLIST)
scan-shift: CHAINS = $(RESULTS)/scan_chains.txt
scan-shift:
	@test -f $(NETLIST) || { echo "scan-shift: FAIL, no netlist $(NETLIST)"; exit 1; }
	@test -f $(CHAINS) || { echo "scan-shift: FAIL, no chain file $(CHAINS)"; exit 1; }
	mkdir -p $(SCAN_FOLDER)
	$(PYTHON) scripts/scan_chains.py --chains $(CHAINS) --out $(SCAN_FOLDER)/scan_lengths.svh
	$(SIM_RUN) scan_shift_tb -I $(SCAN_FOLDER) -f tb/scan_shift_tb.f $(NETLIST) \
	    > $(SCAN_FOLDER)/shift.log 2>&1; status=$$?; \
	    grep -E "^chain|^SCAN SHIFT" $(SCAN_FOLDER)/shift.log; \
	    [ $$status -eq 0 ] && grep -q "^SCAN SHIFT PASS" $(SCAN_FOLDER)/shift.log

# The same run on a copy of the netlist with one scan link moved must fail.
scan-shift-broken: NETLIST = $(PLACED_NETLIST)
scan-shift-broken: CHAINS = $(RESULTS)/scan_chains.txt
scan-shift-broken:
	mkdir -p $(SCAN_FOLDER)/broken
	$(PYTHON) scripts/break_chain.py --netlist $(NETLIST) --chains $(CHAINS) --out $(SCAN_FOLDER)/broken/stromac.v
	@if $(MAKE) --no-print-directory scan-shift NETLIST=$(SCAN_FOLDER)/broken/stromac.v CHAINS=$(CHAINS) \
	    SCAN_FOLDER=$(SCAN_FOLDER)/broken; then \
	    echo "scan-shift-broken: FAIL, the broken chain passed"; exit 1; fi
	@grep -q "^SCAN SHIFT FAIL" $(SCAN_FOLDER)/broken/shift.log
	@echo "scan-shift-broken: PASS, the broken chain was caught"

# Control outputs after the shortest reset, on the RTL or on NETLIST.
reset-check: NETLIST =
reset-check: DESIGN_FILES = $(if $(NETLIST),$(NETLIST),$(SOURCES))
reset-check:
	@for file in $(DESIGN_FILES); do test -f $$file || { echo "reset-check: FAIL, no file $$file"; exit 1; }; done
	mkdir -p $(RESET_FOLDER)
	$(SIM_RUN) reset_check_tb -f tb/reset_check_tb.f $(DESIGN_FILES) > $(RESET_FOLDER)/reset.log 2>&1; \
	    status=$$?; grep -E "unknown after|^RESET CHECK" $(RESET_FOLDER)/reset.log; \
	    [ $$status -eq 0 ] && grep -q "^RESET CHECK PASS" $(RESET_FOLDER)/reset.log

# The reset check on a copy of the RTL without the reset of the table's free
# entry count must fail.
INTAKE       := $(filter %/cmd_intake.sv,$(SOURCES))
BROKEN_RESET := $(RESET_FOLDER)/broken/cmd_intake.sv
reset-check-broken:
	mkdir -p $(RESET_FOLDER)/broken
	sed "/entry_count *<= 8'(ENTRIES);/d" $(INTAKE) > $(BROKEN_RESET)
	@! cmp -s $(INTAKE) $(BROKEN_RESET) || { echo "reset-check-broken: FAIL, no reset removed"; exit 1; }
	@if $(MAKE) --no-print-directory reset-check RESET_FOLDER=$(RESET_FOLDER)/broken \
	    DESIGN_FILES="$(filter-out $(INTAKE),$(SOURCES)) $(BROKEN_RESET)"; then \
	    echo "reset-check-broken: FAIL, the missing reset passed"; exit 1; fi
	@grep -q "^RESET CHECK FAIL" $(RESET_FOLDER)/broken/reset.log
	@echo "reset-check-broken: PASS, the missing reset was caught"

# The verdict of every command without contention must leave within 4
# cycles of its acceptance. The bench fails a run on a later one and prints
# the largest, which this target reads from the runs in the simulator.
verdict-latency: $(BENCH_LIST)
	mkdir -p $(BUILD)/sim
	@for run in "+test=commands +seed=8" "+test=hazards +seed=2" "+test=random +seed=11"; do \
	    log=$(BUILD)/sim/latency_$$(echo $$run | tr -d '+= ').log; \
	    $(BENCH_RUN) $(BENCH_LIST) --top stromac_tb $$run +period_ns=10 > $$log 2>&1 || { echo "verdict-latency: FAIL, $$run did not pass"; exit 1; }; \
	    most=$$(sed -n 's/.*verdict latencies checked (max \([0-9]*\)).*/\1/p' $$log); \
	    [ -n "$$most" ] || { echo "verdict-latency: FAIL, no latency figure in $$log"; exit 1; }; \
	    echo "$$run: verdict latency at most $$most cycles"; \
	    [ $$most -le 4 ] || { echo "verdict-latency: FAIL, $$most cycles"; exit 1; }; \
	done

# ---------------------------------------------------------------------------
# Open proofs of surviving mutants
# ---------------------------------------------------------------------------

# The host queue's mutant (96, drawn as 95 before the discard mend, patch
# mutant_95) against the RTL with Yosys and ABC. In the scope of its drivers
# as it is, a directed run must show the difference. With legal descriptors
# only, nothing but a proof passes. In the buffer manager alone, the solvers
# must find a difference, which is then replayed. None of it runs in CI or
# in sign-off.
OPEN_PROOF_FOLDER ?= $(BUILD)/open-proofs
OPEN_PROOF_BUDGET ?= 1200

.PHONY: mutant-open-proofs
mutant-open-proofs:
	$(PYTHON) scripts/mutant_open_proof.py $(OPEN_PROOF_FOLDER) $(ENTRIES) 95_host 95_unit 95_host_legal \
	    --budget $(OPEN_PROOF_BUDGET)

# The drive read port's match term of the discard's end (mutant 95, and 94
# in the final revision) in the port alone: the golden copy never reaches a
# cycle where the term decides, and without the TID and TUSER condition the
# solvers must find such a cycle, which is replayed. Not in CI or sign-off.
.PHONY: mutant-escape-proofs
mutant-escape-proofs:
	$(PYTHON) scripts/mutant_open_proof.py $(OPEN_PROOF_FOLDER) $(ENTRIES) drd_escape q_drd_escape \
	    drd_escape_reach --runs activation:pdr --budget $(OPEN_PROOF_BUDGET)

# ---------------------------------------------------------------------------
# Final revision (RAID-6 Q)
# ---------------------------------------------------------------------------

# The final revision's RTL and testbench are patches on the base's, applied
# to copies in build/q. Its layout is built by the same scripts in
# build/q-flow, within the base's die, pins and pin order, with the base's
# clock trim and without the pin access tries and the narrowed global-route
# repair. Its routed tree comes out later against the estimates than the
# base's (0.10 ns at the port registers' mean and 0.18 ns at the latest
# sink, against -0.01 and 0.05 ns, run clock-port-lift), so its root
# delays stop at a lower limit, which leaves it with none, and its port
# registers are lifted towards a lower mean under a limit of their own.
# Its tree step's trim stops at the latest sink as it stands, and setup is
# repaired to 0.4 ns before routing: with the lifted stop the repair rounds
# ended 0.02 to 0.07 ns short on the hazard table's ready paths, and with
# the 0.3 ns margin one buffer's slew ended 0.0035 ns over its limit in
# the shift mode (runs clock-port-lift-q). Its tree builder takes every
# buffer and inverter family with the base's leaf clusters of 30 sinks
# within 150 um. The tree's depth moves by up to 1 ns with the cluster
# settings and with small changes of the netlist (run discard-tree), so
# the routed clock report decides them. The copies are rewritten only
# where their content changes, since checks beside a run read them.
Q_BUILD  := $(BUILD)/q
Q_MAKE   := $(MAKE) --no-print-directory DESIGN=eco/design.json SIGNOFF_CONFIG=signoff/stromac_q.toml \
            BENCH_LIST=$(BUILD)/q-flow/stromac_tb.f BUILD=$(BUILD)/q-flow FILL=0.545 ECO_ROUNDS=8 \
            PIN_ACCESS_ROUNDS=0 GRT_REPAIR_FAILING=0 TABLE_ORDER=entry \
            CLOCK_TRIM_STOP=latest SETUP_SLACK_MARGIN=0.4 CLOCK_ROOT_LIMIT=3.80 CLOCK_PORT_LIMIT=3.83 \
            CLOCK_PORT_LIFT=3.72 CTS_ALL_FAMILIES=1
Q_STAGES := synth equiv equiv-routed sim sim-broken sim-verdict-broken floorplan place cts grt route eco final gds handoff-views \
            report-place report-route report-scan check-floorplan check-grid early scan-shift scan-shift-broken \
            reset-check reset-check-broken verdict-latency
.PHONY: q-sources q-check $(addprefix q-,$(Q_STAGES))

q-sources:
	rm -rf $(Q_BUILD)/new
	mkdir -p $(Q_BUILD)/new
	cp -r rtl tb $(Q_BUILD)/new/
	patch -s -p1 -d $(Q_BUILD)/new < eco/rtl.patch
	patch -s -p1 -d $(Q_BUILD)/new < eco/tb.patch
	rm -f $(Q_BUILD)/new/tb/stromac_tb.f
	rsync -rc --delete $(Q_BUILD)/new/rtl $(Q_BUILD)/new/tb $(Q_BUILD)/
	rm -rf $(Q_BUILD)/new

# the sign-off command's RTL checks of the final revision
q-check: q-sources
	signoff run signoff/stromac_q.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/q-function -j 4

# any stage or check of the final revision, as q-STAGE
$(addprefix q-,$(Q_STAGES)): q-%: q-sources
	$(Q_MAKE) $*

# the test command of every landing
ci:
	scripts/ci_steps.sh

# every stage of both revisions from a clean checkout, their whole sign-off
# runs and the own checks
signoff:
	scripts/signoff_steps.sh

# the sign-off command's release bars on both revisions, one run at a time
release:
	signoff run signoff/stromac.toml --release --out $(BUILD)/signoff/release
	signoff run signoff/stromac_q.toml --release --out $(BUILD)/signoff/release-q

clean:
	rm -rf $(BUILD)/views $(BUILD)/synth $(BUILD)/synth.log $(BUILD)/flow $(BUILD)/place \
	    $(BUILD)/trial $(BUILD)/equiv $(BUILD)/scan $(BUILD)/reset $(STAMPS)
