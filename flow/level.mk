LEVEL ?= ccf_tile
include flow/$(LEVEL).cfg.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:

export FLOW_HOME
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export SIGNOFF_MODE ?= flow
export THREADS ?= 8
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON := openroad -python -no_splash -threads $(THREADS) -exit
BUILD := build/$(LEVEL)

# the routed database that extraction, the views and sign-off read: the post-route repair's last round
# where the level has a repair, the first of one round, the second of two or the third of three
ECO_ROUNDS ?= 3
ECO_LAST := $(BUILD)/$(if $(filter 1,$(ECO_ROUNDS)),8_eco/round1,$(if $(filter 2,$(ECO_ROUNDS)),8_eco,8_eco3))/$(DESIGN).odb
ROUTED_DB := $(if $(ECO_SCRIPT),$(ECO_LAST),$(BUILD)/8_route/$(DESIGN).odb)

# kit views
lib_dir := $(PLATFORM_DIR)/lib/NLDM
vt_tag = $(patsubst %VT,%,$(1))
corner_libs = $(foreach vt,$(1),\
  $(lib_dir)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
  $(lib_dir)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
  $(lib_dir)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
  $(lib_dir)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib \
  $(lib_dir)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz)
first_vt := $(call vt_tag,$(firstword $(SYNTH_VT)))

export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
export SLOW_LIBS := $(call corner_libs,$(SYNTH_VT),SS)
export TYPICAL_LIBS := $(call corner_libs,$(SYNTH_VT),TT)
export FAST_LIBS := $(call corner_libs,$(SYNTH_VT),FF)
export CELL_GDS := $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
export MACRO_LEFS := $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef) $(BLOCK_LEFS)
# The memories have one view, which serves every corner.
export MACRO_LIBS := $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# synthesis settings shared by the levels
export SYNTH_LIBS := $(SLOW_LIBS)
export SYNTH_DFF_LIB := $(lib_dir)/asap7sc7p5t_SEQ_$(firstword $(SYNTH_VT))_SS_nldm_220123.lib
export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
export SYNTH_ABC_SCRIPT := flow/abc.script
export SYNTH_ABC_DRIVER := BUFx2_ASAP7_75t_$(first_vt)
export SYNTH_ABC_LOAD := 3.9
export SYNTH_TIEHI := TIEHIx1_ASAP7_75t_$(first_vt) H
export SYNTH_TIELO := TIELOx1_ASAP7_75t_$(first_vt) L
export SYNTH_BUFFER := BUFx2_ASAP7_75t_$(first_vt) A Y

# physical settings shared by the levels
export SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_$(first_vt)
export TAP_DISTANCE := 25
export DONT_USE := $(SYNTH_DONT_USE)
# Rows take the threshold implant of the cells beside them, so each threshold needs its own filler.
export FILL_CELLS := $(foreach vt,$(SYNTH_VT),$(foreach cell,FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,\
  $(cell)_ASAP7_75t_$(call vt_tag,$(vt))))

# A stage reruns when the content of its inputs or settings changes, never on a date alone. Its
# stamp holds a hash of both and is rewritten only when that hash moves.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(foreach name,$(1),'$(name)=$($(name))'); } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE synth floorplan pdn global place cts route eco final gds views handoff check-views check early ci
FORCE:

synth: $(BUILD)/1_synth/$(DESIGN).v
floorplan: $(BUILD)/2_floorplan/$(DESIGN).odb
pdn: $(BUILD)/3_pdn/$(DESIGN).odb
global: $(BUILD)/4_global/$(DESIGN).odb
place: $(BUILD)/5_place/$(DESIGN).odb
cts: $(BUILD)/7_cts/$(DESIGN).odb
route: $(BUILD)/8_route/$(DESIGN).odb
eco: $(ROUTED_DB)
final: $(BUILD)/9_final/$(DESIGN).spef
gds: $(BUILD)/9_final/$(DESIGN).gds
views: $(BUILD)/views/$(DESIGN).lef $(BUILD)/views/$(DESIGN)_SS.lib $(BUILD)/views/$(DESIGN)_TT.lib $(BUILD)/views/$(DESIGN)_FF.lib \
  $(BUILD)/views/$(DESIGN).gds

# synthesis
SYNTH_SETTINGS := SYNTH_BLACKBOXES SYNTH_LIBS SYNTH_DFF_LIB SYNTH_DONT_USE SYNTH_ABC_DRIVER SYNTH_ABC_LOAD \
  SYNTH_ABC_PERIOD SYNTH_TIEHI SYNTH_TIELO SYNTH_BUFFER MACRO_LIBS $(if $(SYNTH_KEEP_ENCODING),SYNTH_KEEP_ENCODING)
