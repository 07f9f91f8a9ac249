# RELEASE 1.1 OWN CHECKS
# The ECO top with release 1.0's tile. Results go under build/eco, the views into
# build/handoff-1.1 and the top's IR maps into runs/ under the ECO sign-off run's name, so that
# none replaces release 1.0's. The top may also be release 1.0's (ECO_TOP_DIR=build/hsr_top
# ECO_TOP_STAGE=11_vt ECO_TOP_SIGNOFF=build/signoff/hsr_top), to try a check before the ECO's
# database exists, with ECO_CHECKS, ECO_HANDOFF and ECO_IR_MAPS moved to a scratch folder.
ECO_TOP_DIR     ?= $(ECO_TOP)
ECO_TOP_STAGE   ?= 13_repair
ECO_TOP_SIGNOFF ?= build/signoff/hsr_top_visible_count
ECO_CHECKS      ?= $(ECO_BUILD)
ECO_HANDOFF     ?= build/handoff-1.1
ECO_IR_MAPS     ?= runs

ECO_TOP_FINAL := $(ECO_TOP_DIR)/$(ECO_TOP_STAGE)
ECO_LEVELS    := hsr_tile:$(abspath $(TILE_BUILD)/$(TILE_FINAL)) hsr_top:$(abspath $(ECO_TOP_FINAL))
ECO_SCAN      := $(ECO_CHECKS)/scan_sim
ECO_CHAINS    := $(ECO_CHECKS)/scan_chains

.PHONY: eco-reset-sim eco-scan-chains eco-scan-sim eco-scan-capture-sim eco-physical-report eco-flat-timing \
        eco-shift-ir eco-ir-maps eco-own-checks eco-handoff eco-handoff-read

# RESET SIMULATION
# The tile's RTL is the same in the patched copy.
eco-reset-sim: $(ECO_SOURCE)/applied
	python3 scripts/reset_sim.py --rtl $(ECO_SOURCE)/rtl --design hsr_top=designs/hsr_top_visible_count.json \
	  --out $(ECO_CHECKS)/reset_sim

# SCAN CHAINS
# The tile's description is written again beside the top's, so that the top's chains and the
# simulations read nothing of release 1.0's checks.
eco-scan-chains: $(TILE_BUILD)/$(TILE_FINAL).odb $(ECO_TOP_FINAL).odb
	SCAN_DB=$(TILE_BUILD)/$(TILE_FINAL).odb SCAN_NETLIST=$(ECO_SCAN)/hsr_tile.v \
	  SCAN_CHAINS_OUT=$(ECO_CHAINS)/hsr_tile.txt SCAN_DESCRIPTION=$(ECO_HANDOFF)/hsr_tile/hsr_tile_scan_chains.txt \
	  openroad -no_splash -exit -threads 2 scripts/scan_chains.tcl
	SCAN_DB=$(ECO_TOP_FINAL).odb SCAN_NETLIST=$(ECO_SCAN)/hsr_top.v SCAN_TILE_CHAINS=$(ECO_CHAINS)/hsr_tile.txt \
	  SCAN_CHAINS_OUT=$(ECO_CHAINS)/hsr_top.txt SCAN_DESCRIPTION=$(ECO_HANDOFF)/hsr_top/hsr_top_scan_chains.txt \
	  openroad -no_splash -exit -threads 2 scripts/scan_chains.tcl

eco-scan-sim: eco-scan-chains
	python3 scripts/scan_shift_sim.py $(ECO_SCAN)/hsr_tile.v --description $(ECO_CHAINS)/hsr_tile.txt --out $(ECO_SCAN)
	python3 scripts/scan_shift_sim.py $(ECO_SCAN)/hsr_top.v --tile-netlist $(ECO_SCAN)/hsr_tile.v \
	  --description $(ECO_CHAINS)/hsr_top.txt --out $(ECO_SCAN)

eco-scan-capture-sim: eco-scan-chains
	python3 scripts/scan_capture_sim.py $(ECO_SCAN)/hsr_top.v --tile-netlist $(ECO_SCAN)/hsr_tile.v \
	  --description $(ECO_CHAINS)/hsr_top.txt --tile-description $(ECO_CHAINS)/hsr_tile.txt \
	  --out $(ECO_CHECKS)/scan_capture

