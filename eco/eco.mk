# RELEASE 1.1: VISIBLE PIXEL-VIEW COUNT
# Release 1.0's sources stay as they are. The patches in eco/ are applied to a copy under
# build/eco/source, and the test cases are generated there again by the patched model.
ECO_BUILD   := build/eco
ECO_SOURCE  := $(ECO_BUILD)/source
ECO_STAMPS  := $(ECO_BUILD)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/applied

$(ECO_STAMPS)/source: $(ECO_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*)) FORCE
	$(call stamp)

$(ECO_SOURCE)/applied: $(ECO_STAMPS)/source
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model tests $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	cd $(ECO_SOURCE) && python3 model/gen_cases.py > /dev/null
	touch $@

# SYNTHESIS
# The counter alone, with the release's synthesis settings, for the ECO to add; and the whole
# patched top, which equivalence compares with the ECO's netlist.
ECO_SYNTH = $(MAKE) -C $(ORFS_HOME) DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) PROJECT_ROOT=$(CURDIR) \
  TILE_VIEWS=$(abspath $(TILE_VIEWS)) DONT_USE_CELLS="$(BAR_CELLS)"

.PHONY: eco-count-synth eco-synth
eco-count-synth: $(ECO_BUILD)/count/1_synth.v
eco-synth: $(ECO_BUILD)/hsr_top/1_synth.v

# The patched sources come with the copy; a synthesis reruns when their content changes.
$(ECO_SOURCE)/rtl/%.sv: $(ECO_SOURCE)/applied ;

$(ECO_STAMPS)/count_synth: $(ECO_SOURCE)/rtl/hsr_pkg.sv $(ECO_SOURCE)/rtl/hsr_visible_count.sv $(TOP_FLOW)/config.mk FORCE
	$(call stamp,$(BAR_CELLS))

$(ECO_BUILD)/count/1_synth.v: $(ECO_STAMPS)/count_synth | $(ECO_SOURCE)/applied
	rm -rf $(ECO_BUILD)/count
	mkdir -p $(ECO_BUILD)/count
	$(ECO_SYNTH) $(abspath $(ECO_BUILD))/count/orfs/results/asap7/hsr_visible_count/base/1_2_yosys.v \
	  WORK_HOME=$(abspath $(ECO_BUILD))/count/orfs NUM_CORES=4 \
	  DESIGN_NAME=hsr_visible_count DESIGN_NICKNAME=hsr_visible_count \
	  VERILOG_FILES="$(abspath $(ECO_SOURCE))/rtl/hsr_pkg.sv $(abspath $(ECO_SOURCE))/rtl/hsr_visible_count.sv" \
	  > $(ECO_BUILD)/count/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/count/synth.log; exit 1; }
	cp $(ECO_BUILD)/count/orfs/results/asap7/hsr_visible_count/base/1_2_yosys.v $@
	cp $(ECO_BUILD)/count/orfs/reports/asap7/hsr_visible_count/base/synth_stat.txt $(ECO_BUILD)/count/synth_stat.txt

ECO_TOP_RTL = $(addprefix $(ECO_SOURCE)/rtl/,$(notdir $(TOP_RTL)) hsr_visible_count.sv)
$(ECO_STAMPS)/synth: $(ECO_TOP_RTL) $(TOP_FLOW)/config.mk $(TILE_VIEWS)/hsr_tile.lef $(TILE_VIEWS)/hsr_tile_ss.lib FORCE
	$(call stamp,$(BAR_CELLS))

$(ECO_BUILD)/hsr_top/1_synth.v: $(ECO_STAMPS)/synth | $(ECO_SOURCE)/applied
	rm -rf $(ECO_BUILD)/synth
	mkdir -p $(ECO_BUILD)/hsr_top $(ECO_BUILD)/synth
	$(ECO_SYNTH) $(abspath $(ECO_BUILD))/synth/orfs/results/asap7/hsr_top/base/1_2_yosys.v \
	  WORK_HOME=$(abspath $(ECO_BUILD))/synth/orfs NUM_CORES=$(TOP_CORES) VERILOG_FILES="$(abspath $(sort $(ECO_TOP_RTL)))" \
	  > $(ECO_BUILD)/synth/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/synth/synth.log; exit 1; }
	cp $(ECO_BUILD)/synth/orfs/results/asap7/hsr_top/base/1_2_yosys.v $@
	cp $(ECO_BUILD)/synth/orfs/reports/asap7/hsr_top/base/synth_stat.txt $(ECO_BUILD)/hsr_top/synth_stat.txt

# ECO ON THE RELEASED TOP
# The counter and the register port's new bits go into the released routed top; only the nets
# that they touch are routed again. The release's repair margins hold.
ECO_TOP := $(ECO_BUILD)/hsr_top
.PHONY: eco-top
eco-top: $(ECO_TOP)/13_repair.gds

# Hold margin in ps before the route, the release's own (TOP_HOLD_MARGIN). The route settings
# (eco/procs.tcl, route_changed and restore_kept_wires):
# - ECO_KEEP_GUIDES=1 keeps the guides of untouched nets, so that the router may move their wires
#   where the new ones need room. With them cleared (0), run 19's placement read 392 violations
#   after 8 iterations and 356 after 12, since no kept wire could move; giving back the guides of
#   the 124 kept nets that the violations named left 404 after 14 more (run record). At 0 the
#   first pass takes ECO_FIRST_PASS_ITER iterations, and ECO_ROUTE_PASSES bounds the passes.
# - ECO_RESTORE_KEPT=1 gives each kept net whose wire the route changed its released wire back,
#   unless the router's own check (check_drc, in a session of its own: eco/check_drc.tcl) then
#   finds a marker on it that was not there with the router's wire. Run 19 moved 299 untouched
#   nets and wrote 81 kept clock wires again with the same geometry; run 22, which gave a wire
#   back only where it stood 0.1 um clear of every new shape, gave back 148 of 437.
# - The signal nets of released cells up to ECO_NEIGHBOR_UM beside a new cell in its row are
#   routed again too, up to ECO_REROUTE_CAP nets in all (0: none; tried in the run record).
ECO_ROUTE_ENV := ECO_KEEP_GUIDES=1 ECO_FIRST_PASS_ITER=8 ECO_ROUTE_PASSES=1 ECO_RESTORE_KEPT=1 \
                 ECO_NEIGHBOR_UM=0 ECO_REROUTE_CAP=1000
