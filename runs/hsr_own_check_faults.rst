Planted faults of the own checks
================================

Each of the project's own checks now has a ``[[fault]]`` in the sign-off
configuration of its level. A fault is a small patch or a damaged built file
that a real mistake could leave, with the make target that must refuse it.
Sign-off
plants each fault in a copy of the project and its build, runs the command
once on a clean copy, where it must pass, and counts the fault as caught
when the command fails on the faulted copy and prints the given line. Until
this pass only the shift-to-capture simulation had a faulty case of its own.

The faults
----------

.. list-table::
   :header-rows: 1

   * - fault (level)
     - make target
     - what is planted
     - line printed
   * - ``reset_sim_drain_active`` (tile)
     - ``reset-sim``
     - patch: the drain sequencer's ``active`` flop loses its reset
     - ``FAIL hsr_tile: drain_valid unknown in 329 of 685 samples``
   * - ``floorplan_token_pin`` (tile)
     - ``tile-check``
     - ``token`` moved to the west edge of the placed tile (5_place)
     - ``FLOORPLAN FAIL pin token is not on the right edge``
   * - ``scan_sim_gate_enable`` (tile)
     - ``scan-sim``
     - the test enable of ``u_tile_drain/g_buffer[0].u_gate/u_icg`` in the
       routed tile (10_eco) moved from ``scan_en`` to the gate's own
       ``snapshot`` enable
     - ``SCAN SIM problem: chain 1: X at scan_out after flush, first after
       edge 1682`` (chains 2 and 3 alike)
   * - ``physical_report_slvt`` (tile)
     - ``physical-report``
     - 2,500 RVT cells of the routed tile swapped to SLVT
     - ``PHYSICAL FAIL SLVT share 27.05% above 25%`` (every mode and corner)
   * - ``shift_ir_trace_timescale`` (tile)
     - ``shift-ir``
     - the tile's shift trace with its timescale cut from 1 ps to 100 fs
     - ``SHIFT_IR FAIL VDD drop 10.89 mV above 2.36 mV``
   * - ``flat_timing_spine_cap`` (top)
     - ``flat-timing``
     - ten times the extracted capacitance on ``spine_repeater_294_3_out``,
       a spine wire of ``tile_rst``, in the top's SPEF
     - ``FLAT FAIL setup_wns -107.6 ps`` (func SS)

The gate fault passes every structural check of the chain trace, since the
trace follows clock gates only through their clock pins. The flops behind
the gate start unknown in the simulation and are clocked only when
``snapshot`` is high, so chains 1 to 3 show X at ``scan_out`` and chain 0
flushes cleanly. The trace fault drives the tile's shift power from 16.8 to
155.4 mW (VSS 11.88 mV against 2.36 mV), and the top, which takes the
tile's power from that run, fails too (VDD 94.42 mV against 16.54 mV). The
capacitance fault moves the worst flat setup path, ``u_spine/tile_rst``
into tile 7's drain ``start``, from +9.9 to -107.6 ps, and the top on the
tile's views from +10.7 to -105.2 ps. The other five cases of flat timing
pass as before.

How the copies are kept from rebuilding
---------------------------------------

A fault's copy holds the small files and the built files that its entry
lists under ``needs``, and the stage stamps come along with them. Every
command whose target depends on a database gives make ``-o`` on that
database (``build/hsr_tile/10_eco.odb`` and ``build/hsr_top/11_vt.odb``, or
5_place for ``tile-check``), so no flow stage can run. No clean or faulted
log shows a stage's script or an ``inputs changed`` line. Flat timing, which
has no database prerequisite, is the longest command at about 21 minutes.
The others take up to 9 minutes.

A copy keeps only ``report.json`` of a sign-off run's folder, so
``build/signoff/hsr_top/layout`` and ``parasitics`` are missing from it and
no ``needs`` entry can bring them in. The flat-timing fault therefore points
the script at the final stages' netlists and SPEF (``FLAT_TOP_NETLIST`` and
the like). The netlists are the sign-off runs' netlists byte for byte, and
the SPEF values are equal to sign-off's, which write ``|`` as the divider.
Run that way on the release build, func SS gave the release figures exactly
(flat +9.9 / +21.1 ps, top +10.7 / +24.6 ps, tile +23.8 / +21.4 ps, no
unmatched SPEF name).

Runs
----

Each fault was first run by hand in a scratch copy under build/faults. The
times are those of the faulted command in sign-off's copy, and of the clean
command beside it.

.. list-table::
   :header-rows: 1

   * - fault
     - faulted command
     - clean command
   * - ``reset_sim_drain_active``
     - 8 s
     - 6 s
   * - ``floorplan_token_pin``
     - 3 s
     - 2 s
   * - ``scan_sim_gate_enable``
     - 49 s (stops at the tile)
     - 519 s
   * - ``physical_report_slvt``
     - 431 s
     - 418 s
   * - ``shift_ir_trace_timescale``
     - 232 s
     - 241 s
   * - ``flat_timing_spine_cap``
     - 1,311 s
     - 1,231 s

``signoff run --release`` refuses ``--only``::

  SIGNOFF ERROR: a release runs every check: drop --only

Without ``--release``, ``--only faults`` plants the two faults that need no
routed database and notes the rest::

  PASS  faults       2 of 2 items passed, 32 s
          note: 3 faults are planted only at a release
  SIGNOFF PARTIAL hsr_tile (not signed off): 1 passed; not run: ...
  N/A   faults       1 faults are planted only at a release; no [[fault]] is listed for this run
  SIGNOFF FAIL hsr_top (not signed off): 0 passed, and a run that judges nothing fails; ...

The release faults were then planted through configurations that differ
from signoff/hsr_tile.toml and signoff/hsr_top.toml only in having no
``release = true`` lines (build/faults/hsr_tile_unreleased.toml and
hsr_top_unreleased.toml), with ``--only faults``::

  PASS  faults       5 of 5 items passed, 1066 s
  SIGNOFF PARTIAL hsr_tile_unreleased (not signed off): 1 passed; not run: ...
  PASS  faults       1 of 1 items passed, 2547 s
  SIGNOFF PARTIAL hsr_top_unreleased (not signed off): 1 passed; not run: ...

Each item reads ``the command exited with 2 and printed`` its line.

The tile was then run whole with ``--release`` (``-j 2``, 48.6 minutes),
which plants all five tile faults from signoff/hsr_tile.toml itself::

  PASS  faults       5 of 5 items passed, 1074 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS hsr_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

The top was then run whole with ``--release`` from signoff/hsr_top.toml
itself (``-j 6``, 40 minutes, at commit ``d1f25cb`` on release 1.0's build
folder, output in a scratch folder, not recorded), which planted its
flat-timing fault::

  PASS  drc          3 of 3 items passed, 2324 s
  PASS  faults       1 of 1 items passed, 2375 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS hsr_top: 31 passed; not applicable: frozen, antenna, rebuilt

The fault's item reads ``the command exited with 2 and printed 'FLAT FAIL
setup_wns'``; the faulted command printed ``FLAT FAIL setup_wns -107.6 ps``
at func SS and passed the other five cases, as in the run by hand. Its
figures equal release 1.0's top sign-off (setup +10.681 ps, hold +3.926 ps,
175.27 mW).

What went unchecked
-------------------

* Each check has one fault, planted in the tile except for flat timing. The
  top's own parts of reset-sim, scan-sim, physical-report and shift-ir see
  no fault of their own (shift-ir at the top fails only through the tile's
  power).