$(BUILD)/1_synth/inputs.sha: $(RTL_FILES) $(MACRO_LIBS) flow/synth.tcl flow/abc.script FORCE
	$(call stamp,$(SYNTH_SETTINGS))

$(BUILD)/1_synth/$(DESIGN).v: $(BUILD)/1_synth/inputs.sha
	STAGE_DIR=$(@D) yosys -q -l $(@D)/synth.log -c flow/synth.tcl

# floorplan
FLOOR_SETTINGS := SLOW_LIBS CELL_LEFS MACRO_LEFS SITE TAP_CELL TAP_DISTANCE $(filter FLOOR_%,$(.VARIABLES))
$(BUILD)/2_floorplan/inputs.sha: $(BUILD)/1_synth/$(DESIGN).v flow/floorplan.py flow/floorplan_$(DESIGN).py $(BLOCK_LEFS) FORCE
	$(call stamp,$(sort $(FLOOR_SETTINGS)))

$(BUILD)/2_floorplan/$(DESIGN).odb: $(BUILD)/2_floorplan/inputs.sha
	STAGE_DIR=$(@D) NETLIST=$(BUILD)/1_synth/$(DESIGN).v $(OPENROAD_PYTHON) flow/floorplan_$(DESIGN).py \
	  2>&1 | tee $(@D)/floorplan.log

# power grid
$(BUILD)/3_pdn/inputs.sha: $(BUILD)/2_floorplan/$(DESIGN).odb $(PDN_SCRIPT) FORCE
	$(call stamp,$(if $(ROW_CHANNEL_DENSITY),ROW_CHANNEL_DENSITY))

$(BUILD)/3_pdn/$(DESIGN).odb: $(BUILD)/3_pdn/inputs.sha
	STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/2_floorplan/$(DESIGN).odb $(OPENROAD) $(PDN_SCRIPT) -log $(@D)/pdn.log

# global placement
export SCAN_STITCH_SCRIPT ?= flow/scan_stitch.tcl
GLOBAL_SETTINGS := SLOW_LIBS BLOCK_LIBS_SLOW PLACE_DENSITY ROUTE_LAYERS CLOCK_LAYERS DONT_USE SIGNOFF_MODE SCAN_CHAINS \
  $(if $(SCAN_TILE_NETLIST),SCAN_TILE_NETLIST)
$(BUILD)/4_global/inputs.sha: $(BUILD)/3_pdn/$(DESIGN).odb $(SDC_FILE) flow/global.tcl flow/load.tcl flow/scan_replace.tcl \
  $(SCAN_STITCH_SCRIPT) $(SCAN_TILE_NETLIST) $(BLOCK_LIBS_SLOW) $(if $(ROW_CHANNEL_DENSITY),flow/channel_clear.tcl) FORCE
	$(call stamp,$(GLOBAL_SETTINGS))

$(BUILD)/4_global/$(DESIGN).odb: $(BUILD)/4_global/inputs.sha
	STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/3_pdn/$(DESIGN).odb $(OPENROAD) flow/global.tcl -log $(@D)/global.log
	$(if $(ROW_CHANNEL_DENSITY),STAGE_DIR=$(@D) $(OPENROAD) flow/channel_clear.tcl -log $(@D)/channel_clear.log)

# repair and detailed placement
PLACE_SETTINGS := SLOW_LIBS BLOCK_LIBS_SLOW ROUTE_LAYERS CLOCK_LAYERS DONT_USE SIGNOFF_MODE $(if $(MAX_WIRE_LENGTH),MAX_WIRE_LENGTH)
$(BUILD)/5_place/inputs.sha: $(BUILD)/4_global/$(DESIGN).odb $(SDC_FILE) flow/place.tcl flow/load.tcl FORCE
	$(call stamp,$(PLACE_SETTINGS))

$(BUILD)/5_place/$(DESIGN).odb: $(BUILD)/5_place/inputs.sha
	STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/4_global/$(DESIGN).odb $(OPENROAD) flow/place.tcl -log $(@D)/place.log

# clock tree and repair at both corners
CTS_SETTINGS := SLOW_LIBS FAST_LIBS ROUTE_LAYERS CLOCK_LAYERS DONT_USE SIGNOFF_MODE HOLD_MARGIN BLOCK_LIBS_SLOW BLOCK_LIBS_FAST \
  $(if $(SETUP_MARGIN),SETUP_MARGIN MAX_WIRE_LENGTH)
