Power ratios and static IR drop, first runs
===========================================

We ran ``make power-ratios`` and ``make ir-drop`` on the working tree after commit 64c45c5,
first on both placed databases (``POWER_STAGE=place``), then on the routed quadrant
(``6_final.odb`` with its ``6_final.spef``) beside the top, which was not routed yet:
``POWER_T_DB`` pointed at its ``3_place.odb`` and then at its ``4_cts.odb``. The top's figures
have parasitics estimated from placement, so every total here is an estimate. Power is taken at the typical corner
(1.20 V, 25 C), the corner that the sign-off power check uses, since the specification names
none for the ratios.

How the activity is taken
-------------------------

The bench's ``workload``, ``partial`` and ``idle`` runs are simulated with Verilator on netlists
written from the two databases (top netlist with four instances of the quadrant netlist), with
cell models that Yosys builds from the typical Liberty and our own model of
``sg13g2_slgcp_1``. Each run must end in BENCH PASS. It is then repeated with every net written
to a SAIF file over the bench's steady window (``steady_from_ns`` to ``steady_to_ns``, 3,000
cycles), and every net of each level gets its own activity by name. Glitches are not counted.

We first mapped an RTL simulation onto the netlists (ports, registers and the nets that kept
their RTL names, 38.6% of the quadrant's nets) and let the timer propagate the rest. That
overestimates badly where a toggling select meets itself again: one ``a21o`` whose inputs
reduce to ``s | !s`` got 8.0e7 transitions per second for a constant output. On the placed
quadrant at full load it gave 23.3 mW against 13.4 mW from the netlist simulation, so the
targets now use the netlist simulation, which annotates all but 3 to 4 nets of each level.

Power ratios
------------

Standard-cell power (SRAMs and hardened blocks left out), summed over the top and the four
quadrants:

.. list-table::
   :header-rows: 1

   * - databases
     - full (mW)
     - partial (mW)
     - idle (mW)
     - partial / full
     - idle / full
   * - both placed, estimated
     - 70.57
     - 44.66
     - 14.89
     - 63.3%
     - 21.1%
   * - quadrant routed and extracted, top placed
     - 126.46
     - 73.51
     - 31.36
     - 58.1%
     - 24.8%
   * - quadrant routed and extracted, top after its clock tree
     - 147.21
     - 88.04
     - 41.53
     - 59.8%
     - 28.2%

Every run misses the specification's limits (55% and 15%), and the clock trees are the main
cause. Per routed quadrant the full, partial and idle figures are 27.4, 16.4 and 7.4 mW, of which
the clock network takes 12.8, 7.8 and 4.2 mW. The top after its tree takes 37.7, 22.5 and
11.9 mW, of which its clock network takes 23.1, 15.6 and 10.4 mW. So in idle 57% of a
quadrant's power and 87% of the top's is clock network that keeps running without beam: the
tree above the clock gates and the branches to ungated registers. On the placed quadrant the next item is the link port registers (``link_a_data_q``,
``link_b_data_q``, 0.76 of 3.25 mW): they load every cycle, and the bench drives a header-like
pattern on every cycle without valid.

IR drop at 1.25 times full load
-------------------------------

Each instance gets 1.25 times its full-load power from the run above. The quadrant is fed at
the 364 points a rail where the top's TopMetal2 straps cross its TopMetal1 pins, and the top at
its six taps a rail, with each quadrant instance drawing its own scaled power (cells and SRAMs).
The sum adds the top's worst drop anywhere to the quadrant's worst, and is judged against 2%,
with the split of 1.25% top and 0.75% quadrant (1.0% and 0.6% at full-load power).

.. list-table::
   :header-rows: 1

   * - databases
     - rail
     - quadrant
     - top, worst
     - top, at quadrant pins
     - sum
   * - both placed
     - VDD
     - 1.6 mV, 0.134%
     - 68.7 mV, 5.73%
     - 6.3 mV
     - 5.86%
   * - both placed
     - VSS
     - 3.4 mV, 0.279%
     - 72.8 mV, 6.07%
     - 6.5 mV
     - 6.35%
   * - quadrant routed, top placed
     - VDD
     - 2.1 mV, 0.175%
     - 70.8 mV, 5.90%
     - 9.2 mV
     - 6.07%
   * - quadrant routed, top placed
     - VSS
     - 3.7 mV, 0.307%
     - 74.9 mV, 6.24%
     - 9.3 mV
     - 6.55%
   * - quadrant routed, top after its tree
     - VDD
     - 2.1 mV, 0.175%
     - 365.9 mV, 30.49%
     - 9.5 mV
     - 30.67%
   * - quadrant routed, top after its tree
     - VSS
     - 3.7 mV, 0.307%
     - 363.4 mV, 30.28%
     - 9.7 mV
     - 30.59%

The quadrant is well inside its share, and so is the top's drop at the quadrant pins (0.79% at
most). The top's worst cells all lie west of the first channel: input buffers in the south
margin under ``u_quad0`` (x 570 to 1,580 um, y under 20 um) and band cells above it, where
after the tree the leaf buffer ``clkbuf_leaf_23_core_clk`` (x 980, y 1,133 um) drops 366 mV.
The top's grid has no TopMetal1 strap between the west margin's (x 11.5 um) and the first
channel's (x 1,636 um), in the band and in the south margin alike, and the south margin's
TopMetal2 strap also starts at x 1,636 um. The regular strap pairs in ``flow/puv_top/pdn.tcl``
take their offset from the east edge of ``u_quad0``, and pdngen repeats a pattern only eastward
from its offset. Taking that offset modulo the strap pitch would put the same pairs over the
whole band, at the same phase between the channels.

Bad inputs
----------

``make power-ratios-fails`` swaps the idle tables for the full-load ones in a copy and gives
``POWER RATIOS FAIL: idle 100.0%``. ``make ir-drop-fails`` feeds the top at one tap a rail
(``tests/cases/ir_one_tap.tcl``), which raised its VDD drop from 68.7 to 134.6 mV and failed,
and reads a limits file with ``ir_drop_pct = 1,0``, which fails as unreadable.

Not run
-------

The routed top, so no figure here is final. Current density was not checked.
