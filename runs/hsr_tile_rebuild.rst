Tile rebuilt with a fanout limit: sign-off PASS
================================================

The tile was rebuilt from synthesis with the scripts of commit 48f06c7 and
signed off with ``signoff run signoff/hsr_tile.toml --record`` on
build/hsr_tile/10_eco (the routed tile with its supply pins tied by the ECO
stage, ECO_REPAIR=0). Verdict: **SIGNOFF PASS**, 27 checks passed.

Diagnosis
---------

The last tile failed electrical on one ``scan_en`` leaf: a BUFx10 with 80
loads read 0.386 ns of slew at SS against 0.32 ns. On the rebuilt tile's
placed database, with placement estimates, the scan-enable leaves of 31 to 76
SE pins read only 131 to 154 ps of slew at SS (net3074, BUFx10, 76 loads:
148.6 ps), so a slew margin in repair would not have caught them: the
estimate is less than half of what extraction gives on such spread leaves.

Fix
---

* constraints/hsr_tile_flow.sdc (the flow's constraints only) sets
  ``set_max_fanout 24``. Placement repair then split 270 nets
  (RSZ-0035: 270 fanout violations, 1,315 buffers).
* flow/common/global_route.tcl repairs slew with a 20% margin
  (``repair_design -slew_margin 20``): 3 nets after global route.

Results
-------

Detailed route: 53 minutes on 12 threads, 15,576 violations after the first
pass, none at the end. Sign-off (runs/hsr_tile_signoff_summary.txt):

.. list-table::
   :header-rows: 1

   * - figure
     - before (commit 5ba3168 tile)
     - after
   * - worst slew, SS
     - 0.386 ns (fails 0.32)
     - 0.236 ns
   * - setup, func SS
     - +9.9 ps
     - +12.0 ps
   * - hold, FF (every mode)
     - +0.8 ps
     - +2.0 ps
   * - static IR, VDD / VSS
     - 0.12% / 0.14%
     - 0.131% / 0.107%
   * - power, workload at TT
     - 16.95 mW
     - 16.93 mW
   * - utilization with taps
     - 65.1%
     - 66.1% (fails the project's 65% ceiling)

The cost is area: the fanout buffers and the hold repair of the scan paths
that they lengthen (2,817 hold buffers after the tree and 831 after global
route) took utilization from 60.0% at placement to 65.6% of the core in
cells. make physical-report's utilization row stays FAIL (signoff/pending).
Own checks on the same database: scan shift simulation PASS (4 chains of
1,682 flops), shift IR VDD 0.195% and VSS 0.230% against 0.375% (PASS), SLVT
21.8%, insertion delay 258 / 285 / 316 ps at SS.

The flow's final report (flow/common/final.tcl) printed +120.7 ps of setup
and -27.8 ps of hold on this database, where sign-off reads +12.0 and +2.0:
that report reads the SPEF once with two corners loaded, and is not used for
any figure here.