CTS_SCRIPT ?= flow/cts.tcl
CTS_HELPERS := $(if $(filter flow/cts_top.tcl,$(CTS_SCRIPT)),flow/high_fanout.tcl)
$(BUILD)/7_cts/inputs.sha: $(BUILD)/5_place/$(DESIGN).odb $(SDC_FILE) $(CTS_SCRIPT) $(CTS_HELPERS) flow/load.tcl \
  $(BLOCK_LIBS_SLOW) $(BLOCK_LIBS_FAST) FORCE
	$(call stamp,$(CTS_SETTINGS))

$(BUILD)/7_cts/$(DESIGN).odb: $(BUILD)/7_cts/inputs.sha
	STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/5_place/$(DESIGN).odb CORNERS="slow fast" $(OPENROAD) $(CTS_SCRIPT) \
	  -log $(@D)/cts.log

# routing, antennas and filler
ROUTE_SETTINGS := $(CTS_SETTINGS) ROUTE_ADJUSTMENT $(if $(ROUTE_UPPER_ADJUSTMENT),ROUTE_UPPER_ADJUSTMENT) FILL_CELLS $(if $(MAX_WIRE_LENGTH),MAX_WIRE_LENGTH) \
  $(if $(ROUTE_ALLOW_CONGESTION),ROUTE_ALLOW_CONGESTION) $(if $(ROUTE_SETUP_MARGIN),ROUTE_SETUP_MARGIN ROUTE_SLEW_MARGIN)
ROUTE_SCRIPT ?= flow/route.tcl
# A level with a detail script routes globally in one session and repairs and routes in detail in another.
$(BUILD)/8_route/inputs.sha: $(BUILD)/7_cts/$(DESIGN).odb $(SDC_FILE) $(ROUTE_SCRIPT) $(ROUTE_DETAIL_SCRIPT) flow/load.tcl \
  FORCE
	$(call stamp,$(ROUTE_SETTINGS))

$(BUILD)/8_route/$(DESIGN).odb: $(BUILD)/8_route/inputs.sha
	STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/7_cts/$(DESIGN).odb CORNERS="slow fast" CLOCK_TREE_BUILT=1 \
	  $(OPENROAD) $(ROUTE_SCRIPT) -log $(@D)/route.log
	$(if $(ROUTE_DETAIL_SCRIPT),STAGE_DIR=$(@D) INPUT_DB=$(@D)/$(DESIGN)_grt.odb CORNERS="slow fast" CLOCK_TREE_BUILT=1 \
	  $(OPENROAD) $(ROUTE_DETAIL_SCRIPT) -log $(@D)/route_detail.log)

# post-route repair on extracted parasitics, at a level that names an ECO_SCRIPT
# The routed database is extracted by final.tcl in a session of its own, because extraction drops the
# router's patches, which the repair's database keeps where nets keep their wires. The first round counts
# the macro clock trees again and repairs, and every signal net is routed again; the second round, on the
# first one's extraction, splits long wires on the remaining critical paths with a smaller patch, whose
# unchanged nets keep their wires; its hold margin is ECO_FINAL_HOLD_MARGIN, or the first round's where the
# level sets none, and it splits no wire where ECO_SPLIT_LENGTH is unset. A level with ECO_ROUNDS 1 stops
# after the first round, one with ECO_ROUNDS 2 after the second, and with
# ECO_ROUND1_KEEP_WIRES set its first round routes only the nets that the patch changed. Each round ends with flow/eco_route.tcl, whose router runs in a session of
# its own; a DRT-1231 stop (status 3) starts it again on the database that the stopped run wrote. The first
# round has a target of its own, so that a build stopped in the second round resumes there.
# $(call eco_route,patch database,stage folder,keep wires)
define eco_route
	db=$(1); run=1; while :; do status=0; \
	  STAGE_DIR=$(2) INPUT_DB=$$db ECO_KEEP_WIRES=$(3) ECO_ROUTE_RUN=$$run CORNERS="slow fast" CLOCK_TREE_BUILT=1 \
	    $(OPENROAD) flow/eco_route.tcl -log $(2)/eco_route$$run.log || status=$$?; \
	  test $$status -eq 3 -a $$run -lt 3 || break; db=$(2)/$(DESIGN)_retry.odb; run=$$((run + 1)); \
	done; test $$status -eq 0
