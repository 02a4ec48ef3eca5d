# COLOMBO-ASD implementation flow

LEVEL ?= asd_row
LEVELS := asd_row asd_fe asd_top
BUILD := build/$(LEVEL)
LOGS := $(BUILD)/logs

include flow/config/common.mk
include flow/config/platform.mk
include flow/config/$(LEVEL).mk

SDC_FUNC := constraints/$(LEVEL).func.sdc
SDC_SHIFT := constraints/$(LEVEL).shift.sdc

# Settings that the scripts read
export LEVEL TOP RTL_FILES PARAMS BLACKBOXES CELL_ESTIMATE
export CLOCK_PERIOD_PS ABC_DRIVER ABC_LOAD_FF TIE_HI TIE_LO MIN_BUFFER DONT_USE
export TECH_LEF SC_LEFS MACRO_LEFS MACRO_LIBS_SS MACRO_LIBS_FF SS_LIBS TT_LIBS FF_LIBS SET_RC_TCL TRACKS_TCL TAP_CELL SITE
export UTILIZATION CORE_HEIGHT CORE_WIDTH CORE_MARGIN_X CORE_MARGIN_Y MACRO_HALO_X MACRO_HALO_Y ROW_MIN_WIDTH EDGE_BAND_LIMIT PDN_TCL M5_STRAP_PITCH M6_STRAP_PITCH SCAN_CHAINS SCAN_FIRST_CHAIN SCAN_CLOCKS PLACE_DENSITY PLACE_TIMING_DRIVEN PLACE_ROUTABILITY ROUTING_LAYERS CLOCK_LAYERS PICTURE_RESOLUTION PICTURE_SMALL_WIDTH SETUP_MARGIN
export PICTURE_MARK_CELLS PICTURE_CROPS PICTURE_CROP_RESOLUTION
export THREADS SDC_FUNC SDC_SHIFT ROUTING_LAYERS_GLOBAL ROUTING_LAYER_CLOSED
export ECO_PERIOD_PS ECO_REPAIRS CLOSE_REPAIRS CLOSE_REPAIRS_2 CLOSE_ROUNDS CLOSE_CLOCK_WINDOW CLOSE_SKEW_PS CLOSE_CLOCK_SLEW_PS CLOSE_CLOCK_SIZES GR_SLEW_MARGIN GR_HOLD_MARGIN
export PARTITION_LATENCY CLOCK_TARGET_PS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_OPTIONS HOLD_BUFFER_PERCENT CTS_ROOT_BUFFER CTS_BUFFERS CTS_DELAY_SIZES CTS_DELAY_CELL CTS_BALANCE_WINDOW CTS_SPREAD_LIMIT CTS_LEAF_SPAN CTS_LEAF_DIAMETER CTS_LEAF_SIZE CTS_LEAF_BUFFER SRAM_MASTERS SRAM_LEAD_PS SRAM_LEAD_WINDOW_PS SRAM_LEAF_BUFFER CTS_SLEW_TARGET CTS_SLEW_SPAN CTS_SLEW_REACH CTS_SLEW_BUFFER CTS_SLEW_ALLOWANCE_PS CTS_SLEW_STAGE_PS CTS_SLEW_MEASURE CTS_SLEW_NEAREST CTS_SLEW_LENGTH CTS_SLEW_BLOCKS CTS_MIRRORING HOLD_MARGIN ROUTING_ADJUSTMENT FILL_CELLS RCX_RULES
export QT_QPA_PLATFORM := offscreen

.PHONY: all synth floorplan place gplace cts route final final-report port-paths final-picture route-check report picture abstract eco eco-abstract explore ci-flow ci-checks synth-all place-all clean-level FORCE
.DELETE_ON_ERROR:

all: place

# Run one stage and record its wall time
# $(1) stage, $(2) command
define run_stage
	@mkdir -p $(LOGS)
	@echo "flow: $(LEVEL) $(1) started"
	@start=$$(date +%s); \
	$(2) > $(LOGS)/$(1).log 2>&1 || { tail -n 30 $(LOGS)/$(1).log; echo "flow: $(LEVEL) $(1) failed, see $(LOGS)/$(1).log"; exit 1; }; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(1) $$seconds" >> $(LOGS)/times.txt; \
	echo "flow: $(LEVEL) $(1) done in $$seconds s"
