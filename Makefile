SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TMPDIR ?= /tmp

# a speed grade's design description names its RTL, which may hold copies patched for the grade
DESIGN_JSON = $(if $(GRADE),designs/kurrajong_rss_$(GRADE).json,design.json)
design = $(shell python3 -c 'import json; v = json.load(open("$(DESIGN_JSON)"))["$(1)"]; print(v if isinstance(v, str) else " ".join(v))')

export TOP ?= $(call design,top)
export RTL_FILES ?= $(call design,files)
export MACROS ?= $(call design,macros)
export HASH_WIDTH ?= 96
export CLOCK_PERIOD ?= 1000
export THREADS ?= 8

# speed grades
# GRADE=1100mhz builds kurrajong_rss_1100mhz, the 1.1 GHz speed grade: the same RTL, floorplan and
# stage scripts, with the grade's constraints (constraints/kurrajong_rss_1100mhz), its clock period
# for synthesis (designs/kurrajong_rss_1100mhz.json), its sign-off configuration and a build folder of
# its own. Each openroad stage then runs through flow/grade.tcl, which points the stage's read_sdc at
# the grade's constraints. Without GRADE every command, stamp and file is that of releases 1.0 and 1.1.
# release 1.2 is the 1.1 GHz grade
ifeq ($(RELEASE),1.2)
GRADE = 1100mhz
endif
GRADE ?=
ifeq ($(GRADE),)
LEVEL = $(TOP)
SDC_DIR = constraints
GRADE_FILES =
PERIOD_NS = 1.0
grade_run = $(OPENROAD) -threads $(2) $(1)
else
LEVEL = $(TOP)_$(GRADE)
SDC_DIR = constraints/$(LEVEL)
GRADE_FILES = flow/grade.tcl
PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("designs/$(LEVEL).json"))["clocks"][0]["period_ns"])')
CLOCK_PERIOD := $(shell python3 -c 'print(round(1000 * $(PERIOD_NS)))')
grade_run = GRADE_STAGE=$(1) SDC_DIR=$(SDC_DIR) $(OPENROAD) -threads $(2) flow/grade.tcl
# Registers that only capture from input ports are delayed to the core mean at least (within the
# sign-off port skew of 5% of the period), which gives the completion ready paths back the time that
# an early capture clock takes from their 409 ps.
export CTS_PORT_INPUT_EARLY ?= 0
endif

# Release 1.1's margins, ahead of routing in every build: hold is repaired on the global routes to a
# margin that covers the gap to the extracted layout (12 to 15 ps in the sixth and eighth routes)
# and leaves 10 ps at FF, and each memory clock gets a driver of its own for 70 ps at SS.
export GRT_HOLD_MARGIN ?= 26
export GRT_MEMORY_SLEW ?= 70
# setup is repaired once more after hold, since the hold buffers of the 26 ps margin land on credit
# paths near setup
export GRT_SETUP_AFTER_HOLD ?= 1
# The ECO stage makes threshold-voltage swaps in place, without routing their nets again, and takes
# the worst hold between the core and control clocks at FF to 12 ps by swapping the control root's
# delay buffers into SLVT (2 ps above the 10 ps hold goal of the sign-off configuration).
export ECO_VT_IN_PLACE ?= 1
export ECO_CROSSING_HOLD ?= 12
# It then takes setup at SS to 16 ps by SLVT swaps in place on the paths within that bound, 3.5 ps
# above the 12.5 ps setup goal of the sign-off configuration, leaving alone each cell with a pin
# within 16 ps of hold at FF and taking back each swap on a hold path at FF that ends below 12 ps.
export ECO_SETUP_VT ?= 16
export ECO_SETUP_VT_HOLD ?= 16
export ECO_SETUP_VT_HOLD_FLOOR ?= 12
# In the tree stage, the last buffer of a replaced delay chain is sized for its loads, and no clock
# pin moves up onto a net that already has 24 pins.
export CTS_CHAIN_TAIL_SIZED ?= 1
export CTS_HOP_MAX_PINS ?= 24

BUILD ?= build
export STAGE_DIR = $(BUILD)/$(LEVEL)
export REPORT_DIR = $(STAGE_DIR)/reports
LOG_DIR = $(STAGE_DIR)/logs
TEST_DIR = $(STAGE_DIR)/tests

YOSYS ?= yosys
OPENROAD ?= openroad -no_splash -exit
run_openroad = $(call grade_run,$(1),$(THREADS)) 2>&1 | tee $(LOG_DIR)/$(2).log

.PHONY: all synth floorplan ir global_place place scan check-scan scan-sim scan-sim-fails check-floorplan check-floorplan-fails ci-place early picture function model ci clean mbist-sim mbist-sim-fails xcheck-sim xcheck-sim-fails slvt-share slvt-share-fails idle-power idle-power-fails clock-tree-power mbist-power mbist-power-fails check-registers check-registers-fails random-seeds random-seeds-fails concurrency-sim concurrency-sim-fails
.PHONY: cts global_route route eco final gds layout-picture unit-picture signoff FORCE

all: gds

$(STAGE_DIR) $(REPORT_DIR) $(LOG_DIR) $(TEST_DIR):
	mkdir -p $@

