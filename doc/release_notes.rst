Varna-PUV release 1.0
=====================

**Release 1.0 is not signed off.** ``puv_quadrant`` gives ``SIGNOFF PASS`` (its whole run of
the third closure pass, flow of commit df7d1a7, and its release run of the tenth pass;
``runs/signoff.rst``); ``puv_top`` does not: the whole run of the tenth closure pass (tree of
commit 76627a9, layout ``eco9``, on that quadrant) gives ``SIGNOFF OPEN``, 30 passed, with only
the locked outline-aspect goal open, whose formula names figures that sign-off does not
measure (``tool:`` row; sign-off's own ``die_aspect`` goal gives 4.4988, inside the bounds, and
so does our floorplan check). Sign-off's timing, the electrical and clock checks, DRC on the
routine decks, LVS, antennas and the rest pass, and so do our flat timing over both levels and
the strict antenna deck across the quadrants' edges. ``signoff run --release`` in the tenth
pass: the quadrant passes; the top gives ``SIGNOFF FAIL`` with 31 passed, failing only ``goals`` on the locked outline-aspect item (``runs/signoff.rst``, "Tenth closure pass").
What is open stands in ``signoff/pending`` and below. Release 1.0 is the RTL of commit 0b24219,
the flow of commit 76627a9, the quadrant's layout of the third pass, the top's layout ``eco9``
(what ``make eco-top`` builds at that commit: eight ECO rounds from the routed database, then the
antenna stage) and the hand-off views under ``views/puv_top`` (rebuilt from ``eco9``; sign-off's
rebuilt check passes on them). Later commits mend five defects of that RTL and change the flow
to lay the mended RTL out (next section).

The RTL mends after release 1.0
-------------------------------

Five defects of the RTL of release 1.0 were found by simulation against the specification and
are mended at commit ce424b4, which is now the RTL of record:

- ``xing_seq``: a ``READ_DELAY`` or ``OFFSET`` write whose clear request met a slot load put
  ``rd_clear`` on two reads, and crossings committed between them were read empty.
- ``link_rx``: a commit decided in the cycle of a clear reached the flags after it, so a
  crossing framed with the old offset survived the clear under its old label.
- ``align_bank``: a crossing sent again in sequence could have its beats written at the edges at
  which its own read took the same addresses, and the read returned undefined data.
- ``mbist_ctrl``: status bit 5 stayed set 35 cycles after the release of an MBIST run instead
  of 27.
- ``bist_slice``: a core reset during MBIST dropped ``BIST_EN`` together with the access
  enables, against the macros' rule of an idle cycle on each side of its change.

The bench checks each mend in ``reg_hazards``, ``link_errors`` and ``mbist_traffic``, which fail
on the RTL of commit 0b24219 and pass on the mended RTL, and mutants and coverage pass at both
levels (``runs/bench_coverage.rst``). The specification and the interface description state
the mended behaviour.