endef

ECO_ROUND1_KEEP_WIRES ?= 0
ECO_SETTINGS := $(ROUTE_SETTINGS) ECO_ROUND1_KEEP_WIRES ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_MACRO_CLOCKS \
  ECO_SPLIT_LENGTH ECO_FINAL_HOLD_MARGIN ECO_PORT_REGISTERS ECO_PORT_SKEW $(if $(ECO_CLOCK_SLEW),ECO_CLOCK_SLEW)
$(BUILD)/8_eco/inputs.sha: $(BUILD)/8_route/$(DESIGN).odb $(SDC_FILE) $(ECO_SCRIPT) flow/eco_route.tcl flow/final.tcl \
  flow/load.tcl flow/macro_clock.tcl flow/port_registers.tcl $(BLOCK_LIBS_SLOW) $(BLOCK_LIBS_FAST) FORCE
	$(call stamp,$(ECO_SETTINGS))

ECO_ENV = SETUP_MARGIN=$(ECO_SETUP_MARGIN) SLEW_MARGIN=$(ECO_SLEW_MARGIN) CAP_MARGIN=$(ECO_CAP_MARGIN) \
  ECO_MACRO_CLOCKS=$(ECO_MACRO_CLOCKS) CORNERS="slow fast" CLOCK_TREE_BUILT=1
$(BUILD)/8_eco/round1/$(DESIGN).odb: $(BUILD)/8_eco/inputs.sha
	mkdir -p $(BUILD)/8_eco/extract $(@D)
	STAGE_DIR=$(BUILD)/8_eco/extract INPUT_DB=$(BUILD)/8_route/$(DESIGN).odb CORNERS="slow fast" CLOCK_TREE_BUILT=1 \
	  $(OPENROAD) flow/final.tcl -log $(BUILD)/8_eco/extract/final.log
	STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/8_route/$(DESIGN).odb INPUT_SPEF=$(BUILD)/8_eco/extract/$(DESIGN).spef \
	  HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_KEEP_WIRES=$(ECO_ROUND1_KEEP_WIRES) ECO_SPLIT_LENGTH= $(ECO_ENV) \
	  ECO_PORT_REGISTERS=$(ECO_PORT_REGISTERS) ECO_PORT_SKEW=$(ECO_PORT_SKEW) \
	  $(OPENROAD) $(ECO_SCRIPT) -log $(@D)/eco.log
	$(call eco_route,$(@D)/$(DESIGN)_patch.odb,$(@D),$(ECO_ROUND1_KEEP_WIRES))

$(BUILD)/8_eco/$(DESIGN).odb: $(BUILD)/8_eco/round1/$(DESIGN).odb
	mkdir -p $(@D)/extract1
	STAGE_DIR=$(@D)/extract1 INPUT_DB=$< CORNERS="slow fast" CLOCK_TREE_BUILT=1 \
	  $(OPENROAD) flow/final.tcl -log $(@D)/extract1/final.log
	STAGE_DIR=$(@D) INPUT_DB=$< INPUT_SPEF=$(@D)/extract1/$(DESIGN).spef \
	  HOLD_MARGIN=$(or $(ECO_FINAL_HOLD_MARGIN),$(ECO_HOLD_MARGIN)) ECO_KEEP_WIRES=1 ECO_SPLIT_LENGTH=$(ECO_SPLIT_LENGTH) \
	  $(ECO_ENV) \
	  $(OPENROAD) $(ECO_SCRIPT) -log $(@D)/eco.log
	$(call eco_route,$(@D)/$(DESIGN)_patch.odb,$(@D),1)

# The third round, on the second one's extraction, repairs again with the tiles' clock pins held to a
# larger setup uncertainty (flow/eco_tile_margin.sdc), so that paths into a tile keep the slack that flat
# timing reads; the macro clock trees are not counted again, wires are split only above ECO3_SPLIT_LENGTH,
# and only the changed nets are routed again.
ECO3_SETTINGS := $(ECO_SETTINGS) ECO_TILE_SETUP_MARGIN ECO3_SPLIT_LENGTH
$(BUILD)/8_eco3/inputs.sha: $(BUILD)/8_eco/$(DESIGN).odb $(SDC_FILE) flow/eco_tile_margin.sdc $(ECO_SCRIPT) \
  flow/eco_route.tcl flow/final.tcl flow/load.tcl $(BLOCK_LIBS_SLOW) $(BLOCK_LIBS_FAST) FORCE
	$(call stamp,$(ECO3_SETTINGS))