endef

openroad_stage = $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/$(1).tcl
python_stage = $(OPENROAD) -python -exit flow/$(1).py
route_stage = THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit -no_init -no_splash -threads $(ROUTE_THREADS) flow/$(1).tcl

# Stamp a stage's inputs by content
# A stage reruns when a file or setting that it reads changes, never for a newer date alone.
# $(1) settings that the stage reads; the prerequisites are its files
stamp = $(PYTHON) flow/stamp.py $@ $(filter-out FORCE,$^) --settings "$(LEVEL) $(1)"

# Synthesis
synth: $(BUILD)/synth.v

$(BUILD)/synth.inputs: flow/synth.tcl $(RTL_FILES) FORCE
	@$(call stamp,$(TOP) $(RTL_FILES) $(PARAMS) $(BLACKBOXES) $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS) $(DONT_USE) $(CLOCK_PERIOD_PS) $(ABC_DRIVER) $(ABC_LOAD_FF) $(TIE_HI) $(TIE_LO) $(MIN_BUFFER))

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	$(call run_stage,1_synth,OUT_DIR=$(BUILD) FLOP_LIB="$(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" MAP_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(SYNTH_MACRO_LIBS)" $(YOSYS) -c flow/synth.tcl)
	@grep "^synth: .* cells (estimate" $(LOGS)/1_synth.log

# Floorplan, macros, pins, taps and grid
floorplan: $(BUILD)/2_6_pdn.odb

$(BUILD)/2_1_floorplan.inputs: $(BUILD)/synth.v flow/floorplan.tcl flow/setup.tcl flow/plan.py $(FLOORPLAN_INPUTS) FORCE
	@$(call stamp,$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(UTILIZATION) $(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_ROWS_RULE) $(CORE_MARGIN_X) $(CORE_MARGIN_Y) $(SITE) $(TRACKS_TCL))
$(BUILD)/2_1_floorplan.odb: $(BUILD)/2_1_floorplan.inputs
	$(call run_stage,2_1_floorplan,IN_NETLIST=$(BUILD)/synth.v OUT_DB=$@ CORE_ROWS_RULE="$(CORE_ROWS_RULE)" ROW_PIN_FILE=$(ROW_PIN_FILE) PYTHON=$(PYTHON) $(call openroad_stage,floorplan))

$(BUILD)/2_2_scan.inputs: $(BUILD)/2_1_floorplan.odb flow/scan_swap.py FORCE
	@$(call stamp,)
$(BUILD)/2_2_scan.odb: $(BUILD)/2_2_scan.inputs
	$(call run_stage,2_2_scan,IN_DB=$(BUILD)/2_1_floorplan.odb OUT_DB=$@ $(call python_stage,scan_swap))

$(BUILD)/2_3_macros.inputs: $(BUILD)/2_2_scan.odb flow/macros.py flow/plan.py $(MACRO_INPUTS) FORCE
	@$(call stamp,$(MACRO_SETTINGS))
$(BUILD)/2_3_macros.odb: $(BUILD)/2_3_macros.inputs
	$(call run_stage,2_3_macros,IN_DB=$(BUILD)/2_2_scan.odb OUT_DB=$@ $(call python_stage,macros))

$(BUILD)/2_4_pins.inputs: $(BUILD)/2_3_macros.odb flow/pins.py flow/plan.py $(PIN_INPUTS) FORCE
	@$(call stamp,$(PIN_SETTINGS))
$(BUILD)/2_4_pins.odb: $(BUILD)/2_4_pins.inputs
	$(call run_stage,2_4_pins,IN_DB=$(BUILD)/2_3_macros.odb OUT_DB=$@ PIN_FILE=$(BUILD)/pins.json ROW_PIN_FILE=$(ROW_PIN_FILE) FE_PIN_FILE=$(FE_PIN_FILE) PIN_ORDER=$(PIN_ORDER) $(call python_stage,pins))

$(BUILD)/2_5_taps.inputs: $(BUILD)/2_4_pins.odb flow/taps.tcl flow/clock_windows.tcl flow/setup.tcl FORCE
	@$(call stamp,$(TAP_CELL) $(MACRO_HALO_X) $(MACRO_HALO_Y) $(ROW_MIN_WIDTH) $(EDGE_BAND_LIMIT))
$(BUILD)/2_5_taps.odb: $(BUILD)/2_5_taps.inputs
	$(call run_stage,2_5_taps,IN_DB=$(BUILD)/2_4_pins.odb OUT_DB=$@ $(call openroad_stage,taps))

$(BUILD)/2_6_pdn.inputs: $(BUILD)/2_5_taps.odb flow/pdn.tcl $(PDN_TCL) flow/setup.tcl FORCE
	@$(call stamp,$(PDN_TCL) $(M5_STRAP_PITCH) $(M6_STRAP_PITCH))
$(BUILD)/2_6_pdn.odb: $(BUILD)/2_6_pdn.inputs
	$(call run_stage,2_6_pdn,IN_DB=$(BUILD)/2_5_taps.odb OUT_DB=$@ $(call openroad_stage,pdn))

# Placement
gplace: $(BUILD)/3_2_stitch.odb
place: $(BUILD)/3_place.odb

$(BUILD)/3_1_gplace.inputs: $(BUILD)/2_6_pdn.odb flow/global_place.tcl flow/setup.tcl $(SDC_FUNC) $(MACRO_LIBS_SS) $(MACRO_LIBS_FF) FORCE
	@$(call stamp,$(PLACE_DENSITY) $(PLACE_TIMING_DRIVEN) $(PLACE_ROUTABILITY) $(ROUTING_LAYERS) $(CLOCK_LAYERS) $(SS_LIBS) $(FF_LIBS) $(MACRO_LIBS_SS) $(MACRO_LIBS_FF) $(DONT_USE) $(SET_RC_TCL))
$(BUILD)/3_1_gplace.odb: $(BUILD)/3_1_gplace.inputs
	$(call run_stage,3_1_gplace,IN_DB=$(BUILD)/2_6_pdn.odb OUT_DB=$@ $(call openroad_stage,global_place))

$(BUILD)/3_2_stitch.inputs: $(BUILD)/3_1_gplace.odb flow/scan_stitch.py FORCE
	@$(call stamp,$(SCAN_CHAINS) $(SCAN_FIRST_CHAIN) $(SCAN_CLOCKS))
$(BUILD)/3_2_stitch.odb: $(BUILD)/3_2_stitch.inputs
	$(call run_stage,3_2_stitch,IN_DB=$(BUILD)/3_1_gplace.odb OUT_DB=$@ CHAIN_FILE=$(BUILD)/scan_chains.json $(call python_stage,scan_stitch))

$(BUILD)/3_3_repair.inputs: $(BUILD)/3_2_stitch.odb flow/repair.tcl flow/strays.tcl flow/setup.tcl $(SDC_FUNC) $(MACRO_LIBS_SS) $(MACRO_LIBS_FF) FORCE
	@$(call stamp,$(ROUTING_LAYERS) $(SS_LIBS) $(FF_LIBS) $(MACRO_LIBS_SS) $(MACRO_LIBS_FF) $(DONT_USE) $(SET_RC_TCL) $(SETUP_MARGIN))
$(BUILD)/3_3_repair.odb: $(BUILD)/3_3_repair.inputs
	$(call run_stage,3_3_repair,IN_DB=$(BUILD)/3_2_stitch.odb OUT_DB=$@ $(call openroad_stage,repair))

$(BUILD)/3_place.inputs: $(BUILD)/3_3_repair.odb flow/detail_place.tcl flow/setup.tcl $(SDC_FUNC) FORCE
	@$(call stamp,)
$(BUILD)/3_place.odb: $(BUILD)/3_place.inputs
	$(call run_stage,3_4_dplace,IN_DB=$(BUILD)/3_3_repair.odb OUT_DB=$@ $(call openroad_stage,detail_place))

# Reports and pictures of the placed level
report: $(BUILD)/place_report.txt

$(BUILD)/place_report.inputs: $(BUILD)/3_place.odb flow/report.tcl flow/setup.tcl $(SDC_FUNC) $(MACRO_LIBS_SS) $(MACRO_LIBS_FF) FORCE
	@$(call stamp,$(SS_LIBS) $(FF_LIBS) $(MACRO_LIBS_SS) $(MACRO_LIBS_FF))
$(BUILD)/place_report.txt: $(BUILD)/place_report.inputs
	$(call run_stage,3_5_report,IN_DB=$(BUILD)/3_place.odb REPORT=$@ $(call openroad_stage,report))
	@cat $@

final-report: $(BUILD)/final_report.txt

$(BUILD)/final_report.inputs: $(BUILD)/final.odb flow/report.tcl flow/setup.tcl $(SDC_FUNC) $(MACRO_LIBS_SS) $(MACRO_LIBS_FF) FORCE
	@$(call stamp,$(SS_LIBS) $(FF_LIBS) $(MACRO_LIBS_SS) $(MACRO_LIBS_FF))
$(BUILD)/final_report.txt: $(BUILD)/final_report.inputs
	$(call run_stage,6_report,IN_DB=$(BUILD)/final.odb IN_SPEF=$(BUILD)/final.spef REPORT=$@ $(call openroad_stage,report))
	@cat $@

# Virtual-clock port paths of the routed top, on sign-off's parasitics
port-paths: $(foreach corner,SS FF,$(BUILD)/port_paths_$(corner).txt)

$(BUILD)/port_paths_%.txt: $(BUILD)/final.odb build/signoff/full/$(LEVEL)/parasitics/%.spef flow/port_paths.tcl flow/setup.tcl $(SDC_FUNC)
	$(call run_stage,6_port_paths_$*,IN_DB=$(BUILD)/final.odb IN_SPEF=build/signoff/full/$(LEVEL)/parasitics/$*.spef CORNER=$* REPORT=$@ $(call openroad_stage,port_paths))
	@cat $@

# Pictures run the GUI offscreen
# The routed level also gets a clock picture, and the top a small one for the README.
picture_stage = $(OPENROAD) -gui -exit -no_init -no_splash -threads $(THREADS) flow/picture.tcl
PICTURE_SETTINGS = $(PICTURE_RESOLUTION) $(PICTURE_SMALL_WIDTH) $(PICTURE_MARK_CELLS) $(PICTURE_CROPS) $(PICTURE_CROP_RESOLUTION) $(SS_LIBS)
PICTURE_CROP_NUMBERS := $(if $(filter-out 0 1,$(PICTURE_CROPS)),$(shell seq 1 $(PICTURE_CROPS)))
FINAL_PICTURES := $(BUILD)/final.png $(BUILD)/final_clock.png $(if $(PICTURE_SMALL_WIDTH),$(BUILD)/final_small.png) \
  $(foreach crop,$(PICTURE_CROP_NUMBERS),$(BUILD)/final_$(crop).png $(BUILD)/final_clock_$(crop).png)

final-picture: $(FINAL_PICTURES)

$(BUILD)/final_png.inputs: $(BUILD)/final.odb flow/picture.tcl flow/setup.tcl FORCE
	@$(call stamp,$(PICTURE_SETTINGS))
$(FINAL_PICTURES) &: $(BUILD)/final_png.inputs
	$(call run_stage,6_picture,IN_DB=$(BUILD)/final.odb OUT_PNG=$(BUILD)/final.png CLOCK_PNG=$(BUILD)/final_clock.png \
	  SMALL_PNG=$(if $(PICTURE_SMALL_WIDTH),$(BUILD)/final_small.png) $(picture_stage))

picture: $(BUILD)/3_place.png

$(BUILD)/3_place_png.inputs: $(BUILD)/3_place.odb flow/picture.tcl flow/setup.tcl FORCE
	@$(call stamp,$(PICTURE_SETTINGS))
$(BUILD)/3_place.png: $(BUILD)/3_place_png.inputs
	$(call run_stage,3_6_picture,IN_DB=$(BUILD)/3_place.odb OUT_PNG=$@ CLOCK_PNG= SMALL_PNG= PICTURE_CROPS=0 $(picture_stage))

# Global route of the placed level, for congestion
route-check: $(BUILD)/groute_report.txt

$(BUILD)/groute_report.inputs: $(BUILD)/3_place.odb flow/global_route.tcl flow/setup.tcl FORCE
	@$(call stamp,$(ROUTING_LAYERS) $(CLOCK_LAYERS) $(PICTURE_RESOLUTION))
$(BUILD)/groute_report.txt: $(BUILD)/groute_report.inputs
	$(call run_stage,4_groute,IN_DB=$(BUILD)/3_place.odb REPORT=$@ CONGESTION_PNG=$(BUILD)/congestion.png $(call openroad_stage,global_route))
	@cat $@

# Clock tree, with repair against it
cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.inputs: $(BUILD)/3_place.odb flow/cts.tcl flow/clock.tcl flow/strays.tcl flow/setup.tcl $(SDC_FUNC) $(MACRO_LIBS_SS) $(MACRO_LIBS_FF) $(CTS_INPUTS) FORCE
	@$(call stamp,$(CTS_SETTINGS) $(ROUTING_LAYERS) $(CLOCK_LAYERS) $(SS_LIBS) $(FF_LIBS) $(DONT_USE) $(SET_RC_TCL) $(SETUP_MARGIN) $(HOLD_MARGIN))
$(BUILD)/4_cts.odb: $(BUILD)/4_cts.inputs
	$(call run_stage,4_cts,IN_DB=$(BUILD)/3_place.odb OUT_DB=$@ $(call openroad_stage,cts))

# Routing
route: $(BUILD)/5_route.odb

# Tree nets across a partition, routed ahead where the level asks for it
ifeq ($(ROUTE_CLOCKS_FIRST),1)
GROUTE_IN := $(BUILD)/5_0_clocks.odb
$(BUILD)/5_0_clocks.inputs: $(BUILD)/4_cts.odb flow/route_clocks.tcl flow/clock.tcl flow/setup.tcl $(SDC_FUNC) $(MACRO_LIBS_SS) $(MACRO_LIBS_FF) FORCE
	@$(call stamp,$(ROUTING_LAYERS) $(ROUTING_LAYERS_GLOBAL) $(ROUTING_LAYER_CLOSED) $(CLOCK_LAYERS) $(ROUTING_ADJUSTMENT) $(PARTITION_LATENCY) $(SS_LIBS) $(FF_LIBS) $(DONT_USE))
$(BUILD)/5_0_clocks.odb: $(BUILD)/5_0_clocks.inputs
	$(call run_stage,5_0_clocks,IN_DB=$(BUILD)/4_cts.odb OUT_DB=$@ $(call route_stage,route_clocks))
else
GROUTE_IN := $(BUILD)/4_cts.odb
endif

$(BUILD)/5_1_groute.inputs: $(GROUTE_IN) flow/$(ROUTE_GLOBAL).tcl flow/strays.tcl flow/setup.tcl $(SDC_FUNC) $(MACRO_LIBS_SS) $(MACRO_LIBS_FF) FORCE
	@$(call stamp,$(ROUTING_LAYERS)$(if $(ROUTING_LAYERS_GLOBAL), $(ROUTING_LAYERS_GLOBAL) $(ROUTING_LAYER_CLOSED)) $(CLOCK_LAYERS) $(ROUTING_ADJUSTMENT) $(SS_LIBS) $(FF_LIBS) $(DONT_USE) $(SET_RC_TCL) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_BUFFER_PERCENT) $(GR_SLEW_MARGIN) $(GR_HOLD_MARGIN))