ECO_REPAIR_ROUTE_ENV := $(ECO_ROUTE_ENV)
$(ECO_STAMPS)/12_count: $(TOP_BUILD)/$(TOP_FINAL).odb $(TOP_BUILD)/$(TOP_FINAL).spef $(ECO_BUILD)/count/1_synth.v \
                        eco/visible_count.tcl eco/procs.tcl eco/check_drc.tcl $(TOP_LATE_INPUTS)
	$(call stamp,ECO_PLACED_HOLD_MARGIN=$(TOP_HOLD_MARGIN) $(ECO_ROUTE_ENV))

$(ECO_TOP)/12_count.odb $(ECO_TOP)/12_count.def $(ECO_TOP)/12_count.v $(ECO_TOP)/12_count.spef &: $(ECO_STAMPS)/12_count
	mkdir -p $(ECO_TOP)/logs
	ECO_START=$(TOP_FINAL).odb ECO_SPEF=$(abspath $(TOP_BUILD)/$(TOP_FINAL).spef) ECO_OUT=$(abspath $(ECO_TOP)) \
	  ECO_COUNTER=$(abspath $(ECO_BUILD)/count/1_synth.v) ECO_PLACED_HOLD_MARGIN=$(TOP_HOLD_MARGIN) $(ECO_ROUTE_ENV) $(TOP_LATE_ENV) \
	  openroad -no_splash -exit -threads $(TOP_ECO_CORES) -log $(ECO_TOP)/logs/12_count.log eco/visible_count.tcl

# Own checks and hand-off of release 1.1
-include eco/checks.mk

# Repair of the new paths on the routed and extracted ECO: threshold swaps on new cells with the
# release's swap margin, and delay cells where hold misses the release's routed margin, which
# are routed in. The release's margins, in ps.
ECO_FINAL := 13_repair
$(ECO_STAMPS)/13_repair: $(ECO_TOP)/12_count.odb $(ECO_TOP)/12_count.spef eco/visible_count_repair.tcl eco/procs.tcl \
                         eco/check_drc.tcl \
                         $(TOP_LATE_INPUTS)
	$(call stamp,ECO_SETUP_MARGIN=$(TOP_SWAP_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) $(ECO_REPAIR_ROUTE_ENV))

$(ECO_TOP)/13_repair.odb $(ECO_TOP)/13_repair.def $(ECO_TOP)/13_repair.v $(ECO_TOP)/13_repair.spef &: $(ECO_STAMPS)/13_repair
	ECO_OUT=$(abspath $(ECO_TOP)) ECO_SETUP_MARGIN=$(TOP_SWAP_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) $(ECO_REPAIR_ROUTE_ENV) $(TOP_LATE_ENV) \
	  openroad -no_splash -exit -threads $(TOP_ECO_CORES) -log $(ECO_TOP)/logs/13_repair.log eco/visible_count_repair.tcl

# The planes have no layout of their own in the kit, as in release 1.0's stream.
$(ECO_TOP)/13_repair.gds: export GDS_ALLOW_EMPTY = fakeram7_256x34
$(ECO_TOP)/13_repair.gds: $(ECO_STAMPS)/13_repair $(TILE_BUILD)/$(TILE_FINAL).gds | $(ECO_TOP)/13_repair.def
	$(call stream,hsr_top,$(KIT)/lef/fakeram7_256x34.lef $(abspath $(TILE_VIEWS))/hsr_tile.lef,$(abspath $(TILE_BUILD))/$(TILE_FINAL).gds)

# SIGN-OFF OF RELEASE 1.1
# The ECO top is signed off with release 1.0's tile views and GDS. eco-release runs beside
# release 1.0's own checks in make signoff: it is a make of its own that takes release 1.0's
# final files as they are (-o), so that it never rewrites the release's stage stamps while the
# own checks' makes read them.
RELEASE_FILES := $(TOP_BUILD)/$(TOP_FINAL).odb $(TOP_BUILD)/$(TOP_FINAL).spef $(TILE_BUILD)/$(TILE_FINAL).gds $(TILE_VIEW_FILES)
.PHONY: eco-signoff eco-release
eco-signoff: $(ECO_TOP)/$(ECO_FINAL).gds $(ECO_BUILD)/hsr_top/1_synth.v eco-source
	signoff run signoff/hsr_top_visible_count.toml -j 8 --record

eco-release:
	$(MAKE) $(addprefix -o ,$(RELEASE_FILES)) eco-signoff

# Picture of the ECO top, drawn as release 1.0's (flow/hsr_top/image.tcl), for runs/
.PHONY: eco-image
eco-image: $(ECO_TOP)/$(ECO_FINAL).odb
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=$(ECO_FINAL) $(TOP_LATE_ENV) TOP_BUILD=$(abspath $(ECO_TOP)) \
	  openroad -no_splash -exit -threads 2 -log $(ECO_TOP)/logs/$(ECO_FINAL)_image.log $(TOP_FLOW)/image.tcl