# stage stamps
# A stage depends on its stamp, a list of its inputs' hashes and settings, which is rewritten only when
# that list changes. A checkout or a restored cache with new file dates then rebuilds nothing, and a
# stage whose output comes out the same stops the rebuild there. The new list has the shell's
# process number in its name, so that two makes side by side do not write one file.
STAMP_DIR = $(STAGE_DIR)/stamps
stamp = mkdir -p $(@D); { sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.$$$$.new; \
	if cmp -s $@ $@.$$$$.new; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "$(@F): inputs changed"; fi

FORCE:

# synthesis
synth: $(STAGE_DIR)/1_synth.v

$(STAMP_DIR)/1_synth: flow/synth.tcl $(DESIGN_JSON) $(RTL_FILES) FORCE
	@$(call stamp,HASH_WIDTH=$(HASH_WIDTH) CLOCK_PERIOD=$(CLOCK_PERIOD))

$(STAGE_DIR)/1_synth.v: $(STAMP_DIR)/1_synth | $(STAGE_DIR) $(REPORT_DIR) $(LOG_DIR)
	$(YOSYS) -q -l $(LOG_DIR)/1_synth.log -c flow/synth.tcl

# A speed grade's patched RTL: designs/LEVEL/NAME.patch applied to a copy of rtl/NAME.sv in the grade's
# build folder, which the grade's design description names (with the default BUILD); rtl/ stays as
# releases 1.0 and 1.1 read it.
ifneq ($(GRADE),)
$(STAGE_DIR)/rtl/%.sv: rtl/%.sv designs/$(LEVEL)/%.patch
	mkdir -p $(@D)
	patch -s -o - $< designs/$(LEVEL)/$*.patch > $@.new
	mv $@.new $@

# the patched completion stage against rtl/ by sequential equivalence (scripts/grade_rtl_equiv.tcl)
GRADE_RTL = $(filter $(STAGE_DIR)/rtl/%,$(RTL_FILES))
.PHONY: grade-rtl-equiv grade-rtl-equiv-fails
grade-rtl-equiv: $(STAGE_DIR)/rtl/rss_cpl_stage.sv | $(LOG_DIR)
	GOLD_FILE=rtl/rss_cpl_stage.sv GATE_FILE=$< MODELS=tests/grade/equiv_models.v \
	    $(YOSYS) -q -l $(LOG_DIR)/grade_rtl_equiv.log -c scripts/grade_rtl_equiv.tcl

# the proof must fail on a copy whose select drops its top bit, the write pointer's carry (the first
# form of the patch), and on one that swaps the taken and the held state
grade-rtl-equiv-fails: $(STAGE_DIR)/rtl/rss_cpl_stage.sv | $(TEST_DIR)
	sed 's/NEXT_WIDTH = 27;/NEXT_WIDTH = 26;/' $< > $(TEST_DIR)/cpl_stage_narrow.sv
	sed 's/\.taken (next_case\[1\]),/.taken (next_case[0]),/; s/\.held  (next_case\[0\])/.held  (next_case[1])/' $< \
	    > $(TEST_DIR)/cpl_stage_swapped.sv
	for bad in narrow swapped; do \
	    if cmp -s $< $(TEST_DIR)/cpl_stage_$$bad.sv; then echo "the $$bad copy equals the patched stage"; exit 1; fi; \
	    status=0; GOLD_FILE=rtl/rss_cpl_stage.sv GATE_FILE=$(TEST_DIR)/cpl_stage_$$bad.sv MODELS=tests/grade/equiv_models.v \
	        $(YOSYS) -q -l $(TEST_DIR)/grade_rtl_equiv_$$bad.log -c scripts/grade_rtl_equiv.tcl || status=$$?; \
	    if [ $$status -ne 1 ] || ! grep -q 'unproven' $(TEST_DIR)/grade_rtl_equiv_$$bad.log; then \
	        echo "grade_rtl_equiv passed the $$bad copy (exit $$status)"; exit 1; fi; \
	done
	echo "grade_rtl_equiv rejected the narrow and the swapped copy, as it should"
endif

# floorplan: outline, memories, pins, taps and power grid
floorplan: $(STAGE_DIR)/2_floorplan.odb

$(STAMP_DIR)/2_floorplan: flow/floorplan.tcl flow/power_grid.tcl flow/pins.tcl flow/kit.tcl $(STAGE_DIR)/1_synth.v FORCE
	@$(call stamp,MACROS=$(MACROS))

$(STAGE_DIR)/2_floorplan.odb: $(STAMP_DIR)/2_floorplan
	$(call run_openroad,flow/floorplan.tcl,2_floorplan)

# static drop on the floorplan grid at a placeholder power, with no verdict
IR_STAGE ?= 2_floorplan
ir: $(REPORT_DIR)/ir_$(IR_STAGE).log

$(REPORT_DIR)/ir_$(IR_STAGE).log: flow/ir.tcl $(STAGE_DIR)/$(IR_STAGE).odb
	IR_DATABASE=$(STAGE_DIR)/$(IR_STAGE).odb $(OPENROAD) -threads $(THREADS) flow/ir.tcl 2>&1 | tee $@

# scan flops and global placement
global_place: $(STAGE_DIR)/3_1_global.odb

$(STAMP_DIR)/3_1_global: flow/global_place.tcl flow/pins.tcl flow/kit.tcl $(SDC_DIR)/func.sdc $(SDC_DIR)/$(TOP).sdc $(GRADE_FILES) $(STAGE_DIR)/2_floorplan.odb FORCE
	@$(call stamp)

$(STAGE_DIR)/3_1_global.odb: $(STAMP_DIR)/3_1_global
	$(call run_openroad,flow/global_place.tcl,3_1_global_place)

# electrical and setup repair, legal placement
place: $(STAGE_DIR)/3_place.odb

$(STAMP_DIR)/3_place: flow/place.tcl flow/kit.tcl $(SDC_DIR)/func.sdc $(SDC_DIR)/$(TOP).sdc $(GRADE_FILES) $(STAGE_DIR)/3_1_global.odb FORCE
	@$(call stamp)

$(STAGE_DIR)/3_place.odb: $(STAMP_DIR)/3_place
	$(call run_openroad,flow/place.tcl,3_place)

# scan chains stitched by placement, with their definition and the netlist for simulation
scan: $(STAGE_DIR)/4_scan.odb

$(STAMP_DIR)/4_scan: flow/scan.tcl flow/kit.tcl $(SDC_DIR)/shift.sdc $(SDC_DIR)/$(TOP).sdc $(GRADE_FILES) $(STAGE_DIR)/3_place.odb FORCE
	@$(call stamp)

$(STAGE_DIR)/4_scan.odb: $(STAMP_DIR)/4_scan
	$(call run_openroad,flow/scan.tcl,4_scan)

# clock trees, then setup and hold repair for every mode at both corners
cts: $(STAGE_DIR)/5_cts.odb

$(STAMP_DIR)/5_cts: flow/cts.tcl flow/kit.tcl flow/reports.tcl $(SDC_DIR)/flow.sdc $(SDC_DIR)/$(TOP).sdc $(GRADE_FILES) $(STAGE_DIR)/4_scan.odb FORCE
	@$(call stamp,CTS_CHAIN_TAIL_SIZED=$(CTS_CHAIN_TAIL_SIZED) CTS_HOP_MAX_PINS=$(CTS_HOP_MAX_PINS)$(if $(GRADE), CTS_PORT_INPUT_EARLY=$(CTS_PORT_INPUT_EARLY)))

$(STAGE_DIR)/5_cts.odb: $(STAMP_DIR)/5_cts
	$(call run_openroad,flow/cts.tcl,5_cts)

# register clock nets over a slew bound split, then global routing with repair on its estimates
global_route: $(STAGE_DIR)/6_1_global_route.odb

$(STAMP_DIR)/6_1_global_route: flow/global_route.tcl flow/split.tcl flow/clock_split.tcl flow/kit.tcl flow/reports.tcl $(SDC_DIR)/flow.sdc $(SDC_DIR)/$(TOP).sdc $(GRADE_FILES) flow/memory_clock.tcl $(STAGE_DIR)/5_cts.odb FORCE
	@$(call stamp,GRT_CLOCK_SLEW=$(GRT_CLOCK_SLEW) GRT_HOLD_MARGIN=$(GRT_HOLD_MARGIN) GRT_MEMORY_SLEW=$(GRT_MEMORY_SLEW) GRT_SETUP_AFTER_HOLD=$(GRT_SETUP_AFTER_HOLD))

$(STAGE_DIR)/6_1_global_route.odb: $(STAMP_DIR)/6_1_global_route
	$(call run_openroad,flow/split.tcl,5_1_clock_split)
	$(call run_openroad,flow/global_route.tcl,6_1_global_route)

# detailed routing, antennas and fill, with the routed netlist and DEF
route: $(STAGE_DIR)/6_3_route.odb

$(STAMP_DIR)/6_route: flow/detail_route.tcl flow/kit.tcl $(SDC_DIR)/flow.sdc $(SDC_DIR)/$(TOP).sdc $(GRADE_FILES) $(STAGE_DIR)/6_1_global_route.odb FORCE
	@$(call stamp,ROUTE_THREADS=$(ROUTE_THREADS))

# Detailed routing has its own thread count, since it is most of the run and scales with threads;
# the result depends on the count, so a run that is to repeat another gives the same one. The
# default of 14 leaves one core of the project's 15-core machines to the rest. flow/kit.tcl sets the
# session's thread count from THREADS, which overrides the -threads of the command line, so the
# stage passes ROUTE_THREADS as THREADS.
ROUTE_THREADS ?= 14
$(STAGE_DIR)/6_3_route.odb $(STAGE_DIR)/6_3_route.v $(STAGE_DIR)/6_3_route.def &: $(STAMP_DIR)/6_route
	THREADS=$(ROUTE_THREADS) $(call grade_run,flow/detail_route.tcl,$(ROUTE_THREADS)) 2>&1 | tee $(LOG_DIR)/6_2_detail_route.log

# ECO on the routed database, which makes 6_final: register clock nets over the slew bound split,
# then electrical, setup and hold repair on extracted parasitics; only the nets that it changes are
# routed again, and with nothing to change the routed database is copied through. The parasitics
# come from an extraction in a session of their own, or from ECO_SPEF (such as the sign-off
# command's slow-corner SPEF).
eco: $(STAGE_DIR)/6_final.odb
ECO_SPEF ?= $(STAGE_DIR)/6_3_route.spef
export ECO_SPEF_SS = $(ECO_SPEF)
export ECO_SPEF_FF = $(ECO_SPEF)

# extraction goes by content like the stages: its SPEF carries the date of the run, so an extraction
# made again only for a newer script date would change the ECO stage's stamp and run it again
$(STAMP_DIR)/6_3_extract: flow/extract.tcl flow/kit.tcl $(STAGE_DIR)/6_3_route.odb FORCE
	@$(call stamp,)

$(STAGE_DIR)/6_3_route.spef: $(STAMP_DIR)/6_3_extract
	$(call run_openroad,flow/extract.tcl,6_3_extract)

$(STAMP_DIR)/6_eco: flow/eco.tcl flow/eco_vt.tcl flow/clock_split.tcl flow/kit.tcl flow/reports.tcl $(SDC_DIR)/flow.sdc $(SDC_DIR)/$(TOP).sdc $(GRADE_FILES) $(STAGE_DIR)/6_3_route.odb $(ECO_SPEF) FORCE
	@$(call stamp,ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_SPEF=$(ECO_SPEF) ECO_VT_IN_PLACE=$(ECO_VT_IN_PLACE) ECO_CROSSING_HOLD=$(ECO_CROSSING_HOLD) ECO_SETUP_VT=$(ECO_SETUP_VT) ECO_SETUP_VT_HOLD=$(ECO_SETUP_VT_HOLD) ECO_SETUP_VT_HOLD_FLOOR=$(ECO_SETUP_VT_HOLD_FLOOR))

$(STAGE_DIR)/6_final.odb $(STAGE_DIR)/6_final.v $(STAGE_DIR)/6_final.def &: $(STAMP_DIR)/6_eco
	$(call run_openroad,flow/eco.tcl,6_3_eco)
	if [ -s $(REPORT_DIR)/eco_vt_swaps.txt ]; then $(call run_openroad,flow/eco_vt.tcl,6_3_eco_vt); fi

# extracted parasitics, and timing of every mode at both corners
export FINAL ?= 6_final
MODES = func shift capture mbist
final: $(REPORT_DIR)/6_final_summary.txt

$(STAMP_DIR)/6_final: flow/final.tcl flow/kit.tcl flow/reports.tcl $(MODES:%=$(SDC_DIR)/%.sdc) $(SDC_DIR)/$(TOP).sdc $(GRADE_FILES) $(STAGE_DIR)/$(FINAL).odb FORCE
	@$(call stamp,MODES=$(MODES) FINAL=$(FINAL))

$(REPORT_DIR)/6_final_summary.txt: $(STAMP_DIR)/6_final
	rm -f $(STAGE_DIR)/$(FINAL).spef
	for mode in $(MODES); do \
	    MODE=$$mode $(call grade_run,flow/final.tcl,$(THREADS)) 2>&1 | tee $(LOG_DIR)/6_final_$$mode.log; \
	done
	cat $(MODES:%=$(REPORT_DIR)/6_final_%.txt) > $@

# layout stream with the kit's cells as instances
gds: $(STAGE_DIR)/$(FINAL).gds

$(STAMP_DIR)/6_gds: flow/gds.py $(STAGE_DIR)/$(FINAL).def FORCE
	@$(call stamp,MACROS=$(MACROS))

$(STAGE_DIR)/$(FINAL).gds: $(STAMP_DIR)/6_gds
	klayout -b -r flow/gds.py -rd design=$(STAGE_DIR)/$(FINAL).def -rd gds=$@ 2>&1 | tee $(LOG_DIR)/6_gds.log

# routed layout picture, without the M8 and M9 grid
layout-picture: $(STAGE_DIR)/$(FINAL).gds
	klayout -b -r flow/layout_picture.py -rd gds=$< -rd image=runs/$(LEVEL)_layout.png

# small picture for the README: registers by unit, memories and pin groups, each with a label
unit-picture: $(STAGE_DIR)/$(FINAL).odb flow/unit_picture.tcl flow/picture.py | $(LOG_DIR)
	$(call run_openroad,flow/unit_picture.tcl,unit_picture)
	klayout -b -r flow/picture.py -rd placement=$(REPORT_DIR)/unit_picture.txt -rd image=runs/$(LEVEL)_units.png

# views for chip integration, built again from the final files and read back by the tools that use them
# The final files are named in the recipe and not as prerequisites, because their rules would rebuild
# every stage whose sources changed after the database was made: run make final gds first. The
# kit has one extraction rule set, so each corner's SPEF is a copy of the one extraction. The timing
# models take the functional constraints without the input driver and the output load, and the netlist
# simulations run again only when their logs are older than the netlist. A read-back that stops early
# records no result, and the closing table counts that view as failed.
.PHONY: handoff handoff-fails
RELEASE ?= 1.0
ifeq ($(RELEASE),1.1)
HANDOFF_SOURCE = $(ECO_DIR)
HANDOFF_FINAL = 7_margin
else
HANDOFF_SOURCE = $(STAGE_DIR)
HANDOFF_FINAL = $(FINAL)
endif
# release 1.2 writes each mode's constraints and reports in sessions of one corner, as sign-off times
HANDOFF_MODE_CORNERS = $(if $(GRADE),$(HANDOFF_CORNERS))
HANDOFF_DIR = $(HANDOFF_SOURCE)/handoff
HANDOFF_LOGS = $(HANDOFF_SOURCE)/logs
HANDOFF_CORNERS = SS TT FF
# the hand-off's drop is taken at the signed-off workloads: full load from the sign-off run of the
# release's configuration, MBIST from make mbist-power on the same database, and the standard cells'
# share of full load from make idle-power on the netlist
HANDOFF_CONFIG = $(if $(filter 1.1,$(RELEASE)),signoff/$(TOP)_margin.toml,signoff/$(LEVEL).toml)
HANDOFF_FULL_LOAD = $(BUILD)/signoff/$(basename $(notdir $(HANDOFF_CONFIG)))/report.json
HANDOFF_MBIST = $(HANDOFF_SOURCE)/mbist_power/signoff/report.json
HANDOFF_IDLE_POWER = $(HANDOFF_LOGS)/idle_power.log
HANDOFF_INPUTS = $(addprefix $(HANDOFF_SOURCE)/$(HANDOFF_FINAL).,odb v def spef gds) $(addprefix $(STAGE_DIR)/,4_scan_chains.txt VDD.vsrc VSS.vsrc)
STA ?= sta -no_splash -exit
handoff_env = HANDOFF_DIR=$(HANDOFF_DIR) DEF=$(HANDOFF_SOURCE)/$(HANDOFF_FINAL).def STAGE_DIR=$(HANDOFF_SOURCE) FINAL=$(HANDOFF_FINAL)

define handoff_read_corner
	-CORNER=$(1) $(handoff_env) $(STA) -threads $(THREADS) scripts/handoff_flat.tcl > $(HANDOFF_DIR)/logs/read_flat_$(1).log 2>&1
	-CORNER=$(1) $(handoff_env) $(STA) scripts/handoff_model.tcl > $(HANDOFF_DIR)/logs/read_model_$(1).log 2>&1

endef

define handoff_read_mode
	-MODE=$(1) $(handoff_env) $(STA) scripts/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/read_sdc_$(1).log 2>&1

endef

define handoff_read_mode_corner
	-MODE=$(1) CORNER=$(2) $(handoff_env) $(STA) scripts/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/read_sdc_$(1)_$(2).log 2>&1

endef

handoff:
	for file in $(HANDOFF_INPUTS); do \
	    test -f $$file || { echo "$$file is missing: run make final gds first, or make margin-final margin-gds for RELEASE=1.1"; exit 1; }; \
	done
	mkdir -p $(HANDOFF_LOGS)
	-if [ ! $(HANDOFF_IDLE_POWER) -nt $(HANDOFF_SOURCE)/$(HANDOFF_FINAL).v ]; then \
	    $(MAKE) --no-print-directory idle-power CHECK_NETLIST=$(HANDOFF_SOURCE)/$(HANDOFF_FINAL).v POWER_SPEF=$(HANDOFF_SOURCE)/$(HANDOFF_FINAL).spef \
	        LOG_DIR=$(HANDOFF_LOGS) TEST_DIR=$(HANDOFF_SOURCE)/tests -o $(HANDOFF_SOURCE)/$(HANDOFF_FINAL).v; \
	fi
	scripts/ir_power --config $(HANDOFF_CONFIG) --database $(HANDOFF_SOURCE)/$(HANDOFF_FINAL).odb \
	    --full-load $(HANDOFF_FULL_LOAD) --mbist $(HANDOFF_MBIST) --idle-power $(HANDOFF_IDLE_POWER) \
	    --netlist $(HANDOFF_SOURCE)/$(HANDOFF_FINAL).v --spef $(HANDOFF_SOURCE)/$(HANDOFF_FINAL).spef | tee $(HANDOFF_LOGS)/ir_power.env
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(addprefix $(HANDOFF_DIR)/,checks logs liberty/constraints spef constraints timing ir simulation)
	cp $(HANDOFF_SOURCE)/$(HANDOFF_FINAL).gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(HANDOFF_SOURCE)/$(HANDOFF_FINAL).v $(HANDOFF_DIR)/$(TOP).v
	for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_SOURCE)/$(HANDOFF_FINAL).spef $(HANDOFF_DIR)/spef/$(TOP)_$$corner.spef; done
	cp $(STAGE_DIR)/4_scan_chains.txt $(HANDOFF_DIR)/scan_chains.txt
	scripts/scan_summary $(HANDOFF_DIR)/scan_chains.txt > $(HANDOFF_DIR)/scan_summary.txt
	-if [ ! $(HANDOFF_LOGS)/scan_shift.log -nt $(HANDOFF_SOURCE)/$(HANDOFF_FINAL).v ] || [ ! $(HANDOFF_LOGS)/mbist_netlist_sim.log -nt $(HANDOFF_SOURCE)/$(HANDOFF_FINAL).v ]; then \
	    $(MAKE) --no-print-directory -k scan-sim mbist-sim SCAN_NETLIST=$(HANDOFF_SOURCE)/$(HANDOFF_FINAL).v CHECK_NETLIST=$(HANDOFF_SOURCE)/$(HANDOFF_FINAL).v \
	        LOG_DIR=$(HANDOFF_LOGS) TEST_DIR=$(HANDOFF_SOURCE)/tests \
	        -o $(STAGE_DIR)/4_scan.odb -o $(HANDOFF_SOURCE)/$(HANDOFF_FINAL).v; \
	fi
	-cp $(HANDOFF_LOGS)/scan_shift.log $(HANDOFF_LOGS)/mbist_netlist_sim.log $(HANDOFF_DIR)/simulation/
	$(handoff_env) VIEW=abstract $(OPENROAD) -threads $(THREADS) flow/handoff.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/abstract.log
	cp $(SDC_DIR)/func.sdc $(HANDOFF_DIR)/liberty/constraints/
	sed '/^set_driving_cell /d; /^set_load /d' $(SDC_DIR)/$(TOP).sdc > $(HANDOFF_DIR)/liberty/constraints/$(TOP).sdc
	test $$(diff $(SDC_DIR)/$(TOP).sdc $(HANDOFF_DIR)/liberty/constraints/$(TOP).sdc | grep -c '^<') -eq 2
	for corner in $(HANDOFF_CORNERS); do \
	    CORNER=$$corner $(handoff_env) VIEW=model $(OPENROAD) -threads $(THREADS) flow/handoff.tcl 2>&1 | tee $(HANDOFF_DIR)/logs/model_$$corner.log; \
	done
	for mode in $(if $(HANDOFF_MODE_CORNERS),,$(MODES)); do \
	    MODE=$$mode REPORT_DIR=$(HANDOFF_DIR)/timing $(handoff_env) VIEW=mode $(call grade_run,flow/handoff.tcl,$(THREADS)) 2>&1 \
	        | tee $(HANDOFF_DIR)/logs/mode_$$mode.log; \
	done
	for mode in $(if $(HANDOFF_MODE_CORNERS),$(MODES)); do for corner in $(HANDOFF_MODE_CORNERS); do \
	    MODE=$$mode CORNER=$$corner REPORT_DIR=$(HANDOFF_DIR)/timing $(handoff_env) VIEW=mode $(call grade_run,flow/handoff.tcl,$(THREADS)) 2>&1 \
	        | tee $(HANDOFF_DIR)/logs/mode_$${mode}_$$corner.log; \
	done; done
	env $$(cat $(HANDOFF_LOGS)/ir_power.env) IR_DATABASE=$(HANDOFF_SOURCE)/$(HANDOFF_FINAL).odb REPORT_DIR=$(HANDOFF_DIR)/ir \
	    $(OPENROAD) -threads $(THREADS) flow/ir.tcl 2>&1 | tee $(HANDOFF_DIR)/ir/ir.log
	-$(handoff_env) klayout -b -r scripts/handoff_gds.py > $(HANDOFF_DIR)/logs/read_gds.log 2>&1
	-$(handoff_env) $(OPENROAD) scripts/handoff_lef.tcl > $(HANDOFF_DIR)/logs/read_lef.log 2>&1
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_read_corner,$(corner)))
	$(foreach mode,$(if $(HANDOFF_MODE_CORNERS),,$(MODES)),$(call handoff_read_mode,$(mode)))
	$(foreach mode,$(if $(HANDOFF_MODE_CORNERS),$(MODES)),$(foreach corner,$(HANDOFF_MODE_CORNERS),$(call handoff_read_mode_corner,$(mode),$(corner))))
	-if scripts/scan_chains --netlist $(HANDOFF_DIR)/$(TOP).v --chains $(HANDOFF_DIR)/scan_chains.txt > $(HANDOFF_DIR)/logs/read_scan_chains.log; then \
	    echo "scan_chains.txt PASS $$(tail -1 $(HANDOFF_DIR)/logs/read_scan_chains.log), every chain traced in the netlist" >> $(HANDOFF_DIR)/checks/results.txt; \
	else \
	    echo "scan_chains.txt FAIL $$(grep -m1 FAIL $(HANDOFF_DIR)/logs/read_scan_chains.log)" >> $(HANDOFF_DIR)/checks/results.txt; \
	fi
	scripts/handoff_summary $(HANDOFF_DIR) --top $(TOP) --corners $(HANDOFF_CORNERS) --modes $(MODES) \
	    $(if $(HANDOFF_MODE_CORNERS),--mode-corners $(HANDOFF_MODE_CORNERS)) | tee $(HANDOFF_DIR)/summary.txt

