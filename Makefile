# Aucuba-SPP build: RTL checks, synthesis, layout and sign-off
# Tool command lines live in tools/tools.mk.

SHELL := /bin/bash

# The level: the chip (aucuba), or the deep-buffer derivative
# (aucuba_deep), which builds from the same sources with the define
# AUCUBA_DEEP and its own event banks, layout settings and build folder.
#   make deep-signoff    or    make LEVEL=aucuba_deep TARGET
LEVEL ?= aucuba
ifeq ($(LEVEL),aucuba)
BUILD = build
DESIGN = design.json
FLOW_NICKNAME = aucuba
FLOW_CONFIG = flow/config.mk
FLOW_CONFIGS = flow/config.mk
EVENT_SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist
OTHER_LEVEL_RTL = rtl/sram_1p_1024x32.sv
RTL_DEFINES =
CTS_HOOKS =
VIEW_NAME = aucuba_chip
LAYOUT_IMAGE = runs/layout.png
PINOUT_DOC = doc/pinout.rst
PINOUT_OPTIONS =
else ifeq ($(LEVEL),aucuba_deep)
BUILD = build/deep
DESIGN = designs/aucuba_deep.json
FLOW_NICKNAME = aucuba_deep
FLOW_CONFIG = flow/deep.mk
FLOW_CONFIGS = flow/config.mk flow/deep.mk
EVENT_SRAM = RM_IHPSG13_1P_1024x32_c2_bm_bist
OTHER_LEVEL_RTL = rtl/sram_1p_512x32.sv
RTL_DEFINES = AUCUBA_DEEP
CTS_HOOKS = flow/deep_cts.tcl flow/macro_clock.tcl
VIEW_NAME = aucuba_deep_chip
LAYOUT_IMAGE = runs/layout_deep.png
PINOUT_DOC = doc/pinout_deep.rst
PINOUT_OPTIONS = --chip Aucuba-SPP-D --make "make deep-views"
else
$(error LEVEL is aucuba or aucuba_deep, not $(LEVEL))
endif
CONFIG = signoff/$(LEVEL).toml
PLACED_DEF = $(BUILD)/flow/results/ihp-sg13g2/$(FLOW_NICKNAME)/base/3_place.def

.DEFAULT_GOAL := all
$(shell mkdir -p $(BUILD))

# Content stamps
# Each stage result has a stamp beside it (RESULT.inputs) that lists the
# hashes of the files the stage reads and the settings it is given. The
# stamp rule runs every time, but writes the stamp only when that list
# changes, and then removes the result, so the stage runs again. When the
# list is unchanged the stamp takes the result's date, so that touched
# sources and a build folder copied with new dates rebuild nothing.
FORCE:
.DELETE_ON_ERROR:

write_stamp = @mkdir -p $(@D) && sha256sum $(1) > $@.new $(if $(2),&& echo '$(2)' >> $@.new) && \
	if cmp -s $@.new $@; then \
	  rm $@.new; test ! -e $(basename $@) || touch -r $(basename $@) $@; \
	else \
	  echo "$(basename $@) out of date:" \
	    $$(test -e $@ && diff $@ $@.new | sed -n 's/^> [0-9a-f]\{64\}  //p; s/^> //p' || echo no stamp); \
	  rm -f $(basename $@); mv $@.new $@; \
	fi

include tools/tools.mk

SRAMS = RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist $(EVENT_SRAM)
FLOW_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
            $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
            $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
            $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
            $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
            $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
FINAL = $(BUILD)/flow/results/ihp-sg13g2/$(FLOW_NICKNAME)/base/6_final

.PHONY: all signoff views layout-image power-virus bench mutants early flow-checks check-floorplan check-routed \
        checks-refuse ci clock-tree tm2-spacing scan-shift own-checks

all: finish

# Any target of the deep-buffer derivative, as in make deep-signoff
deep-%:
	$(MAKE) --no-print-directory LEVEL=aucuba_deep $*

# The whole sign-off of both levels, with the project's own checks on the
# final layout
IO_CONFIG = signoff/aucuba_io.toml
signoff: finish
	signoff run $(IO_CONFIG) -j 3 --out $(BUILD)/signoff/aucuba_io > $(BUILD)/signoff_aucuba_io.log 2>&1 & io_run=$$!; \
	  $(MAKE) production-test > $(BUILD)/production_test.log 2>&1 & test_run=$$!; \
	  signoff run $(CONFIG) -j $(THREADS) --out $(BUILD)/signoff/$(LEVEL); verdict=$$?; \
	  wait $$io_run; io=$$?; cat $(BUILD)/signoff_aucuba_io.log; \
	  $(MAKE) own-checks bench-4state mode-compare scan-enable-timing; own=$$?; \
	  $(MAKE) reset-assertion-timing; reset=$$?; \
	  wait $$test_run; tests=$$?; cat $(BUILD)/production_test.log; \
	  $(MAKE) shift-power shift-power-refuse; shift=$$?; \
	  $(MAKE) at-speed-checks; speed=$$?; \
	  test $$io -eq 0 -a $$verdict -eq 0 -a $$own -eq 0 -a $$reset -eq 0 -a $$tests -eq 0 -a $$shift -eq 0 \
	    -a $$speed -eq 0

# Checks of the at-speed bursts that need the sign-off run's parasitics or
# the layout: the mode switch, the timing simulation and the bursts' power
AT_SPEED_CHECKS = mode-switch mode-switch-refuse timing-sim timing-sim-cut timing-sim-refuse burst-power \
	burst-power-refuse $(if $(filter aucuba_deep,$(LEVEL)),timing-sim-banks)
.PHONY: at-speed-checks
at-speed-checks:
	failed=""; for target in $(AT_SPEED_CHECKS); do \
	  echo "=== $$target"; $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "AT-SPEED CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "AT-SPEED CHECKS PASS: $(AT_SPEED_CHECKS)"

# Readout pad views: sg13g2_IOPadTriOut30mA characterized at the chip's
# corners into pad/lib, and the same grid with the diode models' breakdown
# emission coefficient removed, which only shows that the characterizer
# runs end to end (record Readout pad views)
.PHONY: pad-views pad-diagnostic pad-diode-step
pad-views:
	python3 pad/characterize.py --corner all -j $(THREADS) --out pad/lib --work $(BUILD)/pad_char
pad-diagnostic:
	python3 pad/characterize.py --corner all -j $(THREADS) --diagnostic-diodes \
	  --out $(BUILD)/pad_char/diagnostic --work $(BUILD)/pad_char

# The step in the kit's antenna diode model that stops the characterization:
# exits 0 while the step and the time-step failure are still there
pad-diode-step:
	pad/diode_step.sh $(BUILD)/pad_char/diode_step

# Hand-off views of the released layout, read back
# by the tools that use them. SPEF, IR maps and activity come from the
# sign-off run of that layout. Both chips' layouts keep the RTL top
# aucuba_chip, so the derivative's views are renamed to VIEW_NAME: the GDS
# top cell and every structure that is not the kit's, the netlist module,
# the LEF macro and the Liberty cells.
VIEWS = $(BUILD)/views
VIEW_FINAL ?= $(FINAL)
VIEW_PATCH ?=
SIGNOFF_RUN ?= $(BUILD)/signoff/$(LEVEL)
STITCH_LOG = $(BUILD)/flow/logs/ihp-sg13g2/$(FLOW_NICKNAME)/base/3_3_place_gp.log
TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
           $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
           $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
IR_MAPS = scripts/ir_maps.py
FLOW_TOP = aucuba_chip
KIT_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
          $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
ifeq ($(VIEW_NAME),$(FLOW_TOP))
view_file = cp $(2) $(3)
else
view_file = python3 scripts/rename_view.py $(1) $(2) $(3) --top $(FLOW_TOP) --name $(VIEW_NAME) \
	  $(if $(filter gds,$(1)),--kit $(KIT_GDS))