$(BUILD)/8_eco3/$(DESIGN).odb: $(BUILD)/8_eco3/inputs.sha
	mkdir -p $(@D)/extract
	STAGE_DIR=$(@D)/extract INPUT_DB=$(BUILD)/8_eco/$(DESIGN).odb CORNERS="slow fast" CLOCK_TREE_BUILT=1 \
	  $(OPENROAD) flow/final.tcl -log $(@D)/extract/final.log
	STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/8_eco/$(DESIGN).odb INPUT_SPEF=$(@D)/extract/$(DESIGN).spef \
	  HOLD_MARGIN=$(ECO_FINAL_HOLD_MARGIN) ECO_KEEP_WIRES=1 ECO_SPLIT_LENGTH=$(ECO3_SPLIT_LENGTH) $(ECO_ENV) \
	  ECO_MACRO_CLOCKS=0 SDC_FILE=flow/eco_tile_margin.sdc ECO_BASE_SDC=$(SDC_FILE) \
	  ECO_TILE_SETUP_MARGIN=$(ECO_TILE_SETUP_MARGIN) $(OPENROAD) $(ECO_SCRIPT) -log $(@D)/eco.log
	$(call eco_route,$(@D)/$(DESIGN)_patch.odb,$(@D),1)

# extraction, netlist and DEF
$(BUILD)/9_final/inputs.sha: $(ROUTED_DB) $(SDC_FILE) flow/final.tcl flow/load.tcl FORCE
	$(call stamp,$(CTS_SETTINGS))

$(BUILD)/9_final/$(DESIGN).spef: $(BUILD)/9_final/inputs.sha
	STAGE_DIR=$(@D) INPUT_DB=$(ROUTED_DB) CORNERS="slow fast" CLOCK_TREE_BUILT=1 \
	  $(OPENROAD) flow/final.tcl -log $(@D)/final.log

# layout stream: the DEF with the kit's cells, and at the top the tiles' own streams
$(BUILD)/9_final/klayout.lyt: $(BUILD)/9_final/$(DESIGN).spef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) --reference-dir $(abspath $(@D))

$(BUILD)/9_final/$(DESIGN).gds: $(BUILD)/9_final/klayout.lyt $(BLOCK_GDS)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/9_final/$(DESIGN).def \
	  -rd in_files="$(CELL_GDS) $(BLOCK_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$< -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/gds.log
	! grep -q '^\[ERROR\]' $(@D)/gds.log

# hand-off views of a hardened level, one corner a session, from an SDC that leaves the clock undriven
VIEW_INPUTS := $(BUILD)/9_final/$(DESIGN).spef flow/views.tcl flow/load.tcl $(SDC_FILE) $(BLOCK_LIBS_SLOW) \
  $(BLOCK_LIBS_TYPICAL) $(BLOCK_LIBS_FAST)
$(BUILD)/views/$(DESIGN)_SS.lib: $(VIEW_INPUTS)
	mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT_DB=$(ROUTED_DB) FINAL_DIR=$(BUILD)/9_final CORNERS=slow CLOCK_TREE_BUILT=1 \
	  SIGNOFF_MODE=view $(OPENROAD) flow/views.tcl -log $(@D)/views_SS.log

$(BUILD)/views/$(DESIGN)_TT.lib: $(VIEW_INPUTS)
	mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT_DB=$(ROUTED_DB) FINAL_DIR=$(BUILD)/9_final CORNERS=typical CLOCK_TREE_BUILT=1 \
	  SIGNOFF_MODE=view $(OPENROAD) flow/views.tcl -log $(@D)/views_TT.log

$(BUILD)/views/$(DESIGN)_FF.lib: $(VIEW_INPUTS)
	mkdir -p $(@D)
	STAGE_DIR=$(@D) INPUT_DB=$(ROUTED_DB) FINAL_DIR=$(BUILD)/9_final CORNERS=fast CLOCK_TREE_BUILT=1 \
	  SIGNOFF_MODE=view $(OPENROAD) flow/views.tcl -log $(@D)/views_FF.log

# The tile's abstract opens M6 between its supply straps to the top's wiring. The top's abstract opens the
# keep-out to the chip's process monitor and leaves its M9 supply straps to the chip's grid.
ifeq ($(DESIGN),ccf_tile)
$(BUILD)/views/$(DESIGN).lef: $(BUILD)/views/$(DESIGN)_SS.lib flow/abstract_lef.py
	python3 flow/abstract_lef.py $(@D)/$(DESIGN)_bloated.lef $(@D)/$(DESIGN)_shapes.lef M6 $@
