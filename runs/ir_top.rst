Static IR drop of the top
=========================

The top's grid feeds the four quadrants from six taps a rail on TopMetal2. TopMetal2 straps
(20 um, 80 um pitch) cross the die east-west and land on the quadrants' TopMetal1 supply pins,
which run north-south at 60 um pitch from 7.3 um above a quadrant's south edge to 6.9 um below
its north edge. TopMetal1 straps in the band carry current north-south there, and one pair of
4 um straps runs down each channel and margin. The locked split gives the top 1.2% of the
supply (14.4 mV) at the workload's power.

The second-pass top (``signoff run signoff/puv_top.toml -D variant=base``, run ``puv_top_base``)
reads 1.596% on VDD and 1.563% on VSS at 201.8 mW, with each quadrant at its own run's
41.61 mW::

    Worstcase IR drop: 1.92e-02 V
    Percentage drop  : 1.60 %

The worst node on both rails is a quadrant's supply pin. The solver ties all of a quadrant's
pin shapes to one node through 1 mOhm links at their middles, so the whole quadrant's current
(34.7 mA a rail) is drawn at mid-height, and all four quadrants read within 0.05 mV of each
other (19.11 to 19.15 mV on VDD).

.. figure:: puv_top_ir.png

   VDD drop over the die, each quadrant drawn at its pins' node. ``make layout-pictures``
   redraws this file from the top's latest whole sign-off run (now the fourth closure pass's
   second top, 0.437%), so it no longer shows the 1.60% run of this record.

Cause
-----

We read the solver's segment currents (``ir/VDD.current.csv``) and the voltages of the cells in
the channels (``ir/VDD.voltage.csv``). Two things keep the taps away from the quadrants' pins.

The band's TopMetal1 straps stop 5.7 um above the quadrants, and the pins end below the band's
first TopMetal2 strap. So every milliampere that the north taps deliver to a quadrant passes
through the five 4 um channel and margin straps between the band's lowest VDD strap
(y 1,183.8 to 1,203.8 um) and the quadrants' top strap (y 1,103.8 to 1,123.8 um). Each
carries 16 to 21 mA there, and the cells in every channel step from about 7 mV to 15.5 mV of
drop across those 80 um.

The south taps sit on the outermost full-width TopMetal2 strap of each rail, and in the south
margin those are the 5 um straps that pdngen adds to join the margin's rows (channel repair,
VSS at y 3.56 to 8.5 um and VDD at y 11.5 to 16.5 um). They cross no quadrant pin. The taps at
one sixth and five sixths of the width stand 590 um from the nearest channel strap, so they
deliver about 10 mA each, while the centre tap, which sits on a channel strap, delivers about
23 mA. Of
the quadrants' 139 mA on VDD, 93 mA comes over the north junction and 44 mA from the south.

Widening the TopMetal2 straps from 10 to 20 um did not help because neither path runs along
them.

Hand calculation
----------------

The path is from the centre north tap (x 3,537 um, y 1,513.8 um) to quadrant 2's pin nodes,
with the kit's resistances (TopMetal1 0.021, TopMetal2 0.0145 ohm per square, TopVia2 2.2 ohm
per cut) and the currents of the sign-off run.

.. list-table::
   :header-rows: 1

   * - segment
     - resistance
     - current
     - hand (mV)
     - solver (mV)
   * - tap down through the band to its lowest VDD strap
     - band mesh
     - 20.5 mA into the channel strap
     - taken from the solver
     - 6.5
   * - channel strap, 60 um of 4 um TopMetal1 between the two straps
     - 15 squares, 0.32 ohm
     - 20.5 mA
     - 6.5
     -
   * - TopVia2 arrays at both ends, 20 cuts each
     - 0.11 ohm each
     - 13 to 20 mA
     - 1.5 to 2.2
     - 9.1 for these two rows
   * - quadrants' top strap, 20 um TopMetal2, from the channel to mid-quadrant (864 um)
     - 0.63 ohm, current falling to zero
     - 9 mA at the channel
     - 2.8
     -
   * - pins, 540 um of 5 um TopMetal1 down to the pin node
     - 2.3 ohm
     - 0.8 mA a pin
     - 1.8
     - 3.6 for these two rows
   * - total
     -
     -
     - 19 to 20, with the band's 6.5
     - 19.15

