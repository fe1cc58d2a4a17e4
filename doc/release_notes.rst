Varna-PUV release 1.0
=====================

**The layouts of record are those of the mended RTL (commit ce424b4), and they are not signed
off, for one item of the tool.** ``puv_quadrant`` (eleventh closure pass, flow of commit
54865be) gives ``SIGNOFF PASS`` in its whole run and in its release run. ``puv_top``
(thirteenth closure pass, flow of commit bfc8bc1, layout ``eco12`` of that pass: eight ECO
rounds from the routed database, the trunk stage and the antenna stage) gives ``SIGNOFF OPEN``
in its whole run, 30 passed, with only the locked outline-aspect goal open, whose formula names
figures that sign-off does not measure (``tool:`` row; sign-off's own ``die_aspect`` goal gives
4.4988, inside the bounds, and so does our floorplan check). Its release run gives ``SIGNOFF FAIL`` with 31 passed,
failing only ``goals`` on that item (``runs/signoff.rst``, "Thirteenth closure pass").
Sign-off's timing, the electrical and clock checks, DRC on the routine decks, LVS, antennas and
the rest pass, and so do the slacks of our flat timing over both levels and the strict
antenna deck across the quadrants' edges;
our flat timing's clock-balance item fails at fast, the power ratios miss, and our Metal4-area
check fails as written (below). The hand-off views under ``views/puv_top`` are rebuilt from the top's ``eco12``, and
sign-off's rebuilt check passes on them. What is open stands in ``signoff/pending`` and below.

Release 1.0 was the RTL of commit 0b24219, the flow of commit 76627a9, the quadrant's layout of
the third pass and the top's ``eco9`` of the tenth pass; it was not signed off for the same
outline-aspect item (``runs/signoff.rst``, "Tenth closure pass"), and it carries the five
defects that the next section lists.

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
again on it (twelfth and thirteenth closure passes): a routed database without routing
violations, eight ECO rounds, the trunk stage, which pads the quadrants' clock pins until each
quadrant's registers meet the top's mean arrival in the flat netlist with sign-off's extraction
(-0.041 to +0.026 ns at slow; +0.180 to +0.199 ns at fast) and mends the boundary holds in one more ECO round, and the antenna stage.
Its whole run gives ``SIGNOFF OPEN`` as above (setup +0.104 ns at slow, hold +0.128 ns at slow
and +0.040 ns at fast). None of the mends changes
a port, a register of the register map or a timing budget; the top's Liberty views changed in
their figures only, and its LEF not at all.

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