# on the views of make handoff, the read-backs must reject a truncated abstract and a timing model
# without one of its ports
handoff-fails: | $(TEST_DIR)
	rm -rf $(TEST_DIR)/handoff_bad
	mkdir -p $(TEST_DIR)/handoff_bad/checks $(TEST_DIR)/handoff_bad/liberty
	head -c 60000 $(HANDOFF_DIR)/$(TOP).lef > $(TEST_DIR)/handoff_bad/$(TOP).lef
	sed '/^    pin("ret_ready") {/,/^    }/d' $(HANDOFF_DIR)/liberty/$(TOP)_SS.lib > $(TEST_DIR)/handoff_bad/liberty/$(TOP)_SS.lib
	cp $(HANDOFF_DIR)/checks/flat_SS.txt $(TEST_DIR)/handoff_bad/checks/
	-HANDOFF_DIR=$(TEST_DIR)/handoff_bad DEF=$(HANDOFF_SOURCE)/$(HANDOFF_FINAL).def $(OPENROAD) scripts/handoff_lef.tcl > $(TEST_DIR)/handoff_bad/read_lef.log 2>&1
	-CORNER=SS HANDOFF_DIR=$(TEST_DIR)/handoff_bad $(STA) scripts/handoff_model.tcl > $(TEST_DIR)/handoff_bad/read_model.log 2>&1
	cat $(TEST_DIR)/handoff_bad/checks/results.txt
	if ! grep -q '^$(TOP).lef FAIL' $(TEST_DIR)/handoff_bad/checks/results.txt; then echo "handoff_lef passed the truncated abstract"; exit 1; fi
	if ! grep -q '^liberty/$(TOP)_SS.lib FAIL' $(TEST_DIR)/handoff_bad/checks/results.txt; then echo "handoff_model passed the model without ret_ready"; exit 1; fi
	echo "handoff_lef and handoff_model rejected the damaged views, as they should"

