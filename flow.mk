# Layout flow of both levels; the rules that run the tools are in tools/tools.mk

BUILD := build
THREADS ?= 8
LEVELS := rtt_tile alloa_rtt

# Sources, package first
PACKAGE := rtl/alloa_pkg.sv
rtt_tile_RTL := $(PACKAGE) $(sort $(filter-out $(PACKAGE) rtl/rtt_sram% rtl/rtt_regfile%,$(wildcard rtl/rtt_*.sv)))
alloa_rtt_RTL := $(PACKAGE) $(sort $(filter-out $(PACKAGE),$(wildcard rtl/*.sv)))
rtt_tile_SDC := sdc/rtt_tile.sdc
alloa_rtt_SDC := sdc/alloa_rtt.sdc
rtt_tile_BLACKBOXES :=
alloa_rtt_BLACKBOXES := rtt_tile
rtt_tile_CLOCKS := clk
alloa_rtt_CLOCKS := clk axi_clk
rtt_tile_RESETS := rst_n
alloa_rtt_RESETS := rst_n axi_rst_n

# The top's base layout
# Release 1.1 changed the top by a functional ECO on the routed layout of
# release 1.0. That base is built from the RTL with the ECO's change taken
# back (flow/release_1_1.patch) in a folder of its own; the ECO stage then
# makes the top's final layout from it.
BASE := $(BUILD)/alloa_rtt_base
BASE_PATCH := flow/release_1_1.patch
alloa_rtt_base_RTL := $(alloa_rtt_RTL:rtl/%=$(BASE)/rtl/%)
alloa_rtt_base_SDC := $(alloa_rtt_SDC)
alloa_rtt_base_BLACKBOXES := $(alloa_rtt_BLACKBOXES)
$(alloa_rtt_base_RTL) &: $(alloa_rtt_RTL) $(BASE_PATCH)
	rm -rf $(BASE)/rtl
	mkdir -p $(BASE)/rtl
	cp $(alloa_rtt_RTL) $(BASE)/rtl/
	patch --reverse --quiet -p1 -d $(BASE) < $(BASE_PATCH)

# Settings and top module of each build folder
rtt_tile_SETTINGS := rtt_tile
alloa_rtt_SETTINGS := alloa_rtt
alloa_rtt_base_SETTINGS := alloa_rtt
rtt_tile_TOP := rtt_tile
alloa_rtt_TOP := alloa_rtt
alloa_rtt_base_TOP := alloa_rtt
SYNTHESES := rtt_tile alloa_rtt alloa_rtt_base
LAYOUTS := rtt_tile alloa_rtt_base

# The top reads each tile by the views of the routed tile
TILE_VIEWS := $(BUILD)/rtt_tile/views/rtt_tile.lef \
  $(foreach corner,SS TT FF,$(BUILD)/rtt_tile/views/rtt_tile_$(corner).lib)
rtt_tile_VIEWS :=
alloa_rtt_VIEWS := $(TILE_VIEWS)
alloa_rtt_base_VIEWS := $(TILE_VIEWS)

# Stages: name, script, then the stage it starts from
STAGES := 1_floorplan 2_grid 3_scan_swap 4_global_place 5_scan_stitch 6_placed 7_cts 8_grt 9_route 10_final
1_floorplan_SCRIPT = flow/$(1)_floorplan.tcl
2_grid_SCRIPT = flow/$(1)_grid.tcl
3_scan_swap_SCRIPT = flow/scan_swap.tcl
4_global_place_SCRIPT = flow/global_place.tcl
5_scan_stitch_SCRIPT = flow/scan_stitch.tcl
6_placed_SCRIPT = flow/detail_place.tcl
7_cts_SCRIPT = flow/clock_tree.tcl
8_grt_SCRIPT = flow/global_route.tcl
9_route_SCRIPT = flow/detail_route.tcl
10_final_SCRIPT = flow/final.tcl
1_floorplan_FROM = $(BUILD)/$(1)/synth/netlist.v
2_grid_FROM = $(BUILD)/$(1)/1_floorplan.odb
3_scan_swap_FROM = $(BUILD)/$(1)/2_grid.odb
4_global_place_FROM = $(BUILD)/$(1)/3_scan_swap.odb
5_scan_stitch_FROM = $(BUILD)/$(1)/4_global_place.odb
6_placed_FROM = $(BUILD)/$(1)/5_scan_stitch.odb
7_cts_FROM = $(BUILD)/$(1)/6_placed.odb
8_grt_FROM = $(BUILD)/$(1)/7_cts.odb
9_route_FROM = $(BUILD)/$(1)/8_grt.odb
10_final_FROM = $(BUILD)/$(1)/9_route.odb
FLOW_COMMON := flow/common.tcl flow/kit.tcl flow/write_final.tcl

.PHONY: FORCE
FORCE:

include tools/tools.mk
include tools/checks.mk

# Content stamps: a stage runs again only when what it reads has changed
define synth_stamp
$(BUILD)/$(1)/stamps/synth.sha: $($(1)_RTL) $($(1)_SDC) tools/synth.tcl flow/kit.tcl FORCE
	@flow/stamp $$@ $($(1)_RTL) $($(1)_SDC) tools/synth.tcl flow/kit.tcl
endef
$(foreach level,$(SYNTHESES),$(eval $(call synth_stamp,$(level))))

define layout_stamps
$(foreach stage,$(STAGES),
$(BUILD)/$(1)/stamps/$(stage).sha: $(call $(stage)_FROM,$(1)) $(call $(stage)_SCRIPT,$(2)) flow/$(2).tcl $(FLOW_COMMON) $(TOOL_SETTINGS) $($(1)_SDC) $($(1)_VIEWS) FORCE
	@flow/stamp $$@ $(call $(stage)_FROM,$(1)) $(call $(stage)_SCRIPT,$(2)) flow/$(2).tcl $(FLOW_COMMON) $(TOOL_SETTINGS) $($(1)_SDC) $($(1)_VIEWS)
)
endef
$(foreach layout,$(LAYOUTS),$(eval $(call layout_stamps,$(layout),$($(layout)_SETTINGS))))

# The top's ECO: the patch between the base's routed netlist and the new
# RTL's, then the patch on the base's routed database
ECO_LIBS = $(shell tclsh flow/libs.tcl SS) $(BUILD)/rtt_tile/views/rtt_tile_SS.lib
$(BUILD)/alloa_rtt/stamps/eco_patch.sha: $(BASE)/10_final.odb $(BUILD)/alloa_rtt/synth/netlist.v flow/eco_patch.py FORCE
	@flow/stamp $@ $(BASE)/final.v $(BUILD)/alloa_rtt/synth/netlist.v flow/eco_patch.py $(TILE_VIEWS)
$(BUILD)/alloa_rtt/eco/patch.tcl: $(BUILD)/alloa_rtt/stamps/eco_patch.sha
	@mkdir -p $(@D) $(BUILD)/alloa_rtt/reports
	python3 flow/eco_patch.py $(BASE)/final.v $(BUILD)/alloa_rtt/synth/netlist.v --liberty $(ECO_LIBS) \
	  --patch $@ --report $(BUILD)/alloa_rtt/reports/eco_patch.txt
$(BUILD)/alloa_rtt/stamps/10_final.sha: $(BASE)/10_final.odb $(BUILD)/alloa_rtt/eco/patch.tcl flow/eco.tcl flow/write_final.tcl \
    flow/alloa_rtt.tcl $(FLOW_COMMON) $(TOOL_SETTINGS) $(alloa_rtt_SDC) $(alloa_rtt_VIEWS) FORCE
	@flow/stamp $@ $(BASE)/10_final.odb $(BASE)/final.spef $(BUILD)/alloa_rtt/eco/patch.tcl flow/eco.tcl flow/write_final.tcl \
	  flow/alloa_rtt.tcl $(FLOW_COMMON) $(TOOL_SETTINGS) $(alloa_rtt_SDC) $(alloa_rtt_VIEWS)

.PHONY: eco
eco: $(BUILD)/alloa_rtt/10_final.odb

# The base layout against release 1.0's routed DEF and GDS (run R9)
.PHONY: check-base
check-base: $(BASE)/10_final.odb
	cd $(BASE) && md5sum --check $(CURDIR)/flow/release_1_0.md5

$(BUILD)/rtt_tile/stamps/views.sha: $(BUILD)/rtt_tile/10_final.odb flow/abstract.tcl flow/rtt_tile.tcl $(FLOW_COMMON) $(rtt_tile_SDC) FORCE
	@flow/stamp $@ $(BUILD)/rtt_tile/10_final.odb $(BUILD)/rtt_tile/final.spef flow/abstract.tcl flow/rtt_tile.tcl $(FLOW_COMMON) $(rtt_tile_SDC)

# Pictures of the routed levels
$(BUILD)/%/routed.png: $(BUILD)/%/10_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$* STAGE=final PICTURE=$@ openroad -exit -gui flow/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1

# Floorplan, scan and threshold targets of the routed levels
check-floorplan-%: $(BUILD)/%/10_final.odb flow/check_floorplan.tcl
	LEVEL=$* DEF=$(BUILD)/$*/final.def openroad -exit flow/check_floorplan.tcl > $(BUILD)/$*/logs/check_floorplan.log 2>&1 \
	  || { tail -30 $(BUILD)/$*/logs/check_floorplan.log; exit 1; }
	@tail -1 $(BUILD)/$*/logs/check_floorplan.log

# Constraints and taps of the placed levels, by the sign-off command. The
# top was placed in its base layout.
rtt_tile_PLACED := $(BUILD)/rtt_tile
alloa_rtt_PLACED := $(BASE)
early-%: FORCE
	$(MAKE) --no-print-directory $($*_PLACED)/6_placed.odb
	signoff run signoff/$*.toml --early $($*_PLACED)/6_placed.def -j 4

.PHONY: early check-floorplan pictures
early: early-rtt_tile early-alloa_rtt
check-floorplan: check-floorplan-rtt_tile check-floorplan-alloa_rtt
pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/routed.png)

# Placed worst slack, negative only where signoff/pending lists it
check-slack-%: FORCE
	$(MAKE) --no-print-directory $($*_PLACED)/6_placed.odb
	python3 flow/check_slack.py $* $($*_PLACED)/reports/6_slack.txt signoff/pending

.PHONY: check-slack
check-slack: check-slack-rtt_tile check-slack-alloa_rtt

# Routed slack at both corners and router DRC, failing only where signoff/pending lists them
check-routed-%: $(BUILD)/%/10_final.odb flow/check_routed.py
	python3 flow/check_routed.py $* $(BUILD)/$*/reports signoff/pending

.PHONY: check-routed
check-routed: check-routed-rtt_tile check-routed-alloa_rtt

# The top's own drop, from the node voltages of its last whole sign-off run
.PHONY: check-ir
check-ir: flow/check_ir.py
	python3 flow/check_ir.py $(BUILD)/signoff/alloa_rtt/ir --tile-lef $(BUILD)/rtt_tile/views/rtt_tile.lef --def $(BUILD)/alloa_rtt/final.def

# Small copies of the pictures for runs/, committed with this rule
rtt_tile_PICTURE_WIDTH := 400
alloa_rtt_PICTURE_WIDTH := 1200
runs/%_routed.png: $(BUILD)/%/routed.png
	convert $< -resize $($*_PICTURE_WIDTH)x -colors 16 -strip $@

.PHONY: run-pictures
run-pictures: $(foreach level,$(LEVELS),runs/$(level)_routed.png)