Runs: the quadrant's sign-off figures are those of its whole run of the eleventh closure pass,
and the top's of its whole run of the thirteenth on ``eco12`` (``runs/signoff.rst``, "Eleventh
closure pass" and "Thirteenth closure pass"); the own measurements were run by their make
targets on those two layouts (``runs/closure.rst``, "Thirteenth closure pass"). All are of the RTL of
commit ce424b4; release 1.0's figures stand in the tenth pass's records.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - mended RTL (ce424b4)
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
     - +0.011 ns / +0.032 ns (pass)
     - quadrant run, eleventh pass
   * - quadrant slew, port skew, clock slew
     - Liberty limits, 0.5 ns, 150 ps at typ
     - pass; 0.476 ns; 145.2 ps (pass)
     - quadrant run, eleventh pass
   * - quadrant DRC, LVS, IR (0.4%)
     - pass
     - pass (DRC with the kit's extra decks; IR 0.051%)
     - quadrant run, eleventh pass
   * - top setup / hold
     - no negative slack
     - +0.104 ns at slow / pass at every corner (+0.128 ns slow, +0.040 ns fast, +0.153 ns
       output hold at fast)
     - top run, thirteenth pass
   * - top slew, capacitance, port skew, clock slew
     - Liberty limits, 0.5 ns, 150 ps at typ
     - pass; 0.386 ns; 111.2 ps
     - top run, thirteenth pass
   * - top IR at the workload's power
     - 1.2%
     - VDD 0.435%, VSS 0.424%
     - top run, thirteenth pass
   * - top DRC, LVS, levels
     - clean
     - clean on the routine decks; LVS 10 of 10; levels pass
     - top run, thirteenth pass
   * - top die area and outline
     - 11,125,000 um2, 4.45 to 4.55
     - 11,124,000 um2; ``die_aspect`` 4.4988, 4.499:1 (the locked aspect item: ``tool:``)
     - top run (area, ``die_aspect``), ``make floorplan-check-final`` (aspect)
   * - flat timing
     - no negative slack
     - slack passes in every mode and corner (setup +0.104 ns at slow, hold +0.017 ns at
       fast); the clock-balance item fails at fast: quadrants +0.180 to +0.199 ns after the
       top's mean there, -0.041 to +0.026 ns at slow
     - ``make flat-timing``
   * - power ratios
     - idle 15%, partial 55%
     - 21.6%, 56.9% of 140.10 mW (miss)
     - ``make power-ratios``
   * - IR at 1.25 times full load
     - 2% summed
     - VDD 0.670%, VSS 0.778%
     - ``make ir-drop``
   * - clock-gated flops
     - 92%
     - 97.83%
     - ``make clock-gating``
   * - utilization, channels
     - 46% within 2 points, 40 um
     - 46.9%, 39.84 um
     - ``make floorplan-check-final``
   * - antenna ratios across the quadrants' edges
     - 200 (220 on the strict copy of the kit's deck)
     - 7 gates over 200, worst 211.4, none over 220
     - ``make antenna-strict-top``
   * - scan, reset, MBIST on the final netlists
     - every chain, no unknown output, 16 fail bits clear
     - pass at both levels; ``MBIST_FAIL`` 0000
     - ``make netlist-checks``
   * - Metal4 area at the point that the extra rules flagged in sign-off's copy of the old
       quadrant
     - 0.144 um2
     - fails as written: no Metal4 at that point in the mended quadrant
     - ``make metal-area-top``

Open, and why
-------------

- Flat timing's clock balance at fast: the trunk stage pads the quadrants' clock pins to meet
  the top's mean at slow (-0.041 to +0.026 ns), and at fast they then lie +0.180 to +0.199 ns
  after it, since the trunk's delay and the top's tree change by different amounts between the
  corners (before the stage: -0.438 to -0.405 ns at slow, -0.010 to +0.027 ns at fast). Every
  slack of the flat netlist passes at both corners.
- Power ratios: the clock tree above the gates runs without beam.
- The locked outline-aspect goal cannot be measured by sign-off (``tool:`` row); sign-off's own
  ``die_aspect`` goal and our floorplan check stand in.
- ``make metal-area-top`` measures the Metal4 at one point of the quadrant, where sign-off's
  black-box copy of the old quadrant kept a wire piece without its via landing (M4.d of the
  extra rules); the mended quadrant was laid out anew and has no Metal4 there, so the check
  fails. Where the extra rules would flag the new copy is not known: the top's extra DRC decks
  have not run on its GDS. The quadrant's own extra-rules DRC is clean.
- The extra DRC decks have not run to their end on any top GDS, nor at all on the mended
  RTL's. On the tenth pass's ``eco9`` every deck but
  the front end of the maximum rule set and the fourth latch-up part ended, with only the four
  M4.d markers below, before the run was stopped after 1 h 53 min. On ``eco8`` (ninth closure pass) the routine decks, three of the four latch-up parts and the
  back end of the maximum rule set ended; the front end of the maximum rule set and the fourth
  latch-up part, flat and single-threaded, had not ended after 7 h 8 min. The decks that ended
  report only four Metal4-area markers, which come from sign-off's black-box copy of the
  quadrant, not from the layout (``make metal-area-top``; README, "Open").
- The strict antenna deck flags 7 gates of the top at 200.1 to 211.4 against 200, within the
  220 that sign-off's closing notes allow on that copy; they were located by coordinates only,
  not traced to their nets.

Known limits
------------

- The timing models of ``puv_top`` carry the routed top's clock insertion (sign-off's mean clock
  arrival for ``core_clk`` is 5.402 ns at slow, 3.299 ns at typ and 2.106 ns at fast on the
  thirteenth pass's ``eco12``; 4.789 ns at slow on release 1.0's).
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
- The smallest margins are the top's setup at slow (+0.104 ns, ``u_reg_if.access_word[1]`` to
  ``u_reg_if.offset_pick[0]``) and its hold at fast (+0.040 ns, ``reg_wdata[11]`` to
  ``u_reg_if.held_wdata[11]``).