# on the IR report of make handoff, the summary must reject a condition without its factor and a
# drop over the limit that still reads PASS
.PHONY: handoff-ir-fails
handoff-ir-fails: | $(TEST_DIR)
	for bad in unscaled over; do \
	    rm -rf $(TEST_DIR)/handoff_$$bad; mkdir -p $(TEST_DIR)/handoff_$$bad/ir; \
	    cp $(HANDOFF_DIR)/ir/ir_VDD.csv $(HANDOFF_DIR)/ir/ir_VSS.csv $(TEST_DIR)/handoff_$$bad/ir/; \
	done
	sed 's/^power condition: [0-9.]* times /power condition: /' $(HANDOFF_DIR)/ir/ir.log > $(TEST_DIR)/handoff_unscaled/ir/ir.log
	sed 's/^VDD worst drop .*/VDD worst drop 22.40 mV, 3.20% of 0.7 V, at 1.25 times full load, limit 3%: PASS/' \
	    $(HANDOFF_DIR)/ir/ir.log > $(TEST_DIR)/handoff_over/ir/ir.log
	for bad in unscaled over; do \
	    if cmp -s $(HANDOFF_DIR)/ir/ir.log $(TEST_DIR)/handoff_$$bad/ir/ir.log; then echo "the $$bad report equals the hand-off's"; exit 1; fi; \
	    scripts/handoff_summary $(TEST_DIR)/handoff_$$bad --top $(TOP) --corners $(HANDOFF_CORNERS) --modes $(MODES) \
	        > $(TEST_DIR)/handoff_$$bad/summary.txt || true; \
	    grep '^ir/' $(TEST_DIR)/handoff_$$bad/summary.txt; \
	    if ! grep -q '^ir/ .*  FAIL  ' $(TEST_DIR)/handoff_$$bad/summary.txt; then echo "handoff_summary passed the $$bad IR report"; exit 1; fi; \
	done
	echo "handoff_summary rejected the unscaled and the over-limit IR report, as it should"