else
$(BUILD)/views/$(DESIGN).lef: $(BUILD)/views/$(DESIGN)_SS.lib flow/abstract_top_lef.py
	python3 flow/abstract_top_lef.py $(@D)/$(DESIGN)_bloated.lef $(BUILD)/9_final/$(DESIGN).def $@
endif

$(BUILD)/views/$(DESIGN).gds: $(BUILD)/9_final/$(DESIGN).gds
	mkdir -p $(@D)
	cp $< $@

# constraints of each mode as the timer holds them, readable without the flow's scripts
$(BUILD)/views/$(DESIGN)_%.sdc: $(BUILD)/9_final/$(DESIGN).spef flow/handoff_sdc.tcl $(SDC_FILE) $(BLOCK_LIBS_SLOW) \
  $(BLOCK_LIBS_TYPICAL) $(BLOCK_LIBS_FAST)
	mkdir -p $(@D)
	INPUT_DB=$(ROUTED_DB) FINAL_DIR=$(BUILD)/9_final SIGNOFF_MODE=$* OUTPUT=$@ \
	  $(OPENROAD) flow/handoff_sdc.tcl -log $(@D)/sdc_$*.log

# hand-off set
HANDOFF_VIEWS := $(addprefix $(BUILD)/handoff/$(DESIGN),.gds .lef _SS.lib _TT.lib _FF.lib _func.sdc _shift.sdc)
HANDOFF_LAYOUT := $(addprefix $(BUILD)/handoff/$(DESIGN),.v .spef)
handoff: $(HANDOFF_VIEWS) $(HANDOFF_LAYOUT)

$(HANDOFF_VIEWS): $(BUILD)/handoff/%: $(BUILD)/views/%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LAYOUT): $(BUILD)/handoff/%: $(BUILD)/9_final/%
	mkdir -p $(@D)
	cp $< $@

# Liberty views against the final layout at their own corners
check-views: $(foreach tag,SS TT FF,$(BUILD)/views/$(DESIGN)_$(tag).lib)
	python3 tests/check_views.py $(DESIGN) $(BUILD)/9_final $(BUILD)/views $(BUILD)/views/check --sdc $(SDC_FILE)

# floorplan targets on the placed design
check: $(BUILD)/4_global/$(DESIGN).odb
	$(OPENROAD_PYTHON) flow/check_floorplan.py $(DESIGN) $<

# sign-off's early checks on the constraints, on the placed tile or the synthesized top
EARLY_INPUT := $(if $(filter ccf_tile,$(DESIGN)),$(BUILD)/4_global/$(DESIGN).odb,$(BUILD)/1_synth/$(DESIGN).v)
early: $(EARLY_INPUT)
	signoff run signoff/$(DESIGN).toml --early $<

ci: global check

# The top's floorplan on an abstract of the placed tile, in a folder of its own, so that CI holds the top to
# its floorplan targets without a routed tile and leaves the top's own stages as they are.
CI_FLOORPLAN := build/ci/$(DESIGN)_floorplan
.PHONY: ci-floorplan
ci-floorplan: build/ccf_tile/4_global/ccf_tile.odb $(BUILD)/1_synth/$(DESIGN).v flow/abstract_placed.tcl
	mkdir -p $(CI_FLOORPLAN)
	INPUT_DB=$< OUTPUT=$(CI_FLOORPLAN)/ccf_tile $(OPENROAD) flow/abstract_placed.tcl -log $(CI_FLOORPLAN)/abstract.log
	python3 flow/abstract_lef.py $(CI_FLOORPLAN)/ccf_tile_bloated.lef $(CI_FLOORPLAN)/ccf_tile_shapes.lef M6 \
	  $(CI_FLOORPLAN)/ccf_tile.lef
	STAGE_DIR=$(CI_FLOORPLAN) NETLIST=$(BUILD)/1_synth/$(DESIGN).v \
	  MACRO_LEFS="$(filter-out $(BLOCK_LEFS),$(MACRO_LEFS)) $(CI_FLOORPLAN)/ccf_tile.lef" \
	  $(OPENROAD_PYTHON) flow/floorplan_$(DESIGN).py 2>&1 | tee $(CI_FLOORPLAN)/floorplan.log
	$(OPENROAD_PYTHON) flow/check_floorplan.py $(DESIGN) $(CI_FLOORPLAN)/$(DESIGN).odb floorplan
