FLOW_HOME ?= /opt/orfs/flow

# OUTLINE
# standard builds the three bins of the standard outline. OUTLINE=compact
# builds the two compact bins from the same netlist, in a work folder of its own.
OUTLINE ?= standard
export OUTLINE
include flow/outline_$(OUTLINE).mk
STANDARD_HOME = build/narva_prn
COMPACT_HOME = build/compact
COMPACT_RESULTS = $(COMPACT_HOME)/results/asap7/narva_prn
ifeq ($(OUTLINE),compact)
WORK_HOME ?= $(COMPACT_HOME)
else
WORK_HOME ?= $(STANDARD_HOME)
endif

# Runs repeat exactly only at a fixed thread count, so it is pinned here and
# handed to ORFS and signoff alike.
NUM_CORES ?= 8
export NUM_CORES
PYTHON_EXE ?= /opt/eda/bin/python3
RESULTS = $(WORK_HOME)/results/asap7/narva_prn/base

# The platform sets DONT_USE_CELLS itself, so the list must come from the
# command line. DFFHQx4 has no scan twin. Synthesis also stays off SLVT.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK_HOME)

VERILOG_FILES ?= $(sort $(wildcard rtl/*.v))
FLOW_SDC = constraints/narva_prn.sdc constraints/environment.sdc
FLOORPLAN_INPUTS = flow/config.mk flow/outline_$(OUTLINE).mk flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/keepout.tcl flow/pdn.tcl
PLACE_INPUTS = flow/config.mk flow/place.tcl flow/global_place_done.tcl flow/scan_stitch.tcl
CTS_INPUTS = flow/config.mk flow/cts_prepare.tcl flow/cts_done.tcl flow/scan_restitch.tcl $(FLOW_SDC)
ROUTE_INPUTS = flow/config.mk
FINAL_INPUTS = flow/config.mk flow/final_prepare.tcl flow/final_report.tcl

.PHONY: synth floorplan place cts grt route final picture ci ci-flow check-floorplan freeze-gate clean

# A detailed route peaks near 23 GB. ROUTE_LOCK names a lock file that every
# step of a run that routes takes first, so that two runs on one machine
# route one at a time.
ROUTE_LOCK ?=
ROUTE_WAIT = $(if $(ROUTE_LOCK),flock $(ROUTE_LOCK))

# STAGES
# Each stage restarts when its own inputs change. ORFS's do- targets then run
# the stage alone, because ORFS's own dependency checks would rerun synthesis
# with the wrong cell list or miss a changed hook.
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb

# The netlist of every bin (files.synth) is synthesized once from the RTL of the
# checkout, in the standard work folder; the compact outline copies it.
SYNTH_HOME ?= $(if $(filter compact,$(OUTLINE)),$(STANDARD_HOME),$(WORK_HOME))
SYNTH_RESULTS = $(SYNTH_HOME)/results/asap7/narva_prn/base
NETLIST = $(SYNTH_RESULTS)/1_2_yosys.v

ifeq ($(OUTLINE),compact)
$(SYNTH_RESULTS)/1_synth.odb: $(VERILOG_FILES) $(FLOW_SDC)
	$(MAKE) --no-print-directory OUTLINE=standard WORK_HOME=$(SYNTH_HOME) synth

$(RESULTS)/1_synth.odb: $(SYNTH_RESULTS)/1_synth.odb
	mkdir -p $(RESULTS)
	cd $(SYNTH_RESULTS) && cp 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc clock_period.txt mem.json $(abspath $(RESULTS))/
else
$(RESULTS)/1_synth.odb: $(VERILOG_FILES) $(FLOW_SDC)
	$(ORFS) clean_synth
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
endif

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_INPUTS)
	$(ORFS) clean_floorplan
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(PLACE_INPUTS)
	$(ORFS) clean_place
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_2_route.odb
final: $(RESULTS)/6_final.gds

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_INPUTS)
	$(ORFS) clean_cts
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-cts

# Global routing, its repair and antenna repair are judged before the
# detailed router starts.
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(ROUTE_INPUTS)
	$(ORFS) clean_route
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-5_1_grt

$(RESULTS)/5_2_route_drt.odb: $(RESULTS)/5_1_grt.odb
	$(ROUTE_WAIT) $(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-5_2_route
	mv $(RESULTS)/5_2_route.odb $@

# TIMING CLOSURE
# A timing ECO round on the routed database fixes the setup that routing left,
# by Vt swaps alone, so no cell moves and no wire changes. It starts from
# parasitics extracted in a session of its own, and the result is timed again
# the same way.
ECO = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" ECO_SETUP_MARGIN=10 ECO_FILL=0
ECO_INPUTS = eco/extract.tcl eco/timing_round.tcl eco/route_round.tcl eco/apply_swaps.tcl eco/report.tcl constraints/environment.sdc

# LAST VIOLATIONS
# Mesh vias whose cuts stand outside their metal are removed first
# (eco/grid_vias.tcl). The layout is then checked for setup, hold, slew and capacitance in
# both modes at both corners on its own extraction (eco/patch_check.tcl),
# and every register clock pin for 60 ps at the slow corner
# (sign-off holds them to 60 ps at TT). Where a check lists a miss,
# eco/patch_repair.tcl buffers it on the routed database (every net gives its
# farther loads to buffers, a group more than 30 um from its driver gets its
# buffer halfway along, a slow clock pin a tree buffer of its own, and a hold
# miss buffers at its pin), routes the change, and both checks run again. A
# clock pin's buffer delays its register, so the check after a round can list
# hold misses that the round made: each further round mends what the round
# before it left, with buffers named repair_r2_*, repair_r3_*. In run
# release-7 the compact layout's first round buffered 5 clock pins and made 4
# hold misses and 3 new clock-pin misses, and its second left one hold miss
# at a scan input. A miss left after the last round removes the closed
# layout, so that no later stage starts from it.
REPAIR_ROUNDS = 1 2 3
ECO_INPUTS += eco/grid_vias.tcl eco/patch_check.tcl eco/patch_repair.tcl eco/patch_procs.tcl eco/spef_drop.py
define layout_repair
	$(ECO) RUN_LOG_NAME_STEM=5_2_grid_vias ODB_FILE=$@ ECO_OUTPUT=$@ run RUN_SCRIPT=eco/grid_vias.tcl || { rm -f $@; exit 1; }
	rm -f $(RESULTS)/misses_*.tsv $(RESULTS)/5_2_repaired*
	missed=0; for mode in func shift; do \
	  $(ECO) RUN_LOG_NAME_STEM=5_2_check_$$mode ECO_MODE=$$mode CHECK_CLOCK_PIN_SLEW_PS=60 ECO_MISSES=$(RESULTS)/misses_$$mode.tsv \
	    ODB_FILE=$@ SPEF_FILE=$(RESULTS)/5_2_route.spef run RUN_SCRIPT=eco/patch_check.tcl || missed=1; \
	  test -f $(RESULTS)/misses_$$mode.tsv || { rm -f $@; exit 1; }; \
	done; \
	if [ $$missed = 0 ]; then exit 0; fi; \
	cp $@ $(RESULTS)/5_2_closed.odb && cp $(RESULTS)/5_2_route.spef $(RESULTS)/5_2_closed.spef || { rm -f $@; exit 1; }; \
	: > $(RESULTS)/repair_record.tsv; \
	start=5_2_closed; misses="$(RESULTS)/misses_func.tsv $(RESULTS)/misses_shift.tsv"; \
	for round in $(REPAIR_ROUNDS); do \
	  prefix=$$([ $$round = 1 ] && echo repair || echo repair_r$$round); \
	  $(ROUTE_WAIT) $(ECO) RUN_LOG_NAME_STEM=5_2_repair_$$round REPAIR_LAYOUT=full REPAIR_SPLIT_UM=30 REPAIR_PREFIX=$$prefix \
	    ODB_FILE=$(RESULTS)/$$start.odb SPEF_FILE=$(RESULTS)/$$start.spef \
	    ECO_MISSES="$$misses" PATCH_REPORT=$(RESULTS)/repair_record.tsv \
	    ECO_OUTPUT=$(RESULTS)/5_2_repaired_$$round.odb run RUN_SCRIPT=eco/patch_repair.tcl || { rm -f $@; exit 1; }; \
	  $(ECO) RUN_LOG_NAME_STEM=5_2_extract_repaired_$$round ODB_FILE=$(RESULTS)/5_2_repaired_$$round.odb \
	    SPEF_FILE=$(RESULTS)/5_2_repaired_$$round.spef run RUN_SCRIPT=eco/extract.tcl || { rm -f $@; exit 1; }; \
	  missed=0; for mode in func shift; do \
	    $(ECO) RUN_LOG_NAME_STEM=5_2_check_repaired_$${round}_$$mode ECO_MODE=$$mode CHECK_CLOCK_PIN_SLEW_PS=60 \
	      ECO_MISSES=$(RESULTS)/misses_repaired_$${round}_$$mode.tsv ODB_FILE=$(RESULTS)/5_2_repaired_$$round.odb \
	      SPEF_FILE=$(RESULTS)/5_2_repaired_$$round.spef run RUN_SCRIPT=eco/patch_check.tcl || missed=1; \
	    test -f $(RESULTS)/misses_repaired_$${round}_$$mode.tsv || { rm -f $@; exit 1; }; \
	  done; \
	  if [ $$missed = 0 ]; then \
	    cp $(RESULTS)/5_2_repaired_$$round.odb $@ && cp $(RESULTS)/5_2_repaired_$$round.spef $(RESULTS)/5_2_route.spef; \
	    exit $$?; \
	  fi; \
	  start=5_2_repaired_$$round; \
	  misses="$(RESULTS)/misses_repaired_$${round}_func.tsv $(RESULTS)/misses_repaired_$${round}_shift.tsv"; \
	done; \
	echo "layout repair: misses left after round $(lastword $(REPAIR_ROUNDS))"; rm -f $@; exit 1
endef

# The closure round swaps Vt for setup and leaves hold to the last-violation
# stage, which buffers a missing pin where it is: its hold margin lies far
# below any slack, so repair_timing -hold inserts nothing. In run release-7
# the round's own hold repair put 126 buffers into the compact layout for one
# endpoint at -5.3 ps, rerouted 821 nets, and the router stopped at 637
# violations after 64 iterations.
CLOSURE_HOLD_MARGIN = -1000

$(RESULTS)/5_2_route.odb: $(RESULTS)/5_2_route_drt.odb $(ECO_INPUTS) $(FLOW_SDC)
	$(ECO) RUN_LOG_NAME_STEM=5_2_extract_drt ODB_FILE=$< SPEF_FILE=$(RESULTS)/5_2_route_drt.spef run RUN_SCRIPT=eco/extract.tcl
	rm -f $(RESULTS)/5_2_route.swaps
	$(ROUTE_WAIT) $(ECO) RUN_LOG_NAME_STEM=5_2_closure ECO_MODE=func HOLD_SLACK_MARGIN=$(CLOSURE_HOLD_MARGIN) \
	  ODB_FILE=$< SPEF_FILE=$(RESULTS)/5_2_route_drt.spef ECO_OUTPUT=$@ run RUN_SCRIPT=eco/timing_round.tcl
	if [ -f $(RESULTS)/5_2_route.swaps ]; then \
	  $(ECO) RUN_LOG_NAME_STEM=5_2_closure_swaps ODB_FILE=$< SWAP_FILE=$(RESULTS)/5_2_route.swaps \
	    ECO_OUTPUT=$@ run RUN_SCRIPT=eco/apply_swaps.tcl; \
	fi
	$(ECO) RUN_LOG_NAME_STEM=5_2_extract_closed ODB_FILE=$@ SPEF_FILE=$(RESULTS)/5_2_route.spef run RUN_SCRIPT=eco/extract.tcl
	$(ECO) RUN_LOG_NAME_STEM=5_2_report_closed ECO_MODE=func ODB_FILE=$@ SPEF_FILE=$(RESULTS)/5_2_route.spef \
	  run RUN_SCRIPT=eco/report.tcl
	$(layout_repair)

$(RESULTS)/6_final.gds: $(RESULTS)/5_2_route.odb $(FINAL_INPUTS)
	$(ORFS) clean_finish
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# 800 MHZ REVISION
# Timing ECO rounds on the final 770 MHz layout (of the standard outline, or
# of the compact one with OUTLINE=compact), in a flow variant of its own,
# with the core clock at 1250 ps. A round of Vt swaps keeps every cell and
# wire in place. The final report and the GDS are then written as usual.
ECO800 = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=eco800 CORE_PERIOD_PS=1250 ECO_SETUP_MARGIN=10 ECO_FILL=1
ECO800_RESULTS = $(WORK_HOME)/results/asap7/narva_prn/eco800
.PHONY: eco800
eco800: $(ECO800_RESULTS)/6_final.gds

$(ECO800_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.gds $(ECO_INPUTS) $(FLOW_SDC)
	mkdir -p $(ECO800_RESULTS)
	rm -f $(ECO800_RESULTS)/round_1.swaps
	$(ECO800) RUN_LOG_NAME_STEM=eco800_extract_0 ODB_FILE=$(RESULTS)/6_final.odb \
	  SPEF_FILE=$(ECO800_RESULTS)/round_0.spef run RUN_SCRIPT=eco/extract.tcl
	$(ROUTE_WAIT) $(ECO800) RUN_LOG_NAME_STEM=eco800_round_1 ECO_MODE=func ODB_FILE=$(RESULTS)/6_final.odb \
	  SPEF_FILE=$(ECO800_RESULTS)/round_0.spef ECO_OUTPUT=$(ECO800_RESULTS)/round_1.odb run RUN_SCRIPT=eco/timing_round.tcl
	if [ -f $(ECO800_RESULTS)/round_1.swaps ]; then \
	  $(ECO800) RUN_LOG_NAME_STEM=eco800_swaps_1 ODB_FILE=$(RESULTS)/6_final.odb SWAP_FILE=$(ECO800_RESULTS)/round_1.swaps \
	    ECO_OUTPUT=$(ECO800_RESULTS)/round_1.odb run RUN_SCRIPT=eco/apply_swaps.tcl; \
	fi
	$(ECO800) RUN_LOG_NAME_STEM=eco800_extract_1 ODB_FILE=$(ECO800_RESULTS)/round_1.odb \
	  SPEF_FILE=$(ECO800_RESULTS)/round_1.spef run RUN_SCRIPT=eco/extract.tcl
	$(ECO800) RUN_LOG_NAME_STEM=eco800_report_1 ECO_MODE=func ODB_FILE=$(ECO800_RESULTS)/round_1.odb \
	  SPEF_FILE=$(ECO800_RESULTS)/round_1.spef SDC_OUTPUT=$(ECO800_RESULTS)/6_1_fill.sdc run RUN_SCRIPT=eco/report.tcl
	cp $(ECO800_RESULTS)/6_1_fill.sdc $(ECO800_RESULTS)/6_final.sdc
	cp $(ECO800_RESULTS)/round_1.odb $@

$(ECO800_RESULTS)/6_final.gds: $(ECO800_RESULTS)/6_1_fill.odb $(FINAL_INPUTS)
	$(ECO800) do-6_report do-gds

# Slack of the revision before and after its round, by mode and corner, on the
# flow's extraction, for the round's record.
ECO800_RECORD = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=eco800 CORE_PERIOD_PS=1250 run RUN_SCRIPT=eco/corners.tcl
.PHONY: eco800-record
eco800-record: $(ECO800_RESULTS)/6_final.gds
	$(ECO800_RECORD) RUN_LOG_NAME_STEM=eco800_record_before RECORD_LABEL=before \
	  ODB_FILE=$(RESULTS)/6_final.odb SPEF_FILE=$(ECO800_RESULTS)/round_0.spef
	$(ECO800_RECORD) RUN_LOG_NAME_STEM=eco800_record_after RECORD_LABEL=after \
	  ODB_FILE=$(ECO800_RESULTS)/6_final.odb SPEF_FILE=$(ECO800_RESULTS)/round_1.spef
	grep -h '^ECO cells' $(WORK_HOME)/logs/asap7/narva_prn/eco800/eco800_round_1.log

# 850 MHZ REVISION
# The same rounds as the 800 MHz revision's, on the same final 770 MHz layout,
# with the core clock at 1176 ps. On the standard layout of release 1.4 the
# round stops before routing: Vt swaps took it from -91.2 to -33.5 ps, and
# sizing up first (ECO_SEQUENCE=sizeup,vt_swap) to -33.4 ps, on the prepare
# stage's map-select registers (run release-7). The 850 MHz bin is therefore
# not among the bins that make signoff and make handoff build.
ECO850 = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=eco850 CORE_PERIOD_PS=1176 ECO_SETUP_MARGIN=10 ECO_FILL=1
ECO850_RESULTS = $(WORK_HOME)/results/asap7/narva_prn/eco850
.PHONY: eco850
eco850: $(ECO850_RESULTS)/6_final.gds

$(ECO850_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.gds $(ECO_INPUTS) $(FLOW_SDC)
	mkdir -p $(ECO850_RESULTS)
	rm -f $(ECO850_RESULTS)/round_1.swaps
	$(ECO850) RUN_LOG_NAME_STEM=eco850_extract_0 ODB_FILE=$(RESULTS)/6_final.odb \
	  SPEF_FILE=$(ECO850_RESULTS)/round_0.spef run RUN_SCRIPT=eco/extract.tcl
	$(ROUTE_WAIT) $(ECO850) RUN_LOG_NAME_STEM=eco850_round_1 ECO_MODE=func ODB_FILE=$(RESULTS)/6_final.odb \
	  SPEF_FILE=$(ECO850_RESULTS)/round_0.spef ECO_OUTPUT=$(ECO850_RESULTS)/round_1.odb run RUN_SCRIPT=eco/timing_round.tcl
	if [ -f $(ECO850_RESULTS)/round_1.swaps ]; then \
	  $(ECO850) RUN_LOG_NAME_STEM=eco850_swaps_1 ODB_FILE=$(RESULTS)/6_final.odb SWAP_FILE=$(ECO850_RESULTS)/round_1.swaps \
	    ECO_OUTPUT=$(ECO850_RESULTS)/round_1.odb run RUN_SCRIPT=eco/apply_swaps.tcl; \
	fi
	$(ECO850) RUN_LOG_NAME_STEM=eco850_extract_1 ODB_FILE=$(ECO850_RESULTS)/round_1.odb \
	  SPEF_FILE=$(ECO850_RESULTS)/round_1.spef run RUN_SCRIPT=eco/extract.tcl
	$(ECO850) RUN_LOG_NAME_STEM=eco850_report_1 ECO_MODE=func ODB_FILE=$(ECO850_RESULTS)/round_1.odb \
	  SPEF_FILE=$(ECO850_RESULTS)/round_1.spef SDC_OUTPUT=$(ECO850_RESULTS)/6_1_fill.sdc run RUN_SCRIPT=eco/report.tcl
	cp $(ECO850_RESULTS)/6_1_fill.sdc $(ECO850_RESULTS)/6_final.sdc
	cp $(ECO850_RESULTS)/round_1.odb $@

$(ECO850_RESULTS)/6_final.gds: $(ECO850_RESULTS)/6_1_fill.odb $(FINAL_INPUTS)
	$(ECO850) do-6_report do-gds

# Before the first round: the base timed at 1176 ps on its own extraction,
# every setup endpoint in a class, and the hold buffers on failing paths.
.PHONY: eco850-classes
eco850-classes: $(ECO850_RESULTS)/6_1_fill.odb
	ODB_FILE=$(RESULTS)/6_final.odb HOLD_CLASS_FILE=$(ECO850_RESULTS)/hold_classes_0.tsv \
	  openroad -no_init -no_splash -exit scripts/hold_classes.tcl
	$(ECO850) RUN_LOG_NAME_STEM=eco850_endpoints_0 ODB_FILE=$(RESULTS)/6_final.odb \
	  SPEF_FILE=$(ECO850_RESULTS)/round_0.spef ENDPOINT_FILE=$(abspath $(ECO850_RESULTS))/endpoints_0.txt \
	  ENDPOINT_SLACK_MAX=100000 HOLD_CLASS_FILE=$(abspath $(ECO850_RESULTS))/hold_classes_0.tsv \
	  run RUN_SCRIPT=eco/endpoints.tcl
	$(PYTHON_EXE) scripts/endpoint_classes.py $(ECO850_RESULTS)/endpoints_0.txt \
	  --hold-classes $(ECO850_RESULTS)/hold_classes_0.tsv

# Slack of the revision before and after its round, by mode and corner, on the
# flow's extraction, for the round's record.
ECO850_RECORD = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=eco850 CORE_PERIOD_PS=1176 run RUN_SCRIPT=eco/corners.tcl
.PHONY: eco850-record
eco850-record: $(ECO850_RESULTS)/6_final.gds
	$(ECO850_RECORD) RUN_LOG_NAME_STEM=eco850_record_before RECORD_LABEL=before \
	  ODB_FILE=$(RESULTS)/6_final.odb SPEF_FILE=$(ECO850_RESULTS)/round_0.spef
	$(ECO850_RECORD) RUN_LOG_NAME_STEM=eco850_record_after RECORD_LABEL=after \
	  ODB_FILE=$(ECO850_RESULTS)/6_final.odb SPEF_FILE=$(ECO850_RESULTS)/round_1.spef
	grep -h '^ECO cells' $(WORK_HOME)/logs/asap7/narva_prn/eco850/eco850_round_1.log

# LAYOUT PICTURE
PICTURE_ODB ?= $(RESULTS)/3_place.odb
picture:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(PICTURE_ODB) PICTURE_PNG=runs/placed.png PICTURE_WIDTH=800 \
		openroad -no_splash -gui -exit scripts/layout_picture.tcl

# The final 770 MHz layout of the outline, with the buffers of its
# last-violation repair marked: runs/standard-base.png or runs/compact-base.png.
.PHONY: picture-final
picture-final:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(RESULTS)/6_final.odb PICTURE_PNG=runs/$(OUTLINE)-base.png \
		PICTURE_WIDTH=800 PICTURE_HIGHLIGHT="repair_*" openroad -no_splash -gui -exit scripts/layout_picture.tcl

# CHECKS
# Metrics reports cost time at every stage and CI reads none of them.
ci-flow: export SKIP_REPORT_METRICS = 1

CI_CHECK = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=flow/ci_checks.tcl
ci-flow: $(RESULTS)/3_3_place_gp.odb
	$(CI_CHECK) RUN_LOG_NAME_STEM=ci_grid ODB_FILE=$(RESULTS)/2_floorplan.odb CHECK_GRID=1
	$(CI_CHECK) RUN_LOG_NAME_STEM=ci_flow_sdc ODB_FILE=$(RESULTS)/3_3_place_gp.odb CHECK_SDC=constraints/narva_prn.sdc
	$(CI_CHECK) RUN_LOG_NAME_STEM=ci_func ODB_FILE=$(RESULTS)/3_3_place_gp.odb CHECK_SDC=constraints/func.sdc
	$(CI_CHECK) RUN_LOG_NAME_STEM=ci_shift ODB_FILE=$(RESULTS)/3_3_place_gp.odb CHECK_SDC=constraints/shift.sdc
	$(MAKE) --no-print-directory check-floorplan ODB=$(RESULTS)/3_3_place_gp.odb

# Synthesis first, then both outlines through global placement side by side,
# each in its own work folder with its own log, shown when both have ended.
CI_COMPACT_HOME = build/ci-compact
.PHONY: ci-flows
ci-flows: $(RESULTS)/1_synth.odb
	mkdir -p build
	$(MAKE) --no-print-directory ci-flow > build/ci-standard.log 2>&1 & standard=$$!; \
	$(MAKE) --no-print-directory OUTLINE=compact WORK_HOME=$(CI_COMPACT_HOME) SYNTH_HOME=$(WORK_HOME) ci-flow \
	  > build/ci-compact.log 2>&1 & compact=$$!; \
	wait $$standard; standard_status=$$?; wait $$compact; compact_status=$$?; \
	cat build/ci-standard.log build/ci-compact.log; \
	echo "ci-flows: standard outline exit $$standard_status, compact outline exit $$compact_status"; \
	test $$standard_status = 0 && test $$compact_status = 0
	$(MAKE) --no-print-directory check-floorplan-selftest ODB=$(RESULTS)/3_3_place_gp.odb

ci: ci-flows check-final-selftest formal-stall-wrap formal-stall-wrap-selftest validate-signoff
	scripts/sim_four_state.sh
	signoff run signoff/narva_prn.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j $(NUM_CORES)
	signoff run signoff/narva_prn.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/ci-early -j $(NUM_CORES)
	signoff run signoff/narva_prn.toml -D variant=compact --early $(CI_COMPACT_HOME)/results/asap7/narva_prn/base/3_3_place_gp.odb \
	  --out build/signoff/ci-early-compact -j $(NUM_CORES)

# Placed timing at the base period and at the ECO revision's, against the
# freeze gate of -62.5 ps at 1.25 ns.
freeze-gate:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" RUN_LOG_NAME_STEM=freeze_gate ODB_FILE=$(RESULTS)/3_place.odb run RUN_SCRIPT=scripts/freeze_gate.tcl

ODB ?= $(RESULTS)/3_place.odb
check-floorplan:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" RUN_LOG_NAME_STEM=check_floorplan ODB_FILE=$(ODB) run RUN_SCRIPT=scripts/check_floorplan.tcl

# The check of the compact outline's targets, run on a database of the
# standard outline, must fail on the outline's ratio and die area.
.PHONY: check-floorplan-selftest
check-floorplan-selftest:
	mkdir -p build/selftest
	! $(MAKE) --no-print-directory check-floorplan OUTLINE=compact WORK_HOME=$(WORK_HOME) ODB=$(ODB) \
	  > build/selftest/check_floorplan.log 2>&1
	grep "FAIL outline_ratio" build/selftest/check_floorplan.log
	grep "FAIL die_area" build/selftest/check_floorplan.log

# Every sign-off configuration, one variant at a time. The validator takes no
# variables, so each variant gets a copy of the top file with its own default.
SIGNOFF_VARIANTS = base eco800 eco850 compact compact800
.PHONY: validate-signoff
validate-signoff:
	mkdir -p build/validate
	for variant in $(SIGNOFF_VARIANTS); do \
	  sed 's/^variant = "base"$$/variant = "'$$variant'"/' signoff/narva_prn.toml > build/validate/narva_prn-$$variant.toml; \
	  grep -q '^variant = "'$$variant'"$$' build/validate/narva_prn-$$variant.toml || exit 1; \
	  echo "validate-signoff: $$variant"; \
	  signoff validate build/validate/narva_prn-$$variant.toml || exit 1; \
	done

# Static IR drop of the placed layout from the bump feed points, per rail.
.PHONY: grid-estimate
grid-estimate:
	mkdir -p $(RESULTS)/grid_estimate
	$(PYTHON_EXE) scripts/power_sources.py --core $(CORE_AREA) --mesh $(POWER_MESH_NETS) --psm $(RESULTS)/grid_estimate
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" RUN_LOG_NAME_STEM=grid_estimate ODB_FILE=$(RESULTS)/3_place.odb \
	  GRID_SOURCES=$(RESULTS)/grid_estimate run RUN_SCRIPT=scripts/grid_estimate.tcl
	grep '^grid estimate' $(WORK_HOME)/logs/asap7/narva_prn/base/grid_estimate.log

# The scan chains of a final layout: every chain from scan_in to scan_out, its
# clock domain, and chains 0 to 6 within one flop of each other.
check-chains:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" RUN_LOG_NAME_STEM=check_chains ODB_FILE=$(ODB) CHECK_ONLY=scan_chains \
	  run RUN_SCRIPT=scripts/check_floorplan.tcl

# Placed or routed database under test
SCAN_ODB ?= $(RESULTS)/3_place.odb
.PHONY: scan-sim check-chains
scan-sim:
	SCAN_ODB=$(SCAN_ODB) scripts/sim_scan_shift.sh

# STALL COUNTER WRAP
# No bench run reaches 2^32 refused cycles, so the wrap of both counters is proved on the counter module alone,
# with smtbmc on z3, and the cover task shows it reached. The selftest proves the same rules on a copy of the module
# that saturates STALL_FREE at 2^32 - 1 instead, and passes only when that proof fails.
FORMAL_DIR = build/formal
.PHONY: formal-stall-wrap formal-stall-wrap-selftest
formal-stall-wrap:
	mkdir -p $(FORMAL_DIR)
	sby -f --prefix $(FORMAL_DIR)/stall_wrap tests/formal/stall_wrap.sby prove cover
	grep -q '^PASS' $(FORMAL_DIR)/stall_wrap_prove/status
	grep -q '^PASS' $(FORMAL_DIR)/stall_wrap_cover/status

formal-stall-wrap-selftest:
	mkdir -p $(FORMAL_DIR)/saturating
	sed "s/stall_free <= stall_free + 32'd1;/stall_free <= stall_free + {31'd0, ~\&stall_free};/" \
	  rtl/prn_stall_counters.v > $(FORMAL_DIR)/saturating/prn_stall_counters.v
	! cmp -s rtl/prn_stall_counters.v $(FORMAL_DIR)/saturating/prn_stall_counters.v
	sby -f --prefix $(FORMAL_DIR)/stall_wrap tests/formal/stall_wrap.sby saturating
	grep -q '^FAIL' $(FORMAL_DIR)/stall_wrap_saturating/status

# FINAL LAYOUT
# The keep-out and the SLVT share, read from the GDS. The selftest target
# shows that the check fails on a small layout that breaks each rule.
FINAL_GDS ?= $(RESULTS)/6_final.gds
.PHONY: check-final check-final-selftest
check-final:
	$(PYTHON_EXE) scripts/check_final.py $(FINAL_GDS) --top narva_prn --core $(CORE_AREA)

check-final-selftest:
	mkdir -p build/selftest
	$(PYTHON_EXE) tests/cases/bad_final_layout.py build/selftest/bad_final.gds
	! $(PYTHON_EXE) scripts/check_final.py build/selftest/bad_final.gds --top narva_prn --core $(CORE_AREA)

# HAND-OFF VIEWS
# GDS, netlist and SPEF of the final layout, the abstract LEF, an SDC for each
# mode (the committed one read on the final layout), and late and early
# Liberty models for each mode and corner, each written in a session of its
# own. The power model of each bin comes from its sign-off run's power and
# IR-drop outputs. MANIFEST says where every view comes from. make handoff,
# check-handoff, check-lef-gds and crossing-offset cover the three bins that
# signed off in run release-7; the compact 800 MHz bin missed setup by 5.1 ps
# there, and its targets (handoff-compact800, check-handoff-compact800) stay.
HANDOFF_DIR ?= build/handoff
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow fast
HANDOFF_SOURCE := commit $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no),\
  with local changes)
SIGNOFF_ECO800_OUT ?= build/signoff/eco800
SIGNOFF_ECO850_OUT ?= build/signoff/eco850
.PHONY: handoff handoff-base handoff-eco800 handoff-eco850 power-model-base power-model-eco800 power-model-eco850
.PHONY: handoff-compact handoff-compact800 power-model-compact power-model-compact800
handoff: handoff-base handoff-eco800 handoff-compact
RELEASE = release 1.4: one netlist of the checkout's RTL (stall counters, CONFIG[31:28] = 1, flush points compared by position), placed and routed in each outline
STANDARD_OUTLINE = standard outline: die 169.884 x 130.680 um, core 165.564 x 126.360 um from (2.160, 2.160)
COMPACT_OUTLINE = compact outline: die 135.864 x 130.680 um, core 131.544 x 126.360 um from (2.160, 2.160)

# $(1) results folder, $(2) views folder, $(3) extra ORFS settings
define handoff_views
	rm -rf $(2)
	mkdir -p $(2)
	cp $(1)/6_final.gds $(2)/narva_prn.gds
	cp $(1)/6_final.v $(2)/narva_prn.v
	cp $(1)/6_final.spef $(2)/narva_prn.spef
	for mode in $(HANDOFF_MODES); do \
	  $(ORFS) DONT_USE_CELLS="$(DONT_USE)" $(3) CORNERS="$(HANDOFF_CORNERS)" RUN_LOG_NAME_STEM=handoff_sdc_$$mode \
	    ODB_FILE=$(1)/6_final.odb SPEF_FILE=$(1)/6_final.spef HANDOFF_MODE=$$mode HANDOFF_DIR=$(abspath $(2)) \
	    HANDOFF_SOURCE="$(HANDOFF_SOURCE)" run RUN_SCRIPT=scripts/handoff_sdc.tcl || exit 1; \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(ORFS) DONT_USE_CELLS="$(DONT_USE)" $(3) CORNERS=$$corner RUN_LOG_NAME_STEM=handoff_$${mode}_$$corner \
	      ODB_FILE=$(1)/6_final.odb SPEF_FILE=$(1)/6_final.spef HANDOFF_MODE=$$mode HANDOFF_DIR=$(abspath $(2)) \
	      run RUN_SCRIPT=scripts/handoff_views.tcl || exit 1; \
	    $(PYTHON_EXE) scripts/handoff_liberty.py $(2)/narva_prn_$${mode}_$$corner --source "$(HANDOFF_SOURCE)" || exit 1; \
	  done; \
	done
endef

# $(1) results folder, $(2) views folder, $(3) release, $(4) outline
define handoff_manifest
	{ echo "narva_prn hand-off views, $(HANDOFF_SOURCE), from the final layout in $(1)"; \
	  echo "$(3)"; \
	  echo "$(4)"; \
	  echo "narva_prn.gds, .v, .spef: 6_final.gds, 6_final.v and 6_final.spef of that layout, copied"; \
	  echo "narva_prn.lef: write_abstract_lef on 6_final.odb (scripts/handoff_views.tcl)"; \
	  echo "narva_prn_MODE.sdc: constraints/MODE.sdc read on 6_final.odb with 6_final.spef (scripts/handoff_sdc.tcl)"; \
	  echo "narva_prn_MODE_CORNER_late.lib, _early.lib: write_timing_model from narva_prn_MODE.sdc, with each port's OCV"; \
	  echo "  (scripts/handoff_views.tcl, scripts/handoff_liberty.py); read the late one with -max, the early one with -min,"; \
	  echo "  and derate the instance by 1.0, since the OCV is in the arcs"; \
	  echo "narva_prn_power.rpt, narva_prn_bump_current.csv: sign-off's power and IR-drop run (scripts/power_model.py)"; \
	  echo; \
	  cd $(2) && sha256sum narva_prn.gds narva_prn.v narva_prn.spef narva_prn.lef narva_prn_*.sdc narva_prn_*.lib \
	    narva_prn_power.rpt narva_prn_bump_current.csv; \
	} > $(2)/MANIFEST
endef

handoff-base: $(RESULTS)/6_final.gds
	$(call handoff_views,$(RESULTS),$(HANDOFF_DIR)/base,)
	$(MAKE) --no-print-directory power-model-base
	$(call handoff_manifest,$(RESULTS),$(HANDOFF_DIR)/base,$(RELEASE),$(STANDARD_OUTLINE))

handoff-eco800: $(ECO800_RESULTS)/6_final.gds
	$(call handoff_views,$(ECO800_RESULTS),$(HANDOFF_DIR)/eco800,FLOW_VARIANT=eco800 CORE_PERIOD_PS=1250)
	$(MAKE) --no-print-directory power-model-eco800
	$(call handoff_manifest,$(ECO800_RESULTS),$(HANDOFF_DIR)/eco800,$(RELEASE),$(STANDARD_OUTLINE))

handoff-eco850: $(ECO850_RESULTS)/6_final.gds
	$(call handoff_views,$(ECO850_RESULTS),$(HANDOFF_DIR)/eco850,FLOW_VARIANT=eco850 CORE_PERIOD_PS=1176)
	$(MAKE) --no-print-directory power-model-eco850
	$(call handoff_manifest,$(ECO850_RESULTS),$(HANDOFF_DIR)/eco850,$(RELEASE),$(STANDARD_OUTLINE))

handoff-compact:
	$(COMPACT_MAKE) final
	$(call handoff_views,$(COMPACT_RESULTS)/base,$(HANDOFF_DIR)/compact,OUTLINE=compact WORK_HOME=$(COMPACT_HOME))
	$(MAKE) --no-print-directory power-model-compact
	$(call handoff_manifest,$(COMPACT_RESULTS)/base,$(HANDOFF_DIR)/compact,$(RELEASE),$(COMPACT_OUTLINE))

handoff-compact800:
	$(COMPACT_MAKE) eco800
	$(call handoff_views,$(COMPACT_RESULTS)/eco800,$(HANDOFF_DIR)/compact800,\
	  OUTLINE=compact WORK_HOME=$(COMPACT_HOME) FLOW_VARIANT=eco800 CORE_PERIOD_PS=1250)
	$(MAKE) --no-print-directory power-model-compact800
	$(call handoff_manifest,$(COMPACT_RESULTS)/eco800,$(HANDOFF_DIR)/compact800,$(RELEASE),$(COMPACT_OUTLINE))

# The power model needs the bin's sign-off run with power and ir, and fails
# where that run's power check did not pass.
power-model-base:
	$(PYTHON_EXE) scripts/power_model.py --signoff $(SIGNOFF_OUT) --views $(HANDOFF_DIR)/base --bin "770 MHz base"

power-model-eco800:
	$(PYTHON_EXE) scripts/power_model.py --signoff $(SIGNOFF_ECO800_OUT) --views $(HANDOFF_DIR)/eco800 \
	  --bin "800 MHz revision"

power-model-eco850:
	$(PYTHON_EXE) scripts/power_model.py --signoff $(SIGNOFF_ECO850_OUT) --views $(HANDOFF_DIR)/eco850 \
	  --bin "850 MHz revision"

power-model-compact:
	$(PYTHON_EXE) scripts/power_model.py --signoff $(SIGNOFF_COMPACT_OUT) --views $(HANDOFF_DIR)/compact \
	  --bin "compact 770 MHz"

power-model-compact800:
	$(PYTHON_EXE) scripts/power_model.py --signoff $(SIGNOFF_COMPACT800_OUT) --views $(HANDOFF_DIR)/compact800 \
	  --bin "compact 800 MHz revision"

# MODEL CHECK
# Times the block through each Liberty model with the hand-off SDC's port
# budgets and compares the port slacks with sign-off's own timing of the same
# layout. A session on the layout first finds where sign-off's budgets start at
# each corner. The selftest shows that one arc shifted by 50 ps fails.
CHECK_HANDOFF_DIR ?= build/check-handoff
.PHONY: check-handoff check-handoff-base check-handoff-eco800 check-handoff-eco850 check-handoff-selftest
.PHONY: check-handoff-compact check-handoff-compact800
check-handoff: check-handoff-base check-handoff-eco800 check-handoff-compact \
	check-lef-gds

# $(1) results folder, $(2) views folder, $(3) sign-off folder, $(4) work folder, $(5) extra ORFS settings
define check_handoff
	rm -rf $(4)
	mkdir -p $(4)
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(ORFS) DONT_USE_CELLS="$(DONT_USE)" $(5) CORNERS=$$corner RUN_LOG_NAME_STEM=check_handoff_$${mode}_$$corner \
	      ODB_FILE=$(1)/6_final.odb SPEF_FILE=$(abspath $(2))/narva_prn.spef CHECK_MODE=$$mode CHECK_DIR=$(abspath $(4)) \
	      run RUN_SCRIPT=scripts/check_liberty_model.tcl || exit 1; \
	  done; \
	done
	$(PYTHON_EXE) scripts/check_liberty_model.py --views $(2) --signoff $(3) --work $(4) \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS)
endef

check-handoff-base:
	$(call check_handoff,$(RESULTS),$(HANDOFF_DIR)/base,$(SIGNOFF_OUT),$(CHECK_HANDOFF_DIR)/base,)

check-handoff-eco800:
	$(call check_handoff,$(ECO800_RESULTS),$(HANDOFF_DIR)/eco800,$(SIGNOFF_ECO800_OUT),$(CHECK_HANDOFF_DIR)/eco800,\
	  FLOW_VARIANT=eco800 CORE_PERIOD_PS=1250)

check-handoff-eco850:
	$(call check_handoff,$(ECO850_RESULTS),$(HANDOFF_DIR)/eco850,$(SIGNOFF_ECO850_OUT),$(CHECK_HANDOFF_DIR)/eco850,\
	  FLOW_VARIANT=eco850 CORE_PERIOD_PS=1176)

check-handoff-compact:
	$(call check_handoff,$(COMPACT_RESULTS)/base,$(HANDOFF_DIR)/compact,$(SIGNOFF_COMPACT_OUT),\
	  $(CHECK_HANDOFF_DIR)/compact,OUTLINE=compact WORK_HOME=$(COMPACT_HOME))

check-handoff-compact800:
	$(call check_handoff,$(COMPACT_RESULTS)/eco800,$(HANDOFF_DIR)/compact800,$(SIGNOFF_COMPACT800_OUT),\
	  $(CHECK_HANDOFF_DIR)/compact800,OUTLINE=compact WORK_HOME=$(COMPACT_HOME) FLOW_VARIANT=eco800 CORE_PERIOD_PS=1250)

SELFTEST_PORT = disp_valid
check-handoff-selftest:
	rm -rf build/selftest/handoff
	mkdir -p build/selftest/handoff
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" CORNERS=slow RUN_LOG_NAME_STEM=check_handoff_selftest \
	  ODB_FILE=$(RESULTS)/6_final.odb SPEF_FILE=$(abspath $(HANDOFF_DIR))/base/narva_prn.spef CHECK_MODE=func \
	  CHECK_DIR=$(abspath build/selftest/handoff) run RUN_SCRIPT=scripts/check_liberty_model.tcl
	$(PYTHON_EXE) tests/cases/shifted_liberty_arc.py $(HANDOFF_DIR)/base/narva_prn_func_slow_late.lib \
	  build/selftest/handoff/shifted_late.lib --pin $(SELFTEST_PORT) --ps 50
	$(PYTHON_EXE) scripts/check_liberty_model.py --views $(HANDOFF_DIR)/base --signoff $(SIGNOFF_OUT) \
	  --work build/selftest/handoff --modes func --corners slow
	! $(PYTHON_EXE) scripts/check_liberty_model.py --views $(HANDOFF_DIR)/base --signoff $(SIGNOFF_OUT) \
	  --work build/selftest/handoff --modes func --corners slow \
	  --models build/selftest/handoff/shifted_late.lib $(HANDOFF_DIR)/base/narva_prn_func_slow_early.lib \
	  > build/selftest/handoff/shifted.log
	cat build/selftest/handoff/shifted.log
	grep -q "setup $(SELFTEST_PORT): model" build/selftest/handoff/shifted.log

# The abstract LEF of each bin against its GDS: outline, and every pin's layer,
# rectangles and label. The selftest moves one pin by 0.5 um and must fail.
LEF_GDS_BINS = base eco800 compact
LAYER_MAP = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
CHECK_LEF_GDS = $(PYTHON_EXE) scripts/check_lef_gds.py --tech $(LAYER_MAP)
.PHONY: check-lef-gds check-lef-gds-selftest
check-lef-gds:
	@failed=""; \
	for bin in $(LEF_GDS_BINS); do \
	  $(CHECK_LEF_GDS) --lef $(HANDOFF_DIR)/$$bin/narva_prn.lef --gds $(HANDOFF_DIR)/$$bin/narva_prn.gds || failed="$$failed $$bin"; \
	done; \
	test -z "$$failed" || { echo "check-lef-gds: failed in$$failed"; exit 1; }

check-lef-gds-selftest:
	rm -rf build/selftest/lef-gds
	mkdir -p build/selftest/lef-gds
	$(PYTHON_EXE) tests/cases/moved_lef_pin.py $(HANDOFF_DIR)/base/narva_prn.lef build/selftest/lef-gds/moved.lef \
	  --pin $(SELFTEST_PORT) --dx 0.5
	! $(CHECK_LEF_GDS) --lef build/selftest/lef-gds/moved.lef --gds $(HANDOFF_DIR)/base/narva_prn.gds \
	  > build/selftest/lef-gds/moved.log
	cat build/selftest/lef-gds/moved.log
	grep -q "pin $(SELFTEST_PORT): LEF [A-Z0-9]* RECT .* has no GDS pin shape" build/selftest/lef-gds/moved.log

# CLOCK CROSSING OFFSET
# The offset allowed between the clk_axi and clk_core pins of each bin, from
# the worst setup and hold slack of the register-to-register paths between
# the two clocks at each corner of its sign-off run (the layout, Liberty
# files, parasitics and SDC that sign-off's own timing script of that corner
# reads). The Liberty models carry port paths only, so they cannot show these.
# The selftest drops one direction's hold figure and must fail.
CROSSING_DIR ?= build/crossing
CROSSING_CORNERS = SS TT FF
CROSSING_RUNS = "base $(SIGNOFF_OUT)" "eco800 $(SIGNOFF_ECO800_OUT)" "compact $(SIGNOFF_COMPACT_OUT)"
.PHONY: crossing-offset crossing-offset-selftest
crossing-offset:
	@failed=""; \
	for run in $(CROSSING_RUNS); do \
	  set -- $$run; \
	  mkdir -p $(CROSSING_DIR)/$$1; \
	  files=""; \
	  for corner in $(CROSSING_CORNERS); do \
	    STA_TCL=$$2/timing/func/$$corner/sta.tcl CROSSING_FILE=$(CROSSING_DIR)/$$1/$$corner.tsv \
	      openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/crossing_slack.tcl \
	      > $(CROSSING_DIR)/$$1/$$corner.log 2>&1 || { echo "crossing-offset: $$1 $$corner failed"; failed="$$failed $$1"; }; \
	    files="$$files $$corner=$(CROSSING_DIR)/$$1/$$corner.tsv"; \
	  done; \
	  $(PYTHON_EXE) scripts/crossing_offset.py --bin $$1 $$files > $(CROSSING_DIR)/$$1/offset.txt || failed="$$failed $$1"; \
	  cat $(CROSSING_DIR)/$$1/offset.txt; \
	done; \
	test -z "$$failed" || { echo "crossing-offset: FAIL:$$failed"; exit 1; }

crossing-offset-selftest:
	mkdir -p build/selftest/crossing
	grep -v "^crossing	clk_axi	clk_core	hold	" $(CROSSING_DIR)/base/FF.tsv > build/selftest/crossing/FF.tsv
	! cmp -s $(CROSSING_DIR)/base/FF.tsv build/selftest/crossing/FF.tsv
	$(PYTHON_EXE) scripts/crossing_offset.py --bin base FF=$(CROSSING_DIR)/base/FF.tsv
	! $(PYTHON_EXE) scripts/crossing_offset.py --bin base FF=build/selftest/crossing/FF.tsv \
	  > build/selftest/crossing/dropped.log
	grep -q "no hold slack from clk_axi to clk_core" build/selftest/crossing/dropped.log

# SIGN-OFF
# Rebuilds the 770 and 800 MHz bins of the standard outline from the
# checkout, then runs every own script on each final layout and the full
# sign-off of each bin (the 850 MHz revision does not close, above). It fails at the end if a
# script failed or a verdict is other than SIGNOFF PASS.
SIGNOFF_OUT ?= build/signoff/full
.PHONY: signoff
signoff: $(RESULTS)/6_final.gds $(ECO800_RESULTS)/6_final.gds
	@failed=""; \
	scripts/sim_four_state.sh || failed="$$failed four-state"; \
	$(MAKE) --no-print-directory formal-stall-wrap || failed="$$failed formal-stall-wrap"; \
	$(MAKE) --no-print-directory check-floorplan ODB=$(RESULTS)/3_3_place_gp.odb || failed="$$failed check-floorplan"; \
	for bin in base eco800; do \
	  results=$(WORK_HOME)/results/asap7/narva_prn/$$bin; \
	  echo "make signoff: own scripts on the $$bin layout"; \
	  $(MAKE) --no-print-directory check-chains ODB=$$results/6_final.odb || failed="$$failed check-chains:$$bin"; \
	  $(MAKE) --no-print-directory scan-sim SCAN_ODB=$$results/6_final.odb SCAN_SIM_DIR=build/scan-sim/$$bin \
	    || failed="$$failed scan-sim:$$bin"; \
	  $(MAKE) --no-print-directory check-final FINAL_GDS=$$results/6_final.gds || failed="$$failed check-final:$$bin"; \
	done; \
	for run in "base $(SIGNOFF_OUT)" "eco800 $(SIGNOFF_ECO800_OUT)"; do \
	  set -- $$run; \
	  mkdir -p $$(dirname $$2); \
	  signoff run signoff/narva_prn.toml -D variant=$$1 --out $$2 -j $(NUM_CORES) $(SIGNOFF_ARGS) 2>&1 | tee $$2.log; \
	  verdict=$$(grep -E '^SIGNOFF [A-Z]+' $$2.log | tail -n 1); \
	  echo "make signoff: $$1 verdict: $${verdict:-none}"; \
	  case "$$verdict" in "SIGNOFF PASS "*) ;; *) failed="$$failed signoff:$$1" ;; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL:$$failed"; exit 1; fi; \
	echo "make signoff: PASS"

# COMPACT DERIVATIVE
# The two compact bins in their own work folder: the 770 MHz layout closed in
# place and route from the standard outline's netlist, and its 800 MHz revision by
# the same round script. signoff-compact rebuilds both, runs the own scripts on
# each and the full sign-off of each, and fails at the end as signoff does.
SIGNOFF_COMPACT_OUT ?= build/signoff/compact
SIGNOFF_COMPACT800_OUT ?= build/signoff/compact800
COMPACT_MAKE = $(MAKE) --no-print-directory OUTLINE=compact WORK_HOME=$(COMPACT_HOME)
.PHONY: compact compact800 signoff-compact picture-compact
compact:
	$(COMPACT_MAKE) final

compact800:
	$(COMPACT_MAKE) eco800

signoff-compact:
	$(COMPACT_MAKE) final eco800
	@failed=""; \
	$(COMPACT_MAKE) check-floorplan ODB=$(COMPACT_RESULTS)/base/3_3_place_gp.odb || failed="$$failed check-floorplan"; \
	for bin in base eco800; do \
	  results=$(COMPACT_RESULTS)/$$bin; \
	  echo "make signoff-compact: own scripts on the compact $$bin layout"; \
	  $(COMPACT_MAKE) check-chains ODB=$$results/6_final.odb || failed="$$failed check-chains:$$bin"; \
	  $(COMPACT_MAKE) scan-sim SCAN_ODB=$$results/6_final.odb SCAN_SIM_DIR=build/scan-sim/compact-$$bin \
	    || failed="$$failed scan-sim:$$bin"; \
	  $(COMPACT_MAKE) check-final FINAL_GDS=$$results/6_final.gds || failed="$$failed check-final:$$bin"; \
	done; \
	for run in "compact $(SIGNOFF_COMPACT_OUT)" "compact800 $(SIGNOFF_COMPACT800_OUT)"; do \
	  set -- $$run; \
	  mkdir -p $$(dirname $$2); \
	  signoff run signoff/narva_prn.toml -D variant=$$1 --out $$2 -j $(NUM_CORES) $(SIGNOFF_ARGS) 2>&1 | tee $$2.log; \
	  verdict=$$(grep -E '^SIGNOFF [A-Z]+' $$2.log | tail -n 1); \
	  echo "make signoff-compact: $$1 verdict: $${verdict:-none}"; \
	  case "$$verdict" in "SIGNOFF PASS "*) ;; *) failed="$$failed signoff:$$1" ;; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff-compact: FAIL:$$failed"; exit 1; fi; \
	echo "make signoff-compact: PASS"

# The 770 MHz layout of the outline with the buffers of its last-violation
# repair marked.
picture-compact:
	$(COMPACT_MAKE) picture-final

clean:
	rm -rf $(WORK_HOME)