# every level from its sources to the stream, then the sign-off command and the project's own checks
OWN_CHECKS ?= check-registers check-scan scan-sim mbist-sim xcheck-sim slvt-share idle-power mbist-power transitions $(if $(GRADE),grade-rtl-equiv,random-seeds concurrency-sim)
signoff: gds final
	status=0; \
	signoff run signoff/$(LEVEL).toml $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# release 1.1: the margin ECO on the release 1.0 database
# Hold is repaired to 14 ps at FF on the flow constraints, 4 ps above the target, for the gap between
# new nets timed without wire and their extraction; paths within 14 ps of setup get no hold buffer.
# Each memory clock driver takes the smallest size whose pins see 70 ps at SS without wire.
# After the whole placement is routed again, each combinational cell on a path within 16 ps of setup
# at SS goes from LVT to SLVT in place. The script means to leave alone a cell with a pin within
# 16 ps of hold at FF, but it scales the pin's hold slack, already in ps, by 1e12, so that rule
# leaves no cell; release 1.1's hold at FF is sign-off's figure of the result.
ECO_DIR = $(BUILD)/$(TOP)_margin
ECO_STAMPS = $(ECO_DIR)/stamps
ECO_REPORTS = $(ECO_DIR)/reports
MARGIN_HOLD ?= 14
MARGIN_SETUP ?= 14
MARGIN_MEMORY_SLEW ?= 70
MARGIN_VT_SETUP ?= 16
MARGIN_VT_HOLD ?= 16
margin_env = ECO_DIR=$(ECO_DIR) REPORT_DIR=$(ECO_REPORTS) ECO_HOLD_MARGIN=$(MARGIN_HOLD) ECO_SETUP_MARGIN=$(MARGIN_SETUP) \
	ECO_MEMORY_SLEW=$(MARGIN_MEMORY_SLEW)

.PHONY: margin margin-final margin-gds margin-transitions margin-transitions-fails margin-signoff
margin: $(ECO_DIR)/7_margin.odb

$(ECO_DIR)/logs $(ECO_REPORTS):
	mkdir -p $@

# the final reports extract 6_final.spef
$(STAGE_DIR)/6_final.spef: $(REPORT_DIR)/6_final_summary.txt ;

$(ECO_STAMPS)/7_margin_global: eco/margin.tcl flow/kit.tcl flow/reports.tcl constraints/flow.sdc constraints/$(TOP).sdc \
	$(STAGE_DIR)/6_final.odb $(STAGE_DIR)/6_final.spef FORCE
	@$(call stamp,MARGIN_HOLD=$(MARGIN_HOLD) MARGIN_SETUP=$(MARGIN_SETUP) MARGIN_MEMORY_SLEW=$(MARGIN_MEMORY_SLEW))

# memory clock drivers, hold repair, legalisation and incremental global routing
$(ECO_DIR)/7_margin_global.odb $(ECO_REPORTS)/margin_nets.txt &: $(ECO_STAMPS)/7_margin_global | $(ECO_DIR)/logs $(ECO_REPORTS)
	$(margin_env) $(OPENROAD) -threads $(THREADS) eco/margin.tcl 2>&1 | tee $(ECO_DIR)/logs/7_1_margin.log

$(ECO_STAMPS)/7_margin_route: eco/margin_route.tcl flow/kit.tcl $(ECO_DIR)/7_margin_global.odb $(ECO_REPORTS)/margin_nets.txt FORCE
	@$(call stamp,ROUTE_THREADS=$(ROUTE_THREADS))

# detailed routing of the whole ECO placement on the guides of its incremental global route, then fill
$(ECO_DIR)/7_margin_routed.odb: $(ECO_STAMPS)/7_margin_route
	$(margin_env) $(OPENROAD) -threads $(ROUTE_THREADS) eco/margin_route.tcl 2>&1 | tee $(ECO_DIR)/logs/7_2_margin_route.log

$(ECO_STAMPS)/7_margin_extract: eco/margin_extract.tcl flow/kit.tcl $(ECO_DIR)/7_margin_routed.odb FORCE
	@$(call stamp,)

$(ECO_DIR)/7_margin_routed.spef: $(ECO_STAMPS)/7_margin_extract
	$(margin_env) $(OPENROAD) -threads $(THREADS) eco/margin_extract.tcl 2>&1 | tee $(ECO_DIR)/logs/7_3_margin_extract.log

$(ECO_STAMPS)/7_margin_vt: eco/margin_vt.tcl flow/kit.tcl flow/reports.tcl constraints/func.sdc constraints/$(TOP).sdc \
	$(ECO_DIR)/7_margin_routed.odb $(ECO_DIR)/7_margin_routed.spef FORCE
	@$(call stamp,MARGIN_VT_SETUP=$(MARGIN_VT_SETUP) MARGIN_VT_HOLD=$(MARGIN_VT_HOLD))

