Varna-PUV release 1.0
=====================

**Release 1.0 is not signed off.** ``puv_quadrant`` gives ``SIGNOFF PASS`` (its whole run of
the third closure pass, flow of commit df7d1a7, ``runs/signoff.rst``); ``puv_top`` does not: the
whole run of the sixth closure pass (commit 499af0a, flow of commit 31a37f7, layout of the ECO
round ``eco11``, on that quadrant) gives ``SIGNOFF OPEN``, 30 passed, with only the
outline-aspect goal open, which sign-off cannot measure (``tool:`` row; our floorplan check
gives 4.499:1, inside the goal). Timing, the electrical and clock checks, DRC on the routine
decks, LVS and the rest pass (``runs/signoff.rst``). What is open stands in ``signoff/pending``
and below. Release 1.0 is the RTL of commit 0b24219, the flow of the current commit, the
quadrant's layout of the third pass, the top's layout ``eco11`` (made by ECO rounds run by
hand; ``make eco-top`` at this commit was not run from the start) and the hand-off views under
``views/puv_top`` (rebuilt from ``eco11``; sign-off's rebuilt check passes on them). ``make
release`` (``signoff run --release`` on both levels) failed on both in the second pass
(``runs/signoff.rst``, "Release bars") and was not run again.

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
the sixth pass's whole run on ``eco11`` (``runs/signoff.rst``, "Sixth closure pass"); the own
measurements were run by their make targets on those two layouts (``runs/closure.rst``, "Sixth
closure pass").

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
     - +0.010 ns at slow / pass at every corner (+0.059 ns slow, +0.007 ns output hold at
       fast)
     - top run, sixth pass
   * - top slew, capacitance, port skew, clock slew
     - Liberty limits, 0.5 ns, 150 ps at typ
     - pass; 0.352 ns; 107.6 ps
     - top run, sixth pass
   * - top IR at the workload's power
     - 1.2%
     - VDD 0.437%, VSS 0.426%
     - top run, sixth pass
   * - top DRC, LVS, levels
     - clean
     - clean on the routine decks; LVS 10 of 10; levels pass
     - top run, sixth pass
   * - top die area and outline
     - 11,125,000 um2, 4.45 to 4.55
     - 11,124,000 um2, 4.499:1
     - top run (area), ``make floorplan-check-final`` (aspect)
   * - flat timing
     - no negative slack
     - setup +0.010 ns, hold +0.059 ns at slow, +0.015 ns at fast; boundaries pass
     - ``make flat-timing``
   * - power ratios
     - idle 15%, partial 55%
     - 22.0%, 57.1% of 140.84 mW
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

- Power ratios: the clock tree above the gates runs without beam.
- The outline-aspect goal cannot be measured by sign-off (``tool:`` row); the extra DRC decks
  have not run to their end on any top GDS (the n-well and latch-up decks ran for hours on the
  fifth pass's GDS), and those that ended report four Metal4-area markers where sign-off's
  checked copy of the GDS lacks two via instances of the quadrant (README, "Open").
- The top's layout of record (``eco11``) was made by ECO rounds run by hand; ``make eco-top`` at this
  commit was not run from the start.

Known limits
------------

- The timing models of ``puv_top`` carry the routed top's clock insertion (sign-off's mean clock
  arrival is 4.938 ns at slow on ``eco11``).
- The flow's repair at global route still makes detoured nets, which its ECO routes again (30
  and 83 in the fourth pass's two tops, ``runs/closure.rst``).
