# Tool command lines: gatesyn for synthesis, laypnr under ORFS for layout,
# eqcheck for equivalence. Included by the top Makefile.

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
# The scripts that recipes start read the kit and the flow from these
export FLOW_HOME PDK_ROOT
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
THREADS ?= 8

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

SYNTH_DIR = $(BUILD)/synth
FLOW_DIR = $(BUILD)/flow
RTL_FILES ?= $(filter-out $(OTHER_LEVEL_RTL),$(sort $(wildcard rtl/*.sv)))
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc

# Synthesis
# $(1) is the output folder and $(2) the RTL files, as shell words.
run_synth = mkdir -p $(1)/reports && rm -rf $(1)/stages && \
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SYNTH_THREADS=$(THREADS) \
	SYNTH_RTL="$(2)" SYNTH_SDC=$(FUNC_SDC) SYNTH_STAGES=$(1)/stages \
	SYNTH_REPORTS=$(1)/reports SYNTH_NETLIST=$(1)/aucuba_chip.v \
	SYNTH_MACROS="$(SRAMS)" SYNTH_DEFINES="$(RTL_DEFINES)" \
	$(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -40 $(1)/synth.log; exit 1; }; \
	grep -E '^(cells|registers|area|worst slack)' $(1)/synth.log

SYNTH_NETLIST = $(SYNTH_DIR)/aucuba_chip.v

$(SYNTH_NETLIST).inputs: FORCE
	$(call write_stamp,tools/synth.tcl $(RTL_FILES) $(FUNC_SDC),$(if $(RTL_DEFINES),defines $(RTL_DEFINES) macros $(SRAMS)))

$(SYNTH_NETLIST): $(SYNTH_NETLIST).inputs
	rm -rf $(SYNTH_DIR)/rtl
	mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	$(call run_synth,$(SYNTH_DIR),$(RTL_FILES))

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Layout through ORFS, with laypnr in place of openroad. The netlist and
# SDC go in as the flow's synthesis results, and -o keeps make from
# running its own synthesis again.
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/$(FLOW_NICKNAME)/$(FLOW_VARIANT)
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(abspath $(FLOW_DIR)) FLOW_VARIANT=$(FLOW_VARIANT) \
	OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(THREADS) \
	SDC_FILE=$(abspath $(FUNC_SDC)) CTS_ARGS="$(CTS_ARGS)" \
	-o $(abspath $(FLOW_RESULTS))/1_2_yosys.v -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

# laypnr's tree builder spends skew on data paths unless -max_skew bounds
# it. CTS_ARGS replaces the flow's own tree options, so the cluster size
# is given again.
CTS_ARGS = -sink_clustering_size 8 -max_skew 0.3 -no_inverters -no_gate_clones

# Each stage starts from the database that the one before it saved. Its
# stamp holds that database, the layout settings and the hooks that
# flow/config.mk gives the stage, so a hook added there must be listed
# with its stage here too. Tool and kit updates are not in the stamps, so
# after one the stamp of the first stage concerned must be removed.
.PHONY: floorplan place cts route finish
floorplan: $(FLOW_RESULTS)/2_floorplan.def
place: $(FLOW_RESULTS)/3_place.def
cts: $(FLOW_RESULTS)/4_cts.def
route: $(FLOW_RESULTS)/5_route.def
finish: $(FLOW_RESULTS)/6_final.gds

stage_db = $(FLOW_RESULTS)/$(1).odb $(FLOW_RESULTS)/$(1).sdc
MODE_INPUTS = flow/modes.tcl flow/repair_func.sdc flow/repair_shift.sdc constraints/func.sdc constraints/shift.sdc

# Floorplan
$(FLOW_RESULTS)/2_floorplan.def.inputs: $(SYNTH_NETLIST) FORCE
	$(call write_stamp,$(SYNTH_NETLIST) $(FUNC_SDC) $(FLOW_CONFIGS) \
	  $(addprefix flow/,floorplan.tcl make_tracks.tcl fastroute.tcl scan_replace.tcl \
	                    macro_place.tcl rows.tcl pdn.tcl pad_feeds.tcl write_def.tcl),CORE_ROWS=$(CORE_ROWS))

$(FLOW_RESULTS)/2_floorplan.def: $(FLOW_RESULTS)/2_floorplan.def.inputs
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-floorplan
	$(call write_def,2_floorplan)

# Placement
$(FLOW_RESULTS)/3_place.def.inputs: $(FLOW_RESULTS)/2_floorplan.def FORCE
	$(call write_stamp,$(call stage_db,2_floorplan) $(FLOW_CONFIGS) flow/post_global_place.tcl flow/scan_stitch.tcl \
	  flow/spares.tcl flow/write_def.tcl)

$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/3_place.def.inputs
	$(FLOW_MAKE) do-place
	$(call write_def,3_place)

# Clock trees
$(FLOW_RESULTS)/4_cts.def.inputs: $(FLOW_RESULTS)/3_place.def FORCE
	$(call write_stamp,$(call stage_db,3_place) $(FLOW_CONFIGS) flow/cts_roots.tcl flow/cts_repair.tcl $(CTS_HOOKS) flow/fastroute.tcl \
	  $(MODE_INPUTS) flow/write_def.tcl,CTS_ARGS=$(CTS_ARGS))

$(FLOW_RESULTS)/4_cts.def: $(FLOW_RESULTS)/4_cts.def.inputs
	$(FLOW_MAKE) do-cts
	$(call write_def,4_cts)

# Global and detailed route, then fill cells
$(FLOW_RESULTS)/5_route.def.inputs: $(FLOW_RESULTS)/4_cts.def FORCE
	$(call write_stamp,$(call stage_db,4_cts) $(FLOW_CONFIGS) $(MODE_INPUTS) flow/recover_area.tcl flow/write_def.tcl)

$(FLOW_RESULTS)/5_route.def: $(FLOW_RESULTS)/5_route.def.inputs
	$(FLOW_MAKE) do-route
	$(call write_def,5_route)

# Final database and GDS. The kit's seal ring script draws the ring for
# the die of the routed DEF, and the flow merges it into the GDS with the
# cells and the SRAMs. Fill comes last, on the GDS alone: the kit's
# script for TopMetal1 and TopMetal2, and flow/fill.py for the rest,
# because the kit's own Metal1 to Metal5 fill leaves the core's 800 um
# windows under 25% and its Activ fill takes too long on this die.
FLOW_OBJECTS = $(FLOW_DIR)/objects/ihp-sg13g2/$(FLOW_NICKNAME)/$(FLOW_VARIANT)
KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	klayout -n sg13g2 -zz
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
die_size = $(shell awk '/^UNITS/ { unit = $$4 } /^DIEAREA/ { print ($$7 - $$3) / unit; exit }' $(1))

$(FLOW_RESULTS)/6_final.gds.inputs: $(FLOW_RESULTS)/5_route.def FORCE
	$(call write_stamp,$(call stage_db,5_route) $(FLOW_RESULTS)/5_route.def $(FLOW_CONFIGS) flow/fill.py)

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.gds.inputs
	mkdir -p $(FLOW_OBJECTS)
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py \
	  -rd width=$(call die_size,$(FLOW_RESULTS)/5_route.def) \
	  -rd height=$(call die_size,$(FLOW_RESULTS)/5_route.def) \
	  -rd output=$(abspath $(FLOW_OBJECTS))/sealring.gds > $(FLOW_OBJECTS)/sealring.log 2>&1
	$(FLOW_MAKE) do-finish do-gds
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd no_metal \
	  -rd output_file=$(abspath $(FLOW_OBJECTS))/6_1_topmetal_fill.gds \
	  $(abspath $(FLOW_RESULTS))/6_1_merged.gds > $(FLOW_OBJECTS)/topmetal_fill.log 2>&1
	python3 flow/fill.py $(FLOW_OBJECTS)/6_1_topmetal_fill.gds $(FLOW_RESULTS)/6_final.gds aucuba_chip \
	  > $(FLOW_OBJECTS)/fill.log 2>&1 || { tail -20 $(FLOW_OBJECTS)/fill.log; exit 1; }
	cat $(FLOW_OBJECTS)/fill.log

# One stage again from the database before it, as in make flow-3_3_place_gp
flow-%:
	$(FLOW_MAKE) do-$*

# DEF copies for the open tools and sign-off, which cannot read laypnr's .odb
write_def = STAGE_ODB=$(FLOW_RESULTS)/$(1).odb STAGE_DEF=$(FLOW_RESULTS)/$(1).def \
	$(LAYPNR) -exit -no_init flow/write_def.tcl > $(FLOW_RESULTS)/$(1)_def.log 2>&1

# Placement picture, drawn by OpenROAD from the DEF
.PHONY: placement-image
placement-image:
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) STAGE_DEF=$(FLOW_RESULTS)/3_place.def \
	IMAGE_FILE=$(abspath runs/placement.png) QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init flow/save_image.tcl > $(FLOW_RESULTS)/image.log 2>&1
	klayout -zz -rd image_file=$(abspath runs/placement.png) -r flow/palette_image.py

# Equivalence of the placed, scan-stitched netlist with the RTL, in two
# proofs: the RTL against the synthesized netlist, guided by synthesis'
# stages, and that netlist against the placed one. eqcheck refuses paths
# through the build link and inputs in its own folder, so it runs in the
# real folder with its inputs one level down. It reads the kit's input pad
# as a box, which stops scan_en and test_mode at the pads. The first proof
# holds for any value behind them; for the second, where the scan flops
# need scan_en at 0, a run-time copy of the pad library leaves the input
# pad out and tools/eqcheck_pads.v gives it as a buffer.
EQ_DIR = $(shell readlink -f $(FLOW_DIR))/eqcheck
IO_LIB = $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
STDCELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
eq_job = sed -e 's|@LIBS@|$(foreach lib,$(2),"$(lib)",)|; s|,]|]|; s|@THREADS@|$(THREADS)|' \
	  tools/eqcheck_$(1).yaml > $(EQ_DIR)/$(1).yaml
eq_run = cd $(EQ_DIR) && $(EQCHECK) --config $(1).yaml > $(1).log 2>&1; \
	  status=$$?; tail -1 $(1).log; exit $$status

.PHONY: equivalence
equivalence:
	test -f $(FLOW_RESULTS)/3_place.odb
	for file in $(RTL_FILES); do \
	  cmp -s $$file $(SYNTH_DIR)/rtl/$$(basename $$file) \
	    || { echo "$$file changed since synthesis"; exit 1; }; \
	done
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top aucuba_chip $(addprefix --lib ,$(STDCELL_LIB) $(IO_LIB) $(SRAM_LIBS)) $(addprefix -D ,$(RTL_DEFINES)) \
	  --threads $(THREADS) --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQ_DIR)/ref.log 2>&1
	cp $(SYNTH_NETLIST) $(EQ_DIR)/in/synth.v
	STAGE_ODB=$(FLOW_RESULTS)/3_place.odb STAGE_NETLIST=$(EQ_DIR)/in/placed.v \
	  $(LAYPNR) -exit -no_init flow/write_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1
	awk '/^ *cell *\( *"?sg13g2_IOPadIn"? *\)/ { skip = 1; depth = 0 } \
	  skip { opened = gsub(/\{/, "{"); closed = gsub(/\}/, "}"); depth += opened - closed; \
	         if (depth <= 0 && opened + closed > 0) skip = 0; next } { print }' \
	  $(IO_LIB) > $(EQ_DIR)/in/io_pads.lib
	cp tools/eqcheck_pads.v $(EQ_DIR)/in/pads.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	$(call eq_job,synth,$(STDCELL_LIB) $(IO_LIB) $(SRAM_LIBS))
	$(call eq_job,place,$(STDCELL_LIB) in/io_pads.lib $(SRAM_LIBS))
	$(call eq_run,synth)
	$(call eq_run,place)

# Slow-corner timing of the placed design, with placement parasitics
SLOW_LIBS = $(STDCELL_LIB) $(IO_LIB) $(SRAM_LIBS)
PLACE_REPORTS = $(FLOW_DIR)/reports/ihp-sg13g2/$(FLOW_NICKNAME)/$(FLOW_VARIANT)/timing

.PHONY: place-timing
place-timing:
	mkdir -p $(PLACE_REPORTS)/func $(PLACE_REPORTS)/shift
	SLOW_LIB_FILES="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) STAGE_ODB=$(FLOW_RESULTS)/3_place.odb \
	  STAGE_SDC=$(FUNC_SDC) REPORT_DIR=$(PLACE_REPORTS)/func \
	  $(LAYPNR) -exit -no_init flow/report_timing.tcl > $(PLACE_REPORTS)/func/timing.log 2>&1
	SLOW_LIB_FILES="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) STAGE_ODB=$(FLOW_RESULTS)/3_place.odb \
	  STAGE_SDC=$(SHIFT_SDC) REPORT_DIR=$(PLACE_REPORTS)/shift \
	  $(LAYPNR) -exit -no_init flow/report_timing.tcl > $(PLACE_REPORTS)/shift/timing.log 2>&1
	grep -hE 'slack|^worst|^tns' $(PLACE_REPORTS)/func/timing.log $(PLACE_REPORTS)/shift/timing.log

# Global routing of the placement, for overflow at the macro channels
.PHONY: place-groute
place-groute:
	mkdir -p $(PLACE_REPORTS)
	STAGE_ODB=$(FLOW_RESULTS)/3_place.odb FASTROUTE_TCL=flow/fastroute.tcl \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 REPORT_DIR=$(PLACE_REPORTS) \
	  $(LAYPNR) -exit -threads $(THREADS) flow/global_route_check.tcl > $(PLACE_REPORTS)/groute.log 2>&1
	grep -iE 'overflow|total wire' $(PLACE_REPORTS)/groute.log | tail -12

# Gate netlist of a stage for the scan shift simulation
SCAN_STAGE ?= 6_final
.PHONY: scan-netlist
scan-netlist:
	mkdir -p $(BUILD)/scan_shift
	STAGE_ODB=$(FLOW_RESULTS)/$(SCAN_STAGE).odb STAGE_NETLIST=$(abspath $(BUILD)/scan_shift/aucuba_chip.v) \
	  $(LAYPNR) -exit -no_init flow/write_netlist.tcl > $(BUILD)/scan_shift/netlist.log 2>&1

# Bench runs in the four-state simulator
# Chain test and the first scan patterns, the first transition patterns of
# each burst, then the functional block from an unknown start, in the
# four-state simulator
.PHONY: pattern-4state
pattern-4state: stil
	tools/pattern_4state.sh $(STIL) $(FINAL_NETLIST)

.PHONY: bench-4state
bench-4state:
	tools/bench_4state.sh $(DESIGN) $(BUILD)/bench_4state

# SRAM model comparison in the four-state simulator
.PHONY: sram-models-4state
sram-models-4state:
	tools/sram_model_check_4state.sh

# The mode switch of the at-speed bursts in the four-state simulator: $(1)
# is the netlist, $(2) the work folder and $(3) a clock pad held high, or empty
mode_switch_4state = THREADS=2 tools/mode_switch_4state.sh $(1) $(2) $(3)

# Equivalence proofs of mutants that the bench cannot reach
.PHONY: mutant-proofs
mutant-proofs:
	THREADS=$(THREADS) tools/mutant_proofs.sh

# Metal-only ECO
# A patch in tests/cases/eco rewires spare cells on the release's routed
# DEF, and names the release by the hash of its components. Only the
# patched nets are routed, in a scratch session that holds every other net
# as special wiring, and their wires are spliced into the release DEF as
# the variant's 6_final.def. The GDS takes the release's seal ring, merge
# and fill steps. build/eco/VARIANT keeps each step's log, the step times
# (times.txt) and the nets whose wiring changed (rerouted.tsv).
# A touched clock net is routed with the rule of the start's clock nets
# (ECO_CLOCK_RULE=none leaves it at the LEF's), and the spacing step
# measures every wire of a rule net, and every new wire beside one,
# against that rule.
#   make eco FLOW_VARIANT=eco_NAME ECO_PATCH=tests/cases/eco/NAME.eco
ECO_START ?= $(FLOW_DIR)/results/ihp-sg13g2/$(FLOW_NICKNAME)/base/6_final.def
ECO_THREADS = 4
ECO_WORK = $(BUILD)/eco/$(FLOW_VARIANT)
ECO_LOGS = $(FLOW_DIR)/logs/ihp-sg13g2/$(FLOW_NICKNAME)/$(FLOW_VARIANT)
# laypnr's detailed_route may cure an antenna with a diode, or with a
# repeater where it times, so it is held to metal bridges.
ECO_ROUTE_ARGS = -bridge_antennas -no_timing
ECO_CLOCK_RULE ?= auto

eco_step = start=$$(date +%s.%N); { $(2); } > $(ECO_WORK)/$(1).log 2>&1; status=$$?; \
	awk -v start=$$start -v end=$$(date +%s.%N) -v status=$$status \
	  'BEGIN { printf "%-8s %7.1f s  exit %d\n", "$(1)", end - start, status }' >> $(ECO_WORK)/times.txt; \
	grep -h '^eco: ' $(ECO_WORK)/$(1).log; \
	test $$status -eq 0 || { grep -v '^eco: ' $(ECO_WORK)/$(1).log | tail -20; exit 1; }

.PHONY: eco eco-trial eco-move eco-refuse eco-refuse-tie eco-slack eco-clock-tree
eco:
	test -n "$(ECO_PATCH)" -a "$(FLOW_VARIANT)" != base
	test -f $(ECO_START) || { echo "eco: no start DEF $(ECO_START), make finish first"; exit 1; }
	rm -rf $(ECO_WORK) $(FLOW_RESULTS) $(FLOW_OBJECTS) $(ECO_LOGS)
	mkdir -p $(ECO_WORK)
	@$(call eco_step,apply,python3 flow/eco.py apply $(ECO_START) $(ECO_PATCH) $(ECO_WORK) --lef $(FLOW_LEFS) \
	  --clock-rule $(ECO_CLOCK_RULE))
	@$(call eco_step,route,LEF_FILES="$(FLOW_LEFS)" ECO_SCRATCH_DEF=$(ECO_WORK)/scratch.def \
	  ECO_ROUTED_DEF=$(ECO_WORK)/routed.def ECO_WORK=$(ECO_WORK) ECO_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" \
	  FASTROUTE_TCL=flow/fastroute.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  $(LAYPNR) -exit -no_init -threads $(ECO_THREADS) flow/eco_route.tcl)
	mkdir -p $(FLOW_RESULTS) $(FLOW_OBJECTS) $(ECO_LOGS)
	@$(call eco_step,splice,python3 flow/eco.py splice $(ECO_WORK) $(ECO_WORK)/routed.def $(FLOW_RESULTS)/6_final.def)
	@$(call eco_step,compare,python3 flow/eco.py compare $(ECO_START) $(FLOW_RESULTS)/6_final.def \
	  --touched $(ECO_WORK)/touched.txt --out $(ECO_WORK)/rerouted.tsv --hold)
	@$(call eco_step,spacing,python3 flow/eco.py spacing $(FLOW_RESULTS)/6_final.def \
	  --touched $(ECO_WORK)/touched.txt --lef $(FLOW_LEFS))
	@$(call eco_step,netlist,LEF_FILES="$(FLOW_LEFS)" STAGE_DEF=$(FLOW_RESULTS)/6_final.def \
	  STAGE_NETLIST=$(FLOW_RESULTS)/6_final.v $(LAYPNR) -exit -no_init -threads $(ECO_THREADS) flow/eco_netlist.tcl)
	@$(call eco_step,sealring,$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py \
	  -rd width=$(call die_size,$(ECO_START)) -rd height=$(call die_size,$(ECO_START)) \
	  -rd output=$(abspath $(FLOW_OBJECTS))/sealring.gds)
	@$(call eco_step,merge,$(FLOW_MAKE) do-gds)
	@$(call eco_step,fill,$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd no_metal \
	  -rd output_file=$(abspath $(FLOW_OBJECTS))/6_1_topmetal_fill.gds $(abspath $(FLOW_RESULTS))/6_1_merged.gds \
	  && python3 flow/fill.py $(FLOW_OBJECTS)/6_1_topmetal_fill.gds $(FLOW_RESULTS)/6_final.gds aucuba_chip)
	cat $(ECO_WORK)/times.txt

# The trial: a spare inverter pair put into _13493_, beside spare group evt
eco-trial:
	$(MAKE) --no-print-directory eco FLOW_VARIANT=eco_trial ECO_PATCH=tests/cases/eco/inv_pair.eco THREADS=$(ECO_THREADS)

# One logic cell a site over, for the frozen check to fail on
eco-move:
	$(MAKE) --no-print-directory eco FLOW_VARIANT=eco_move ECO_PATCH=tests/cases/eco/move_cell.eco THREADS=$(ECO_THREADS)

# The start check must refuse a release DEF with one inverter moved a site, at
# the stage's first step and with exit status 1.
ECO_REFUSE_START = $(BUILD)/eco/refuse_start.def
eco-refuse:
	mkdir -p $(BUILD)/eco
	awk '!moved && $$1 == "-" && $$3 == "sg13g2_inv_1" && $$5 == "PLACED" { $$7 += 480; $$0 = "    " $$0; moved = 1 } \
	  { print }' $(ECO_START) > $(ECO_REFUSE_START)
	! cmp -s $(ECO_START) $(ECO_REFUSE_START)
	! $(MAKE) --no-print-directory eco FLOW_VARIANT=eco_refuse ECO_PATCH=tests/cases/eco/inv_pair.eco \
	  ECO_START=$(ECO_REFUSE_START) THREADS=$(ECO_THREADS)
	grep -q '^apply .* exit 1$$' $(BUILD)/eco/eco_refuse/times.txt
	grep -q '^eco: refused: $(ECO_REFUSE_START) is not release base: its components hash to ' $(BUILD)/eco/eco_refuse/apply.log
	test ! -e $(BUILD)/eco/eco_refuse/routed.def
	@echo "eco: the start check refused $(ECO_REFUSE_START)"

# Every spare tie net keeps one load: a patch that uses the flop and the
# xor of group cfg2 leaves spare_cfg2_lo1 with its tie cell alone, and
# apply must refuse it with exit status 1.
eco-refuse-tie:
	! $(MAKE) --no-print-directory eco FLOW_VARIANT=eco_refuse_tie ECO_PATCH=tests/cases/eco/empty_tie.eco \
	  THREADS=$(ECO_THREADS)
	grep -q '^apply .* exit 1$$' $(BUILD)/eco/eco_refuse_tie/times.txt
	grep -q '^eco: refused: spare tie net spare_cfg2_lo1 would keep its tie cell alone (spare_cfg2_tielo1)' \
	  $(BUILD)/eco/eco_refuse_tie/apply.log
	test ! -e $(BUILD)/eco/eco_refuse_tie/routed.def
	@echo "eco: the tie rule refused tests/cases/eco/empty_tie.eco"

# Setup and hold slack of the two-pin nets beside each spare group, in
# each mode, from a sign-off run's SPEF, to choose where a patch goes
ECO_SPEF_DIR ?= $(BUILD)/signoff/$(LEVEL)/parasitics
ECO_RADIUS ?= 25
ECO_SLACK_DIR ?= $(BUILD)/eco/slack
eco-slack:
	mkdir -p $(ECO_SLACK_DIR)
	pids=""; for mode in func shift; do for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	  DEF=$(ECO_START) LEF_FILES="$(FLOW_LEFS)" LIB_FILES="$$libs" SDC=constraints/$$mode.sdc \
	    SPEF=$$(ls $(ECO_SPEF_DIR)/$$corner*.spef) ECO_RADIUS=$(ECO_RADIUS) \
	    OUT=$(ECO_SLACK_DIR)/slack_$${mode}_$$corner.tsv \
	    openroad -exit -no_init -threads 1 flow/eco_slack.tcl > $(ECO_SLACK_DIR)/$${mode}_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; done; for pid in $$pids; do wait $$pid || exit 1; done
	python3 flow/eco.py slack $(ECO_SLACK_DIR) $(ECO_SLACK_ARGS)

# The project's clock tree check on a variant, with the variant's own
# sign-off SPEF
ECO_SIGNOFF ?= $(BUILD)/signoff_$(FLOW_VARIANT)
eco-clock-tree:
	test -f $(FLOW_RESULTS)/6_final.def
	ls $(ECO_SIGNOFF)/parasitics/slow*.spef $(ECO_SIGNOFF)/parasitics/fast*.spef
	$(MAKE) --no-print-directory clock-tree CLOCK_DEF=$(FLOW_RESULTS)/6_final.def \
	  CLOCK_SPEF_DIR=$(ECO_SIGNOFF)/parasitics CLOCK_REPORT_DIR=$(ECO_WORK)/clock_tree

# The project's own checks on a variant's final layout, with the spares
# that its patch puts to use: routed utilization and spares, TM2.bR, the
# scan view and the shift simulation, and the clock trees. The clock tree
# check takes the variant's sign-off SPEF where there is one, and an
# estimate from placement before.
#   make variant-checks FLOW_VARIANT=NAME ECO_PATCH=PATCH
VARIANT = $(FLOW_RESULTS)/6_final
VARIANT_SCAN = $(ECO_WORK)/scan
.PHONY: variant-checks variant-files variant-routed variant-tm2-spacing variant-scan-shift variant-clock-tree
variant-checks: variant-routed variant-tm2-spacing variant-scan-shift variant-clock-tree

variant-files:
	test -n "$(ECO_PATCH)" -a "$(FLOW_VARIANT)" != base
	ls $(ECO_PATCH) $(VARIANT).def $(VARIANT).v $(VARIANT).gds

variant-routed: variant-files
	$(MAKE) --no-print-directory check-routed FINAL=$(VARIANT) ECO_PATCH=$(ECO_PATCH)

variant-tm2-spacing: variant-files
	$(MAKE) --no-print-directory tm2-spacing FINAL=$(VARIANT)

variant-scan-shift: variant-files
	mkdir -p $(VARIANT_SCAN)
	set -o pipefail; python3 scripts/scan_chains.py $(VARIANT).v $(VARIANT_SCAN) --lef $(FLOW_LEFS) \
	  --stitch-log $(STITCH_LOG) --patch $(ECO_PATCH) | tee $(VARIANT_SCAN)/scan_chains.log
	ECO_PATCH=$(ECO_PATCH) THREADS=4 scripts/scan_shift.sh $(VARIANT).v $(VARIANT_SCAN)/shift

variant-clock-tree: variant-files
	$(MAKE) --no-print-directory clock-tree CLOCK_DEF=$(VARIANT).def CLOCK_SPEF_DIR=$(ECO_SIGNOFF)/parasitics \
	  CLOCK_REPORT_DIR=$(ECO_WORK)/clock_tree