# setup margin by threshold voltage in place on the routed database, then its DEF and netlist
$(ECO_DIR)/7_margin.odb $(ECO_DIR)/7_margin.v $(ECO_DIR)/7_margin.def &: $(ECO_STAMPS)/7_margin_vt
	$(margin_env) ECO_VT_SETUP=$(MARGIN_VT_SETUP) ECO_VT_HOLD=$(MARGIN_VT_HOLD) $(OPENROAD) -threads $(THREADS) eco/margin_vt.tcl 2>&1 \
	    | tee $(ECO_DIR)/logs/7_4_margin_vt.log

# final reports of every mode, with their extraction, by the release 1.0 script
margin-final: $(ECO_REPORTS)/7_margin_summary.txt

$(ECO_STAMPS)/7_final: flow/final.tcl flow/kit.tcl flow/reports.tcl $(MODES:%=constraints/%.sdc) constraints/$(TOP).sdc $(ECO_DIR)/7_margin.odb FORCE
	@$(call stamp,MODES=$(MODES))

$(ECO_REPORTS)/7_margin_summary.txt $(ECO_DIR)/7_margin.spef &: $(ECO_STAMPS)/7_final
	rm -f $(ECO_DIR)/7_margin.spef
	for mode in $(MODES); do \
	    MODE=$$mode STAGE_DIR=$(ECO_DIR) REPORT_DIR=$(ECO_REPORTS) FINAL=7_margin $(OPENROAD) -threads $(THREADS) flow/final.tcl 2>&1 \
	        | tee $(ECO_DIR)/logs/7_final_$$mode.log; \
	done
	cat $(MODES:%=$(ECO_REPORTS)/6_final_%.txt) > $@

margin-gds: $(ECO_DIR)/7_margin.gds

$(ECO_STAMPS)/7_gds: flow/gds.py $(ECO_DIR)/7_margin.def FORCE
	@$(call stamp,MACROS=$(MACROS))

$(ECO_DIR)/7_margin.gds: $(ECO_STAMPS)/7_gds
	klayout -b -r flow/gds.py -rd design=$(ECO_DIR)/7_margin.def -rd gds=$@ 2>&1 | tee $(ECO_DIR)/logs/7_gds.log

# memory clock pins within 100 ps at SS and every pin within 90% of its slew limit
margin-transitions: $(ECO_REPORTS)/7_margin_summary.txt | $(ECO_DIR)/logs
	DB=$(ECO_DIR)/7_margin.odb SPEF=$(ECO_DIR)/7_margin.spef $(OPENROAD) -threads $(THREADS) scripts/transitions.tcl 2>&1 \
	    | tee $(ECO_DIR)/logs/transitions.log

# the same on the final database of a level, the speed grade's with GRADE
.PHONY: transitions
transitions: $(REPORT_DIR)/6_final_summary.txt | $(LOG_DIR)
	DB=$(STAGE_DIR)/$(FINAL).odb SPEF=$(STAGE_DIR)/$(FINAL).spef MEMORY_SLEW_PS=$(MARGIN_MEMORY_SLEW) \
	    $(call grade_run,scripts/transitions.tcl,$(THREADS)) 2>&1 | tee $(LOG_DIR)/transitions.log

# the check must reject release 1.0, whose memory clock pins see up to 237 ps
# on the final database, the check must reject bounds that its figures break: memory clock pins
# within 50 ps and every pin within 80% of its limit (the tenth route reads 67.5 ps and 84.8%)
.PHONY: transitions-fails
transitions-fails: $(REPORT_DIR)/6_final_summary.txt | $(TEST_DIR)
	status=0; DB=$(STAGE_DIR)/$(FINAL).odb SPEF=$(STAGE_DIR)/$(FINAL).spef MEMORY_SLEW_PS=50 SLEW_SHARE=0.8 \
	    $(call grade_run,scripts/transitions.tcl,$(THREADS)) > $(TEST_DIR)/transitions_tight.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^memory clock .* FAIL$$' $(TEST_DIR)/transitions_tight.log \
	        || ! grep -q '^FAIL: .* (80% of ' $(TEST_DIR)/transitions_tight.log; then \
	    echo "transitions did not reject the tight bounds (exit $$status)"; exit 1; \
	fi
	echo "transitions rejected the tight bounds, as it should"

margin-transitions-fails: $(REPORT_DIR)/6_final_summary.txt | $(TEST_DIR)
	status=0; DB=$(STAGE_DIR)/6_final.odb SPEF=$(STAGE_DIR)/6_final.spef $(OPENROAD) -threads $(THREADS) scripts/transitions.tcl \
	    > $(TEST_DIR)/transitions_release_1.0.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^memory clock .* FAIL$$' $(TEST_DIR)/transitions_release_1.0.log; then \
	    echo "transitions did not reject the release 1.0 memory clocks (exit $$status)"; exit 1; \
	fi
	echo "transitions rejected the release 1.0 memory clocks, as it should"

# two GDSII streams of one layout: every record equal apart from the header dates
GDS_A ?= $(STAGE_DIR)/6_final.gds
GDS_B ?= $(ECO_DIR)/7_margin.gds
.PHONY: gds-same gds-same-fails
gds-same:
	scripts/gds_same.py $(GDS_A) $(GDS_B)

# gds_same must reject a stream cut off halfway and one with a coordinate moved by one unit
gds-same-fails: | $(TEST_DIR)
	tests/cases/gds_damage $(GDS_A) $(TEST_DIR)/gds_truncated.gds $(TEST_DIR)/gds_moved.gds
	scripts/gds_same.py $(GDS_A) $(GDS_A)
	for bad in truncated moved; do \
	    status=0; scripts/gds_same.py $(GDS_A) $(TEST_DIR)/gds_$$bad.gds || status=$$?; \
	    if [ $$status -ne 1 ]; then echo "gds_same passed the $$bad stream (exit $$status)"; exit 1; fi; \
	done
	rm -f $(TEST_DIR)/gds_truncated.gds $(TEST_DIR)/gds_moved.gds
	echo "gds_same rejected the truncated and the moved stream, as it should"

# the ECO's sign-off run, then the own checks on its netlist
margin_checks = CHECK_NETLIST=$(ECO_DIR)/7_margin.v SCAN_NETLIST=$(ECO_DIR)/7_margin.v POWER_SPEF=$(ECO_DIR)/7_margin.spef \
	LOG_DIR=$(ECO_DIR)/logs TEST_DIR=$(ECO_DIR)/tests MBIST_CONFIG=signoff/$(TOP)_margin.toml MBIST_WORK=$(ECO_DIR)/mbist_power \
	FULL_LOAD_REPORT=$(BUILD)/signoff/$(TOP)_margin/report.json
margin-signoff: margin-final margin-gds
	status=0; \
	signoff run signoff/$(TOP)_margin.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS) margin-transitions; do $(MAKE) --no-print-directory $$check $(margin_checks) || status=1; done; \
	exit $$status

# every chain traced in a netlist, the signed-off one by default, against its definition
SCAN_NETLIST ?= $(STAGE_DIR)/$(FINAL).v
check-scan: $(STAGE_DIR)/4_scan.odb $(SCAN_NETLIST)
	scripts/scan_chains --netlist $(SCAN_NETLIST) --chains $(STAGE_DIR)/4_scan_chains.txt | tee $(LOG_DIR)/scan_chains.log

# the check must reject a netlist whose chain follows a synchronizer's first stage with a flop that
# the stage's data does not reach
.PHONY: check-scan-fails
check-scan-fails: $(STAGE_DIR)/4_scan.odb $(SCAN_NETLIST) | $(TEST_DIR)
	tests/cases/sync_data_cut $(SCAN_NETLIST) $(TEST_DIR)/sync_data_cut.v
	status=0; scripts/scan_chains --netlist $(TEST_DIR)/sync_data_cut.v --chains $(STAGE_DIR)/4_scan_chains.txt \
	    > $(TEST_DIR)/sync_data_cut.log || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL  chain .* follows synchronizer stage u_mbist.u_request_sync.stage' $(TEST_DIR)/sync_data_cut.log; then \
	    echo "scan_chains did not reject the cut synchronizer (exit $$status)"; exit 1; \
	fi
	echo "scan_chains rejected the cut synchronizer, as it should"