$(BUILD)/5_1_groute.odb: $(BUILD)/5_1_groute.inputs
	$(call run_stage,5_1_groute,IN_DB=$(GROUTE_IN) OUT_DB=$@ $(call route_stage,$(ROUTE_GLOBAL)))

$(BUILD)/5_route.inputs: $(BUILD)/5_1_groute.odb flow/route_detail.tcl flow/setup.tcl FORCE
	@$(call stamp,$(ROUTING_LAYERS) $(CLOCK_LAYERS))
$(BUILD)/5_route.odb: $(BUILD)/5_route.inputs
	$(call run_stage,5_2_droute,IN_DB=$(BUILD)/5_1_groute.odb OUT_DB=$@ $(call route_stage,route_detail))

# Closing ECO at the level's own period
# The routed level is filled and extracted, and CLOSE_ROUNDS ECO rounds (one
# or two) repair what the extracted parasitics still show. A second round
# starts from the first one's routed and extracted result, since the first
# round's new nets are timed without wires. The rounds' reports are joined
# in close_report.txt.
close_round = $(call run_stage,5_4_close_$(1),IN_DB=$(2) IN_SPEF=$(3) OUT_DB=$(BUILD)/5_4_close_$(1).odb REPORT=$(BUILD)/close_report_$(1).txt \
	  ECO_PERIOD_PS=$(CLOCK_PERIOD_PS) ECO_REPAIRS="$(4)" SETUP_MARGIN=$(CLOSE_SETUP_MARGIN) HOLD_MARGIN=$(CLOSE_HOLD_MARGIN) $(call openroad_stage,eco))
