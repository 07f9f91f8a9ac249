Tile power grid
===============

The first routed tile missed its IR share in both workloads on the kit's
grid (M1 and M2 rails, M5 and M6 straps at 5.4 um): sign-off read 0.312% on
VSS against 0.3%, and make shift-ir 0.636% against 0.375% at 1.25 x shift
power. The drop map put the worst nodes on M1 pins between straps, with the
rest of the tile well below, so the cell rails between straps carried most
of it.

Grids were compared on one placed database (the tile's global-route stage of
commit eb6c2af), rebuilding only the straps and running
scripts/shift_ir.tcl with its stand-in activity (0.5 a shift cycle at every
flop, IR_STAND_IN=1). The stand-in never passes the script, since it is not
the scan simulation's trace, so the figures below only rank the grids. On
the kit's grid the same run gave 4.32 mV, and the trace-based run 4.0 mV.

.. list-table::
   :header-rows: 1

   * - M5 pitch (um)
     - M6 pitch (um)
     - VDD drop (mV)
     - VSS drop (mV)
   * - 2.7
     - 5.4
     - 3.51
     - 2.87
   * - 2.7
     - 2.7
     - 2.68
     - 2.21
   * - 1.8
     - 5.4
     - 2.14
     - 1.73
   * - 1.35
     - 5.4
     - 1.67
     - 1.51
   * - 1.8
     - 2.7
     - 1.57
     - 1.32

The limit is 2.36 mV (0.375% of 0.63 V). M5 at 1.8 um and M6 at
2.7 um were taken. M6 carries 2% of the tile's routing demand, so its straps cost
nothing. Each M5 strap drops a via stack to every rail it crosses, which
blocks M3, the tile's busiest layer at 57% after global route, so M5 stays
at 1.8 um rather than 1.35 um. The M6 straps are the tile's supply pins.
The new ones fall between the old, so the top's M7 still meets every strap
it met before.
