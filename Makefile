ORFS_HOME    ?= /opt/orfs/flow
NUM_CORES    := 12
BAR_CELLS    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

.PHONY: all ci ci-function ci-early ci-tile reset-sim FORCE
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
# The tile's last stage, which sign-off, the top's views and GDS and the own checks read
TILE_FINAL   := 10_eco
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

# From the clock tree on, every stage loads the fast corner beside the slow one.
TILE_LATE = $(TILE_STAGE) HOLD_CORNER=1 LEVEL_OPEN=$(abspath flow/common/open.tcl)
TILE_LATE_INPUTS = flow/common/open.tcl flow/common/report.tcl $(TILE_CONFIG) $(TILE_CONSTRAINTS) FORCE

.PHONY: tile-cts tile-grt tile-route tile-final tile-gds
tile-cts: $(TILE_BUILD)/6_cts.odb
tile-grt: $(TILE_BUILD)/7_grt.odb
tile-route: $(TILE_BUILD)/8_route.odb
tile-final: $(TILE_BUILD)/9_final.odb
tile-gds: $(TILE_BUILD)/$(TILE_FINAL).gds

$(TILE_STAMPS)/6_cts: $(TILE_BUILD)/5_place.odb $(TILE_FLOW)/cts.tcl flow/common/scan.tcl $(TILE_LATE_INPUTS)
	$(call stamp)

$(TILE_BUILD)/6_cts.odb: $(TILE_STAMPS)/6_cts
	$(TILE_LATE) LOG=6_cts SCRIPT=$(TILE_FLOW)/cts.tcl

$(TILE_STAMPS)/7_grt: $(TILE_BUILD)/6_cts.odb flow/common/global_route.tcl flow/common/port_buffers.tcl $(TILE_LATE_INPUTS)
	$(call stamp)

$(TILE_BUILD)/7_grt.odb: $(TILE_STAMPS)/7_grt
	$(TILE_LATE) LOG=7_grt SCRIPT=flow/common/global_route.tcl STAGE_IN=6_cts.odb

$(TILE_STAMPS)/8_route: $(TILE_BUILD)/7_grt.odb flow/common/detail_route.tcl $(TILE_LATE_INPUTS)
	$(call stamp)

$(TILE_BUILD)/8_route.odb: $(TILE_STAMPS)/8_route
	$(TILE_LATE) LOG=8_route SCRIPT=flow/common/detail_route.tcl

$(TILE_STAMPS)/9_final: $(TILE_BUILD)/8_route.odb flow/common/final.tcl $(TILE_LATE_INPUTS)
	$(call stamp)

$(TILE_BUILD)/9_final.odb $(TILE_BUILD)/9_final.def $(TILE_BUILD)/9_final.v $(TILE_BUILD)/9_final.spef &: $(TILE_STAMPS)/9_final
	$(TILE_LATE) LOG=9_final SCRIPT=flow/common/final.tcl

# ECO on the routed tile: input port buffers and the last hold repair, routed incrementally.
.PHONY: tile-eco
tile-eco: $(TILE_BUILD)/10_eco.gds

$(TILE_STAMPS)/10_eco: $(TILE_BUILD)/9_final.odb $(TILE_BUILD)/9_final.spef flow/common/eco.tcl flow/common/port_buffers.tcl \
                       $(TILE_FLOW)/eco_reroute.txt $(TILE_LATE_INPUTS)
	$(call stamp,ECO_REPAIR=$(ECO_REPAIR))

# ECO_REPAIR = 1 adds the routed slew and hold repair, whose detailed route did not finish in
# two hours (runs/hsr_tile_eco.rst); the default only ties supply pins.
ECO_REPAIR ?= 0
$(TILE_BUILD)/10_eco.odb $(TILE_BUILD)/10_eco.def $(TILE_BUILD)/10_eco.v $(TILE_BUILD)/10_eco.spef &: $(TILE_STAMPS)/10_eco
	$(TILE_LATE) LOG=10_eco SCRIPT=flow/common/eco.tcl ECO_REPAIR=$(ECO_REPAIR)

