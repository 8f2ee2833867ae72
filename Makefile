NAME := flow
BUILD := build/$(NAME)
THREADS := 8
PROJECT_DIR := $(CURDIR)
export TMPDIR := /tmp

RTL_FILES ?= rtl/l7p_pkg.sv $(filter-out rtl/l7p_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACROS := fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SDC := $(wildcard constraints/*.sdc)
MODES := func bist shift
SIGNOFF_CONFIG ?= signoff/l7p_slice.toml

# die outline in um, fixed at RTL freeze from 52% utilization at 1.3:1 on the
# frozen netlist
export OUTLINE := 243.594 187.380

OPENROAD = openroad -exit -no_init -threads $(THREADS)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	WORK_HOME=$(PROJECT_DIR)/$(BUILD)/orfs \
	PROJECT_DIR=$(PROJECT_DIR) MACRO_LIB_DIR=$(PROJECT_DIR)/$(BUILD)/lib \
	MACROS="$(MACROS)" RTL_FILES="$(addprefix $(PROJECT_DIR)/,$(RTL_FILES))" \
	DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(THREADS)
SYNTH_RESULT := $(BUILD)/orfs/results/asap7/l7p_slice/base/1_2_yosys.v

# a stage's stamp holds the hash of its inputs and changes only with their content
STAMP = @flow/stamp.sh $@



.PHONY: all libs synth floorplan scan pdn global place timing ir picture early \
	check-floorplan ci-flow harness harness-extract bench-revised cts global_route route eco final gds views route-picture final-checks \
	timing-report ir-workloads ir-report clean FORCE
all: place

$(BUILD)/stamps/libs: FORCE
	$(STAMP) flow/macro_lib.tcl $(foreach macro,$(MACROS),$(KIT_LIB)/$(macro).lib)
$(BUILD)/stamps/synth: $(BUILD)/stamps/libs FORCE
	$(STAMP) $< flow/config.mk flow/synth_canonicalize.tcl $(RTL_FILES) -- "$(DONT_USE)" "$(RTL_FILES)"
$(BUILD)/stamps/floorplan: $(BUILD)/1_synth.v FORCE
	$(STAMP) $< flow/floorplan.tcl flow/common.tcl $(SDC) -- "$(OUTLINE)"
$(BUILD)/stamps/scan: $(BUILD)/2_floorplan.odb FORCE
	$(STAMP) $< flow/scan_replace.tcl flow/common.tcl
$(BUILD)/stamps/pdn: $(BUILD)/3_scan.odb FORCE
	$(STAMP) $< flow/pdn.tcl flow/common.tcl
$(BUILD)/stamps/global: $(BUILD)/4_pdn.odb FORCE
	$(STAMP) $< flow/place.tcl flow/scan_stitch.tcl flow/common.tcl $(SDC)
$(BUILD)/stamps/place: $(BUILD)/5_1_global.odb FORCE
	$(STAMP) $< flow/legalize.tcl flow/common.tcl $(SDC)
$(BUILD)/stamps/reports: $(BUILD)/5_place.odb FORCE
	$(STAMP) $< flow/timing.tcl flow/ir.tcl flow/picture.tcl flow/common.tcl $(SDC)
$(BUILD)/stamps/cts: $(BUILD)/5_place.odb FORCE
	$(STAMP) $< flow/cts.tcl flow/scan_order.tcl flow/common.tcl $(SDC)
$(BUILD)/stamps/global_route: $(BUILD)/6_cts.odb FORCE
	$(STAMP) $< flow/global_route.tcl flow/common.tcl $(SDC)
$(BUILD)/stamps/route: $(BUILD)/7_1_global_route.odb FORCE
	$(STAMP) $< flow/detail_route.tcl flow/eco.tcl flow/common.tcl $(SDC) -- "$(ROUTE_THREADS)"
$(BUILD)/stamps/final: $(BUILD)/7_2_eco.odb FORCE
	$(STAMP) $< flow/final.tcl flow/common.tcl
$(BUILD)/stamps/views: $(BUILD)/8_final.odb FORCE
	$(STAMP) $< flow/views.tcl flow/view_sdc.tcl flow/abstract.tcl flow/common.tcl $(SDC)

# macro views without placeholder power
libs: $(BUILD)/lib/.done
$(BUILD)/lib/.done: $(BUILD)/stamps/libs
	mkdir -p $(BUILD)/lib $(BUILD)/logs
	for macro in $(MACROS); do \
		tclsh flow/macro_lib.tcl $(KIT_LIB)/$$macro.lib $(BUILD)/lib/$$macro.lib || exit 1; \
	done
	touch $@

# synthesis through the stock flow
synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(BUILD)/stamps/synth $(BUILD)/lib/.done
	rm -rf $(BUILD)/orfs
	$(ORFS) $(PROJECT_DIR)/$(SYNTH_RESULT) > $(BUILD)/logs/synth.log 2>&1 || (tail -20 $(BUILD)/logs/synth.log; exit 1)
	cp $(SYNTH_RESULT) $@
	grep -A3 "Chip area" $(BUILD)/orfs/reports/asap7/l7p_slice/base/synth_stat.txt | head -4

# own stages, each from the database of the one before
floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	$(OPENROAD) flow/floorplan.tcl > $(BUILD)/logs/floorplan.log 2>&1 || (tail -20 $(BUILD)/logs/floorplan.log; exit 1)
	grep "^outline" $(BUILD)/logs/floorplan.log
	! grep -E "not found|no valid objects" $(BUILD)/logs/floorplan.log

scan: $(BUILD)/3_scan.odb
$(BUILD)/3_scan.odb: $(BUILD)/stamps/scan
	$(OPENROAD) flow/scan_replace.tcl > $(BUILD)/logs/scan.log 2>&1 || (tail -20 $(BUILD)/logs/scan.log; exit 1)
	grep "^scan" $(BUILD)/logs/scan.log

pdn: $(BUILD)/4_pdn.odb
$(BUILD)/4_pdn.odb: $(BUILD)/stamps/pdn
	$(OPENROAD) flow/pdn.tcl > $(BUILD)/logs/pdn.log 2>&1 || (tail -20 $(BUILD)/logs/pdn.log; exit 1)
	grep "^bumps\|PSM-0040" $(BUILD)/logs/pdn.log

global: $(BUILD)/5_1_global.odb
$(BUILD)/5_1_global.odb: $(BUILD)/stamps/global
	$(OPENROAD) flow/place.tcl > $(BUILD)/logs/global.log 2>&1 || (tail -20 $(BUILD)/logs/global.log; exit 1)
	grep "^scan" $(BUILD)/logs/global.log
	! grep -E "not found|no valid objects" $(BUILD)/logs/global.log

place: $(BUILD)/5_place.odb
$(BUILD)/5_place.odb: $(BUILD)/stamps/place
	$(OPENROAD) flow/legalize.tcl > $(BUILD)/logs/place.log 2>&1 || (tail -20 $(BUILD)/logs/place.log; exit 1)
	grep "^worst slack\|^tns\|^Design area" $(BUILD)/logs/place.log
	! grep -E "not found|no valid objects" $(BUILD)/logs/place.log

# placed timing by mode at the slow corner, with ideal clocks
timing: $(foreach mode,$(MODES),$(BUILD)/reports/$(mode)/figures.txt)
$(BUILD)/reports/%/figures.txt: $(BUILD)/stamps/reports
	MODE=$* STAGE=5_place $(OPENROAD) flow/timing.tcl > $(BUILD)/logs/timing_$*.log 2>&1 || (tail -20 $(BUILD)/logs/timing_$*.log; exit 1)
	grep "^timing" $(BUILD)/logs/timing_$*.log
	! grep -E "not found|no valid objects" $(BUILD)/logs/timing_$*.log
	@if [ $* != shift ] && [ -s $(BUILD)/reports/$*/check_setup.txt ]; then \
		head -20 $(BUILD)/reports/$*/check_setup.txt; exit 1; fi

# static drop at the bumps from an assumed activity
ir: $(BUILD)/reports/ir/estimate.txt
$(BUILD)/reports/ir/estimate.txt: $(BUILD)/stamps/reports
	STAGE=5_place $(OPENROAD) flow/ir.tcl > $(BUILD)/logs/ir.log 2>&1 || (tail -20 $(BUILD)/logs/ir.log; exit 1)
	cat $@

picture: $(BUILD)/place.png
$(BUILD)/place.png: $(BUILD)/stamps/reports
	STAGE=5_place PICTURE=$@ QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp \
		openroad -no_splash -gui -threads $(THREADS) flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	test -s $@

# routed layout
route-picture: $(BUILD)/route.png
$(BUILD)/route.png: $(BUILD)/8_final.odb
	STAGE=8_final ROUTED=1 PICTURE=$@ QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp \
		openroad -no_splash -gui -threads $(THREADS) flow/picture.tcl > $(BUILD)/logs/route_picture.log 2>&1
	test -s $@

# sign-off's early checks on the placed database
early: $(BUILD)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/5_place.odb

# floorplan and scan targets on the placed design, and a bad design that must fail
check-floorplan: $(BUILD)/5_place.odb
	DESIGN=$(BUILD)/5_place.odb $(OPENROAD) tests/flow/check.tcl > $(BUILD)/logs/check.log 2>&1 || (grep -v "^\[INFO" $(BUILD)/logs/check.log; exit 1)
	grep "passed" $(BUILD)/logs/check.log
	DESIGN=$(BUILD)/5_place.odb BAD_DESIGN=$(BUILD)/rotated_macro.odb $(OPENROAD) tests/flow/rotated_macro.tcl > $(BUILD)/logs/rotated_macro.log 2>&1
	! DESIGN=$(BUILD)/rotated_macro.odb $(OPENROAD) tests/flow/check.tcl > $(BUILD)/logs/check_rotated.log 2>&1
	grep -F "$$(cat tests/flow/rotated_macro.expected)" $(BUILD)/logs/check_rotated.log

ci-flow: timing early check-floorplan

# units of the revised parser front alone, placed at SS; repair aims 150 ps beyond the clock so
# that the slack shows each unit's headroom
HARNESS = MARGIN=150 THREADS=4 sh tests/harness/run_unit.sh
harness:
	HARNESS_BUILD=build/harness/loop $(HARNESS) l7p_front_loop_top l7p_front_loop loop tests/harness/harness.sdc \
		rtl/l7p_pkg.sv tests/harness/l7p_front_pkg.sv rtl/l7p_clock_gate.sv rtl/l7p_gated_register.sv \
		tests/harness/l7p_front_loop.sv tests/harness/l7p_front_loop_top.sv
	HARNESS_BUILD=build/harness/lines $(HARNESS) l7p_front_lines_top l7p_front_lines lines tests/harness/harness.sdc \
		rtl/l7p_clock_gate.sv rtl/l7p_gated_register.sv tests/harness/l7p_front_lines.sv \
		tests/harness/l7p_front_lines_top.sv
	sh tests/harness/run_first.sh
	sh tests/harness/run_blocks.sh
	sh tests/harness/run_lanes.sh

# the field extractor's stages 6 and 7 alone, placed at SS; repair aims at the clock
harness-extract:
	HARNESS_BUILD=build/harness/extract MARGIN=0 THREADS=4 sh tests/harness/run_unit.sh l7p_extract_top \
		l7p_extract extract tests/harness/harness.sdc rtl/l7p_pkg.sv rtl/l7p_clock_gate.sv \
		rtl/l7p_gated_register.sv rtl/l7p_crc16_lane.sv rtl/l7p_crc16_mulmod.sv rtl/l7p_ext_scan.sv \
		rtl/l7p_slot_rank.sv rtl/l7p_ext_resolve.sv rtl/l7p_ext_rescale.sv rtl/l7p_extract.sv \
		tests/harness/l7p_extract_top.sv

# clock tree with repair after it, then routing and fill
cts: $(BUILD)/6_cts.odb
$(BUILD)/6_cts.odb: $(BUILD)/stamps/cts
	$(OPENROAD) flow/cts.tcl > $(BUILD)/logs/cts.log 2>&1 || (tail -20 $(BUILD)/logs/cts.log; exit 1)
	grep "^cts:" $(BUILD)/logs/cts.log
	! grep -E "STA-[0-9]+.*(not found|no valid objects)" $(BUILD)/logs/cts.log | grep -v STA-1111

global_route: $(BUILD)/7_1_global_route.odb
$(BUILD)/7_1_global_route.odb: $(BUILD)/stamps/global_route
	$(OPENROAD) flow/global_route.tcl > $(BUILD)/logs/global_route.log 2>&1 || (tail -20 $(BUILD)/logs/global_route.log; exit 1)
	grep "^route:\|GRT-0096" $(BUILD)/logs/global_route.log

# detailed routing takes twelve threads; its result depends on the count
ROUTE_THREADS := 12
route: $(BUILD)/7_route.odb
$(BUILD)/7_route.odb: $(BUILD)/stamps/route
	openroad -exit -no_init -threads $(ROUTE_THREADS) flow/detail_route.tcl > $(BUILD)/logs/route.log 2>&1 || (tail -20 $(BUILD)/logs/route.log; exit 1)
	grep "^route:\|^eco:\|DRT-0198\|Design area" $(BUILD)/logs/route.log

# hold and electrical repair on the routed wires, then the changed nets routed
# again, in the routing stage's session
eco: $(BUILD)/7_2_eco.odb
$(BUILD)/7_2_eco.odb: $(BUILD)/7_route.odb
	@test -s $@ || (echo "no ECO database: the routing session stopped after detailed routing; remove $< and make route again"; exit 1)

# a stop in the routing session's ECO stage keeps the detailed route that it saved
.PRECIOUS: $(BUILD)/7_route.odb

final: $(BUILD)/8_final.odb
$(BUILD)/8_final.odb: $(BUILD)/stamps/final
	$(OPENROAD) flow/final.tcl > $(BUILD)/logs/final.log 2>&1 || (tail -20 $(BUILD)/logs/final.log; exit 1)
	grep "PSM-0040\|DPL-0" $(BUILD)/logs/final.log

# layout of the kit's cells merged into the routed design; the macros are
# abstracts without layout
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(BUILD)/8_final.gds
$(BUILD)/8_final.gds: $(BUILD)/8_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(BUILD)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=l7p_slice -rd in_def=$(BUILD)/8_final.def \
		-rd in_files="$(KIT_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/gds.log 2>&1 || (tail -20 $(BUILD)/logs/gds.log; exit 1)
	grep "ERROR\|WARNING" $(BUILD)/logs/gds.log || true

# hand-off views, one corner or mode to a session
VIEWS := $(BUILD)/views
CORNERS := SS TT FF
views: $(VIEWS)/l7p_slice.gds $(VIEWS)/l7p_slice.lef $(VIEWS)/l7p_slice.v \
	$(foreach corner,$(CORNERS),$(VIEWS)/l7p_slice_$(corner).lib $(VIEWS)/l7p_slice_$(corner).spef) \
	$(foreach mode,$(MODES),$(VIEWS)/l7p_slice_$(mode).sdc)

$(VIEWS)/l7p_slice.gds: $(BUILD)/8_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/l7p_slice.lef: $(BUILD)/stamps/views
	$(OPENROAD) flow/abstract.tcl > $(BUILD)/logs/abstract.log 2>&1 || (tail -20 $(BUILD)/logs/abstract.log; exit 1)
$(VIEWS)/l7p_slice.v: $(VIEWS)/l7p_slice.lef
	test -s $@

$(VIEWS)/l7p_slice_%.lib: $(BUILD)/stamps/views
	CORNER=$* $(OPENROAD) flow/views.tcl > $(BUILD)/logs/views_$*.log 2>&1 || (tail -20 $(BUILD)/logs/views_$*.log; exit 1)
$(VIEWS)/l7p_slice_%.spef: $(VIEWS)/l7p_slice_%.lib
	test -s $@

$(VIEWS)/l7p_slice_%.sdc: $(BUILD)/stamps/views
	MODE=$* $(OPENROAD) flow/view_sdc.tcl > $(BUILD)/logs/view_sdc_$*.log 2>&1 || (tail -20 $(BUILD)/logs/view_sdc_$*.log; exit 1)
	! grep -E "STA-[0-9]+.*(not found|no valid objects)" $(BUILD)/logs/view_sdc_$*.log | grep -v STA-1111

clean:
	rm -rf $(BUILD)

FORCE:

# function checks by sign-off, each run in a folder of its own
SIGNOFF = signoff run signoff/l7p_slice.toml -j $(THREADS)

.PHONY: bench mutants coverage unit cases ci signoff
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) --only coverage --out build/signoff/coverage