# a pattern shifted through every chain of that netlist
scan-sim: $(STAGE_DIR)/4_scan.odb $(SCAN_NETLIST) | $(TEST_DIR)
	scripts/scan_shift_sim --netlist $(SCAN_NETLIST) --chains $(STAGE_DIR)/4_scan_chains.txt \
	    --work $(TEST_DIR)/scan_shift | tee $(LOG_DIR)/scan_shift.log

# both checks must reject a netlist in which one chain link skips a flop
scan-sim-fails: $(STAGE_DIR)/4_scan.odb | $(TEST_DIR)
	tests/cases/scan_broken_link $(STAGE_DIR)/4_scan.v $(STAGE_DIR)/4_scan_chains.txt $(TEST_DIR)/4_scan_broken.v
	status=0; scripts/scan_shift_sim --netlist $(TEST_DIR)/4_scan_broken.v --chains $(STAGE_DIR)/4_scan_chains.txt \
	    --work $(TEST_DIR)/4_scan_broken || status=$$?; \
	if [ $$status -ne 1 ]; then echo "scan_shift_sim did not reject the broken chain (exit $$status)"; exit 1; fi
	if scripts/scan_chains --netlist $(TEST_DIR)/4_scan_broken.v --chains $(STAGE_DIR)/4_scan_chains.txt > /dev/null; then \
	    echo "scan_chains passed the broken chain"; exit 1; \
	fi
	echo "scan_shift_sim and scan_chains rejected the broken chain, as they should"

# flop names of the synthesized netlist against the RTL's register bits
check-registers: $(STAGE_DIR)/1_synth.v | $(TEST_DIR) $(LOG_DIR)
	scripts/register_names --netlist $(STAGE_DIR)/1_synth.v --work $(TEST_DIR)/register_names | tee $(LOG_DIR)/register_names.log

# the check must reject a netlist in which one flop is named after an array element that does not exist
check-registers-fails: $(STAGE_DIR)/1_synth.v | $(TEST_DIR)
	tests/cases/register_renamed $(STAGE_DIR)/1_synth.v $(TEST_DIR)/1_synth_renamed.v | tee $(TEST_DIR)/register_renamed.txt
	renamed=$$(awk '{print $$NF}' $(TEST_DIR)/register_renamed.txt); \
	status=0; scripts/register_names --netlist $(TEST_DIR)/1_synth_renamed.v --work $(TEST_DIR)/register_renamed \
	    > $(TEST_DIR)/register_renamed.log || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qxF "      $$renamed" $(TEST_DIR)/register_renamed.log; then \
	    echo "register_names did not reject $$renamed (exit $$status)"; exit 1; \
	fi
	echo "register_names rejected the renamed flop, as it should"

# the bench's random test at seeds 1 to 200 on the RTL (design review R27 and R28)
random-seeds: | $(TEST_DIR) $(LOG_DIR)
	scripts/random_seeds --work $(TEST_DIR)/random_seeds --seeds 1-200 --jobs $(THREADS) | tee $(LOG_DIR)/random_seeds.log

# with the credit write or the key reload taken back to before the mend, seed 184 or seed 26 must fail
random-seeds-fails: | $(TEST_DIR)
	for case in credit_write_early:rss_regs:184 key_reload_between_slices:rss_hash:26; do \
	    IFS=: read -r name file seed <<< "$$case"; \
	    mkdir -p $(TEST_DIR)/$$name; \
	    patch -s -o - rtl/$$file.sv tests/cases/$$name.patch > $(TEST_DIR)/$$name/$$file.sv; \
	    status=0; scripts/random_seeds --work $(TEST_DIR)/$$name/seeds --rtl-override $(TEST_DIR)/$$name \
	        --seeds 184,26 --jobs 2 > $(TEST_DIR)/$$name/seeds.log || status=$$?; \
	    if [ $$status -ne 1 ] || ! grep -q "^seed $$seed: BENCH FAIL" $(TEST_DIR)/$$name/seeds.log; then \
	        echo "random_seeds did not fail seed $$seed with $$name (exit $$status)"; exit 1; \
	    fi; \
	    grep "^seed" $(TEST_DIR)/$$name/seeds.log; \
	done
	echo "random_seeds failed both unmended copies, as it should"

# key and credit writes against traffic, at hash widths 96, 144 and 288
concurrency-sim: $(RTL_FILES) tests/benches/concurrency_tb.sv | $(TEST_DIR) $(LOG_DIR)
	scripts/concurrency_sim --work $(TEST_DIR)/concurrency | tee $(LOG_DIR)/concurrency_sim.log

# the bench must reject a credit write that acts before an IPv6 descriptor accepted ahead of it decides,
# and a key reload between the slices of one descriptor, each by its own rule, at widths 96 and 144
concurrency-sim-fails: $(RTL_FILES) tests/benches/concurrency_tb.sv | $(TEST_DIR)
	tests/cases/concurrency_unmended --work $(TEST_DIR)/concurrency_unmended | tee $(TEST_DIR)/concurrency_unmended.log
	echo "concurrency_sim rejected the early credit write and the key reload between slices, as it should"

# own checks on a netlist, the routed one by default
CHECK_NETLIST ?= $(STAGE_DIR)/$(FINAL).v
POWER_SPEF ?= $(if $(filter %$(FINAL).v,$(CHECK_NETLIST)),$(STAGE_DIR)/$(FINAL).spef)

# memory BIST through the TAP, clean and with a stuck bit in each macro in turn
mbist-sim: $(CHECK_NETLIST) | $(TEST_DIR) $(LOG_DIR)
	scripts/mbist_netlist_sim $(CHECK_NETLIST) --work $(TEST_DIR)/mbist --log $(LOG_DIR)/mbist_netlist_sim.log

# the check must reject a macro model whose stuck bit never reaches its read data
mbist-sim-fails: $(CHECK_NETLIST) | $(TEST_DIR)
	status=0; scripts/mbist_netlist_sim $(CHECK_NETLIST) --models tests/cases/mbist_hidden_fault --macro 0 \
	    --work $(TEST_DIR)/mbist_hidden_fault || status=$$?; \
	if [ $$status -ne 1 ]; then echo "mbist_netlist_sim did not reject the hidden fault (exit $$status)"; exit 1; fi
	echo "mbist_netlist_sim rejected the hidden fault, as it should"

# no control output unknown after reset, in a four-state simulation
xcheck-sim: $(CHECK_NETLIST) | $(TEST_DIR) $(LOG_DIR)
	scripts/xcheck_sim $(CHECK_NETLIST) --work $(TEST_DIR)/xcheck | tee $(LOG_DIR)/xcheck_sim.log

xcheck-sim-fails: $(CHECK_NETLIST) | $(TEST_DIR)
	tests/cases/xcheck_stale_output $(CHECK_NETLIST) $(TEST_DIR)/xcheck_stale.v
	status=0; scripts/xcheck_sim $(TEST_DIR)/xcheck_stale.v --work $(TEST_DIR)/xcheck_stale || status=$$?; \
	if [ $$status -ne 1 ]; then echo "xcheck_sim did not reject the unreset output (exit $$status)"; exit 1; fi
	echo "xcheck_sim rejected the unreset output, as it should"

# SLVT share of the standard cells
slvt-share: $(CHECK_NETLIST) | $(LOG_DIR)
	scripts/slvt_share $(CHECK_NETLIST) | tee $(LOG_DIR)/slvt_share.log