ECO_SETTINGS = $(ROUTING_LAYERS)$(if $(ROUTING_LAYERS_GLOBAL), $(ROUTING_LAYERS_GLOBAL) $(ROUTING_LAYER_CLOSED)) $(CLOCK_LAYERS) $(ROUTING_ADJUSTMENT) $(SS_LIBS) $(FF_LIBS) $(DONT_USE) $(SET_RC_TCL) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_BUFFER_PERCENT) $(FILL_CELLS) $(RCX_RULES)

$(BUILD)/5_3_fill.inputs: $(BUILD)/5_route.odb flow/finish.tcl flow/setup.tcl FORCE
	@$(call stamp,$(FILL_CELLS) $(RCX_RULES))
$(BUILD)/5_3_fill.odb: $(BUILD)/5_3_fill.inputs
	$(call run_stage,5_3_fill,IN_DB=$(BUILD)/5_route.odb OUT_DB=$@ $(call openroad_stage,finish))

$(BUILD)/5_4_close.inputs: $(BUILD)/5_3_fill.odb flow/eco.tcl flow/eco_common.tcl flow/eco_reroute.tcl flow/eco_holdvt.tcl flow/strays.tcl flow/clock.tcl flow/clock_close.tcl flow/setup.tcl $(SDC_FUNC) $(MACRO_LIBS_SS) $(MACRO_LIBS_FF) $(CTS_INPUTS) FORCE
	@$(call stamp,$(CLOCK_PERIOD_PS) $(CLOSE_REPAIRS) $(CLOSE_REPAIRS_2) $(CLOSE_ROUNDS) $(CLOSE_HOLD_MARGIN) $(SRAM_LEAD_PS) $(CLOSE_SETUP_MARGIN) $(CLOSE_CLOCK_WINDOW) $(CLOSE_SKEW_PS) $(CLOSE_CLOCK_SLEW_PS) $(CLOSE_CLOCK_SIZES) $(CTS_DELAY_CELL) $(CTS_DELAY_SIZES) $(CTS_LEAF_BUFFER) $(CTS_SLEW_TARGET) $(SRAM_LEAD_WINDOW_PS) $(SRAM_MASTERS) $(ECO_SETTINGS))
