# ===========================================================================
# tools.mk  Tool commands for synthesis, layout, simulation and equivalence
# ===========================================================================

# synthesis: SYNTH_RUN ENTRIES FOLDER SDC SOURCES..., SYNTH_REPORT FOLDER SDC
SYNTH_RUN    = gatesyn tools/synth.tcl
SYNTH_REPORT = gatesyn tools/synth_report.tcl

# equivalence: EQUIV_RUN FOLDER ENTRIES NETLIST STAGES SOURCES..., the same
# for EQUIV_ROUTED_RUN
EQUIV_RUN        = tools/equiv.sh synth
EQUIV_ROUTED_RUN = tools/equiv.sh routed

# layout: the flow's OpenROAD, and the router's own commands behind the
# flow's hooks (trials, the global-route repair's reach)
OPENROAD_EXE := $(shell command -v laypnr)
export OPENROAD_EXE
export LAYOUT_HOOKS = tools/layout.tcl

# The tree builder spends skew on timing unless it is bounded, and the
# tree's non-default rules stop repair after the tree (ODB-0445). With the
# bound at 0.20 ns it keeps back more than that for routing (CTS-0911) and
# balanced the mended RTL's tree to 4.17 to 4.29 ns over 14 to 19 levels;
# at 0.44 ns, the bound that its message names, the tree came to 3.24 to
# 3.57 ns over 11 to 15 levels (runs mends-first and mends-skew).
#
# Where it judges the ways to the registers too unlike, the tree builder
# keeps to the buf family (CTS-0934), which made the final revision's tree
# 4.35 to 4.72 ns before its root delays, past the 4.0 ns limit (run
# stream-cut-second). CTS_ALL_FAMILIES=1 names every buffer and inverter
# family that it takes otherwise. With them, leaf clusters of 30 sinks
# within 150 um still gave that tree 12 to 18 levels and 3.70 to 3.91 ns,
# its latest sinks behind the drive write port's gates, and clusters of 40
# within 200 um gave 11 to 15 levels and 3.16 to 3.38 ns, with the largest
# slew at a register 166 ps by estimates (run stream-cut-cluster). On the
# netlist of the discard mend, clusters of 40 within 200 um gave 16 levels
# and 3.60 to 3.86 ns, and a routed latest sink of 4.097 ns, while 30
# within 150 um gave 15 levels and 3.43 to 3.59 ns and met the clock
# report (run discard-tree), so the final revision takes the defaults.
CTS_ALL_FAMILIES     ?= 0
CTS_CLUSTER_SIZE     ?= 30
CTS_CLUSTER_DIAMETER ?= 150
CTS_FAMILIES = $(foreach size,1 2 4 6 8 12 16,sky130_fd_sc_hd__buf_$(size) sky130_fd_sc_hd__inv_$(size)) \
               $(foreach size,1 2 4 8 16,sky130_fd_sc_hd__clkbuf_$(size) sky130_fd_sc_hd__clkinv_$(size)) \
               $(foreach size,8 16,sky130_fd_sc_hd__bufbuf_$(size) sky130_fd_sc_hd__bufinv_$(size))
export CTS_ARGS = $(strip -sink_clustering_enable -repair_clock_nets -max_skew 0.44 -apply_ndr none \
                -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                $(if $(filter 1,$(CTS_ALL_FAMILIES)),-buf_list {$(strip $(CTS_FAMILIES))}))

# simulation: SIM_RUN TOP FILES..., four states, cell models without timing
SIM_RUN      = poppy sim -nospecify --threads 2 --top

# bench: BENCH_RUN FILELIST then the top and plusargs
BENCH_RUN    = poppy sim --threads 1 --cache $(BUILD)/sim/cache -f

# mutants: each sign-off survivor against the RTL, in the part of the design
# that holds it; fails unless every one ends as its reading expects
MUTANT_FOLDER ?= $(BUILD)/mutants

.PHONY: mutant-proofs
mutant-proofs:
	tools/mutant_proofs.sh $(MUTANT_FOLDER) $(ENTRIES) 8 95 96 109

# the final revision's survivors on the patched RTL; q26 ends undecided
.PHONY: q-mutant-proofs
q-mutant-proofs:
	tools/mutant_proofs.sh $(MUTANT_FOLDER) $(ENTRIES) q8 q98 q99 q26
