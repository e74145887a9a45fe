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

# Release 1.2, rebuilt
# Its tile and top are built in a copy of this tree with the changes since
# release 1.2 taken back (flow/release_1_3.patch, written by make
# release-patch). Its layouts are the start of the frozen checks, and
# check-base compares them with the release's MD5 sums. Releases 1.0 and 1.1
# are rebuilt inside that copy by its own check-base (make release-history).
RELEASE_1_2 := 9207efd
OLD := $(BUILD)/release_1_2
OLD_PATCH := flow/release_1_3.patch
$(OLD)/stamps/tree.sha: $(OLD_PATCH) FORCE
	@flow/stamp $@ $(OLD_PATCH)
$(OLD)/Makefile: $(OLD)/stamps/tree.sha
	find $(OLD) -mindepth 1 -maxdepth 1 ! -name build ! -name stamps -exec rm -rf {} +
	tar -c --exclude=./build --exclude=./.git . | tar -x -C $(OLD)
	patch --reverse --quiet -p1 -d $(OLD) < $(OLD_PATCH)

.PHONY: release-1-2
release-1-2: $(OLD)/Makefile
	$(MAKE) --no-print-directory -C $(OLD) route-rtt_tile views-rtt_tile route-alloa_rtt THREADS=$(THREADS)

# The patch is this tree's build files against release 1.2's commit
RELEASE_FILES := rtl sdc tools flow flow.mk Makefile tests/gate/gate.mk
.PHONY: release-patch
release-patch:
	{ echo "This tree's build files against release 1.2 (commit $(RELEASE_1_2)), written by make release-patch"; \
	  git diff $(RELEASE_1_2) -- $(RELEASE_FILES) ':!$(OLD_PATCH)'; } > $(OLD_PATCH)

# Settings and top module of each build folder
rtt_tile_SETTINGS := rtt_tile
alloa_rtt_SETTINGS := alloa_rtt
rtt_tile_TOP := rtt_tile
alloa_rtt_TOP := alloa_rtt
SYNTHESES := rtt_tile alloa_rtt
LAYOUTS := rtt_tile alloa_rtt

# The top reads each tile by the views of the routed tile
TILE_VIEWS := $(BUILD)/rtt_tile/views/rtt_tile.lef \
  $(foreach corner,SS TT FF,$(BUILD)/rtt_tile/views/rtt_tile_$(corner).lib)
rtt_tile_VIEWS :=
alloa_rtt_VIEWS := $(TILE_VIEWS)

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

# Release 1.2 as rebuilt, against the MD5 sums of its sign-off build
.PHONY: check-base
check-base: release-1-2
	cd $(OLD)/build && md5sum --check $(CURDIR)/flow/release_1_2.md5

# Releases 1.0 and 1.1, rebuilt and checked by the rebuilt release 1.2
.PHONY: release-history
release-history: release-1-2
	$(MAKE) --no-print-directory -C $(OLD) check-base THREADS=$(THREADS)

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

# Constraints and taps of the placed levels, by the sign-off command
rtt_tile_PLACED := $(BUILD)/rtt_tile
alloa_rtt_PLACED := $(BUILD)/alloa_rtt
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

# Where the power goes, from a level's last whole sign-off run
power-report-%: flow/power_report.py flow/power/%.units FORCE
	@mkdir -p $(BUILD)/$*/reports
	python3 flow/power_report.py $(BUILD)/signoff/$* --units flow/power/$*.units --config signoff/$*.toml \
	  > $(BUILD)/$*/reports/power_units.txt
	@sed -n 1,12p $(BUILD)/$*/reports/power_units.txt

.PHONY: power-report
power-report: power-report-rtt_tile power-report-alloa_rtt

# DRC of a level on several draws of its windows, side by side
# Each run's output and wall time are kept in its folder once it ends, since
# the sign-off command empties the folder first. The windows report is
# written before a failed draw fails the rule.
SEEDS ?= 1 2 3 4 5 6
DRC_RUNS ?= 4
# threads of each draw
DRC_JOBS ?= 2
drc-seeds-%: flow/drc_windows.py FORCE
	@mkdir -p $(BUILD)/signoff $(BUILD)/$*/reports
	@failed=0; \
	printf '%s\n' $(SEEDS) | xargs -P $(DRC_RUNS) -n 1 sh -c \
	  'out=$(BUILD)/signoff/$*.drc_$$1; start=$$(date +%s); \
	   log=$$(signoff run signoff/$*.toml --only drc --seed $$1 -j $(DRC_JOBS) --out $$out 2>&1); status=$$?; \
	   mkdir -p $$out; echo "$$log" > $$out/run.log; echo "$$(($$(date +%s) - start)) s" > $$out/wall.txt; \
	   echo "seed $$1, $$(cat $$out/wall.txt): $$(grep "^SIGNOFF" $$out/run.log | sed "s/; not run:.*//")"; \
	   exit $$status' drc || failed=1; \
	report=$(BUILD)/$*/reports/drc_windows.txt; \
	{ for seed in $(SEEDS); do \
	    echo "seed $$seed, $$(cat $(BUILD)/signoff/$*.drc_$$seed/wall.txt) wall"; \
	    grep -v "^signoff " $(BUILD)/signoff/$*.drc_$$seed/run.log | sed "s/; not run:.*//"; \
	  done; \
	  echo; \
	  python3 flow/drc_windows.py --level $* --coverage \
	    $(foreach seed,$(SEEDS),seed$(seed) $(BUILD)/signoff/$*.drc_$(seed)/drc) 2>&1 || failed=1; \
	} > $$report; \
	cat $$report; \
	exit $$failed

# Small copies of the pictures for runs/, committed with this rule
rtt_tile_PICTURE_WIDTH := 400
alloa_rtt_PICTURE_WIDTH := 1200
runs/%_routed.png: $(BUILD)/%/routed.png
	convert $< -resize $($*_PICTURE_WIDTH)x -colors 16 -strip $@

.PHONY: run-pictures
run-pictures: $(foreach level,$(LEVELS),runs/$(level)_routed.png)