On the south side, 590 um of the 5 um repair strap between the tap at x 1,179 um and the
first channel is 1.7 ohm, so its 6.2 mA lose 10.6 mV before reaching any strap that leads to
a quadrant.

Fix
---

Two changes were measured (table below): a pair of 12 um TopMetal1 straps down each channel in
place of the 4 um pair, and the south taps on the first 20 um strap of each rail. The wider
channel straps were tried in the layout and taken out again: their via stacks down to the
channel's rows leave no Metal2 to Metal5 track across the middle of a 40 um channel, and the
top's global route then overflowed by 485 gcell edges, all of them in channels 2 and 3 between
y 900 and 1,100 um (run ``flow_early``, RTL of commit 0b24219, on the quadrant's views after
its tree). The channels keep their 4 um pairs.

The larger part of the drop goes away when the south taps sit on the first 20 um strap
of each rail (VSS at y 33.8 to 53.8 um, VDD at y 63.8 to 83.8 um), which crosses every quadrant
pin. ``flow/puv_top/taps.tcl`` now does that: among the full-width straps it takes the outermost
of the widest ones on each edge. The six taps a rail stay on TopMetal2, three along each long
edge, at one sixth, one half and five sixths of the width.

Before and after
----------------

The routed top was not rebuilt. ``scripts/power/grid_ir.tcl`` opens a copy of the routed
database (``base/6_final.odb``), optionally removes its grid and taps and rebuilds them with
pdngen from a given ``pdn.tcl``, puts the taps on the rule of ``taps.tcl`` (or on straps of at
least ``GRID_TAP_MIN_UM``), sets every instance to its power in sign-off's
``power/instances.tsv`` with 41.61 mW a quadrant, reads the kit's resistances from the
technology LEF and runs ``analyze_power_grid``. On the database's own grid it gives sign-off's
figures exactly, and so does the grid rebuilt from the old ``pdn.tcl``.

.. list-table::
   :header-rows: 1

   * - grid
     - taps
     - VDD
     - VSS
     - run
   * - routed top as built
     - repair straps in the south margin
     - 19.15 mV, 1.596%
     - 18.76 mV, 1.563%
     - sign-off ``puv_top_base``
   * - routed top as built
     - same
     - 19.154 mV, 1.5962%
     - 18.756 mV, 1.5630%
     - ``grid_ir``, own grid
   * - rebuilt, old ``pdn.tcl``
     - same
     - 19.154 mV, 1.5962%
     - 18.756 mV, 1.5630%
     - ``grid_ir``, ``GRID_PDN`` old
   * - rebuilt, 12 um channel straps (not centred)
     - same
     - 12.281 mV, 1.0234%
     - 12.011 mV, 1.0009%
     - ``grid_ir``
   * - rebuilt, new ``pdn.tcl``
     - same
     - 12.288 mV, 1.0240%
     - 11.930 mV, 0.9942%
     - ``grid_ir``
   * - rebuilt, old ``pdn.tcl``
     - first 20 um strap
     - 5.173 mV, 0.4311%
     - 5.031 mV, 0.4193%
     - ``grid_ir``, ``GRID_TAP_MIN_UM=10``
   * - rebuilt, new ``pdn.tcl``
     - first 20 um strap
     - 4.558 mV, 0.3798%
     - 4.496 mV, 0.3747%
     - ``grid_ir``, ``GRID_TAP_MIN_UM=10``

.. figure:: puv_top_ir_grid_fix.png

   VDD drop with the new ``pdn.tcl`` and the taps on the 20 um straps, on the same colour scale
   as the sign-off picture above (``grid_ir`` on a copy of the routed top).

The 12 um channel straps alone bring the top within its 1.2%, with 0.18% to spare. The taps on
the 20 um straps with the old 4 um channel pairs give 0.431% and 0.419%, and that is the grid
that the layout now has (``flow/puv_top/pdn.tcl`` as before, ``flow/puv_top/taps.tcl`` changed).

What failed or was not run
--------------------------

Channel straps of 16 um did not fit: the VSS strap of each pair overlapped a quadrant and
pdngen left it out, and VSS then read 54.7 mV (4.56%). The figures in the table come from the copy of
the second-pass top; sign-off's figures for the rebuilt top are in ``runs/signoff.rst``. The
figures above are at the workload's power. Our own run at 1.25 times load (``make ir-drop``)
was not repeated.