On the mended RTL the quadrant was laid out again (eleventh closure pass, flow of commit
54865be): its whole run gives ``SIGNOFF PASS``, 29 passed (setup +0.011 ns at slow, hold
+0.032 ns at fast, port skew 0.476 ns, clock slew 145.2 ps, DRC clean with the kit's extra
decks, IR 0.051%), and its release run ``SIGNOFF PASS``, 30 passed (``runs/signoff.rst``,
"Eleventh closure pass"); the scan and reset checks on its netlist pass. The top was built
again on it to a routed database without routing violations. Its ECO rounds, with a step at
commit 0bd660c that buffers gates that cannot grow where they drive long wires on near-critical
paths, meet setup and hold on sign-off's extraction on the layouts of round 3 and after (setup +0.199 ns at slow
on round 4, sign-off's ``--only slack,electrical``), and sign-off's DRC, LVS, IR, power, clock
and antenna checks pass on round 3's layout (``runs/closure.rst``, "Twelfth closure pass"), but
its ECO rounds had not ended when that pass's work stopped (round 7 of eight had started at setup
+0.116 ns). So the top of the mended RTL
has no whole run, no own measurements and no hand-off views yet: the top's figures below
and the views under ``views/puv_top`` are those of ``eco9``, whose RTL (commit 0b24219) still
has the five defects. None of the mends changes a port, a register of the register map or a
timing budget.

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
the tenth pass's whole run on ``eco9`` (``runs/signoff.rst``, "Tenth closure pass"); the own
measurements were run by their make targets on those two layouts (``runs/closure.rst``,
"Tenth closure pass").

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
     - +0.125 ns at slow / pass at every corner (+0.042 ns slow, +0.040 ns fast, +0.102 ns
       output hold at fast)
     - top run, tenth pass
   * - top slew, capacitance, port skew, clock slew
     - Liberty limits, 0.5 ns, 150 ps at typ
     - pass; 0.300 ns; 112.2 ps
     - top run, tenth pass
   * - top IR at the workload's power
     - 1.2%
     - VDD 0.437%, VSS 0.426%
     - top run, tenth pass
   * - top DRC, LVS, levels
     - clean
     - clean on the routine decks; LVS 10 of 10; levels pass
     - top run, tenth pass
   * - top die area and outline
     - 11,125,000 um2, 4.45 to 4.55
     - 11,124,000 um2; ``die_aspect`` 4.4988, 4.499:1 (the locked aspect item: ``tool:``)
     - top run (area, ``die_aspect``), ``make floorplan-check-final`` (aspect)
   * - flat timing
     - no negative slack
     - pass in every mode: setup +0.125 ns at slow, hold +0.063 ns at slow and +0.040 ns at fast
     - ``make flat-timing``
   * - power ratios
     - idle 15%, partial 55%
     - 21.9%, 57.1% of 140.43 mW
     - ``make power-ratios``
   * - IR at 1.25 times full load
     - 2% summed
     - VDD 0.640%, VSS 0.782%
     - ``make ir-drop``
   * - clock-gated flops
     - 92%
     - 97.83%
     - ``make clock-gating``
   * - utilization, channels
     - 46% within 2 points, 40 um
     - 47.1%, 39.84 um
     - ``make floorplan-check-final``
   * - antenna ratios across the quadrants' edges
     - 200 (220 on the strict copy of the kit's deck)
     - two band gates at 200.3 and 200.2, none over 220
     - ``make antenna-strict-top``
   * - scan, reset, MBIST on the final netlists
     - every chain, no unknown output, 16 fail bits clear
     - pass at both levels; ``MBIST_FAIL`` 0000
     - ``make netlist-checks``

Open, and why
-------------

- The top of the mended RTL (commit ce424b4) has not ended its ECO rounds and antenna stage
  yet, so it has no whole run, own measurements or views of its own (section "The RTL mends after
  release 1.0").
- Power ratios: the clock tree above the gates runs without beam.
- The locked outline-aspect goal cannot be measured by sign-off (``tool:`` row); sign-off's own
  ``die_aspect`` goal and our floorplan check stand in.
- The extra DRC decks have not run to their end on any top GDS. On ``eco9``'s every deck but
  the front end of the maximum rule set and the fourth latch-up part ended, with only the four
  M4.d markers below, before the run was stopped after 1 h 53 min. On ``eco8`` (ninth closure pass) the routine decks, three of the four latch-up parts and the
  back end of the maximum rule set ended; the front end of the maximum rule set and the fourth
  latch-up part, flat and single-threaded, had not ended after 7 h 8 min. The decks that ended
  report only four Metal4-area markers, which come from sign-off's black-box copy of the
  quadrant, not from the layout (``make metal-area-top``; README, "Open").
- The strict antenna deck flags two band gates at 200.3 and 200.2 against 200, within the 220
  that sign-off's closing notes allow on that copy; they are driven by band registers, whose
  diffusion the copy does not credit.

Known limits
------------

- The timing models of ``puv_top`` carry the routed top's clock insertion (sign-off's mean clock
  arrival is 4.789 ns at slow on ``eco8`` and ``eco9``).
- The flow's repair at global route still makes detoured nets, which its ECO routes again (30
  and 83 in the fourth pass's two tops, 92 in the first round of ``make eco-top``, ``runs/closure.rst``).
- The quadrant view's input constraints are scalar (one value whatever the input slew), so the
  top's timing on the views does not follow slow slews at quadrant inputs; the top's ECO puts
  repeaters on the nets whose slew there is over 1.0 ns (round 5), and flat timing checks the
  result. The output hold of ``veto_word`` has a margin of 0.2 ns at fast in the ECO's reading,
  since the port budgets' reference register differs between the views and the flat netlist
  (about 0.125 ns at fast on ``eco4``).
- ``eco8``'s rounds 1, 2 and 8 ran in the build of record and rounds 3 to 7 in a second
  checkout of the same tree, at eight threads; one ``make eco-top`` of all eight rounds from the
  routed database, in the second checkout at commit 000bfe8, then gave the DEF of every round
  byte for byte (``runs/closure.rst``, "Eighth closure pass").
- ``make signoff`` has not run to its end from a clean checkout in one session: it needs about
  7 h 30 min at eight threads. In the ninth closure pass it ran in a clean checkout of commit
  9d886a8 with an empty ``build/`` and built both levels to the top's ``eco8`` (5 h 48 min),
  every result equal to the layout of record, and the hand-off, where two Liberty views held
  ``scan_en``'s timing groups in another order, so the top's Liberty views now have each pin's
  groups put in one order. In the tenth pass the same checkout, at commit 0d05fba, ran both whole
  runs and every own check to the figures of record in 1 h 35 min (``runs/closure.rst``, "Tenth
  closure pass"); at commit 76627a9 it ran the antenna stage (``eco9`` byte for byte), the
  hand-off, both whole runs and every own check to the verdicts of record in 2 h 6 min.
- The smallest margins are the top's ``u_xing_seq`` setup paths (+0.125 ns at slow) and its hold
  at fast (+0.040 ns, ``reg_wdata[10]`` to ``u_reg_if.held_wdata[10]``, and in flat timing).