unit:
	sh tests/unit/run.sh
	sh tests/unit/run_ctl.sh
	sh tests/unit/run_parse.sh
	sh tests/unit/run_extract.sh
	sh tests/unit/run_front_lines.sh
	sh tests/unit/run_front_first.sh
	sh tests/unit/run_front_blocks.sh
	sh tests/unit/run_front_lanes.sh
	REVISED=1 sh tests/unit/run_parse.sh
	REVISED=units sh tests/unit/run_parse.sh

# the top-level testbench with the revised front in place of the design's parser
bench-revised:
	sh tests/unit/run_bench_revised.sh

# state cache model, outside CI; a copy without the stage-8 bypass, and one in which
# stage 5's own look-ahead stands in for the one that stage 4 forms from the end
# register, must both fail
MODEL := model/murphi/l7p_state_cache.m
MODEL_BUILD := build/model
RUMUR = rumur --threads 6 --output $(MODEL_BUILD)/$(1).c $(2) && cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread

.PHONY: model
model:
	mkdir -p $(MODEL_BUILD)
	$(call RUMUR,state_cache,$(MODEL))
	timeout 300 $(MODEL_BUILD)/state_cache > $(MODEL_BUILD)/state_cache.log 2>&1 || (tail -40 $(MODEL_BUILD)/state_cache.log; exit 1)
	grep "No error found" $(MODEL_BUILD)/state_cache.log
	grep "states, .* rules fired" $(MODEL_BUILD)/state_cache.log
	sed 's/^  bypass := .*/  bypass := false;/' $(MODEL) > $(MODEL_BUILD)/no_bypass.m
	$(call RUMUR,no_bypass,$(MODEL_BUILD)/no_bypass.m)
	! timeout 300 $(MODEL_BUILD)/no_bypass > $(MODEL_BUILD)/no_bypass.log 2>&1
	grep "stale extractor piece" $(MODEL_BUILD)/no_bypass.log
	sed 's/^  own := .*/  own := same;/' $(MODEL) > $(MODEL_BUILD)/own_ahead.m
	$(call RUMUR,own_ahead,$(MODEL_BUILD)/own_ahead.m)
	! timeout 300 $(MODEL_BUILD)/own_ahead > $(MODEL_BUILD)/own_ahead.log 2>&1
	grep "look-ahead formed for another word" $(MODEL_BUILD)/own_ahead.log