# PHYSICAL REPORT
eco-physical-report: $(TILE_BUILD)/$(TILE_FINAL).odb $(ECO_TOP_FINAL).odb
	mkdir -p $(ECO_CHECKS)/physical_report
	status=0; for final in $(ECO_LEVELS); do level=$${final%%:*}; base=$${final#*:}; \
	  for mode in func shift capture; do for corner in ss ff; do \
	  REPORT_DB=$$base.odb REPORT_SPEF=$$base.spef \
	  REPORT_SDC=$(abspath constraints/$${level}_$$mode.sdc) REPORT_CORNER=$$corner \
	  openroad -no_splash -exit -threads 2 -log $(ECO_CHECKS)/physical_report/$${level}_$${mode}_$$corner.log \
	    scripts/physical_report.tcl > /dev/null || status=1; \
	  grep '^PHYSICAL' $(ECO_CHECKS)/physical_report/$${level}_$${mode}_$$corner.log; \
	done; done; done; exit $$status

# FLAT TIMING
# The top's netlist and parasitics come from the ECO's sign-off run, the tile's from release
# 1.0's. The three modes of a corner run side by side.
eco-flat-timing:
	mkdir -p $(ECO_CHECKS)/flat_timing
	rm -f $(ECO_CHECKS)/flat_timing/*.status
	status=0; for corner in ss ff; do \
	  spef=$(abspath $(ECO_TOP_SIGNOFF))/parasitics/$$(echo $$corner | tr a-z A-Z).spef; \
	  for mode in func shift capture; do \
	    ( FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(abspath $(ECO_CHECKS)/flat_timing) \
	      FLAT_TOP_NETLIST=$(abspath $(ECO_TOP_SIGNOFF))/layout/final.v FLAT_TOP_SPEF=$$spef \
	      sta -no_splash -exit scripts/flat_timing.tcl > $(ECO_CHECKS)/flat_timing/$${mode}_$$corner.log 2>&1; \
	      echo $$? > $(ECO_CHECKS)/flat_timing/$${mode}_$$corner.status ) & \
	  done; wait; \
	  for mode in func shift capture; do \
	    grep '^FLAT' $(ECO_CHECKS)/flat_timing/$${mode}_$$corner.log; \
	    [ "$$(cat $(ECO_CHECKS)/flat_timing/$${mode}_$$corner.status 2>/dev/null)" = 0 ] || status=1; \
	  done; \
	done; exit $$status

# SHIFT IR
# The tile runs first, since the top counts each tile at the tile's shift power.
eco-shift-ir: $(TILE_BUILD)/$(TILE_FINAL).odb $(ECO_TOP_FINAL).odb
	mkdir -p $(ECO_CHECKS)/shift_ir
	status=0; for final in $(ECO_LEVELS); do level=$${final%%:*}; base=$${final#*:}; \
	  IR_DB=$$base.odb IR_SPEF=$$base.spef IR_OUT=$(abspath $(ECO_CHECKS)/shift_ir) \
	  IR_VCD=$(abspath $(ECO_SCAN))/$${level}_shift.vcd \
	  openroad -no_splash -exit -threads 2 -log $(ECO_CHECKS)/shift_ir/$$level.log scripts/shift_ir.tcl > /dev/null || status=1; \
	  grep '^SHIFT_IR' $(ECO_CHECKS)/shift_ir/$$level.log; \
	done; exit $$status

# IR MAPS
# Only the top is drawn. The tile's maps stay release 1.0's, since its sign-off run is the same
# and its shift trace comes from the same netlist.
eco-ir-maps: $(TILE_BUILD)/$(TILE_FINAL).def $(ECO_TOP_FINAL).def
	python3 scripts/ir_map.py --level hsr_top --signoff $(dir $(ECO_TOP_SIGNOFF)) --run hsr_top=$(notdir $(ECO_TOP_SIGNOFF)) \
	  --shift $(ECO_CHECKS)/shift_ir --def hsr_tile=$(TILE_BUILD)/$(TILE_FINAL).def --def hsr_top=$(ECO_TOP_FINAL).def \
	  --ram-lef $(KIT)/lef/fakeram7_256x34.lef --out $(ECO_IR_MAPS)

# ALL CHECKS
# As in own-checks, each step is one make, since two makes at once on one build folder both
# rewrite the stage stamps. The makes below are not given make's -o, so a file that they must
# not remake, such as a database that another run owns, is named in ECO_KEEP. ECO_CHECK_JOBS
# sets how many checks of a step run side by side.
ECO_KEEP       ?=
ECO_CHECK_JOBS ?= 4
ECO_CHECK_FLAGS = -k $(addprefix -o ,$(ECO_KEEP)) -j$(ECO_CHECK_JOBS)
eco-own-checks:
	status=0; $(MAKE) $(ECO_CHECK_FLAGS) eco-reset-sim eco-scan-sim eco-scan-capture-sim eco-physical-report || status=1; \
	  $(MAKE) $(ECO_CHECK_FLAGS) eco-flat-timing eco-shift-ir || status=1; \
	  $(MAKE) $(ECO_CHECK_FLAGS) eco-ir-maps || status=1; exit $$status

# HAND-OFF
# The ECO top and release 1.0's tile, with a manifest that gives each level's release.
ECO_HANDOFF_LEVELS = --level hsr_tile:$(TILE_FINAL) --level hsr_top:$(ECO_TOP_DIR:build/%=%)/$(ECO_TOP_STAGE) \
  --signoff hsr_top=$(notdir $(ECO_TOP_SIGNOFF)) --release 1.1 --earlier hsr_tile=1.0
eco-handoff: eco-scan-chains $(TILE_BUILD)/$(TILE_FINAL).gds $(ECO_TOP_FINAL).gds
	PYTHON_EXE=$(PYTHON_EXE) python3 scripts/handoff.py --out $(ECO_HANDOFF) $(ECO_HANDOFF_LEVELS) \
	  --tile-chains $(ECO_CHAINS)/hsr_tile.txt

eco-handoff-read:
	PYTHON_EXE=$(PYTHON_EXE) python3 scripts/handoff.py --read-back --out $(ECO_HANDOFF) $(ECO_HANDOFF_LEVELS)
