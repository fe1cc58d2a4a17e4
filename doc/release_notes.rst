Varna-PUV release 1.0
=====================

**Release 1.0 is not signed off.** ``puv_quadrant`` gives ``SIGNOFF PASS`` (its whole run of
the third closure pass, flow of commit df7d1a7, ``runs/signoff.rst``); ``puv_top`` does not: the
whole run of the fourth closure pass's second top (flow 024f7cc, on that quadrant) gives
``SIGNOFF OPEN``, 26 passed, with setup, hold, port skew, slew and capacitance misses and the
outline-aspect goal under pending rows (``runs/signoff.rst``). What fails stands in
``signoff/pending`` and below. Release 1.0 is the RTL of commit 0b24219, the flow of the current
commit, the layouts that ``make eco-quadrant`` and ``make eco-top`` build from them, and the
hand-off views under ``views/puv_top`` (rebuilt from that top; sign-off's rebuilt check passes
on them). ``make release`` (``signoff run --release`` on both levels) failed on both in the
second pass (``runs/signoff.rst``, "Release bars") and was not run again.

What the block does
-------------------

Every 25 ns bunch crossing Varna-PUV takes the radial hit bitmaps of two backward silicon
planes in four quadrants, histograms the z positions of all A-B rays, finds the main vertex,
masks its hits, histograms again and sets a veto when a second vertex is large enough. It runs
at 120.24 MHz, three core cycles per crossing, with a 40 MHz register port, scan (20 chains at
the top) and MBIST over its 16 two-port SRAMs. The specification and the interface description
give the function and the pins; the integration notes give what the chip needs.

Figures against the targets
---------------------------

Runs: the quadrant's sign-off figures are those of its third-pass whole run; the top's are of
the fourth pass's second top (``runs/signoff.rst``, "Fourth closure pass"); the own
measurements were run by their make targets on those two layouts (``runs/closure.rst``, "Own
measurements of the fourth pass").

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0
     - run
   * - throughput and latency
     - 3.0 cycles per crossing, 24 cycles
     - 3.000, 17 cycles
     - both whole runs, ``bench``
   * - bench, gate-level simulation
     - pass
     - quadrant 15 and 24 runs, top 16 and 24 runs, all pass
     - both whole runs
   * - mutants, coverage
     - 85% / 70%, 90%
     - pass at both levels; coverage 100% with reasoned exclusions
     - both whole runs
   * - quadrant setup / hold, OCV
     - no negative slack
     - +0.030 ns / +0.044 ns (pass)
     - quadrant run, third pass
   * - quadrant slew, port skew, clock slew
     - Liberty limits, 0.5 ns, 150 ps at typ
     - pass; 0.451 ns; 98.0 ps (pass)
     - quadrant run, third pass
   * - quadrant DRC, LVS, IR (0.4%)
     - pass
     - pass
     - quadrant run
   * - top setup / hold
     - no negative slack
     - -0.010 ns (3 endpoints) / -0.268 ns at slow (61 endpoints), -0.075 ns typ, -0.036 ns fast
     - top run, fourth pass
   * - top slew, capacitance, port skew, clock slew
     - Liberty limits, 0.5 ns, 150 ps at typ
     - 14 and 33 pins; 0.608 ns (one register, early); clock slew passes
     - top run, fourth pass
   * - top IR at the workload's power
     - 1.2%
     - VDD 0.437%, VSS 0.425%
     - top run, fourth pass
   * - top DRC, LVS, levels
     - clean
     - clean on the routine decks; LVS 10 of 10; levels pass
     - top run, fourth pass
   * - top die area and outline
     - 11,125,000 um2, 4.45 to 4.55
     - 11,124,000 um2, 4.499:1
     - top run (area), ``make floorplan-check-final`` (aspect)
   * - flat timing
     - no negative slack
     - setup -0.024 ns, hold -0.175 ns at slow, -0.036 ns at fast
     - ``make flat-timing``
   * - power ratios
     - idle 15%, partial 55%
     - 21.9%, 57.1% of 140.31 mW
     - ``make power-ratios``
   * - IR at 1.25 times full load
     - 2% summed
     - VDD 0.639%, VSS 0.782%
     - ``make ir-drop``
   * - clock-gated flops
     - 92%
     - 97.83%
     - ``make clock-gating``
   * - utilization, channels
     - 46% within 2 points, 40 um
     - 47.1%, 39.84 um
     - ``make floorplan-check-final``
   * - scan, reset, MBIST on the final netlists
     - every chain, no unknown output, 16 fail bits clear
     - pass at both levels; ``MBIST_FAIL`` 0000
     - ``make netlist-checks``

Open, and why
-------------

- Top hold: quadrant outputs such as ``hist_valid`` reach registers of ``u_hist_sum`` that sit at
  the end of a ten-level tree the tree builder made for that unit's ungated registers, 0.93 ns
  after the mean; the ECO's own session saw those paths repaired, sign-off does not.
- Top setup: three endpoints in ``u_xing_seq`` by 0.010 ns.
- Port skew: one register (``u_mbist_ctrl.mbist_bg[1]``) 0.608 ns before the mean, which the
  quadrants' registers set.
- Slew and capacitance: group-sum registers far from their adders (the ECO's sweep raises the
  register, which does not lower the net's capacitance), and a net at a quadrant pin.
- Flat timing misses hold (above) and setup by 0.024 ns.
- Power ratios: the clock tree above the gates runs without beam.
- The outline-aspect goal cannot be measured by sign-off (``tool:`` row); the extra DRC decks
  have not run to their end on any top GDS.

Known limits
------------

- The timing models of ``puv_top`` carry the routed top's clock insertion (sign-off's mean clock
  arrival is 4.909 ns at slow in the fourth pass's second top).
- The flow's repair at global route still makes detoured nets, which its ECO routes again (30
  and 83 in the fourth pass's two tops, ``runs/closure.rst``).