# The streams follow their stage's stamp, so that a DEF written again with the same inputs is not
# streamed again: a stream carries its date, and a new one no longer matches a sign-off run.
$(TILE_BUILD)/10_eco.gds: $(TILE_STAMPS)/10_eco | $(TILE_BUILD)/10_eco.def
	$(call stream,hsr_tile,,)

# The layer map's LEF paths count from the DEF's folder, so the technology file is written
# beside the DEF.
KIT := $(ORFS_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
define stream
	$(PYTHON_EXE) $(ORFS_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(dir $@)klayout.lyt --lef-files $(KIT_LEFS) $(2) --reference-dir $(abspath $(dir $@))
	klayout -zz -rd design_name=$(1) -rd in_def=$(abspath $(basename $@).def) -rd in_files="$(KIT_GDS) $(3)" \
	  -rd seal_file="" -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(dir $@)klayout.lyt) -rd layer_map="" \
	  -r $(ORFS_HOME)/util/def2stream.py > $(dir $@)logs/$(notdir $@).log 2>&1 || { tail $(dir $@)logs/$(notdir $@).log; exit 1; }
endef
PYTHON_EXE ?= python3

$(TILE_BUILD)/9_final.gds: $(TILE_STAMPS)/9_final | $(TILE_BUILD)/9_final.def
	$(call stream,hsr_tile,,)

tile-check: $(TILE_BUILD)/5_place.odb
	$(TILE_STAGE) LOG=check_floorplan SCRIPT=scripts/check_floorplan.tcl CHECK_DB=$(abspath $<)

# A picture of one stage's database, 5_place unless IMAGE_STAGE names another
IMAGE_STAGE ?= 5_place
tile-image: $(TILE_BUILD)/$(IMAGE_STAGE).odb $(TILE_FLOW)/image.tcl
	$(TILE_STAGE) LOG=$(IMAGE_STAGE)_image SCRIPT=$(TILE_FLOW)/image.tcl IMAGE_STAGE=$(IMAGE_STAGE)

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

ci-function: reset-sim
	signoff run signoff/hsr_tile.toml -j 3 --only lock,design,bench,mutants,coverage --out build/ci/hsr_tile
	signoff run signoff/hsr_top.toml -j 3 --only lock,design,bench,mutants,coverage --out build/ci/hsr_top

# Four-state simulation of both levels after reset in Icarus: no control output may be unknown.
reset-sim:
	python3 scripts/reset_sim.py --out build/reset_sim

ci-early: $(TILE_BUILD)/5_place.odb
	signoff run signoff/hsr_tile.toml --early $(TILE_BUILD)/5_place.odb
	$(MAKE) TILE_VIEW_DB=$(TILE_BUILD)/5_place.odb top-views top-synth
	signoff run signoff/hsr_top.toml --early build/hsr_top/1_synth.v

# TOP
-include flow/hsr_top/rules.mk

# PROJECT REPORTS
# SLVT share, utilization, aspect, scan balance, skew and insertion delay of each level; flat
# timing of both netlists with each copy's SPEF from the sign-off runs; IR in shift. The tile
# runs ahead of the top in shift-ir, whose top reads each tile's power from the tile's run.
# Each level's final database, after its ECO stage.
REPORT_LEVELS := hsr_tile:$(TILE_FINAL) hsr_top:$(TOP_FINAL)
.PHONY: physical-report flat-timing shift-ir

physical-report: $(TILE_BUILD)/$(TILE_FINAL).odb $(TOP_BUILD)/$(TOP_FINAL).odb
	mkdir -p build/physical_report
	status=0; for final in $(REPORT_LEVELS); do level=$${final%%:*}; stage=$${final##*:}; \
	  for mode in func shift capture; do for corner in ss ff; do \
	  REPORT_DB=$(abspath build)/$$level/$$stage.odb REPORT_SPEF=$(abspath build)/$$level/$$stage.spef \
	  REPORT_SDC=$(abspath constraints/$${level}_$$mode.sdc) REPORT_CORNER=$$corner \
	  openroad -no_splash -exit -threads 2 -log build/physical_report/$${level}_$${mode}_$$corner.log \
	    scripts/physical_report.tcl > /dev/null || status=1; \
	  grep '^PHYSICAL' build/physical_report/$${level}_$${mode}_$$corner.log; \
	done; done; done; exit $$status

# The three modes of a corner run side by side; a case whose status was not written fails.
flat-timing:
	mkdir -p build/flat_timing
	rm -f build/flat_timing/*.status
	status=0; for corner in ss ff; do \
	  for mode in func shift capture; do \
	    ( FLAT_MODE=$$mode FLAT_CORNER=$$corner sta -no_splash -exit scripts/flat_timing.tcl \
	      > build/flat_timing/$${mode}_$$corner.log 2>&1; \
	      echo $$? > build/flat_timing/$${mode}_$$corner.status ) & \
	  done; wait; \
	  for mode in func shift capture; do \
	    grep '^FLAT' build/flat_timing/$${mode}_$$corner.log; \
	    [ "$$(cat build/flat_timing/$${mode}_$$corner.status 2>/dev/null)" = 0 ] || status=1; \
	  done; \
	done; exit $$status

shift-ir: $(TILE_BUILD)/$(TILE_FINAL).odb $(TOP_BUILD)/$(TOP_FINAL).odb
	mkdir -p build/shift_ir
	status=0; for final in $(REPORT_LEVELS); do level=$${final%%:*}; stage=$${final##*:}; \
	  IR_DB=$(abspath build)/$$level/$$stage.odb IR_SPEF=$(abspath build)/$$level/$$stage.spef \
	  openroad -no_splash -exit -threads 2 -log build/shift_ir/$$level.log scripts/shift_ir.tcl > /dev/null || status=1; \
	  grep '^SHIFT_IR' build/shift_ir/$$level.log; \
	done; exit $$status

# IR MAPS
# Drawn from sign-off's own node voltages and the shift script's, into runs/. The rule does not
# depend on shift-ir, so that the maps are drawn when the shift check fails as well.
.PHONY: ir-maps
ir-maps: $(TILE_BUILD)/$(TILE_FINAL).def $(TOP_BUILD)/$(TOP_FINAL).def
	python3 scripts/ir_map.py --signoff build/signoff --shift build/shift_ir \
	  --def hsr_tile=$(TILE_BUILD)/$(TILE_FINAL).def --def hsr_top=$(TOP_BUILD)/$(TOP_FINAL).def \
	  --ram-lef $(KIT)/lef/fakeram7_256x34.lef --out runs

# SIGN-OFF
# Both levels from the checkout to GDS, the command on each, then the project's own checks.
# A failing check does not stop the rest; make's status reports it.
.PHONY: signoff signoff-tile signoff-top own-checks layout-checks
# The tile's sign-off runs beside the top's layout, which takes the tile's views.
signoff:
	status=0; $(MAKE) -k -j2 signoff-tile $(TOP_BUILD)/$(TOP_FINAL).gds || status=1; \
	  $(MAKE) -k own-checks || status=1; exit $$status

signoff-tile: $(TILE_BUILD)/$(TILE_FINAL).gds
	signoff run signoff/hsr_tile.toml -j 4 --record

signoff-top: $(TOP_BUILD)/$(TOP_FINAL).gds
	signoff run signoff/hsr_top.toml -j 8 --record

# The top's sign-off runs beside the checks that read only the layouts. Flat timing reads
# sign-off's netlists and parasitics, the shift IR the trace that scan-sim writes, and the IR maps
# both IR results, so they follow in that order. Each step is one make: two makes at once on one
# build folder both rewrite the stage stamps (sha256sum into the same .new file), so a stamp can
# read as changed and a stage run again. The views rule of flow/hsr_top/rules.mk looks up the
# tile's SPEF when make starts: on an empty build folder the first make finds none, so the
# make of own-checks sees the views stamp changed and writes the views again, with the same
# content, and no later stage runs again.
own-checks:
	status=0; $(MAKE) -k -j5 signoff-top reset-sim scan-sim scan-capture-sim physical-report || status=1; \
	  $(MAKE) -k -j2 flat-timing shift-ir || status=1; \
	  $(MAKE) -k ir-maps || status=1; exit $$status

# The checks that read only the layouts, without the top's sign-off. Not beside another make.
layout-checks:
	status=0; $(MAKE) -k -j4 reset-sim scan-sim scan-capture-sim physical-report || status=1; \
	  $(MAKE) -k shift-ir || status=1; exit $$status

# SCAN CHAINS
# The description of each level's chains is written from its final database, with the netlist
# that the shift simulation then flushes. The top's simulation reads the tile's description.
TILE_SCAN_STAGE ?= $(TILE_FINAL)
TOP_SCAN_STAGE ?= $(TOP_FINAL)
.PHONY: scan-chains scan-sim
scan-chains: $(TILE_BUILD)/$(TILE_SCAN_STAGE).odb $(TOP_BUILD)/$(TOP_SCAN_STAGE).odb
	SCAN_DB=$(TILE_BUILD)/$(TILE_SCAN_STAGE).odb SCAN_NETLIST=build/scan_sim/hsr_tile.v \
	  SCAN_DESCRIPTION=build/handoff/hsr_tile/hsr_tile_scan_chains.txt \
	  openroad -no_splash -exit -threads 2 scripts/scan_chains.tcl
	SCAN_DB=$(TOP_BUILD)/$(TOP_SCAN_STAGE).odb SCAN_NETLIST=build/scan_sim/hsr_top.v \
	  SCAN_DESCRIPTION=build/handoff/hsr_top/hsr_top_scan_chains.txt \
	  openroad -no_splash -exit -threads 2 scripts/scan_chains.tcl

# Shift-to-capture (S4): load on the staggered copies, one aligned capture edge, unload, against
# a functional step of the same netlist; and the faulty sequence, which must fail on tiles 6 and 7.
.PHONY: scan-capture-sim
scan-capture-sim: scan-chains
	python3 scripts/scan_capture_sim.py build/scan_sim/hsr_top.v --tile-netlist build/scan_sim/hsr_tile.v \
	  --description build/hsr_top/scan_chains.txt --tile-description build/hsr_tile/scan_chains.txt \
	  --out build/scan_capture

scan-sim: scan-chains
	python3 scripts/scan_shift_sim.py build/scan_sim/hsr_tile.v
	python3 scripts/scan_shift_sim.py build/scan_sim/hsr_top.v --tile-netlist build/scan_sim/hsr_tile.v

# HAND-OFF
# Views of each level's final stage with the sign-off run's parasitics, each read back once, in
# build/handoff/LEVEL with a manifest. handoff-read checks an existing folder again.
.PHONY: handoff handoff-read
handoff: scan-chains $(TILE_BUILD)/$(TILE_FINAL).gds $(TOP_BUILD)/$(TOP_FINAL).gds
	PYTHON_EXE=$(PYTHON_EXE) python3 scripts/handoff.py --level hsr_tile:$(TILE_FINAL) --level hsr_top:$(TOP_FINAL)

handoff-read:
	PYTHON_EXE=$(PYTHON_EXE) python3 scripts/handoff.py --read-back --level hsr_tile:$(TILE_FINAL) --level hsr_top:$(TOP_FINAL)