endif
views: finish
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/ir
	$(call view_file,gds,$(VIEW_FINAL).gds,$(VIEWS)/$(VIEW_NAME).gds)
	$(call view_file,netlist,$(VIEW_FINAL).v,$(VIEWS)/$(VIEW_NAME).v)
	cp constraints/func.sdc constraints/shift.sdc constraints/capture.sdc $(VIEWS)/
	mkdir -p $(VIEWS)/test
	cp $(STIL) $(dir $(STIL))test_time.txt $(FAULT_DIR)/coverage.txt $(FAULT_DIR)/coverage.tsv $(FAULT_DIR)/coverage.log \
	  $(VIEWS)/test/
	set -o pipefail; python3 scripts/scan_chains.py $(VIEW_FINAL).v $(VIEWS) --lef $(FLOW_LEFS) \
	  $(if $(SCAN_LENGTHS),--expect $(SCAN_LENGTHS),--stitch-log $(STITCH_LOG)) $(if $(VIEW_PATCH),--patch $(VIEW_PATCH)) | tee $(VIEWS)/scan_chains.log
	python3 scripts/pinout.py $(VIEW_FINAL).def $(PINOUT_DOC) $(VIEWS)/pinout.csv --lef $(FLOW_LEFS) \
	  --chains $(VIEWS)/scan_chains_summary.csv --shift-sdc constraints/shift.sdc $(PINOUT_OPTIONS)
	cp $(SIGNOFF_RUN)/report.json $(VIEWS)/signoff_report.json
	cp $(SIGNOFF_RUN)/parasitics/*.spef $(VIEWS)/
	cp $(SIGNOFF_RUN)/ir/*.voltage.csv $(SIGNOFF_RUN)/ir/*.current.csv $(VIEWS)/ir/
	cp $(SIGNOFF_RUN)/activity/activity.tcl $(VIEWS)/ir/virus_activity.tcl
	python3 $(IR_MAPS) $(SIGNOFF_RUN) $(VIEWS)/ir
	$(call write_view,slow_1p08V_125C,$(SLOW_LIBS),1)
	$(call write_view,typ_1p20V_25C,$(TYP_LIBS),0)
	$(call write_view,fast_1p32V_m40C,$(FAST_LIBS),0)
	python3 atpg/stil_read.py lint $(VIEWS)/test/$(notdir $(STIL))
	grep -q "^COVERAGE PASS" $(VIEWS)/test/coverage.log
	VIEW_NAME=$(VIEW_NAME) FLOW_TOP=$(FLOW_TOP) MACROS="$(SRAMS)" \
	  scripts/read_views.sh $(VIEWS) $(VIEW_FINAL).gds $(VIEW_FINAL).def

write_view = DEF=$(VIEW_FINAL).def LEF_FILES="$(FLOW_LEFS)" LIB_FILES="$(2)" SPEF=$(VIEWS)/$(1).spef \
	SDC=constraints/func.sdc CORNER=$(1) VIEW_DIR=$(VIEWS) VIEW_NAME=$(VIEW_NAME) WRITE_LEF=$(3) \
	openroad -exit -no_init -threads 1 flow/write_views.tcl > $(VIEWS)/$(1).log 2>&1 \
	  || { tail -20 $(VIEWS)/$(1).log; exit 1; }

# Structure names that the two chips' GDS views share. A shuttle merge or
# an integrator's library takes one definition for each name, so only the
# kit's cells may be shared.
GDS_NAMES ?= build/views/aucuba_chip.gds build/deep/views/aucuba_deep_chip.gds
GDS_NAMES_KIT = $(sort $(KIT_GDS) $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds \
                $(SRAM_DIR)/gds/RM_IHPSG13_1P_1024x32_c2_bm_bist.gds)
GDS_NAME_CASES = $(BUILD)/checks/gds_names
.PHONY: gds-names gds-names-refuse
gds-names:
	python3 scripts/gds_names.py $(GDS_NAMES) --kit $(GDS_NAMES_KIT)

# A small chip renamed as the views rename it passes; the same chip with
# only its top cell renamed, a missing file and a file that is not GDS
# fail, and so does a renamed chip with one fill cell moved
gds-names-refuse:
	python3 tests/cases/gds_names/make_cases.py $(GDS_NAME_CASES)
	python3 scripts/rename_view.py gds $(GDS_NAME_CASES)/chip.gds $(GDS_NAME_CASES)/view.gds --top aucuba_chip \
	  --name aucuba_deep_chip --kit $(GDS_NAME_CASES)/kit.gds
	python3 scripts/rename_view.py compare $(GDS_NAME_CASES)/chip.gds $(GDS_NAME_CASES)/view.gds --top aucuba_chip \
	  --name aucuba_deep_chip
	python3 scripts/gds_names.py $(GDS_NAME_CASES)/chip.gds $(GDS_NAME_CASES)/view.gds --kit $(GDS_NAME_CASES)/kit.gds
	python3 scripts/gds_names.py $(GDS_NAME_CASES)/chip.gds $(GDS_NAME_CASES)/top_only.gds \
	  --kit $(GDS_NAME_CASES)/kit.gds > $(GDS_NAME_CASES)/top_only.log; \
	  test $$? -eq 1 && grep -qxF "GDS NAMES FAIL 3 shared structure names are not the kit's: FILL_METAL1, VIA_Via1_YY, sealring" \
	  $(GDS_NAME_CASES)/top_only.log
	python3 scripts/gds_names.py $(GDS_NAME_CASES)/chip.gds $(GDS_NAME_CASES)/absent.gds \
	  --kit $(GDS_NAME_CASES)/kit.gds > $(GDS_NAME_CASES)/absent.log; \
	  test $$? -eq 1 && grep -qxF "GDS NAMES FAIL no file $(GDS_NAME_CASES)/absent.gds" $(GDS_NAME_CASES)/absent.log
	python3 scripts/gds_names.py $(GDS_NAME_CASES)/chip.gds $(GDS_NAME_CASES)/not_gds.gds \
	  --kit $(GDS_NAME_CASES)/kit.gds > $(GDS_NAME_CASES)/not_gds.log; \
	  test $$? -eq 1 && grep -q "^GDS NAMES FAIL cannot read $(GDS_NAME_CASES)/not_gds.gds: Stream has unknown format" \
	  $(GDS_NAME_CASES)/not_gds.log
	python3 scripts/rename_view.py compare $(GDS_NAME_CASES)/chip.gds $(GDS_NAME_CASES)/moved_fill.gds --top aucuba_chip \
	  --name aucuba_deep_chip > $(GDS_NAME_CASES)/moved_fill.log; \
	  test $$? -eq 1 && grep -qxF "RENAME FAIL $(GDS_NAME_CASES)/moved_fill.gds differs from $(GDS_NAME_CASES)/chip.gds beyond the names" \
	  $(GDS_NAME_CASES)/moved_fill.log

# Layout picture of the released layout, with the main units in colour and
# the spares that a patch uses marked, if one is given
layout-image:
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/layout_picture.py -rd scripts=$(abspath scripts) \
	  -rd def_file=$(VIEW_FINAL).def -rd netlist_file=$(VIEW_FINAL).v -rd lefs="$(FLOW_LEFS)" \
	  $(if $(VIEW_PATCH),-rd patch_file=$(VIEW_PATCH)) \
	  -rd image_file=$(abspath $(LAYOUT_IMAGE)) > $(BUILD)/layout_image.log 2>&1 \
	  || { tail -20 $(BUILD)/layout_image.log; exit 1; }
	klayout -zz -rd image_file=$(abspath $(LAYOUT_IMAGE)) -r flow/palette_image.py
	grep '^LAYOUT PICTURE' $(BUILD)/layout_image.log

# Power-virus evidence, power by unit, IR hot spots and maps, and the
# three corners, from a sign-off run's folder
POWER_RUN ?= $(BUILD)/signoff/$(LEVEL)
POWER_DIR ?= $(BUILD)/power_virus
.PHONY: power-virus
power-virus:
	rm -rf $(POWER_DIR)
	mkdir -p $(POWER_DIR)
	python3 scripts/virus_activity.py $(POWER_RUN) --out $(POWER_DIR)/virus_activity.tsv > $(POWER_DIR)/virus_activity.txt
	python3 scripts/power_by_unit.py $(POWER_RUN) --out $(POWER_DIR)/units > $(POWER_DIR)/units.txt
	python3 scripts/ir_hotspots.py $(POWER_RUN) --units $(POWER_DIR)/units/instance_units.tsv \
	  --out $(POWER_DIR)/hotspots.tsv > $(POWER_DIR)/hotspots.txt
	python3 scripts/ir_maps.py $(POWER_RUN) $(POWER_DIR)/maps --title typ
	SRAM_MACROS="$(SRAMS)" scripts/corner_power_ir.sh $(POWER_RUN) $(POWER_DIR)/corners > $(POWER_DIR)/corners.txt
	python3 scripts/ir_maps.py $(POWER_RUN) $(POWER_DIR)/maps_x1.25 --ir $(POWER_DIR)/corners/typ_x1.25 --title x1.25
	cat $(POWER_DIR)/virus_activity.txt $(POWER_DIR)/units.txt $(POWER_DIR)/hotspots.txt $(POWER_DIR)/corners.txt

# The cases of the model against release 1.3's, word by word: only VERSION
# words, the power virus, the collide case (whose LATENCY section waits for
# the running frame) and runs added at a case's end may differ. The
# derivative's cases are made again and must equal tests/cases/deep.
CASES_1_3 = tests/fixtures/release_1_3_cases
.PHONY: compare-cases
compare-cases:
	rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	python3 -B model/make_cases.py --out $(BUILD)/cases > $(BUILD)/cases/make_cases.log
	for case in tests/cases/*.hex; do cmp $$case $(BUILD)/cases/$$(basename $$case) || exit 1; done
	python3 -B model/make_cases.py --ring-words 2048 --out $(BUILD)/cases/deep > $(BUILD)/cases/make_cases_deep.log
	diff <(cd tests/cases/deep && ls *.hex) <(cd $(BUILD)/cases/deep && ls *.hex)
	for case in tests/cases/deep/*.hex; do cmp $$case $(BUILD)/cases/deep/$$(basename $$case) || exit 1; done
	python3 scripts/compare_cases.py $(CASES_1_3) $(BUILD)/cases --old-version 0x0A52 --new-version 0x0B00 \
	  --changed virus collide

# Power trials before routing. The sign-off's workload run gives the
# activity of the placed (TRIAL_STAGE=3_place) or clock-tree (4_cts) layout,
# whose power check then stops for want of routed nets, and the power is
# taken from placement's wire estimate, by unit.
TRIAL_STAGE ?= 3_place
TRIAL_RUN ?= $(BUILD)/trial/$(TRIAL_STAGE)
TRIAL_WORKLOAD ?= virus
.PHONY: trial trial-activity trial-power
trial: trial-activity
	$(MAKE) --no-print-directory trial-power

trial-activity:
	mkdir -p $(dir $(TRIAL_RUN))
	-signoff run signoff/aucuba_trial.toml -D stage=$(TRIAL_STAGE) -D workload=$(TRIAL_WORKLOAD) --only power -j 4 \
	  --out $(TRIAL_RUN) > $(TRIAL_RUN).log 2>&1
	grep -q '^BENCH PASS' $(TRIAL_RUN)/activity/run.log

trial-power:
	LEF_FILES="$(FLOW_LEFS)" LIB_FILES="$(TYP_LIBS)" DEF=$(TRIAL_RUN)/layout/final.def SDC=constraints/func.sdc \
	  PLATFORM_DIR=$(PLATFORM_DIR) STAGE=$(TRIAL_STAGE) ACTIVITY=$(TRIAL_RUN)/activity/activity.tcl \
	  OUT=$(TRIAL_RUN)/trial_power.tsv openroad -exit -no_init -threads 4 scripts/trial_power.tcl \
	  > $(TRIAL_RUN)/trial_power.log 2>&1 || { tail -20 $(TRIAL_RUN)/trial_power.log; exit 1; }
	grep '^ACTIVITY\|^Total' $(TRIAL_RUN)/trial_power.log
	python3 scripts/power_by_unit.py $(TRIAL_RUN) --power $(TRIAL_RUN)/trial_power.tsv --out $(TRIAL_RUN)/units \
	  | tee $(TRIAL_RUN)/units.txt

# The power virus's properties on the model: every ADC bit changes on every
# sample, neighbours differ, and so do strips four apart
.PHONY: virus-properties
virus-properties:
	python3 scripts/virus_properties.py virus

# Testbench runs on the RTL, through the sign-off command's simulator set-up
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff_bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff_mutants

# Constraints and taps on the placed layout
early:
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff_early

# Unconstrained endpoints, unmatched constraints, illegal macros and open
# supplies on the placed layout, in each mode
flow-checks:
	for mode in func shift; do \
	  PLACED_DEF=$(PLACED_DEF) LEF_FILES="$(FLOW_LEFS)" LIB_FILES="$(SLOW_LIBS)" \
	  SDC_FILE=constraints/$$mode.sdc openroad -exit -no_init scripts/flow_checks.tcl || exit 1; \
	done

# Floorplan, scan and spare cell targets on the placed and on the final
# layout. The clock trees and repair come after placement and add about
# 1.8 points of utilization, which move with their settings, so the placed
# figure is held to 2 points only. The final layout is held to the
# specification's 52%.
check_floorplan = DEF=$(1) FLOW_CONFIG="$(2)" LEF_FILES="$(FLOW_LEFS)" $(3) \
	openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl
PLACED_UTILIZATION = UTILIZATION_TARGET=50.7 UTILIZATION_TOLERANCE=2.0
ROUTED_UTILIZATION = UTILIZATION_TARGET=52.0 UTILIZATION_TOLERANCE=0.5

check-floorplan:
	$(call check_floorplan,$(PLACED_DEF),$(FLOW_CONFIGS),$(PLACED_UTILIZATION))

check-routed:
	$(call check_floorplan,$(FINAL).def,$(FLOW_CONFIGS),$(ROUTED_UTILIZATION))

# Insertion delay and skew of each clock tree, both corners and modes
CLOCK_DEF ?= $(FINAL).def
CLOCK_SPEF_DIR ?= $(BUILD)/signoff/$(LEVEL)/parasitics
CLOCK_REPORT_DIR ?= $(BUILD)/checks/clock_tree
clock-tree:
	DEF=$(CLOCK_DEF) LEF_FILES="$(FLOW_LEFS)" LIB_FILES_SLOW="$(SLOW_LIBS)" LIB_FILES_FAST="$(FAST_LIBS)" \
	  $(if $(wildcard $(CLOCK_SPEF_DIR)/*.spef),SPEF_SLOW=$(wildcard $(CLOCK_SPEF_DIR)/slow*.spef) SPEF_FAST=$(wildcard $(CLOCK_SPEF_DIR)/fast*.spef)) \
	  SDC_FUNC=constraints/func.sdc SDC_SHIFT=constraints/shift.sdc REPORT_DIR=$(CLOCK_REPORT_DIR) \
	  openroad -exit -no_init -threads 1 scripts/clock_tree.tcl

# Hold from the reset pads to their synchronizers' first stage in scan
# shift at the fast corner, on the final layout with the sign-off SPEF
reset-hold:
	LEF_FILES="$(FLOW_LEFS)" LIB_FILES="$(FAST_LIBS)" DEF=$(FINAL).def \
	  SPEF=$(BUILD)/signoff/$(LEVEL)/parasitics/fast_1p32V_m40C.spef \
	  openroad -exit -no_init -threads 2 scripts/reset_hold.tcl

# Production test
# Stages that take minutes rebuild by the content of their inputs, through
# stamps as above. Thread counts are fixed, since the pattern set repeats
# exactly only at the same seed and thread count.
FINAL_NETLIST = $(FINAL).v
PYSAT_VERSION = 1.8.dev30
CHAIN_DIR = $(BUILD)/chains
CHAINS = $(CHAIN_DIR)/scan_chains.csv
FAULT_DIR = $(BUILD)/faults
ATPG_DIR = $(BUILD)/atpg
ATPG_THREADS = 4
ATPG_SEED = 2101
FAULT_THREADS = 2
PATTERN_SET = $(ATPG_DIR)/patterns.json
FUNCTIONAL_BLOCK = $(BUILD)/functional/functional_block.json
STIL = $(BUILD)/patterns/$(LEVEL).stil

# Settings of the level. The derivative's March covers 1,024 words. Its
# injection sample is sized before the run for a bound of 0.6%, because a
# draw sized on the claim's margin over 97% leaves no room once the claim
# comes close to it.
ifeq ($(LEVEL),aucuba_deep)
BLOCK_OPTIONS = --march-words 1024
INJECTION_CASE = tests/cases/injection/deep_claims.tsv
INJECTION_BOUND = 0.006
INJECTION_JOBS = 8
else
BLOCK_OPTIONS =
INJECTION_CASE = tests/cases/injection/claims.tsv
INJECTION_BOUND =
INJECTION_JOBS = 6
endif

# Scan chains of the final netlist
$(CHAINS).inputs: FORCE
	$(call write_stamp,$(FINAL_NETLIST) scripts/scan_chains.py scripts/layout_db.py)
$(CHAINS): $(CHAINS).inputs
	mkdir -p $(CHAIN_DIR)
	set -o pipefail; python3 scripts/scan_chains.py $(FINAL_NETLIST) $(CHAIN_DIR) --lef $(FLOW_LEFS) \
	  --stitch-log $(STITCH_LOG) > $(CHAIN_DIR)/scan_chains.log

# Stuck-at fault list of the routed netlist, its scan access and the regions
# of the class table
.PHONY: faults atpg atpg-checks atpg-checks-refuse shift-faults shift-checks coverage coverage-cases
faults: $(FAULT_DIR)/faults.tsv
$(FAULT_DIR)/faults.tsv.inputs: $(CHAINS) FORCE
	$(call write_stamp,$(FINAL_NETLIST) $(CHAINS) atpg/fault_list.py)
$(FAULT_DIR)/faults.tsv: $(FAULT_DIR)/faults.tsv.inputs
	mkdir -p $(FAULT_DIR)
	set -o pipefail; python3 atpg/fault_list.py --netlist $(FINAL_NETLIST) --chains-view $(CHAINS) \
	  --out $(FAULT_DIR) | tee $(FAULT_DIR)/fault_list.log

# Capture patterns: random fill, then the search, then compaction
$(PATTERN_SET).inputs: $(CHAINS) $(FAULT_DIR)/faults.tsv FORCE
	$(call write_stamp,$(FINAL_NETLIST) $(CHAINS) $(FAULT_DIR)/faults.tsv atpg/fsim.cpp atpg/model.py \
	  atpg/search.py atpg/generate.py,seed $(ATPG_SEED) threads $(ATPG_THREADS) solver $(PYSAT_VERSION))
$(PATTERN_SET): $(PATTERN_SET).inputs
	python3 -c "import pysat" || { echo "the solver package python-sat==$(PYSAT_VERSION) is not installed"; exit 1; }
	mkdir -p $(ATPG_DIR)
	g++ -O2 -std=c++17 -pthread -o $(ATPG_DIR)/fsim atpg/fsim.cpp
	python3 atpg/generate.py --netlist $(FINAL_NETLIST) --chains $(CHAINS) --faults $(FAULT_DIR)/faults.tsv \
	  --out $(ATPG_DIR) --fsim $(ATPG_DIR)/fsim --threads $(ATPG_THREADS) --seed $(ATPG_SEED) > $(ATPG_DIR)/generate.out 2>&1 \
	  || { tail -30 $(ATPG_DIR)/generate.out; exit 1; }
	cat $(ATPG_DIR)/summary.txt
atpg: $(PATTERN_SET)

# Expected values of a sample against the netlist reference, the BIST_EN
# rule on every pattern, and a hand netlist with one redundant and one
# detectable fault; then each on its bad input, which must fail
comma := ,
ATPG_CHECK = python3 atpg/generate.py check patterns --out $(ATPG_DIR)/checks --patterns $(PATTERN_SET) \
	--netlist $(FINAL_NETLIST) --chains $(CHAINS)
ATPG_CASE = python3 atpg/generate.py check case --out $(ATPG_DIR)/checks --fsim $(ATPG_DIR)/fsim
ATPG_REPEAT = python3 atpg/generate.py check repeat --out $(ATPG_DIR)/checks
refused = $(1) > $(BUILD)/refuse_atpg.log 2>&1; test $$? -eq 1 && grep -qE '$(2)' $(BUILD)/refuse_atpg.log \
	  || { tail -5 $(BUILD)/refuse_atpg.log; echo "not refused for the expected reason: $(2)"; exit 1; }
atpg-checks: $(PATTERN_SET)
	$(ATPG_CHECK) --sample 64
	$(ATPG_CASE) --case tests/cases/atpg/hand_redundant
atpg-checks-refuse: $(PATTERN_SET)
	$(call refused,$(ATPG_CHECK) --sample 4 --mutate tests/cases/atpg/flipped_unload.json,^FAIL: pattern .* first unload )
	$(call refused,$(ATPG_CHECK) --sample 4 --mutate tests/cases/atpg/flipped_strobe.json,^FAIL: pattern .* first strobe )
	$(call refused,$(ATPG_CHECK) --sample 4 --mutate tests/cases/atpg/bist_neighbour.json,^FAIL: pattern 0 loads bist_en . beside [^ ]+ [01]$$)
	$(call refused,$(ATPG_CASE) --case tests/cases/atpg/hand_not_redundant,^FAIL: fault .* classed detected$(comma) expected redundant)
	$(call refused,$(ATPG_REPEAT) --patterns $(PATTERN_SET) --other $(PATTERN_SET) \
	  --mutate tests/cases/atpg/flipped_unload.json,^FAIL: the pattern sets differ)

# A second run with the same seed and threads gives the same patterns and
# classes, the recorded run time aside
.PHONY: atpg-repeat
atpg-repeat: $(PATTERN_SET)
	python3 atpg/generate.py --netlist $(FINAL_NETLIST) --chains $(CHAINS) --faults $(FAULT_DIR)/faults.tsv \
	  --out $(BUILD)/atpg_repeat --fsim $(ATPG_DIR)/fsim --threads $(ATPG_THREADS) --seed $(ATPG_SEED) \
	  > $(BUILD)/atpg_repeat.out 2>&1
	$(ATPG_REPEAT) --patterns $(PATTERN_SET) --other $(BUILD)/atpg_repeat/patterns.json

# At-speed transition patterns: launch-on-capture bursts out of test mode,
# random fill, the search and compaction, with their own seed, then the
# proof pass that classes redundant what no at-speed launch and capture tests
TRANSITION_DIR = $(BUILD)/transition
TRANSITION_SEED = 2301
TRANSITION_THREADS = 4
TRANSITION_PROOF_BUDGET = 2000
TRANSITION_SET = $(TRANSITION_DIR)/patterns.json
TRANSITION_SPOT = python3 atpg/transition.py check patterns --patterns $(TRANSITION_SET) \
	--netlist $(FINAL_NETLIST) --chains $(CHAINS)
.PHONY: transition-atpg transition-atpg-checks
$(TRANSITION_SET).inputs: $(CHAINS) $(FAULT_DIR)/faults.tsv FORCE
	$(call write_stamp,$(FINAL_NETLIST) $(CHAINS) $(FAULT_DIR)/faults.tsv atpg/fsim.cpp atpg/model.py \
	  atpg/search.py atpg/generate.py atpg/transition.py,seed $(TRANSITION_SEED) threads $(TRANSITION_THREADS) \
	  proof budget $(TRANSITION_PROOF_BUDGET) solver $(PYSAT_VERSION))
$(TRANSITION_SET): $(TRANSITION_SET).inputs
	python3 -c "import pysat" || { echo "the solver package python-sat==$(PYSAT_VERSION) is not installed"; exit 1; }
	mkdir -p $(TRANSITION_DIR)
	g++ -O2 -std=c++17 -pthread -o $(TRANSITION_DIR)/fsim atpg/fsim.cpp
	python3 atpg/transition.py --netlist $(FINAL_NETLIST) --chains $(CHAINS) --faults $(FAULT_DIR)/faults.tsv \
	  --out $(TRANSITION_DIR) --fsim $(TRANSITION_DIR)/fsim --threads $(TRANSITION_THREADS) \
	  --seed $(TRANSITION_SEED) --proof-budget $(TRANSITION_PROOF_BUDGET) \
	  > $(TRANSITION_DIR)/generate.out 2>&1 || { tail -30 $(TRANSITION_DIR)/generate.out; exit 1; }
	cat $(TRANSITION_DIR)/summary.txt
transition-atpg: $(TRANSITION_SET)

# Load rules on every pattern and the unload of two patterns of each burst
# against the netlist reference; then the bad inputs, which must fail, the
# last two proof models narrower than operation: one without the launch
# pulse, in which detected faults have no solution, and one with the input
# pads held over both frames, in which the canaries at the pads have none
transition-atpg-checks: $(TRANSITION_SET)
	$(TRANSITION_SPOT)
	$(call refused,$(TRANSITION_SPOT) --sample 0 --mutate tests/cases/transition_atpg/flipped_unload.json,^FAIL: pattern 0 .* differences$(comma) first unload )
	$(call refused,$(TRANSITION_SPOT) --sample 0 --mutate tests/cases/transition_atpg/stage_load.json,^FAIL: pattern 0: core synchronizer loaded 01$(comma) expected 11)
	$(call refused,python3 atpg/transition.py check repeat --patterns $(TRANSITION_SET) --other $(TRANSITION_SET) \
	  --mutate tests/cases/transition_atpg/flipped_unload.json,^FAIL: the pattern sets differ)
	$(call refused,python3 atpg/transition.py prove --input $(TRANSITION_DIR) --out $(BUILD)/transition_proof_refused \
	  --netlist $(FINAL_NETLIST) --chains $(CHAINS) --faults $(FAULT_DIR)/faults.tsv --seed $(TRANSITION_SEED) \
	  --threads $(TRANSITION_THREADS) --sample-only --drop-launch-pulse,FAIL: [0-9]+ detected or canary faults have no solution in the proof model)
	$(call refused,python3 atpg/transition.py prove --input $(TRANSITION_DIR) --out $(BUILD)/transition_proof_refused \
	  --netlist $(FINAL_NETLIST) --chains $(CHAINS) --faults $(FAULT_DIR)/faults.tsv --seed $(TRANSITION_SEED) \
	  --threads $(TRANSITION_THREADS) --sample-only --hold-pads,FAIL: [0-9]+ detected or canary faults have no solution in the proof model)

# Shift faults through the chain test and every pattern's shifts
SHIFT_DETECTIONS = $(FAULT_DIR)/shift_detections.tsv
$(SHIFT_DETECTIONS).inputs: $(PATTERN_SET) FORCE
	$(call write_stamp,$(FINAL_NETLIST) $(FAULT_DIR)/faults.tsv $(PATTERN_SET) atpg/shift_faults.py \
	  atpg/shift_faults.cpp,threads $(FAULT_THREADS))
$(SHIFT_DETECTIONS): $(SHIFT_DETECTIONS).inputs
	g++ -O2 -std=c++17 -pthread -o $(FAULT_DIR)/shift_faults atpg/shift_faults.cpp
	set -o pipefail; timeout 7200 python3 atpg/shift_faults.py --netlist $(FINAL_NETLIST) --faults $(FAULT_DIR)/faults.tsv \
	  --access $(FAULT_DIR)/access.json --patterns $(PATTERN_SET) --threads $(FAULT_THREADS) --out $(FAULT_DIR) \
	  --engine $(FAULT_DIR)/shift_faults | tee $(FAULT_DIR)/shift_faults.log
shift-faults: $(SHIFT_DETECTIONS)

# The pattern file's expected values against the shift simulator's good
# machine (bad input: one unload bit flipped), and 200 SCE stuck-at-1
# faults on the chain test alone, which only capture can show (bad input:
# the same sample stuck at 0)
SHIFT_CHECK = timeout 1800 python3 atpg/shift_faults.py --netlist $(FINAL_NETLIST) --faults $(FAULT_DIR)/faults.tsv \
	  --access $(FAULT_DIR)/access.json --patterns $(PATTERN_SET) --threads $(FAULT_THREADS) --out $(FAULT_DIR) \
	  --engine $(FAULT_DIR)/shift_faults
shift-checks: $(SHIFT_DETECTIONS)
	$(SHIFT_CHECK) --check-patterns
	! $(SHIFT_CHECK) --check-patterns --flip-unload
	$(SHIFT_CHECK) --sample-sce 200
	! $(SHIFT_CHECK) --sample-sce 200 --sample-stuck 0

# Classes, test and fault coverage, and the faults left (fails below 97%)
coverage: $(SHIFT_DETECTIONS)
	set -o pipefail; python3 atpg/coverage.py --faults $(FAULT_DIR)/faults.tsv --detections $(ATPG_DIR)/detections.tsv \
	  --shift $(SHIFT_DETECTIONS) --access $(FAULT_DIR)/access.json --regions $(FAULT_DIR)/regions.tsv --out $(FAULT_DIR) \
	  | tee $(FAULT_DIR)/coverage.log
coverage-cases:
	python3 tests/cases/faults/run_cases.py $(FAULT_DIR)/cases

# Transition set: the load rules on every pattern and the reference unload
# of a sample, then the classes and coverage (fails below 85%). Each bad
# input of tests/cases/transition must be refused for its own reason, on
# the release set and on the hand netlist of tests/cases/transition/burst
TRANSITION_CHECK = python3 atpg/transition_check.py patterns --patterns $(TRANSITION_SET) \
	--netlist $(FINAL_NETLIST) --chains $(CHAINS)
TRANSITION_HAND = python3 atpg/transition_check.py patterns --patterns tests/cases/transition/burst/patterns.json \
	--netlist tests/cases/transition/burst/netlist.v --chains tests/cases/transition/burst/chains.csv
TRANSITION_CASES = tests/cases/transition
define transition_refusals
	$(call refused,$(1) --mutate $(TRANSITION_CASES)/flipped_unload.json,^FAIL: pattern [0-9]+ \(.*\): [0-9]+ differences$(comma) first unload )
	$(call refused,$(1) --mutate $(TRANSITION_CASES)/masked_unload.json,^FAIL: [0-9]+ unload bits are X in the file where the reference knows them)
	$(call refused,$(1) --mutate $(TRANSITION_CASES)/stage2_without_launch.json,^FAIL: pattern [0-9]+ loads core stage2_n at 0 without a core reset launch$$)
	$(call refused,$(1) --mutate $(TRANSITION_CASES)/stage1_asserted.json,^FAIL: pattern [0-9]+ loads sys stage1_n at 0$$)
	$(call refused,$(1) --mutate $(TRANSITION_CASES)/launch_unclocked.json,^FAIL: pattern [0-9]+ launches a sys reset release in a core burst)
	$(call refused,$(1) --mutate $(TRANSITION_CASES)/bist_neighbour.json,^FAIL: pattern 0 loads bist_en . beside [^ ]+ [01]$$)
	$(call refused,$(1) --mutate $(TRANSITION_CASES)/reset_pad_low.json,^FAIL: pattern 0 holds sys_rst_n at 0 in the burst$$)
endef
.PHONY: transition-coverage transition-checks transition-checks-refuse transition-cases
transition-coverage: $(TRANSITION_SET)
	set -o pipefail; python3 atpg/transition_coverage.py --faults $(FAULT_DIR)/faults.tsv \
	  --detections $(TRANSITION_DIR)/detections.tsv --regions $(FAULT_DIR)/regions.tsv \
	  --patterns $(TRANSITION_SET) --out $(TRANSITION_DIR) | tee $(TRANSITION_DIR)/coverage.log
transition-checks: $(TRANSITION_SET)
	$(TRANSITION_CHECK)
transition-checks-refuse: $(TRANSITION_SET)
	$(call transition_refusals,$(TRANSITION_CHECK) --sample 2 --per-group 1)
	$(call refused,python3 atpg/transition_check.py repeat --patterns $(TRANSITION_SET) \
	  --other $(TRANSITION_SET) --mutate $(TRANSITION_CASES)/flipped_unload.json,^FAIL: the pattern sets differ)
transition-cases:
	python3 tests/cases/transition/coverage/run_cases.py $(TRANSITION_DIR)/cases
	python3 tests/cases/transition/collision/check_collision.py
	$(TRANSITION_HAND)
	$(call transition_refusals,$(TRANSITION_HAND))
	python3 atpg/transition_check.py repeat --patterns tests/cases/transition/burst/patterns.json \
	  --other tests/cases/transition/burst/patterns.json --detections $(TRANSITION_CASES)/coverage/base/detections.tsv \
	  --other-detections $(TRANSITION_CASES)/coverage/base/detections.tsv
	$(call refused,python3 atpg/transition_check.py repeat --patterns tests/cases/transition/burst/patterns.json \
	  --other tests/cases/transition/burst/patterns.json --detections $(TRANSITION_CASES)/coverage/base/detections.tsv \
	  --other-detections $(TRANSITION_CASES)/coverage/low_coverage/detections.tsv,^FAIL: the fault classes differ)

# Functional BIST block at the end of the tester program
$(FUNCTIONAL_BLOCK).inputs: FORCE
	$(call write_stamp,atpg/functional_block.py,$(BLOCK_OPTIONS))
$(FUNCTIONAL_BLOCK): $(FUNCTIONAL_BLOCK).inputs
	python3 atpg/functional_block.py $(BLOCK_OPTIONS) --out $@

.PHONY: functional-block functional-check functional-check-refuse
functional-block: $(FUNCTIONAL_BLOCK)

# The block on the RTL and on the final netlist, three random starts each
functional-check: $(FUNCTIONAL_BLOCK)
	NETLIST=$(FINAL_NETLIST) DESIGN=$(DESIGN) scripts/functional_check.sh $(FUNCTIONAL_BLOCK)

# Bad inputs of tests/cases/functional, each refused on both
functional-check-refuse: $(FUNCTIONAL_BLOCK)
	NETLIST=$(FINAL_NETLIST) DESIGN=$(DESIGN) scripts/functional_check.sh --cases $(FUNCTIONAL_BLOCK)

# Tester program in STIL (IEEE 1450) from the stuck-at set, the transition
# set and the functional block, its lint and its test time. Without the
# transition set (make stil STIL_TRANSITIONS=) it is release 2.2's program.
STIL_TRANSITIONS = $(TRANSITION_SET)
$(STIL).inputs: $(PATTERN_SET) $(STIL_TRANSITIONS) $(FUNCTIONAL_BLOCK) FORCE
	$(call write_stamp,$(PATTERN_SET) $(STIL_TRANSITIONS) $(FUNCTIONAL_BLOCK) $(FINAL_NETLIST) atpg/stil.py)
$(STIL): $(STIL).inputs
	mkdir -p $(@D)
	python3 atpg/stil.py --netlist $(FINAL_NETLIST) --access $(FAULT_DIR)/access.json -o $@ \
	  write $(PATTERN_SET) $(STIL_TRANSITIONS) $(FUNCTIONAL_BLOCK)

.PHONY: stil pattern-replay transition-replay pattern-refuse fault-injection fault-injection-refuse
stil: $(STIL)
	python3 atpg/stil_read.py lint $(STIL)
	python3 atpg/stil_read.py time $(STIL) -o $(dir $(STIL))test_time.txt
	cat $(dir $(STIL))test_time.txt

# The whole program from the STIL file through the final netlist, with the
# macro monitor, in six runs three at a time; the transition block alone
pattern-replay: stil
	THREADS=3 CHUNKS=6 JOBS=3 scripts/pattern_replay.sh $(STIL) $(FINAL_NETLIST) $(BUILD)/patterns/replay
transition-replay: stil
	THREADS=3 PART=transition CHUNKS=6 JOBS=3 scripts/pattern_replay.sh $(STIL) $(FINAL_NETLIST) \
	  $(BUILD)/patterns/replay

# The STIL lint, the reader, the replay and its monitor on bad copies of
# the program: each must fail for the expected reason
pattern-refuse: stil
	NETLIST=$(FINAL_NETLIST) ACCESS=$(FAULT_DIR)/access.json CHAINS=$(CHAINS) tests/cases/patterns/refuse.sh $(STIL)

# Transition patterns at speed in the timing simulation, with the slow
# corner's SDF from the sign-off parasitics. timing-sim runs every pattern
# once at the tester's edges and then a sample of them, and both must pass.
# timing-sim-cut runs the sample at the core period where the timer without
# derate and uncertainty fails TIMING_SIM_FAILING endpoints (every bank
# read among them on the derivative), and it must miscompare.
# timing-sim-banks runs one bank read with and without the macros' delay,
# timing-sim-refuse the bad inputs.
TIMING_SIM_PATTERNS ?= $(BUILD)/transition/patterns.json
TIMING_SIM_FAILING = 200
TIMING_SIM = NETLIST=$(FINAL_NETLIST) SPEF=$(TIMING_RUN)/parasitics/slow_1p08V_125C.spef \
	ACCESS=$(FAULT_DIR)/access.json PATTERNS=$(TIMING_SIM_PATTERNS) LIBS="$(SLOW_LIBS)" WORK=$(BUILD)/timing_sim \
	THREADS=3 MIN_FAILING=$(TIMING_SIM_FAILING) BANKS_FAIL=$(if $(filter aucuba_deep,$(LEVEL)),1,0) \
	scripts/timing_sim.sh
.PHONY: timing-sim timing-sim-cut timing-sim-banks timing-sim-refuse
timing-sim:
	$(TIMING_SIM) sample
timing-sim-cut:
	$(TIMING_SIM) cut
timing-sim-banks:
	$(TIMING_SIM) banks
timing-sim-refuse:
	$(TIMING_SIM) refuse

# Faults drawn by detection route from the final classes, each injected
# alone into the routed netlist and replayed from the STIL file, with the
# bound on over-claimed detections and the test coverage after it. The
# stuck-at faults are replayed from the program without the transition
# block, which is release 2.2's program, since the cut of a scan pattern
# takes one capture a load.
STUCK_AT_STIL = $(BUILD)/patterns/$(LEVEL)_stuck_at.stil
$(STUCK_AT_STIL).inputs: $(PATTERN_SET) $(FUNCTIONAL_BLOCK) FORCE
	$(call write_stamp,$(PATTERN_SET) $(FUNCTIONAL_BLOCK) $(FINAL_NETLIST) atpg/stil.py)
$(STUCK_AT_STIL): $(STUCK_AT_STIL).inputs
	mkdir -p $(@D)
	python3 atpg/stil.py --netlist $(FINAL_NETLIST) --access $(FAULT_DIR)/access.json -o $@ \
	  write $(PATTERN_SET) $(FUNCTIONAL_BLOCK)
INJECTION_SEED = 1
INJECTION_FILES = NETLIST=$(FINAL_NETLIST) STIL=$(STUCK_AT_STIL) FAULTS=$(FAULT_DIR)/faults.tsv \
	COVERAGE=$(FAULT_DIR)/coverage.tsv DETECTIONS=$(ATPG_DIR)/detections.tsv SHIFT_DETECTIONS=$(SHIFT_DETECTIONS) \
	PATTERNS=$(PATTERN_SET) WORK=$(BUILD)/injection
fault-injection: $(STUCK_AT_STIL) coverage
	SEED=$(INJECTION_SEED) JOBS=$(INJECTION_JOBS) $(if $(INJECTION_BOUND),BOUND=$(INJECTION_BOUND)) $(INJECTION_FILES) \
	  scripts/fault_injection.sh

# Transition faults drawn by detection route from the transition set's
# classes, each held for the period after its launch edge in the final
# netlist and replayed from the STIL file (make stil first), with the bound
# on over-claimed detections and the test coverage after it. The refusal
# claims a tie cell's own value detected and injects a clock pin's
# slow-to-fall as a lost launch edge, which must be refused for both.
TRANSITION_INJECTION_SEED = 1
TRANSITION_INJECTION_BOUND = 0.01
TRANSITION_INJECTION_JOBS = 4
TRANSITION_INJECTION_CASE = tests/cases/injection/transition_$(LEVEL).tsv
TRANSITION_INJECTION_FILES = NETLIST=$(FINAL_NETLIST) STIL=$(STIL) FAULTS=$(FAULT_DIR)/faults.tsv CHAINS=$(CHAINS) \
	DETECTIONS=$(TRANSITION_DIR)/detections.tsv PATTERNS=$(TRANSITION_SET) WORK=$(BUILD)/transition_injection
.PHONY: transition-injection transition-injection-refuse
transition-injection:
	SEED=$(TRANSITION_INJECTION_SEED) JOBS=$(TRANSITION_INJECTION_JOBS) BOUND=$(TRANSITION_INJECTION_BOUND) \
	  $(TRANSITION_INJECTION_FILES) scripts/transition_injection.sh
transition-injection-refuse:
	mkdir -p $(BUILD)/transition_injection
	$(TRANSITION_INJECTION_FILES) scripts/transition_injection.sh --case $(TRANSITION_INJECTION_CASE) \
	  > $(BUILD)/transition_injection/refuse.log 2>&1; \
	  test $$? -eq 1 && \
	  grep -q '^  fault [0-9]* scan_lockup_tie_[0-9]/L_HI stf .*injection hold_fall, replay pattern:[0-9]*: pass$$' \
	    $(BUILD)/transition_injection/refuse.log && \
	  grep -q '^  fault [0-9]* .*/CLK stf .*injection lost_launch, replay pattern:[0-9]*: pass$$' \
	    $(BUILD)/transition_injection/refuse.log && \
	  grep -q '^  fault [0-9]* .*/CLK stf: clock pin slow to fall injected as a lost launch edge, .* is lost_capture$$' \
	    $(BUILD)/transition_injection/refuse.log && \
	  grep -q '^TRANSITION INJECTION FAIL: 2 sampled detected faults did not miscompare; 1 fault injected otherwise' \
	    $(BUILD)/transition_injection/refuse.log

