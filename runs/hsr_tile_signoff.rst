Tile grid and second sign-off
=============================

The tile was rebuilt from its power grid on the scripts of commit 5ba3168
(grid in runs/hsr_tile_grid.rst, the kit's hold cells, port buffers before
global route) and run through ``signoff run --record``. Detailed route took
155 minutes on 8 threads, with 15,640 violations after the first pass and
none at the end.

::

    SIGNOFF FAIL hsr_tile (not signed off): 23 passed; failed: grid, slack;
    open: ir, electrical
    slack   hold/capture/FF  0.00085 ns
    slack   setup/func/SS    0.009916 ns
    grid    pins  8 supply pins are on no net of their kind: port_buffer_0/VDD, ...
    ir      run   the current of port_buffer_0, ... cannot be counted
    electrical  slew/func/SS  53 pins over; worst .../buffer_depth[1117]$_DFF_P_/SE 0.3861 ns (at most 0.32)

Timing now passes in every mode and corner, and the four port buffers
satisfy the port check. The slack check failed only on its stale pending
row, which is removed. The port buffers are created by odb without their
supply pins tied, which fails the grid check and stops the IR analysis, so
the grid has no sign-off figure yet. The ``scan_en`` slew in the drain
buffer is new: hold repair with the kit's hold cells left the enable net's
last buffers driving 52 SE pins.

The ECO stage (flow/common/eco.tcl) added four hold cells and then stopped
in its incremental global route (GRT-0116, 199 nets to route again). It is
left out of the sign-off chain until it routes.

.. list-table::
   :header-rows: 1

   * - figure
     - first sign-off (commit 3a5c1c7)
     - this run
   * - setup, func SS (ps)
     - +12.5
     - +9.9
   * - hold, FF (ps)
     - -2.3
     - +0.85
   * - port buffers
     - 4 missing
     - pass
   * - IR VSS
     - 0.312%
     - not computed (grid)
   * - power (mW)
     - 17.25
     - 16.95
   * - logic cells
     - 41,132
     - 41,132