$(BUILD)/5_4_close.odb: $(BUILD)/5_4_close.inputs
	@test "$(CLOSE_ROUNDS)" = 1 -o "$(CLOSE_ROUNDS)" = 2 || { echo "flow: CLOSE_ROUNDS is $(CLOSE_ROUNDS), not 1 or 2"; exit 1; }
	@rm -f $(BUILD)/close_report_*.txt
	$(call close_round,1,$(BUILD)/5_3_fill.odb,$(BUILD)/5_3_fill.spef,$(CLOSE_REPAIRS))
	$(if $(filter 2,$(CLOSE_ROUNDS)),$(call close_round,2,$(BUILD)/5_4_close_1.odb,$(BUILD)/5_4_close_1.spef,$(CLOSE_REPAIRS_2)))
	cp $(BUILD)/5_4_close_$(CLOSE_ROUNDS).odb $@
	@for round in $(BUILD)/close_report_*.txt; do round_name=$${round##*_}; echo "round $${round_name%.txt}"; cat $$round; done > $(BUILD)/close_report.txt
	@cat $(BUILD)/close_report.txt

# Fill, netlist, parasitics and stream
final: $(BUILD)/final.odb $(BUILD)/final.gds

$(BUILD)/final.inputs: $(BUILD)/5_4_close.odb flow/finish.tcl flow/setup.tcl FORCE
	@$(call stamp,$(FILL_CELLS) $(RCX_RULES))
$(BUILD)/final.odb: $(BUILD)/final.inputs
	$(call run_stage,6_finish,IN_DB=$(BUILD)/5_4_close.odb OUT_DB=$@ $(call openroad_stage,finish))

$(BUILD)/final.gds: $(BUILD)/final.odb $(PARTITION_GDS) flow/gds_dates.py
	@mkdir -p $(BUILD)/stream
	cp $(TECH_LEF) $(BUILD)/stream/tech.lef
	$(call run_stage,6_lyt,$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/stream/klayout.lyt --lef-files $(BUILD)/stream/tech.lef $(SC_LEFS) $(MACRO_LEFS) --reference-dir $(BUILD))
	$(call run_stage,6_gds,GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(BUILD)/final.def \
	  -rd in_files="$(GDS_FILES) $(PARTITION_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/stream/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	$(call run_stage,6_gds_dates,python3 flow/gds_dates.py $@)

# Timing ECO on the routed level
# One round from the level's final database and parasitics into $(ECO), then
# fill, parasitics and stream as in the finish stage. The level's own files stay as they are.
ECO := $(BUILD)/$(ECO_NAME)

eco: $(ECO)/final.odb $(ECO)/final.gds

$(BUILD)/final.spef: $(BUILD)/final.odb ;

# A top's ECO round is timed and streamed with its partitions' ECO views.
ECO_LIBS_SS = $(or $(ECO_MACRO_LIBS_SS),$(MACRO_LIBS_SS))
ECO_LIBS_FF = $(or $(ECO_MACRO_LIBS_FF),$(MACRO_LIBS_FF))
ECO_GDS = $(or $(ECO_PARTITION_GDS),$(PARTITION_GDS))

$(ECO)/eco.inputs: $(BUILD)/final.odb $(BUILD)/final.spef flow/eco.tcl flow/eco_common.tcl flow/eco_reroute.tcl flow/eco_holdvt.tcl flow/strays.tcl flow/setup.tcl $(SDC_FUNC) $(ECO_LIBS_SS) $(ECO_LIBS_FF) FORCE
	@$(call stamp,$(ECO_PERIOD_PS) $(ECO_REPAIRS) $(ECO_SETTINGS) $(ECO_LIBS_SS) $(ECO_LIBS_FF)$(if $(ECO_SETUP_MARGIN), setup margin $(ECO_SETUP_MARGIN)))
$(ECO)/5_eco.odb: $(ECO)/eco.inputs
	$(call run_stage,$(ECO_NAME)_1_route,IN_DB=$(BUILD)/final.odb IN_SPEF=$(BUILD)/final.spef OUT_DB=$@ REPORT=$(ECO)/eco_report.txt \
	  MACRO_LIBS_SS="$(ECO_LIBS_SS)" MACRO_LIBS_FF="$(ECO_LIBS_FF)" $(if $(ECO_SETUP_MARGIN),SETUP_MARGIN=$(ECO_SETUP_MARGIN)) $(call openroad_stage,eco))
	@cat $(ECO)/eco_report.txt

$(ECO)/final.inputs: $(ECO)/5_eco.odb flow/finish.tcl flow/setup.tcl FORCE
	@$(call stamp,$(FILL_CELLS) $(RCX_RULES))
$(ECO)/final.odb: $(ECO)/final.inputs
	$(call run_stage,$(ECO_NAME)_2_finish,IN_DB=$(ECO)/5_eco.odb OUT_DB=$@ $(call openroad_stage,finish))

$(ECO)/final.gds: $(ECO)/final.odb $(ECO_GDS) flow/gds_dates.py
	@mkdir -p $(ECO)/stream
	cp $(TECH_LEF) $(ECO)/stream/tech.lef
	$(call run_stage,$(ECO_NAME)_3_lyt,$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO)/stream/klayout.lyt --lef-files $(ECO)/stream/tech.lef $(SC_LEFS) $(MACRO_LEFS) --reference-dir $(ECO))
	$(call run_stage,$(ECO_NAME)_3_gds,GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(ECO)/final.def \
	  -rd in_files="$(GDS_FILES) $(ECO_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO)/stream/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	$(call run_stage,$(ECO_NAME)_3_gds_dates,python3 flow/gds_dates.py $@)

# Abstract and timing views for the top
# Each timing view is written in a session with its corner alone, with the
# macros' views of that corner.
VIEW_MACRO_LIBS = $(sort $(MACRO_LIBS_SS) $(MACRO_LIBS_TT) $(MACRO_LIBS_FF))
abstract: $(BUILD)/$(LEVEL).lef $(foreach corner,SS TT FF,$(BUILD)/$(LEVEL)_$(corner).lib)

$(BUILD)/abstract.inputs: $(BUILD)/final.odb flow/abstract.tcl flow/clock.tcl flow/setup.tcl $(SDC_FUNC) $(VIEW_MACRO_LIBS) FORCE
	@$(call stamp,$(SS_LIBS) $(TT_LIBS) $(FF_LIBS) $(VIEW_MACRO_LIBS))
$(BUILD)/$(LEVEL).lef: $(BUILD)/abstract.inputs
	$(call run_stage,7_abstract_lef,IN_DB=$(BUILD)/final.odb VIEW=lef OUT_FILE=$@ $(call openroad_stage,abstract))
$(BUILD)/$(LEVEL)_%.lib: $(BUILD)/abstract.inputs
	$(call run_stage,7_abstract_$*,IN_DB=$(BUILD)/final.odb IN_SPEF=$(BUILD)/final.spef VIEW=$* MACRO_LIBS_$*="$(MACRO_LIBS_$*)" OUT_FILE=$@ $(call openroad_stage,abstract))

# Views of the ECO revision, for the top's ECO round and the hand-off
eco-abstract: $(ECO)/$(LEVEL).lef $(foreach corner,SS TT FF,$(ECO)/$(LEVEL)_$(corner).lib)

$(ECO)/abstract.inputs: $(ECO)/final.odb flow/abstract.tcl flow/clock.tcl flow/setup.tcl $(SDC_FUNC) $(VIEW_MACRO_LIBS) FORCE
	@$(call stamp,$(SS_LIBS) $(TT_LIBS) $(FF_LIBS) $(VIEW_MACRO_LIBS) $(ECO_PERIOD_PS))
$(ECO)/$(LEVEL).lef: $(ECO)/abstract.inputs
	$(call run_stage,$(ECO_NAME)_4_abstract_lef,IN_DB=$(ECO)/final.odb VIEW=lef OUT_FILE=$@ $(call openroad_stage,abstract))
$(ECO)/$(LEVEL)_%.lib: $(ECO)/abstract.inputs
	$(call run_stage,$(ECO_NAME)_4_abstract_$*,IN_DB=$(ECO)/final.odb IN_SPEF=$(ECO)/final.spef VIEW=$* CORE_PERIOD=$(ECO_PERIOD_PS) \
	  MACRO_LIBS_$*="$(MACRO_LIBS_$*)" OUT_FILE=$@ $(call openroad_stage,abstract))

# Flow checks for CI
ci-flow:
	$(MAKE) LEVEL=asd_row ci-checks

ci-checks: $(BUILD)/3_2_stitch.odb flow/ci_checks.tcl flow/setup.tcl
	$(call run_stage,ci_checks_func,IN_DB=$< SDC=$(SDC_FUNC) MODE=func $(call openroad_stage,ci_checks))
	@grep "^ci:" $(LOGS)/ci_checks_func.log
	$(call run_stage,ci_checks_shift,IN_DB=$< SDC=$(SDC_SHIFT) MODE=shift $(call openroad_stage,ci_checks))
	@grep "^ci:" $(LOGS)/ci_checks_shift.log

# Every level
synth-all:
	$(foreach level,$(LEVELS),$(MAKE) LEVEL=$(level) synth &&) true

place-all:
	$(MAKE) LEVEL=asd_row place report picture abstract
	$(MAKE) LEVEL=asd_fe place report picture abstract
	$(MAKE) LEVEL=asd_top place report picture
	$(MAKE) LEVEL=asd_fe route-check

clean-level:
	rm -rf $(BUILD)

# Run a scratch script in the flow's settings
explore:
	$(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) $(SCRIPT)

FORCE:

include verify.mk
include flow/handoff.mk