# the test command of CI
# directed cases of the interface's reset, AHB and BIST rules
cases:
	sh tests/cases/run.sh

ci: bench mutants coverage cases ci-flow

# the project's own checks on the final layout and netlist
final-checks: views
	WORK=$(BUILD)/final sh tests/final/run.sh $(BUILD)/8_final.odb $(VIEWS)/l7p_slice.v $(VIEWS)/l7p_slice_SS.spef

# hand-off timing of the final database in each mode at each corner, one
# corner to a session
HANDOFF := $(BUILD)/reports/final
SPEFS := $(foreach corner,$(CORNERS),$(VIEWS)/l7p_slice_$(corner).spef)
timing-report: $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(HANDOFF)/$(mode)/$(corner)/summary.txt))
	cat $^ | awk 'NR == 1 || $$1 != "mode"' > $(HANDOFF)/timing.txt
	cat $(HANDOFF)/timing.txt

$(HANDOFF)/%/summary.txt: $(SPEFS)
	MODE=$(*D) CORNER=$(*F) SPEF=$(VIEWS)/l7p_slice_$(*F).spef $(OPENROAD) flow/report_timing.tcl \
		> $(BUILD)/logs/report_timing_$(*D)_$(*F).log 2>&1 || (tail -20 $(BUILD)/logs/report_timing_$(*D)_$(*F).log; exit 1)
	grep "^timing" $(BUILD)/logs/report_timing_$(*D)_$(*F).log