# The production test's patterns and every check on them, each run even
# when one before it fails
PRODUCTION_TEST = coverage coverage-cases atpg-checks atpg-checks-refuse shift-checks functional-check \
	functional-check-refuse transition-coverage transition-atpg-checks transition-checks transition-checks-refuse \
	stil pattern-replay pattern-4state pattern-refuse fault-injection fault-injection-refuse transition-injection \
	transition-injection-refuse
.PHONY: production-test
production-test:
	failed=""; for target in $(PRODUCTION_TEST); do \
	  echo "=== $$target"; $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "PRODUCTION TEST FAIL:$$failed"; exit 1; fi; \
	echo "PRODUCTION TEST PASS: $(PRODUCTION_TEST)"

# The injection's own checks: sizes, instrumentation and bound on made-up
# inputs, then a coverage table that claims a tie cell's own value detected
# and a detectable scan-path fault redundant, which must be refused for
# both and for nothing else
fault-injection-refuse: $(STUCK_AT_STIL)
	python3 tests/cases/injection/check_draw.py
	mkdir -p $(BUILD)/injection
	$(INJECTION_FILES) scripts/fault_injection.sh --case $(INJECTION_CASE) > $(BUILD)/injection/refuse.log 2>&1; \
	  test $$? -eq 1 && \
	  grep -q '^  fault [0-9]* scan_lockup_tie_[0-9]/L_HI stuck-at-1 .*, replay chain: pass$$' $(BUILD)/injection/refuse.log && \
	  grep -q '^  fault [0-9]* .*/SCD stuck-at-1 .*, class redundant, .*replay stride:10: miscompare at MISCOMPARE' \
	    $(BUILD)/injection/refuse.log && \
	  grep -q '^FAULT INJECTION FAIL: 1 sampled detected fault did not miscompare; 1 undetectable fault miscompared;' \
	    $(BUILD)/injection/refuse.log

