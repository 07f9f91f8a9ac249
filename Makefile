ORFS_HOME    ?= /opt/orfs/flow
NUM_CORES    := 6
BAR_CELLS    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

.PHONY: all ci ci-function ci-early ci-tile FORCE
all: tile-place

# HASH STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so a
# stage reruns when the content of an input changes and never for a new date alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "$(1)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# TILE
TILE_FLOW    := flow/hsr_tile
TILE_BUILD   := build/hsr_tile
TILE_SCRATCH := build/flow_tile
TILE_CONFIG  := $(TILE_FLOW)/config.mk
TILE_RTL     := $(addprefix rtl/,hsr_pkg.sv hsr_clock_gate.sv hsr_evaluator.sv hsr_tile_in.sv hsr_tile_drain.sv hsr_tile.sv)
TILE_CONSTRAINTS := constraints/hsr_tile_func.sdc constraints/hsr_tile_flow.sdc
TILE_STAMPS  := $(TILE_BUILD)/stamps
TILE_ORFS    := $(abspath $(TILE_SCRATCH))/orfs
TILE_RESULTS := $(TILE_ORFS)/results/asap7/hsr_tile/base

TILE_STAGE = $(MAKE) --no-print-directory -f flow/common/stage.mk stage \
  DESIGN_CONFIG=$(abspath $(TILE_CONFIG)) ORFS_HOME=$(ORFS_HOME) NUM_CORES=$(NUM_CORES) \
  BUILD_DIR=$(abspath $(TILE_BUILD)) SDC=$(abspath constraints/hsr_tile_flow.sdc)

.PHONY: tile-synth tile-floorplan tile-pdn tile-scan tile-place tile-check tile-image tile-clean
tile-synth: $(TILE_BUILD)/1_synth.v
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-pdn: $(TILE_BUILD)/3_pdn.odb
tile-scan: $(TILE_BUILD)/4_scan.odb
tile-place: $(TILE_BUILD)/5_place.odb

# Synthesis reads only the part of config.mk above its floorplan settings.
$(TILE_STAMPS)/1_synth: $(TILE_RTL) FORCE
	$(call stamp,$(BAR_CELLS) $(shell sed '/^# FLOORPLAN/,$$d' $(TILE_CONFIG) | sha256sum))

$(TILE_BUILD)/1_synth.v: $(TILE_STAMPS)/1_synth
	rm -rf $(TILE_ORFS)
	mkdir -p $(TILE_BUILD)/reports $(TILE_BUILD)/logs
	$(MAKE) -C $(ORFS_HOME) $(TILE_RESULTS)/1_2_yosys.v \
	  DESIGN_CONFIG=$(abspath $(TILE_CONFIG)) WORK_HOME=$(TILE_ORFS) NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS="$(BAR_CELLS)" > $(TILE_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/1_synth.log; exit 1; }
	cp $(TILE_RESULTS)/1_2_yosys.v $@
	cp $(TILE_ORFS)/reports/asap7/hsr_tile/base/synth_stat.txt $(TILE_BUILD)/reports/1_synth_stat.txt
	$(TILE_STAGE) LOG=1_synth_report SCRIPT=$(TILE_FLOW)/synth_report.tcl

$(TILE_STAMPS)/2_floorplan: $(TILE_BUILD)/1_synth.v $(TILE_FLOW)/floorplan.tcl flow/common/open.tcl $(TILE_CONFIG) FORCE
	$(call stamp)

$(TILE_BUILD)/2_floorplan.odb: $(TILE_STAMPS)/2_floorplan
	$(TILE_STAGE) LOG=2_floorplan SCRIPT=$(TILE_FLOW)/floorplan.tcl

$(TILE_STAMPS)/3_pdn: $(TILE_BUILD)/2_floorplan.odb $(TILE_FLOW)/pdn.tcl flow/common/open.tcl FORCE
	$(call stamp)

$(TILE_BUILD)/3_pdn.odb: $(TILE_STAMPS)/3_pdn
	$(TILE_STAGE) LOG=3_pdn SCRIPT=$(TILE_FLOW)/pdn.tcl

$(TILE_STAMPS)/4_scan: $(TILE_BUILD)/3_pdn.odb $(TILE_FLOW)/scan.tcl flow/common/scan.tcl flow/common/open.tcl FORCE
	$(call stamp)

$(TILE_BUILD)/4_scan.odb: $(TILE_STAMPS)/4_scan
	$(TILE_STAGE) LOG=4_scan SCRIPT=$(TILE_FLOW)/scan.tcl

$(TILE_STAMPS)/5_place: $(TILE_BUILD)/4_scan.odb $(TILE_FLOW)/place.tcl flow/common/scan.tcl flow/common/report.tcl \
  flow/common/open.tcl $(TILE_CONFIG) $(TILE_CONSTRAINTS) FORCE
	$(call stamp)

$(TILE_BUILD)/5_place.odb: $(TILE_STAMPS)/5_place
	$(TILE_STAGE) LOG=5_place SCRIPT=$(TILE_FLOW)/place.tcl

tile-check: $(TILE_BUILD)/5_place.odb
	$(TILE_STAGE) LOG=check_floorplan SCRIPT=scripts/check_floorplan.tcl CHECK_DB=$(abspath $<)

tile-image: $(TILE_BUILD)/5_place.png

$(TILE_BUILD)/5_place.png: $(TILE_BUILD)/5_place.odb $(TILE_FLOW)/image.tcl
	$(TILE_STAGE) LOG=5_place_image SCRIPT=$(TILE_FLOW)/image.tcl

tile-clean:
	rm -rf $(TILE_BUILD) $(TILE_ORFS)

# CONTINUOUS INTEGRATION
ci-tile: $(TILE_BUILD)/5_place.odb
	for mode in flow func shift capture; do \
	  $(TILE_STAGE) LOG=ci_$$mode SCRIPT=$(TILE_FLOW)/ci_checks.tcl CHECK_DB=$(abspath $<) \
	    CHECK_SDC=$(abspath constraints/hsr_tile_$$mode.sdc) CHECK_GATED_OPEN=$$([ $$mode = shift ] && echo 1 || echo 0) \
	    || exit 1; \
	done
	$(TILE_STAGE) LOG=check_floorplan SCRIPT=scripts/check_floorplan.tcl CHECK_DB=$(abspath $<)

# FULL CI
# The function checks and the tile's layout run side by side, then the early sign-off of both
# levels: the tile on its placed database, the top on its synthesized netlist.
ci:
	$(MAKE) -j2 ci-function ci-tile
	$(MAKE) ci-early

ci-function:
	signoff run signoff/hsr_tile.toml -j 3 --only lock,design,bench,mutants --out build/ci/hsr_tile
	signoff run signoff/hsr_top.toml -j 3 --only lock,design,bench,mutants --out build/ci/hsr_top

ci-early: $(TILE_BUILD)/5_place.odb
	signoff run signoff/hsr_tile.toml --early $(TILE_BUILD)/5_place.odb
	$(MAKE) top-views top-synth
	signoff run signoff/hsr_top.toml --early build/hsr_top/1_synth.v

# TOP
-include flow/hsr_top/rules.mk