# hand-off static drop of the final database: the scan shift and BIST runs of
# the final checks on the netlist, dumped for their activity, which need no
# sign-off figure and run beside it; then the virus at its power and 1.25 times
# it from sign-off's power report. The virus at twice its power must fail. A
# workload's log stays after a failed run, so the report reads its exit status
IR := $(BUILD)/ir
IR_WORKLOADS := shift bist
ir-workloads: $(foreach workload,$(IR_WORKLOADS),$(IR)/$(workload).log)

$(IR)/activity.vvp: $(VIEWS)/l7p_slice.v $(BUILD)/final/cells.v $(BUILD)/final/chains.txt
	mkdir -p $(IR)
	iverilog -g2012 -o $@ tests/final/final_tb.sv flow/activity_dump.sv $(BUILD)/final/cells.v \
		$(VIEWS)/l7p_slice.v rtl/macro_models/*.sv > $(BUILD)/logs/ir_compile.log 2>&1 || (tail -20 $(BUILD)/logs/ir_compile.log; exit 1)

IR_RUN_shift := +test=scan +chains=$(BUILD)/final/chains.txt
IR_PASS_shift := ^PASS scan
IR_RUN_bist := +test=bist
IR_PASS_bist := finish called
$(IR)/%.vcd: $(IR)/activity.vvp
	vvp -n $< $(IR_RUN_$*) +vcd=$@.part > $(BUILD)/logs/ir_sim_$*.log 2>&1
	grep "$(IR_PASS_$*)" $(BUILD)/logs/ir_sim_$*.log
	mv $@.part $@

$(IR)/%.log: $(IR)/%.vcd $(VIEWS)/l7p_slice_TT.spef
	STAGE=8_final WORKLOAD=$* VCD=$< SPEF=$(VIEWS)/l7p_slice_TT.spef \
		$(OPENROAD) flow/ir.tcl > $@ 2>&1; status=$$?; echo "ir.tcl exit status $$status" >> $@; \
		grep -h "^PASS ir\|^FAIL ir\|rror" $@; exit $$status

ir-report: ir-workloads
	status=0; \
	for workload in $(IR_WORKLOADS); do \
		test "$$(tail -n 1 $(IR)/$$workload.log)" = "ir.tcl exit status 0" || status=1; \
	done; \
	STAGE=8_final WORKLOAD=virus POWER=$(SIGNOFF_OUT)/power/instances.tsv $(OPENROAD) flow/ir.tcl > $(BUILD)/logs/ir_virus.log 2>&1 || status=1; \
	grep -h "^PASS ir\|^FAIL ir\|rror" $(BUILD)/logs/ir_virus.log $(foreach workload,$(IR_WORKLOADS),$(IR)/$(workload).log); \
	awk -F'\t' 'BEGIN {OFS = "\t"} NR > 1 {$$6 *= 2} {print}' $(SIGNOFF_OUT)/power/instances.tsv > $(IR)/doubled.tsv; \
	if STAGE=8_final WORKLOAD=virus POWER=$(IR)/doubled.tsv REPORTS=$(IR)/doubled $(OPENROAD) flow/ir.tcl \
		> $(BUILD)/logs/ir_doubled.log 2>&1 || ! grep -q "^FAIL ir virus: 1.25" $(BUILD)/logs/ir_doubled.log; then \
		echo "FAIL ir-report: the virus at twice its power was not refused"; status=1; \
	else \
		echo "PASS ir-report: the virus at twice its power refused"; \
	fi; \
	exit $$status

# every check at every level from the routed design, and beside it the views
# and the project's own final checks, each a make target listed in
# FINAL_CHECKS; the IR report of the virus reads sign-off's power and comes last
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
# --release compares with that record, so sign-off refuses the two in one run
# the full run takes twelve jobs, because at eight (run r29) the load stayed near 5
# while checks waited to start
FINAL_CHECKS ?= final-checks timing-report ir-workloads
SIGNOFF_OUT ?= build/signoff/l7p_slice
SIGNOFF_ARGS ?=
SIGNOFF_JOBS := 12
signoff: gds
	status=0; \
	$(SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) > $(BUILD)/logs/signoff.log 2>&1 & run=$$!; \
	$(MAKE) views || status=1; \
	for check in $(FINAL_CHECKS); do $(MAKE) $$check || status=1; done; \
	wait $$run || status=1; \
	grep -v "^  *PASS\|^  *N/A" $(BUILD)/logs/signoff.log | tail -n 80; \
	$(MAKE) ir-report || status=1; \
	exit $$status