# Checks of the production test that need no layout: the generator on its
# hand netlists, the coverage report on its cases and the injection's draw
# and instrumentation on made-up inputs
.PHONY: production-test-cases
production-test-cases:
	mkdir -p $(ATPG_DIR)
	g++ -O2 -std=c++17 -pthread -o $(ATPG_DIR)/fsim atpg/fsim.cpp
	$(ATPG_CASE) --case tests/cases/atpg/hand_redundant
	mkdir -p $(BUILD)
	$(call refused,$(ATPG_CASE) --case tests/cases/atpg/hand_not_redundant,^FAIL: fault .* classed detected$(comma) expected redundant)
	python3 tests/cases/faults/run_cases.py $(FAULT_DIR)/cases
	python3 tests/cases/injection/check_draw.py

# Shift power and drop of the scan patterns, measured as the virus's are:
# the tester cycles of patterns 0 to 9 of the STIL program through the
# power and IR sign-off in shift mode, then the virus's analysis by unit,
# hot spot, corner and at 1.25 times, held to 2% per rail
SHIFT_PART = 0:9
SHIFT_STIMULUS = $(BUILD)/shift_stimulus
SHIFT_RUN = $(BUILD)/signoff_shift
SHIFT_DIR = $(BUILD)/shift_power
SHIFT_SIGNOFF = signoff run signoff/$(LEVEL)_shift.toml -j 3
.PHONY: shift-stimulus shift-power shift-power-compare shift-power-refuse
shift-stimulus: $(STIL)
	python3 scripts/shift_stimulus.py --stil $(STIL) --part $(SHIFT_PART) --out $(SHIFT_STIMULUS)/patterns.hex

