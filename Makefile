FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Runs repeat only with the same thread count, so it is fixed.
override NUM_CORES := 8
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)

# Plain flops map to DFFHQN, whose QN the scan flop SDFHx1 keeps.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export DONT_USE_CELLS

RTL := $(sort $(wildcard rtl/*.sv))
COMMON := flow/common.tcl
LANE := build/lea_lane
TOP := build/lea_top

.PHONY: all lane-synth lane-floorplan lane-global-place lane-place lane-views \
        top-synth top-floorplan top-place check-floorplan check-floorplan-bad ci-flow \
        cases model model-test scan-lane scan-lane-bad scan-top reset-x reset-x-bad \
        signoff-function signoff-early pictures ci FORCE
.DELETE_ON_ERROR:

all: lane-synth lane-place check-floorplan top-synth top-place

# STAMPS
# A stage runs again when the content of its inputs or settings changes. Its
# stamp holds a digest of them and is rewritten only when the digest differs.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage's log, and its run time in the level's run_times.txt.
define run
	@mkdir -p $(1)/logs $(1)/reports $(1)/results
	@echo "$(3): $(2)"
	@start=$$(date +%s); \
	LEVEL_DIR=$(1) $(4) $(OPENROAD) $(2) > $(1)/logs/$(3).log 2>&1; status=$$?; \
	echo "$(3) $$(( $$(date +%s) - start )) s" >> $(1)/reports/run_times.txt; \
	grep -E '^(Error|Floorplan|Scan|Stage|Timing|Check|Views)' $(1)/logs/$(3).log; \
	exit $$status
endef

# SYNTHESIS
# ORFS synthesizes each level. lea_top sees lea_lane as a black box.
ORFS_SYNTH = $(MAKE) --no-print-directory -C $(FLOW_HOME) PROJECT_DIR=$(CURDIR) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'

define synthesize
	@mkdir -p $(1)/logs $(1)/reports $(1)/results
	@echo "synth: $(2)"
	@rm -rf $(1)/orfs
	@start=$$(date +%s); \
	$(ORFS_SYNTH) DESIGN_CONFIG=$(CURDIR)/flow/$(2)/config.mk WORK_HOME=$(CURDIR)/$(1)/orfs \
	  $(CURDIR)/$(1)/orfs/results/asap7/$(2)/base/1_2_yosys.v > $(1)/logs/synth.log 2>&1; status=$$?; \
	echo "synth $$(( $$(date +%s) - start )) s" >> $(1)/reports/run_times.txt; \
	test $$status -eq 0 || { tail -20 $(1)/logs/synth.log; exit 1; }
	cp $(1)/orfs/results/asap7/$(2)/base/1_2_yosys.v $(1)/results/1_synth.v
endef

# Cells by unit, from the synthesized netlist.
define count_cells
	@mkdir -p $(@D)
	NETLIST=$< BLOCK_NETLISTS='$(2)' DESIGN=$(1) TABLE=$@ $(OPENROAD) flow/cell_count.tcl > $(@D)/../logs/cell_count.log 2>&1 \
	  || { tail $(@D)/../logs/cell_count.log; exit 1; }
	@cat $@
endef

$(LANE)/stamps/synth: $(RTL) flow/lea_lane/config.mk constraints/lea_lane.func.sdc FORCE
	$(call stamp,$(DONT_USE_CELLS))

$(LANE)/results/1_synth.v: $(LANE)/stamps/synth
	$(call synthesize,$(LANE),lea_lane)

$(TOP)/stamps/synth: $(RTL) flow/lea_top/config.mk constraints/lea_top.func.sdc FORCE
	$(call stamp,$(DONT_USE_CELLS))

$(TOP)/results/1_synth.v: $(TOP)/stamps/synth
	$(call synthesize,$(TOP),lea_top)

$(LANE)/reports/cells_by_unit.txt: $(LANE)/results/1_synth.v flow/cell_count.tcl $(COMMON)
	$(call count_cells,lea_lane)

# The partitions are counted from the partition's own netlist.
$(TOP)/reports/cells_by_unit.txt: $(TOP)/results/1_synth.v $(LANE)/results/1_synth.v flow/cell_count.tcl $(COMMON)
	$(call count_cells,lea_top,$(LANE)/results/1_synth.v)

lane-synth: $(LANE)/results/1_synth.v $(LANE)/reports/cells_by_unit.txt
top-synth: $(TOP)/results/1_synth.v $(TOP)/reports/cells_by_unit.txt

# LEA_LANE
LANE_SDC := constraints/lea_lane.func.sdc constraints/lea_lane.ports.sdc
LANE_STAGE := $(COMMON) flow/lea_lane/settings.tcl $(LANE_SDC)

$(LANE)/stamps/floorplan: $(LANE)/results/1_synth.v flow/lea_lane/floorplan.tcl flow/scan_swap.tcl $(LANE_STAGE) FORCE
	$(call stamp)

$(LANE)/results/2_floorplan.odb: $(LANE)/stamps/floorplan
	$(call run,$(LANE),flow/lea_lane/floorplan.tcl,floorplan)

$(LANE)/stamps/global_place: $(LANE)/results/2_floorplan.odb flow/lea_lane/global_place.tcl flow/scan_stitch.tcl $(LANE_STAGE) FORCE
	$(call stamp)

$(LANE)/results/3_global_place.odb: $(LANE)/stamps/global_place
	$(call run,$(LANE),flow/lea_lane/global_place.tcl,global_place)

$(LANE)/stamps/detail_place: $(LANE)/results/3_global_place.odb flow/lea_lane/detail_place.tcl $(LANE_STAGE) FORCE
	$(call stamp)

$(LANE)/results/4_detail_place.odb: $(LANE)/stamps/detail_place
	$(call run,$(LANE),flow/lea_lane/detail_place.tcl,detail_place)

$(LANE)/stamps/views: $(LANE)/results/4_detail_place.odb flow/lea_lane/views.tcl $(LANE_STAGE) FORCE
	$(call stamp)

LANE_VIEWS := $(addprefix $(LANE)/views/,lea_lane.lef lea_lane_ss.lib lea_lane_ff.lib lea_lane_tt.lib)

$(LANE_VIEWS) &: $(LANE)/stamps/views
	$(call run,$(LANE),flow/lea_lane/views.tcl,views_ss,VIEW_CORNER=ss)
	$(call run,$(LANE),flow/lea_lane/views.tcl,views_ff,VIEW_CORNER=ff)
	$(call run,$(LANE),flow/lea_lane/views.tcl,views_tt,VIEW_CORNER=tt)

lane-floorplan: $(LANE)/results/2_floorplan.odb
lane-global-place: $(LANE)/results/3_global_place.odb
lane-place: $(LANE)/results/4_detail_place.odb
lane-views: $(LANE_VIEWS)

# FLOORPLAN CHECK
# Holds the placed partition and its settings to the floorplan and scan targets.
CHECK_INPUTS := flow/check_floorplan.tcl flow/lea_lane/settings.tcl $(COMMON)

$(LANE)/reports/check_floorplan.txt: $(LANE)/results/3_global_place.odb $(CHECK_INPUTS)
	@mkdir -p $(@D)
	LEVEL_DIR=$(LANE) DATABASE=$< $(OPENROAD) flow/check_floorplan.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }
	@grep -E '^(Check|Error)' $@.log | tee $@

check-floorplan: $(LANE)/reports/check_floorplan.txt

# The check must refuse a partition whose capture bank 0 is turned to R0.
check-floorplan-bad: $(LANE)/results/3_global_place.odb $(CHECK_INPUTS) flow/bad_floorplan.tcl
	@mkdir -p $(LANE)/bad
	LEVEL_DIR=$(LANE) $(OPENROAD) flow/bad_floorplan.tcl > $(LANE)/bad/bad_floorplan.log 2>&1
	@if LEVEL_DIR=$(LANE) DATABASE=$(LANE)/bad/rotated.odb $(OPENROAD) flow/check_floorplan.tcl > $(LANE)/bad/check.log 2>&1; then \
	  echo "check_floorplan passed a rotated bank"; exit 1; fi
	@grep -q 'Error: .*orientation' $(LANE)/bad/check.log || { echo "check_floorplan failed for another reason"; cat $(LANE)/bad/check.log; exit 1; }
	@grep '^Error' $(LANE)/bad/check.log

# CI
ci-flow: lane-synth lane-global-place check-floorplan check-floorplan-bad

# LEA_TOP
TOP_SDC := constraints/lea_top.func.sdc constraints/lea_top.ports.sdc
TOP_STAGE := $(COMMON) flow/lea_top/settings.tcl $(TOP_SDC)
$(TOP)/stamps/floorplan: $(TOP)/results/1_synth.v $(LANE_VIEWS) flow/lea_top/floorplan.tcl flow/scan_swap.tcl $(TOP_STAGE) FORCE
	$(call stamp)

$(TOP)/results/2_floorplan.odb: $(TOP)/stamps/floorplan
	$(call run,$(TOP),flow/lea_top/floorplan.tcl,floorplan,VIEWS_DIR=$(LANE)/views)

$(TOP)/stamps/global_place: $(TOP)/results/2_floorplan.odb flow/lea_top/global_place.tcl flow/scan_stitch.tcl $(TOP_STAGE) FORCE
	$(call stamp)

$(TOP)/results/3_global_place.odb: $(TOP)/stamps/global_place
	$(call run,$(TOP),flow/lea_top/global_place.tcl,global_place,VIEWS_DIR=$(LANE)/views)

$(TOP)/stamps/detail_place: $(TOP)/results/3_global_place.odb flow/lea_top/detail_place.tcl flow/lea_top/cross_trigger.tcl $(TOP_STAGE) FORCE
	$(call stamp)

$(TOP)/results/4_detail_place.odb: $(TOP)/stamps/detail_place
	$(call run,$(TOP),flow/lea_top/detail_place.tcl,detail_place,VIEWS_DIR=$(LANE)/views)

top-floorplan: $(TOP)/results/2_floorplan.odb
top-place: $(TOP)/results/4_detail_place.odb

# MODELS
# The reference model writes the testbench's cases; make cases rewrites them.
cases:
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py

# The Murphi models take about four minutes and run outside CI.
model:
	model/murphi/run.sh

# OWN CHECKS
scan-lane: $(LANE)/results/3_global_place.odb
	tests/scan/run.sh lea_lane

# The flush must name the swapped chains, not fail for another reason.
scan-lane-bad: $(LANE)/results/3_global_place.odb
	@mkdir -p $(LANE)/bad
	@if tests/scan/run.sh --bad lea_lane > $(LANE)/bad/scan.log 2>&1; then \
	  echo "scan shift passed a swapped chain"; exit 1; fi
	@grep -q 'shows scan_in\[' $(LANE)/bad/scan.log || { echo "scan shift failed for another reason"; tail $(LANE)/bad/scan.log; exit 1; }
	@grep -m1 'shows scan_in\[' $(LANE)/bad/scan.log

scan-top: $(TOP)/results/3_global_place.odb $(LANE)/results/3_global_place.odb
	tests/scan/run.sh lea_top

reset-x:
	tests/reset_x/run.sh

reset-x-bad:
	tests/reset_x/run.sh --bad

# SIGN-OFF
# Function checks and the early constraint checks, each run in a folder of its own.
SIGNOFF_FUNCTION := lock,design,bench

signoff-function:
	signoff run signoff/lea_top.toml --only $(SIGNOFF_FUNCTION) --out build/signoff/ci_lea_top
	signoff run signoff/lea_lane.toml --only $(SIGNOFF_FUNCTION) --out build/signoff/ci_lea_lane

signoff-early: $(LANE)/results/3_global_place.odb $(TOP)/results/1_synth.v
	signoff run signoff/lea_lane.toml --early $(LANE)/results/3_global_place.odb --out build/signoff/early_lea_lane
	signoff run signoff/lea_top.toml --early $(TOP)/results/1_synth.v --out build/signoff/early_lea_top

# PICTURES
pictures: $(LANE)/results/4_detail_place.odb $(TOP)/results/4_detail_place.odb
	ODB=$(LANE)/results/4_detail_place.odb PNG=$(LANE)/reports/placed.png RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/picture.tcl > $(LANE)/logs/picture.log 2>&1
	ODB=$(TOP)/results/4_detail_place.odb PNG=$(TOP)/reports/placed.png RESOLUTION=1.0 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/picture.tcl > $(TOP)/logs/picture.log 2>&1

# CI
# What CI runs on every landing, from a clean checkout.
ci: model-test signoff-function ci-flow scan-lane scan-lane-bad reset-x reset-x-bad top-synth signoff-early