slvt-share-fails: $(CHECK_NETLIST) | $(TEST_DIR)
	tests/cases/slvt_swap $(CHECK_NETLIST) $(TEST_DIR)/slvt_swapped.v
	status=0; scripts/slvt_share $(TEST_DIR)/slvt_swapped.v || status=$$?; \
	if [ $$status -ne 1 ]; then echo "slvt_share did not reject 40% SLVT (exit $$status)"; exit 1; fi
	echo "slvt_share rejected 40% SLVT, as it should"

# idle against full-load standard-cell power, from the bench's idle and workload runs
idle-power: $(CHECK_NETLIST) | $(TEST_DIR) $(LOG_DIR)
	scripts/idle_power $(CHECK_NETLIST) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) --work $(TEST_DIR)/idle_power \
	    --period-ns $(PERIOD_NS) --sdc $(SDC_DIR)/func.sdc | tee $(LOG_DIR)/idle_power.log

# power of the clock tree cells by kind, on the idle run's activity from idle-power
clock-tree-power: $(CHECK_NETLIST) | $(TEST_DIR) $(LOG_DIR)
	scripts/clock_tree_power $(CHECK_NETLIST) --spef $(POWER_SPEF) --saif $(TEST_DIR)/idle_power/idle.saif \
	    --work $(TEST_DIR)/clock_tree_power --sdc $(SDC_DIR)/func.sdc | tee $(LOG_DIR)/clock_tree_power.log

idle-power-fails: $(CHECK_NETLIST) | $(TEST_DIR)
	tests/cases/idle_gates_open $(CHECK_NETLIST) $(TEST_DIR)/gates_open.v
	scripts/idle_power $(TEST_DIR)/gates_open.v --work $(TEST_DIR)/idle_gates_open > $(TEST_DIR)/idle_gates_open.log || true
	if ! grep -q '^idle/full-load .* FAIL$$' $(TEST_DIR)/idle_gates_open.log; then \
	    echo "idle_power passed the open clock gates"; exit 1; \
	fi
	echo "idle_power rejected the open clock gates, as it should"

# power on the MBIST march against the full-load figure of the last whole sign-off run
FULL_LOAD_REPORT ?= $(BUILD)/signoff/$(LEVEL)/report.json
MBIST_CONFIG ?= signoff/$(LEVEL).toml
MBIST_WORK ?= $(STAGE_DIR)/mbist_power
mbist-power: $(STAGE_DIR)/$(FINAL).odb | $(LOG_DIR)
	scripts/mbist_power --config $(MBIST_CONFIG) --work $(MBIST_WORK) --full-load $(FULL_LOAD_REPORT) | tee $(LOG_DIR)/mbist_power.log

# the check must fail when the full-load figure lies below the MBIST one
mbist-power-fails: $(STAGE_DIR)/$(FINAL).odb | $(TEST_DIR)
	status=0; scripts/mbist_power --work $(TEST_DIR)/mbist_power_low --full-load tests/cases/full_load_low.json || status=$$?; \
	if [ $$status -ne 1 ]; then echo "mbist_power passed a full load below the MBIST power (exit $$status)"; exit 1; fi
	echo "mbist_power rejected the low full-load figure, as it should"

# floorplan and scan targets on a database, by default the placed one
CHECK_DATABASE ?= $(STAGE_DIR)/3_place.odb
check-floorplan: $(CHECK_DATABASE)
	$(OPENROAD) -db $(CHECK_DATABASE) scripts/check_floorplan

# the check must reject a free-list pair whose pin columns do not face each other
check-floorplan-fails: $(STAGE_DIR)/3_1_global.odb | $(TEST_DIR)
	BAD_DATABASE=$(TEST_DIR)/unmirrored.odb $(OPENROAD) -db $(STAGE_DIR)/3_1_global.odb tests/cases/unmirrored_memory.tcl
	if $(OPENROAD) -db $(TEST_DIR)/unmirrored.odb scripts/check_floorplan; then \
	    echo "check_floorplan passed a floorplan with an unmirrored memory"; exit 1; \
	else \
	    echo "check_floorplan rejected the unmirrored memory, as it should"; \
	fi

# bump feed points of the sign-off power file, which every configuration includes, from the floorplan stage
POWER_FILE = signoff/$(TOP)_power.toml
.PHONY: power-sources power-sources-check power-sources-check-fails
power-sources: $(STAGE_DIR)/2_floorplan.odb
	scripts/power_sources --floorplan $(STAGE_DIR)/power_sources.toml --config $(POWER_FILE)

power-sources-check: $(STAGE_DIR)/2_floorplan.odb
	scripts/power_sources --check --floorplan $(STAGE_DIR)/power_sources.toml --config $(POWER_FILE)

# the check must reject a power file whose first feed point lies on another layer
power-sources-check-fails: $(STAGE_DIR)/2_floorplan.odb | $(TEST_DIR)
	sed '0,/^    \["[^"]*"/s//    ["M1"/' $(POWER_FILE) > $(TEST_DIR)/power_moved.toml
	if cmp -s $(POWER_FILE) $(TEST_DIR)/power_moved.toml; then echo "the damaged copy equals $(POWER_FILE)"; exit 1; fi
	status=0; scripts/power_sources --check --floorplan $(STAGE_DIR)/power_sources.toml --config $(TEST_DIR)/power_moved.toml \
	    > $(TEST_DIR)/power_moved.log || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'FAIL' $(TEST_DIR)/power_moved.log; then \
	    echo "power_sources passed the moved feed point (exit $$status)"; exit 1; \
	fi
	echo "power_sources rejected the moved feed point, as it should"

# continuous integration: through global placement, then the floorplan and scan targets
ci-place: $(STAGE_DIR)/3_1_global.odb
	$(MAKE) check-floorplan CHECK_DATABASE=$(STAGE_DIR)/3_1_global.odb

# constraints and taps in every mode, on the globally placed design
early: $(STAGE_DIR)/3_1_global.odb
	signoff run signoff/$(LEVEL).toml --early $(STAGE_DIR)/3_1_global.odb -j $(THREADS)

# layout picture of the placement, registers coloured by unit
picture: $(STAGE_DIR)/3_place.odb flow/picture.py
	klayout -b -r flow/picture.py -rd placement=$(REPORT_DIR)/placement.txt -rd image=runs/kurrajong_rss_place.png

# design description, bench, and later mutants and coverage, by the sign-off command
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
function:
	signoff run signoff/$(TOP).toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function

# reference model against the published hash examples and its own cases
model:
	$(MAKE) -C model check BUILD=$(abspath $(BUILD))/model

# the continuous-integration set, one line a step and a closing count
# The steps of a group run side by side, each into its own log, which is printed when the group
# ends: the function checks and the reference model beside the flow to global placement, whose
# synthesis runs on one core, then the two checks that read the placed database.
CI_GROUPS ?= function,model,ci-place check-floorplan-fails,early,random-seeds,concurrency-sim,power-sources-check random-seeds-fails,concurrency-sim-fails
CI_LOG_DIR = $(BUILD)/ci
ci:
	@mkdir -p $(CI_LOG_DIR); passed=0; failed=0; \
	for group in $(CI_GROUPS); do \
	    steps="$${group//,/ }"; pids=""; \
	    for step in $$steps; do \
	        $(MAKE) --no-print-directory $$step > $(CI_LOG_DIR)/$$step.log 2>&1 & pids="$$pids $$!"; \
	    done; \
	    set -- $$pids; \
	    for step in $$steps; do \
	        if wait $$1; then status=PASSED; passed=$$((passed + 1)); else status=FAILED; failed=$$((failed + 1)); fi; \
	        shift; \
	        echo "=== $$step"; cat $(CI_LOG_DIR)/$$step.log; echo "$$status: $$step"; \
	    done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(STAGE_DIR)