shift-power: shift-stimulus
	$(SHIFT_SIGNOFF) --only parasitics,power,ir --out $(SHIFT_RUN)
	$(MAKE) power-virus POWER_RUN=$(SHIFT_RUN) POWER_DIR=$(SHIFT_DIR)
	python3 scripts/drop_limit.py $(SHIFT_DIR)/corners/ir.tsv --name "shift drop"

# The same patterns with zero fill, the patterns SHIFT_MACRO_PART (give a
# stretch of the macro route), and the capture cycles of groups 2 and 6 of
# each alone; run by hand for the record Scan shift power
SHIFT_MACRO_PART ?=
SHIFT_RUNS = patterns:2 patterns:6 $(if $(SHIFT_MACRO_PART),macro:0 macro:2 macro:6)
shift-power-compare: shift-stimulus
	python3 scripts/shift_stimulus.py --stil $(STIL) --part $(SHIFT_PART) --fill zero --out $(SHIFT_STIMULUS)/zero.hex
	$(if $(SHIFT_MACRO_PART),python3 scripts/shift_stimulus.py --stil $(STIL) --part $(SHIFT_MACRO_PART) --seed 2 \
	  --out $(SHIFT_STIMULUS)/macro.hex)
	$(SHIFT_SIGNOFF) --only parasitics,power,ir -D stimulus=$(SHIFT_STIMULUS)/zero.hex --out $(SHIFT_DIR)/runs/zero
	$(MAKE) power-virus POWER_RUN=$(SHIFT_DIR)/runs/zero POWER_DIR=$(SHIFT_DIR)/zero
	for run in $(SHIFT_RUNS); do \
	  stimulus=$${run%%:*}; group=$${run#*:}; name=$$(echo $$run | tr : _); window=capture; \
	  [ $$group = 0 ] && window=window; \
	  $(SHIFT_SIGNOFF) --only power,ir -D stimulus=$(SHIFT_STIMULUS)/$$stimulus.hex -D window=$$window \
	    -D capture=$$group --out $(SHIFT_DIR)/runs/$$name || exit 1; \
	  mkdir -p $(SHIFT_DIR)/$$name; \
	  python3 scripts/power_by_unit.py $(SHIFT_DIR)/runs/$$name --out $(SHIFT_DIR)/$$name/units \
	    > $(SHIFT_DIR)/$$name/units.txt || exit 1; \
	  python3 scripts/ir_hotspots.py $(SHIFT_DIR)/runs/$$name --units $(SHIFT_DIR)/$$name/units/instance_units.tsv \
	    --out $(SHIFT_DIR)/$$name/hotspots.tsv > $(SHIFT_DIR)/$$name/hotspots.txt || exit 1; \
	done
	python3 scripts/power_compare.py virus=$(BUILD)/power_virus/units/units.tsv shift=$(SHIFT_DIR)/units/units.tsv \
	  zero=$(SHIFT_DIR)/zero/units/units.tsv \
	  $(foreach run,$(SHIFT_RUNS),$(subst :,_,$(run))=$(SHIFT_DIR)/$(subst :,_,$(run))/units/units.tsv) \
	  > $(SHIFT_DIR)/compare.txt
	cat $(SHIFT_DIR)/compare.txt

# An empty stimulus must end the shift power run with BENCH FAIL, and a
# drop over 2% must fail the drop limit
shift-power-refuse:
	$(SHIFT_SIGNOFF) --only power -D stimulus=tests/cases/shift_power/empty.hex --out $(SHIFT_STIMULUS)/refuse \
	  > $(SHIFT_STIMULUS)/refuse.log 2>&1; \
	  test $$? -eq 1 && grep -q "stimulus tests/cases/shift_power/empty.hex is missing or empty" \
	    $(SHIFT_STIMULUS)/refuse/activity/run.log
	python3 scripts/drop_limit.py tests/cases/shift_power/ir_over.tsv --name "shift drop" \
	  > $(BUILD)/refuse_drop_limit.log; test $$? -eq 1 && grep -q "^SHIFT DROP FAIL: typ_x1.25: VSS 2.200% over 2.0%" \
	    $(BUILD)/refuse_drop_limit.log

# Power and drop of the transition bursts: the worst burst of each kind by
# launch activity, its launch-to-capture period through the power and IR
# sign-off in mode func, then the virus's analysis by unit, hot spot, corner
# and at 1.25 times, held to 2% per rail. The drop is held again with each
# macro charged its launch-edge accesses where they exceed the run's figure.
BURST_SET ?= $(BUILD)/transition/patterns.json
BURST_KINDS = core sys aligned
BURST_STIMULUS = $(BUILD)/burst_stimulus
BURST_DIR = $(BUILD)/burst_power
BURST_SIGNOFF = signoff run signoff/$(LEVEL)_burst.toml -j 2 -D build=$(BUILD)
.PHONY: burst-activity burst-stimulus burst-power burst-power-refuse
burst-activity:
	mkdir -p $(BURST_DIR)
	python3 scripts/burst_activity.py --patterns $(BURST_SET) --netlist $(FINAL_NETLIST) --out $(BURST_DIR)/activity.tsv \
	  > $(BURST_DIR)/activity.txt; status=$$?; cat $(BURST_DIR)/activity.txt; test $$status -eq 0

burst-stimulus: burst-activity
	for kind in $(BURST_KINDS); do \
	  python3 scripts/burst_stimulus.py --patterns $(BURST_SET) --access $(FAULT_DIR)/access.json \
	    --activity $(BURST_DIR)/activity.tsv --burst $$kind --out $(BURST_STIMULUS)/$$kind.hex || exit 1; \
	done

burst-power: burst-stimulus
	for kind in $(BURST_KINDS); do \
	  $(BURST_SIGNOFF) --only parasitics,power,ir -D stimulus=$(BURST_STIMULUS)/$$kind.hex --out $(BURST_DIR)/runs/$$kind \
	    && $(MAKE) power-virus POWER_RUN=$(BURST_DIR)/runs/$$kind POWER_DIR=$(BURST_DIR)/$$kind \
	    && python3 scripts/burst_macro_ir.py $(BURST_DIR)/runs/$$kind --patterns $(BURST_SET) --netlist $(FINAL_NETLIST) \
	      --activity $(BURST_DIR)/activity.tsv --burst $$kind --out $(BURST_DIR)/$$kind/launch_macros \
	    && python3 scripts/ir_hotspots.py $(BURST_DIR)/runs/$$kind --ir $(BURST_DIR)/$$kind/launch_macros/typ_x1.25 \
	      --units $(BURST_DIR)/$$kind/units/instance_units.tsv --out $(BURST_DIR)/$$kind/launch_macros/hotspots.tsv \
	      > $(BURST_DIR)/$$kind/launch_macros/hotspots.txt || exit 1; \
	done
	failed=0; for kind in $(BURST_KINDS); do \
	  python3 scripts/drop_limit.py $(BURST_DIR)/$$kind/corners/ir.tsv --name "burst drop $$kind" || failed=1; \
	  python3 scripts/drop_limit.py $(BURST_DIR)/$$kind/launch_macros/ir.tsv \
	    --name "burst drop $$kind with launch-edge macros" || failed=1; \
	done; test $$failed -eq 0

# An empty stimulus and one with an inverted scan-out level must each end
# the burst power run with BENCH FAIL, a drop over 2% must fail the drop
# limit, and a set with an inverted unload bit must stop the ranking
burst-power-refuse: burst-stimulus
	python3 tests/cases/burst_power/make_cases.py unload $(BURST_SET) $(BURST_STIMULUS)/refuse/unload.json
	python3 scripts/burst_activity.py --patterns $(BURST_STIMULUS)/refuse/unload.json --netlist $(FINAL_NETLIST) \
	  --out $(BURST_STIMULUS)/refuse/activity.tsv > $(BURST_STIMULUS)/refuse/activity.log; \
	  test $$? -eq 1 && grep -q "^BURST ACTIVITY FAIL: 1 known unload bits differ" $(BURST_STIMULUS)/refuse/activity.log
	python3 scripts/drop_limit.py tests/cases/burst_power/ir_over.tsv --name "burst drop" \
	  > $(BURST_STIMULUS)/refuse/drop_limit.log; test $$? -eq 1 && grep -q "^BURST DROP FAIL: typ_x1.25: VDD 2.100% over 2.0%" \
	    $(BURST_STIMULUS)/refuse/drop_limit.log
	$(BURST_SIGNOFF) --only power -D stimulus=tests/cases/burst_power/empty.hex --out $(BURST_STIMULUS)/refuse/empty \
	  > $(BURST_STIMULUS)/refuse/empty.log 2>&1; \
	  test $$? -eq 1 && grep -q "stimulus tests/cases/burst_power/empty.hex is missing or empty" \
	    $(BURST_STIMULUS)/refuse/empty/activity/run.log
	python3 tests/cases/burst_power/make_cases.py expect $(BURST_STIMULUS)/core.hex $(BURST_STIMULUS)/refuse/expect.hex
	$(BURST_SIGNOFF) --only power -D stimulus=$(BURST_STIMULUS)/refuse/expect.hex --out $(BURST_STIMULUS)/refuse/expect \
	  > $(BURST_STIMULUS)/refuse/expect.log 2>&1; \
	  test $$? -eq 1 && grep -q "^ERROR cycle [0-9]*: tester cycle [0-9]*: out_data\[[0-3]\] is [01], expected [01]$$" \
	    $(BURST_STIMULUS)/refuse/expect/activity/run.log

# Worst endpoints of func, shift and capture at the fast and slow corners,
# compared path by path, on a sign-off run's layout and parasitics
TIMING_RUN ?= $(BUILD)/signoff/$(LEVEL)
.PHONY: mode-compare scan-enable-timing
mode-compare:
	rm -rf $(BUILD)/mode_compare && mkdir -p $(BUILD)/mode_compare
	for mode in func shift capture; do \
	  LIBS="$(FAST_LIBS)" RUN=$(TIMING_RUN) SPEF=$(TIMING_RUN)/parasitics/fast_1p32V_m40C.spef SDC=constraints/$$mode.sdc \
	    COUNT=100 OUT=$(BUILD)/mode_compare/$${mode}_fast.tsv openroad -exit -no_init -threads 1 scripts/mode_compare.tcl \
	    > $(BUILD)/mode_compare/$${mode}_fast.log 2>&1 & \
	  LIBS="$(SLOW_LIBS)" RUN=$(TIMING_RUN) SPEF=$(TIMING_RUN)/parasitics/slow_1p08V_125C.spef SDC=constraints/$$mode.sdc \
	    COUNT=100 OUT=$(BUILD)/mode_compare/$${mode}_slow.tsv openroad -exit -no_init -threads 1 scripts/mode_compare.tcl \
	    > $(BUILD)/mode_compare/$${mode}_slow.log 2>&1 & \
	done; wait
	python3 scripts/mode_compare.py $(BUILD)/mode_compare | tee $(BUILD)/mode_compare/compare.txt

# scan_en as a tester input into every SCE pin at the slow corner; with
# SCAN_EN_DELAY=48 it must fail
scan-enable-timing:
	LIBS="$(SLOW_LIBS)" RUN=$(TIMING_RUN) SPEF=$(TIMING_RUN)/parasitics/slow_1p08V_125C.spef \
	  openroad -exit -no_init -threads 1 scripts/scan_enable_timing.tcl > $(BUILD)/scan_enable_timing.log 2>&1; \
	  status=$$?; tail -2 $(BUILD)/scan_enable_timing.log; test $$status -eq 0

# Reset assertion from the synchronizers through the reset nets, which
# reach the registers at D, at both corners side by side: $(1) corner,
# $(2) libraries, $(3) SPEF name, $(4) log name, $(5) settings
RESET_TIMING_DIR = $(BUILD)/reset_assertion_timing
reset_timing = $(5) LIBS="$(2)" RUN=$(TIMING_RUN) SPEF=$(TIMING_RUN)/parasitics/$(3).spef CORNER=$(1) \
	  OUT=$(RESET_TIMING_DIR)/$(4).tsv openroad -exit -no_init -threads 1 scripts/reset_assertion_timing.tcl \
	  > $(RESET_TIMING_DIR)/$(4).log 2>&1
.PHONY: reset-assertion-timing reset-assertion-timing-refuse
reset-assertion-timing:
	mkdir -p $(RESET_TIMING_DIR)
	$(call reset_timing,slow,$(SLOW_LIBS),slow_1p08V_125C,slow) & slow=$$!; \
	  $(call reset_timing,fast,$(FAST_LIBS),fast_1p32V_m40C,fast) & fast=$$!; \
	  wait $$slow; slow_status=$$?; wait $$fast; fast_status=$$?; \
	  for corner in slow fast; do \
	    echo "=== $$corner"; sed -n '/clear and preset pins/p; /^check /,/^$$/p' $(RESET_TIMING_DIR)/$$corner.log; \
	    grep '^RESET ASSERTION TIMING' $(RESET_TIMING_DIR)/$$corner.log \
	      || { tail -5 $(RESET_TIMING_DIR)/$$corner.log; echo "RESET ASSERTION TIMING FAIL: $$corner: the check did not finish"; }; \
	  done; \
	  test $$slow_status -eq 0 -a $$fast_status -eq 0 \
	    && tail -1 $(RESET_TIMING_DIR)/slow.log | grep -qx 'RESET ASSERTION TIMING PASS' \
	    && tail -1 $(RESET_TIMING_DIR)/fast.log | grep -qx 'RESET ASSERTION TIMING PASS'

# A clear pin moved onto the core reset net must fail, as must a clock gate
# whose enable is cut loose, so that the reset does not open it, and a run
# without its SPEF.
CLEAR_PIN_VICTIM = u_core.u_cfg.latency*
CLOCK_GATE_VICTIM = u_core.u_cfg.u_latency_gate.u_cell
reset-assertion-timing-refuse:
	mkdir -p $(RESET_TIMING_DIR)
	$(call reset_timing,fast,$(FAST_LIBS),fast_1p32V_m40C,refuse_clear_pin,CLEAR_PIN_REFUSED='$(CLEAR_PIN_VICTIM)'); \
	  test $$? -eq 1 && grep -Eq '^RESET ASSERTION TIMING FAIL: fast: .*/RESET_B is not held by a tie cell' \
	    $(RESET_TIMING_DIR)/refuse_clear_pin.log \
	  || { tail -3 $(RESET_TIMING_DIR)/refuse_clear_pin.log; echo "clear pin on the reset: not refused"; exit 1; }
	grep '^RESET ASSERTION TIMING FAIL' $(RESET_TIMING_DIR)/refuse_clear_pin.log
	$(call reset_timing,fast,$(FAST_LIBS),fast_1p32V_m40C,refuse_clock_gate,CLOCK_GATE_REFUSED='$(CLOCK_GATE_VICTIM)'); \
	  test $$? -eq 1 && grep -qF 'RESET ASSERTION TIMING FAIL: fast: the core reset does not open clock gate $(CLOCK_GATE_VICTIM) ' \
	    $(RESET_TIMING_DIR)/refuse_clock_gate.log \
	  || { tail -3 $(RESET_TIMING_DIR)/refuse_clock_gate.log; echo "clock gate closed in reset: not refused"; exit 1; }
	grep '^RESET ASSERTION TIMING FAIL' $(RESET_TIMING_DIR)/refuse_clock_gate.log
	$(call reset_timing,fast,$(FAST_LIBS),absent,refuse_spef); \
	  test $$? -eq 1 && grep -qxF 'RESET ASSERTION TIMING FAIL: fast: no file $(TIMING_RUN)/parasitics/absent.spef' \
	    $(RESET_TIMING_DIR)/refuse_spef.log \
	  || { tail -3 $(RESET_TIMING_DIR)/refuse_spef.log; echo "absent SPEF: not refused"; exit 1; }
	@echo "reset assertion timing: refused with a clear pin on the reset, a clock gate closed in reset and without the SPEF"

# Clock pins of the final netlist while scan_en and test_mode switch with
# both clock pads low, in three values on the Liberty functions and in
# four states in the simulator
MODE_SWITCH_DIR = $(BUILD)/mode_switch
.PHONY: mode-switch mode-switch-refuse
mode-switch:
	mkdir -p $(MODE_SWITCH_DIR)
	python3 scripts/mode_switch.py $(FINAL).v > $(MODE_SWITCH_DIR)/analysis.log; \
	  status=$$?; grep -v '^not 0: ' $(MODE_SWITCH_DIR)/analysis.log; grep -m 20 '^not 0: ' $(MODE_SWITCH_DIR)/analysis.log; \
	  test $$status -eq 0
	$(call mode_switch_4state,$(FINAL).v,$(MODE_SWITCH_DIR)/4state)

# A bad input must fail the analysis at the named root mux and the
# simulation with edges at the test_mode fall, on the same clock pins:
# $(1) case, $(2) netlist, $(3) analysis options, $(4) clock pad held high
# in the simulation, $(5) the root mux line
mode_switch_refused = python3 scripts/mode_switch.py $(2) $(3) > $(MODE_SWITCH_DIR)/$(1).log; \
	  test $$? -eq 1 && grep -qxF '$(5)' $(MODE_SWITCH_DIR)/$(1).log \
	  || { tail -3 $(MODE_SWITCH_DIR)/$(1).log; echo "$(1): the analysis did not refuse at the root mux"; exit 1; }; \
	$(call mode_switch_4state,$(2),$(MODE_SWITCH_DIR)/$(1),$(4)) > $(MODE_SWITCH_DIR)/$(1)_4state.log; \
	  test $$? -eq 1 && grep -qE '^MODE SWITCH SIM FAIL: .*, first .*, test_mode fall \(' $(MODE_SWITCH_DIR)/$(1)_4state.log \
	  || { tail -3 $(MODE_SWITCH_DIR)/$(1)_4state.log; echo "$(1): the simulation did not refuse at the test_mode fall"; exit 1; }; \
	pins=$$(sed -nE 's/^MODE SWITCH FAIL: ([0-9,]+) of .*/\1/p' $(MODE_SWITCH_DIR)/$(1).log | tr -d ,); \
	simulated=$$(sed -nE 's/^MODE SWITCH SIM FAIL: [0-9]+ edges on [0-9]+ nets \(([0-9]+) clock pins\).*/\1/p' \
	  $(MODE_SWITCH_DIR)/$(1)_4state.log); \
	test -n "$$pins" -a "$$pins" = "$$simulated" \
	  || { echo "$(1): $$pins clock pins not 0 in the analysis, $$simulated with edges in the simulation"; exit 1; }; \
	echo "$(1): refused by both, $$pins clock pins"

# sys_clk high through the switch, and the core_clk root mux's functional
# input on a tie-high cell. With the sys_clk root mux's functional input on
# the core_clk pad the switch is clean, but the simulation's pulse on each
# pad after it must find the sys_clk tree dead.
mode-switch-refuse:
	mkdir -p $(MODE_SWITCH_DIR)
	python3 tests/cases/mode_switch/make_cases.py $(FINAL).v $(MODE_SWITCH_DIR)/cases
	$(call mode_switch_refused,sys_clk_high,$(FINAL).v,--pad sys_clk=1,sys_clk,root mux u_sys_clk_mux.u_cell: A0 1$(comma) A1 0$(comma) S X -> X X)
	$(call mode_switch_refused,root_mux_tied,$(MODE_SWITCH_DIR)/cases/root_mux_tied.v,,,root mux u_core_clk_mux.u_cell: A0 1$(comma) A1 0$(comma) S X -> X X)
	$(call mode_switch_4state,$(MODE_SWITCH_DIR)/cases/sys_mux_on_core_pad.v,$(MODE_SWITCH_DIR)/sys_mux_on_core_pad) \
	  > $(MODE_SWITCH_DIR)/sys_mux_on_core_pad_4state.log; \
	  test $$? -eq 1 && grep -q '^MODE SWITCH PULSES: core_clk alone reached [1-9][0-9]* nets, sys_clk alone 0, both 0$$' \
	    $(MODE_SWITCH_DIR)/sys_mux_on_core_pad_4state.log \
	  && grep -q '^MODE SWITCH SIM FAIL: the trees do not run from their own pads after the switch' \
	    $(MODE_SWITCH_DIR)/sys_mux_on_core_pad_4state.log \
	  || { tail -3 $(MODE_SWITCH_DIR)/sys_mux_on_core_pad_4state.log; echo "sys_mux_on_core_pad: not refused"; exit 1; }
	@echo "sys_mux_on_core_pad: refused by the simulation's pulses"

# Read paths of the event banks at the slow corner: the bank clock pins
# against their read registers' and the worst read slack, on a sign-off
# run's parasitics
BANK_READ_MARGIN ?= 0
BANK_READS_LOG ?= $(BUILD)/bank_reads.log
bank-reads:
	LIBS="$(SLOW_LIBS)" RUN=$(TIMING_RUN) SPEF=$(TIMING_RUN)/parasitics/slow_1p08V_125C.spef SDC=constraints/func.sdc \
	  MIN_SLACK=$(BANK_READ_MARGIN) openroad -exit -no_init -threads 1 scripts/bank_reads.tcl > $(BANK_READS_LOG) 2>&1; \
	  status=$$?; grep -A5 '^bank ' $(BANK_READS_LOG); grep '^BANK READS' $(BANK_READS_LOG); test $$status -eq 0

# With a margin of 1 ns every bank must fail
bank-reads-refuse:
	! $(MAKE) --no-print-directory bank-reads BANK_READ_MARGIN=1.0 BANK_READS_LOG=$(BUILD)/bank_reads_refuse.log \
	  > /dev/null 2>&1
	grep -q '^BANK READS FAIL: 4 banks under 1.0 ns' $(BUILD)/bank_reads_refuse.log

# TopMetal2 spacing of wide lines (the kit's TM2.bR) on the chip's GDS
tm2-spacing:
	klayout -b -r scripts/check_tm2_spacing.py -rd gds=$(FINAL).gds -rd top=aucuba_chip

# Every scan chain flushed on the final netlist
scan-shift: scan-netlist
	THREADS=4 scripts/scan_shift.sh $(BUILD)/scan_shift/aucuba_chip.v $(BUILD)/scan_shift

# Own SRAM simulation models against the kit's functional models
.PHONY: sram-models
sram-models:
	scripts/sram_model_check.sh

own-checks: clock-tree tm2-spacing scan-shift sram-models check-routed bank-reads bank-reads-refuse \
	reset-assertion-timing-refuse

# The project's own checks, each on an input it must refuse: exit 1 with
# the expected finding, not a crash
SPARE_CASES = $(BUILD)/checks/spares/cases
checks-refuse:
	$(call check_floorplan,$(PLACED_DEF),tests/cases/flow/wrong_layers.mk,$(PLACED_UTILIZATION)) \
	  > $(BUILD)/refuse_floorplan.log 2>&1; \
	  test $$? -eq 1 && grep -q "FAIL signal routing does not stop at Metal5" $(BUILD)/refuse_floorplan.log
	python3 tests/cases/spares/make_cases.py $(PLACED_DEF) $(SPARE_CASES)
	$(call check_floorplan,$(SPARE_CASES)/off_chain.def,flow/config.mk,$(PLACED_UTILIZATION)) \
	  > $(SPARE_CASES)/off_chain.log 2>&1; \
	  test $$? -eq 1 && grep -qxF -f $(SPARE_CASES)/off_chain.expect $(SPARE_CASES)/off_chain.log
	$(call check_floorplan,$(SPARE_CASES)/crowded.def,flow/config.mk,$(ROUTED_UTILIZATION)) \
	  > $(SPARE_CASES)/crowded.log 2>&1; \
	  test $$? -eq 1 && grep -qE '^FAIL utilization [0-9.]+% with spares \([0-9.]+% without\) against 52.0% \+- 0.5$$' \
	  $(SPARE_CASES)/crowded.log
	$(call check_floorplan,$(SPARE_CASES)/clocked_spare.def,flow/config.mk,$(PLACED_UTILIZATION)) \
	  > $(SPARE_CASES)/clocked_spare.log 2>&1; \
	  test $$? -eq 1 && grep -qxF -f $(SPARE_CASES)/clocked_spare.expect $(SPARE_CASES)/clocked_spare.log
	PLACED_DEF=$(PLACED_DEF) LEF_FILES="$(FLOW_LEFS)" LIB_FILES="$(SLOW_LIBS)" \
	  SDC_FILE=tests/cases/flow/unmatched.sdc openroad -exit -no_init scripts/flow_checks.tcl > $(BUILD)/refuse_flow.log 2>&1; \
	  test $$? -eq 1 && grep -q "FAIL tests/cases/flow/unmatched.sdc: .*adc4_data.* not found" $(BUILD)/refuse_flow.log
	python3 tests/cases/tm2/make_cases.py $(BUILD)/checks/tm2
	klayout -b -r scripts/check_tm2_spacing.py -rd gds=$(BUILD)/checks/tm2/legal.gds -rd top=aucuba_chip
	klayout -b -r scripts/check_tm2_spacing.py -rd gds=$(BUILD)/checks/tm2/close_lines.gds -rd top=aucuba_chip \
	  | grep -q '^TM2.bR: 1 violations$$'
	python3 tests/cases/timing_table/make_case.py drop tests/fixtures/timing_table/signoff_second slack $(BUILD)/checks/timing_table_no_slack
	python3 scripts/timing_table.py $(BUILD)/checks/timing_table_no_slack --clock-tree $(BUILD)/checks/timing_table_no_slack/clock_tree \
	  > $(BUILD)/refuse_timing_table.log; \
	  test $$? -eq 1 && grep -q "^FAIL figure setup_slack_func_slow_1p08V_125C_ns is missing" $(BUILD)/refuse_timing_table.log
	scripts/sram_model_check.sh tests/cases/sram_models/mask_ignored.patch > $(BUILD)/refuse_sram_models.log 2>&1; \
	  test $$? -eq 1 && grep -q "^FAIL RM_IHPSG13_1P_256x16_c2_bm_bist: 50000 cycles, [1-9][0-9]* mismatches" $(BUILD)/refuse_sram_models.log
	scripts/sram_model_check.sh tests/cases/sram_models/deep_bank_nine_bits.patch > $(BUILD)/refuse_sram_deep.log 2>&1; \
	  test $$? -eq 1 && grep -q "^FAIL RM_IHPSG13_1P_1024x32_c2_bm_bist: 50000 cycles, [1-9][0-9]* mismatches" $(BUILD)/refuse_sram_deep.log
	python3 scripts/compare_cases.py $(CASES_1_3) tests/cases --old-version 0x0A51 --new-version 0x0B00 \
	  > $(BUILD)/refuse_compare_cases.log; \
	  test $$? -eq 1 && grep -q "^config .* FAIL$$" $(BUILD)/refuse_compare_cases.log
	python3 scripts/virus_properties.py virus_parity > $(BUILD)/refuse_virus_properties.log; \
	  test $$? -eq 1 && grep -q "FAIL strips four apart with equal v" $(BUILD)/refuse_virus_properties.log
	python3 scripts/power_compare.py old=tests/cases/power_compare/old.tsv new=tests/cases/power_compare/new.tsv \
	  --new new --old old > $(BUILD)/refuse_power_compare.log; \
	  test $$? -eq 1 && grep -q "^FAIL pipe0 clus draws 0.700 mW under new" $(BUILD)/refuse_power_compare.log
	$(MAKE) pad-compare-refuse

# The comparison of a pad view with the kit's: the kit's own view passes,
# a pad pin of 0.1 pF and disable arcs 30% fast fail
PAD_KIT_SLOW = $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
PAD_CASES = $(BUILD)/checks/pad_views
.PHONY: pad-compare-refuse
pad-compare-refuse:
	mkdir -p $(PAD_CASES)
	python3 pad/liberty_cell.py $(PAD_KIT_SLOW) sg13g2_IOPadTriOut30mA $(PAD_CASES)/kit_cell.lib
	python3 tests/cases/pad_views/make_cases.py $(PAD_CASES)/kit_cell.lib $(PAD_CASES)
	python3 pad/compare_views.py $(PAD_CASES)/kit_cell.lib $(PAD_KIT_SLOW) --late 1.05 --early 0.95 \
	  > $(BUILD)/refuse_pad_kit.log
	python3 pad/compare_views.py $(PAD_CASES)/pad_pin_small.lib $(PAD_KIT_SLOW) --late 1.05 --early 0.95 \
	  > $(BUILD)/refuse_pad_pin.log; \
	  test $$? -eq 1 && grep -q "^FAIL pad pin capacitance 0.1000 pF lies below the kit's 0.3449 pF" $(BUILD)/refuse_pad_pin.log
	python3 pad/compare_views.py $(PAD_CASES)/disable_fast.lib $(PAD_KIT_SLOW) --late 1.05 --early 0.95 \
	  > $(BUILD)/refuse_pad_disable.log; \
	  test $$? -eq 1 && grep -q "^FAIL c2p_en/three_state_disable/cell_fall at (0.02, 1.0): characterized times 1.05 lies below" \
	  $(BUILD)/refuse_pad_disable.log

ci:
	scripts/ci.sh
