TOP_FLOW      := flow/hsr_top
TOP_BUILD     ?= build/hsr_top
TOP_SCRATCH   ?= build/flow_top
TOP_STAMPS    := $(TOP_BUILD)/stamps
TOP_CORES     := 10
# The top's last stage, which sign-off and the own checks read
TOP_FINAL     := 11_vt
ORFS_HOME     ?= /opt/orfs/flow
TILE_VIEWS    ?= $(TOP_BUILD)/views
TILE_VIEW_DB  ?= build/hsr_tile/$(TILE_FINAL).odb
TILE_VIEW_SDC ?= constraints/hsr_tile_func.sdc

TOP_ENV       = PROJECT_ROOT=$(CURDIR) TOP_BUILD=$(abspath $(TOP_BUILD)) TILE_VIEWS=$(abspath $(TILE_VIEWS))
TOP_OPENROAD  = $(TOP_ENV) openroad -no_splash -exit -threads $(TOP_CORES)
TOP_RTL       = $(filter-out rtl/hsr_tile.sv rtl/hsr_tile_in.sv rtl/hsr_tile_drain.sv rtl/hsr_evaluator.sv, \
                  $(sort $(wildcard rtl/*.sv)))
TOP_SDC       = constraints/hsr_top_repair.sdc
TILE_VIEW_FILES = $(TILE_VIEWS)/hsr_tile.lef $(foreach corner,ss tt ff,$(TILE_VIEWS)/hsr_tile_$(corner).lib \
                                                $(TILE_VIEWS)/hsr_tile_$(corner).insertion)

.PHONY: top-views top-synth top-floorplan top-pdn top-scan top-place top-report top-image top-clock-image top-channel top-check top-clean

# TILE VIEWS
# The abstract and one Liberty view a corner come from the tile's final database and its SPEF
# (CI takes them from the placed one). Its own rule may rebuild it, so while another run owns
# the tile, give make -o $(TILE_VIEW_DB).
top-views: $(TILE_VIEW_FILES)

$(TOP_STAMPS)/views: $(TILE_VIEW_DB) $(wildcard $(basename $(TILE_VIEW_DB)).spef) $(TILE_VIEW_SDC) \
                     $(TOP_FLOW)/tile_views.tcl $(TOP_FLOW)/libraries.tcl scripts/view_checks.tcl FORCE
	$(call stamp)

# One session a corner, the three side by side; any that fails fails the rule.
$(TILE_VIEW_FILES) &: $(TOP_STAMPS)/views
	mkdir -p $(TILE_VIEWS) $(TOP_BUILD)/logs
	pids=""; for corner in ss tt ff; do \
	  TILE_DB=$(abspath $(TILE_VIEW_DB)) TILE_SDC=$(abspath $(TILE_VIEW_SDC)) TILE_CORNER=$$corner \
	    $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/tile_views_$$corner.log $(TOP_FLOW)/tile_views.tcl & \
	  pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status

# SYNTHESIS
TOP_ORFS         = $(abspath $(TOP_SCRATCH))/orfs
TOP_ORFS_RESULTS = $(TOP_ORFS)/results/asap7/hsr_top/base

top-synth: $(TOP_BUILD)/1_synth.v

$(TOP_STAMPS)/1_synth: $(TOP_RTL) $(TOP_FLOW)/config.mk $(TILE_VIEWS)/hsr_tile.lef $(TILE_VIEWS)/hsr_tile_ss.lib FORCE
	$(call stamp,$(BAR_CELLS))

$(TOP_BUILD)/1_synth.v: $(TOP_STAMPS)/1_synth
	mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	rm -rf $(TOP_ORFS)
	$(MAKE) -C $(ORFS_HOME) $(TOP_ORFS_RESULTS)/1_2_yosys.v \
	  DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) WORK_HOME=$(TOP_ORFS) \
	  PROJECT_ROOT=$(CURDIR) TILE_VIEWS=$(abspath $(TILE_VIEWS)) NUM_CORES=$(TOP_CORES) \
	  DONT_USE_CELLS="$(BAR_CELLS)" > $(TOP_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/1_synth.log; exit 1; }
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TOP_ORFS)/reports/asap7/hsr_top/base/synth_stat.txt $(TOP_BUILD)/reports/synth_stat.txt

# PLACE AND ROUTE STAGES
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-scan: $(TOP_BUILD)/4_scan.odb
top-place: $(TOP_BUILD)/5_place.odb

$(TOP_STAMPS)/2_floorplan: $(TOP_BUILD)/1_synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/libraries.tcl \
                           $(TILE_VIEWS)/hsr_tile.lef $(TILE_VIEWS)/hsr_tile_ss.lib FORCE
	$(call stamp)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_STAMPS)/2_floorplan
	mkdir -p $(TOP_BUILD)/logs
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/2_floorplan.log $(TOP_FLOW)/floorplan.tcl

$(TOP_STAMPS)/3_pdn: $(TOP_BUILD)/2_floorplan.odb $(TOP_FLOW)/pdn.tcl FORCE
	$(call stamp)

$(TOP_BUILD)/3_pdn.odb: $(TOP_STAMPS)/3_pdn
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/3_pdn.log $(TOP_FLOW)/pdn.tcl

$(TOP_STAMPS)/4_scan: $(TOP_BUILD)/3_pdn.odb $(TOP_FLOW)/scan.tcl FORCE
	$(call stamp)

$(TOP_BUILD)/4_scan.odb: $(TOP_STAMPS)/4_scan
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/4_scan.log $(TOP_FLOW)/scan.tcl

$(TOP_STAMPS)/5_place: $(TOP_BUILD)/4_scan.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/stitch.tcl $(TOP_FLOW)/enable_tree.tcl \
                       $(TOP_FLOW)/spine_repeaters.tcl $(TOP_FLOW)/libraries.tcl $(TILE_VIEWS)/hsr_tile_ss.lib $(TOP_SDC) FORCE
	$(call stamp)

$(TOP_BUILD)/5_place.odb: $(TOP_STAMPS)/5_place
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_place.log $(TOP_FLOW)/place.tcl

# Placed timing in each mode, ideal clocks at SS
top-report: $(TOP_BUILD)/5_place.odb
	for mode in func shift capture; do \
	  TOP_MODE=$$mode $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_place_$$mode.log $(TOP_FLOW)/report.tcl || exit 1; \
	done

# The picture is drawn without a display.
top-image: $(TOP_BUILD)/$(IMAGE_STAGE).odb
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=$(IMAGE_STAGE) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/$(IMAGE_STAGE)_image.log $(TOP_FLOW)/image.tcl

# The clock nets and their driving cells over faint tiles and planes, from a routed stage
top-clock-image: $(TOP_BUILD)/$(IMAGE_STAGE).odb
	IMAGE_STAGE=$(IMAGE_STAGE) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/$(IMAGE_STAGE)_clock_image.log $(TOP_FLOW)/clock_image.tcl

# Global route of the placed top, read for overflow in the centre channel
top-channel: $(TOP_BUILD)/5_place.odb
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/channel_route.log $(TOP_FLOW)/channel_route.tcl

top-check: $(TOP_BUILD)/5_place.odb
	openroad -no_splash -threads $(TOP_CORES) -python scripts/check_top_floorplan.py $(TOP_BUILD)/5_place.odb $(TOP_FLOW)/config.mk

top-clean:
	rm -rf $(TOP_BUILD) $(TOP_ORFS)

# CLOCK TREE, ROUTING AND FINAL STAGES
# These load the fast corner beside the slow one, with the tile's view of each. The top's global
# route was still overflowing after ten extra passes with the tile's track reserve (0.3, and 0.5
# on M2), where its placed route had run clean at 0.25 on every layer. With the denser grid of
# this pass, the route after timing repair stopped at 0.25 (GRT-0232) on the west edge beside
# the primitive input, where the router proposed 0.18; the reserve is now 0.2.
TOP_LATE_ENV = $(TOP_ENV) LEVEL_OPEN=$(abspath $(TOP_FLOW)/open.tcl) FLOW_DIR=$(abspath $(TOP_FLOW)) \
  SDC=$(abspath $(TOP_SDC)) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 BUILD_DIR=$(abspath $(TOP_BUILD)) \
  ROUTE_ADJUSTMENT=0.2 ROUTE_ADJUSTMENT_M2=0.2 SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN)
# Repair margins in ps. The last run's sign-off read hold at FF 10 ps below what the flow's
# estimates promised on the register port (-4.9 ps against a 5 ps margin), and setup on the
# drain column 88 ps short where the repair had seen none: the long strip and channel wires
# come out slower extracted than estimated. Timing the placed top with the slow corner alone
# and with both corners gave no gain to the two-corner session (-7.4 and -37.6 ps on the
# drain column), so the margin, not the corners, is what the repair lacked.
TOP_SETUP_MARGIN ?= 60
TOP_HOLD_MARGIN  ?= 15
TOP_LATE_RUN = $(TOP_LATE_ENV) openroad -no_splash -exit -threads $(TOP_CORES)
TOP_LATE_INPUTS = $(TOP_FLOW)/rules.mk $(TOP_FLOW)/open.tcl $(TOP_FLOW)/libraries.tcl flow/common/report.tcl $(TOP_SDC) \
  $(TILE_VIEWS)/hsr_tile_ss.lib $(TILE_VIEWS)/hsr_tile_ff.lib FORCE

.PHONY: top-cts top-grt top-route top-final top-eco top-gds
top-cts: $(TOP_BUILD)/6_cts.odb
top-grt: $(TOP_BUILD)/7_grt.odb
top-route: $(TOP_BUILD)/8_route.odb
top-final: $(TOP_BUILD)/9_final.odb
top-eco: $(TOP_BUILD)/11_vt.odb
top-gds: $(TOP_BUILD)/$(TOP_FINAL).gds

$(TOP_STAMPS)/6_cts: $(TOP_BUILD)/5_place.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/balance_clocks.tcl $(TOP_FLOW)/clock_edits.tcl $(TOP_FLOW)/useful_skew.tcl $(TOP_FLOW)/hold_cells.tcl $(TOP_FLOW)/scan_in_delay.tcl flow/common/port_buffers.tcl $(TOP_LATE_INPUTS)
	$(call stamp)

$(TOP_BUILD)/6_cts.odb: $(TOP_STAMPS)/6_cts
	$(TOP_LATE_RUN) -log $(TOP_BUILD)/logs/6_cts.log $(TOP_FLOW)/cts.tcl

$(TOP_STAMPS)/7_grt: $(TOP_BUILD)/6_cts.odb flow/common/global_route.tcl flow/common/port_buffers.tcl $(TOP_LATE_INPUTS)
	$(call stamp)

$(TOP_BUILD)/7_grt.odb: $(TOP_STAMPS)/7_grt
	STAGE_IN=6_cts.odb $(TOP_LATE_RUN) -log $(TOP_BUILD)/logs/7_grt.log flow/common/global_route.tcl

$(TOP_STAMPS)/8_route: $(TOP_BUILD)/7_grt.odb flow/common/detail_route.tcl $(TOP_LATE_INPUTS)
	$(call stamp)

$(TOP_BUILD)/8_route.odb: $(TOP_STAMPS)/8_route
	$(TOP_LATE_RUN) -log $(TOP_BUILD)/logs/8_route.log flow/common/detail_route.tcl

$(TOP_STAMPS)/9_final: $(TOP_BUILD)/8_route.odb flow/common/final.tcl $(TOP_LATE_INPUTS)
	$(call stamp)

$(TOP_BUILD)/9_final.odb $(TOP_BUILD)/9_final.def $(TOP_BUILD)/9_final.v &: $(TOP_STAMPS)/9_final
	$(TOP_LATE_RUN) -log $(TOP_BUILD)/logs/9_final.log flow/common/final.tcl

# ECO ON THE ROUTED TOP
# The last setup, hold and slew misses on the extracted wires: useful skew, long-wire splits and
# repair, routed again.
# Margins in ps.
TOP_ECO_SETUP_MARGIN ?= 20
TOP_ECO_HOLD_MARGIN  ?= 5
# The ECO's detailed route is most of its time and runs alone.
TOP_ECO_CORES := 12
$(TOP_STAMPS)/10_eco: $(TOP_BUILD)/9_final.odb $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/useful_skew.tcl $(TOP_FLOW)/hold_cells.tcl \
                      $(TOP_FLOW)/clock_edits.tcl flow/common/port_buffers.tcl $(TOP_LATE_INPUTS)
	$(call stamp,ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN))

$(TOP_BUILD)/10_eco.odb $(TOP_BUILD)/10_eco.def $(TOP_BUILD)/10_eco.v $(TOP_BUILD)/10_eco.spef &: $(TOP_STAMPS)/10_eco
	ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) $(TOP_LATE_ENV) \
	  openroad -no_splash -exit -threads $(TOP_ECO_CORES) -log $(TOP_BUILD)/logs/10_eco.log $(TOP_FLOW)/eco.tcl

# Threshold swap on the routed ECO: faster cells of the same footprint where setup still misses.
# The swap session reads the worst port path within 1 ps of sign-off (vt_swap.tcl); 10 ps also
# covers the rest of the difference between its two corners and sign-off's one a session.
TOP_SWAP_SETUP_MARGIN ?= 10
$(TOP_STAMPS)/11_vt: $(TOP_BUILD)/10_eco.odb $(TOP_BUILD)/10_eco.spef $(TOP_FLOW)/vt_swap.tcl $(TOP_LATE_INPUTS)
	$(call stamp,SWAP_SETUP_MARGIN=$(TOP_SWAP_SETUP_MARGIN))

$(TOP_BUILD)/11_vt.odb $(TOP_BUILD)/11_vt.def $(TOP_BUILD)/11_vt.v $(TOP_BUILD)/11_vt.spef &: $(TOP_STAMPS)/11_vt
	SWAP_SETUP_MARGIN=$(TOP_SWAP_SETUP_MARGIN) $(TOP_LATE_RUN) -log $(TOP_BUILD)/logs/11_vt.log $(TOP_FLOW)/vt_swap.tcl

# The planes have no layout of their own in the kit, so their cells stay empty in the stream.
# The stream is two commands, so the setting is exported to both.
$(TOP_BUILD)/11_vt.gds: export GDS_ALLOW_EMPTY = fakeram7_256x34
$(TOP_BUILD)/11_vt.gds: $(TOP_STAMPS)/11_vt $(TILE_BUILD)/$(TILE_FINAL).gds | $(TOP_BUILD)/11_vt.def
	$(call stream,hsr_top,$(KIT)/lef/fakeram7_256x34.lef $(abspath $(TILE_VIEWS))/hsr_tile.lef,$(abspath $(TILE_BUILD))/$(TILE_FINAL).gds)
