Closure pass on the RTL change set
==================================

Both levels rebuilt from synthesis on the RTL of commit 0b24219, at 8 threads (``NUM_CORES``
pinned in the Makefile), with the flow of this record's commit. Figures are at the slow corner
with ``constraints/<level>/flow.sdc`` unless a line says that they are sign-off's.

The quadrant's flow
-------------------

``make eco-quadrant``. The flow's own figures (log of each stage):

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - note
   * - after the tree and its repair (``4_1_cts``)
     - -0.024
     - -0.199
     - repair margin 0.2 ns; the hold misses are input-port registers (``rd_xing_q``) behind the
       late read gate
   * - global route, after repair (``5_1_grt``)
     - -0.190
     - -0.275
     - overflow 0 (41 s of routing); repair_timing took 1,565 s
   * - global route, end of the stage (``FLW-0009``)
     - -3.059
     -
     - after the incremental routes that follow the repair, see Detours

Detours
-------

Sign-off's extraction of the routed block (variant ``base``) put setup at -3.119 ns. The path
runs from ``u_bist.port_a_stage3`` to ``u_bist.mismatch[2]`` through an ``sg13g2_xnor2_1``
driving 0.420 pF at a slew of 3.99 ns. Its net has two pins 373 um apart in the channel between
``u_bank_b.u_ram0`` and ``u_bank_b.u_ram1`` (y 782 to 867 um), and its detailed route is
1,874 um long (Metal3 792, Metal4 581, Metal5 496 um). The global route's guide in
``route.guide`` already takes it north along the SRAM column's east side, west along the die's
north margin above ``u_bank_b.u_ram1``, down the west margin and back east along the channel:
the detailed router followed the guide.

A count over every net of the routed block (``report_wire_length -detailed_route`` against the
half-perimeter of its pins) found 31 nets more than 100 um over their half-perimeter and at least
twice it, 27 of them more than 500 um over. Most are nets of buffers that the repair at global
route inserted (``netNNNNN``), and one is the SRAM clock split net (3,132 um routed on 937 um of
half-perimeter). The flow's repair sees the nets at their first routes; the incremental global
route after the repair routes the new and changed nets around a channel that the repair's
buffers have filled, and the stage's closing estimate shows the result (-3.059 ns) with nothing
after it to repair. The ECO now routes such nets again (below). On the early top (views of the
quadrant after its tree, ``make BUILD=build/flow_early VIEW_STAGE=cts route-top``) the same count
gave 19 nets, the worst ``test_mode`` at 7,647 um routed on 6,354 um.

What this leaves open: the repair at global route still makes the detours; a repair after the
last incremental route, or soft blockages over the SRAM channels, would remove them at the cause.
Neither was run.

The ECO
-------

``flow/lib/eco.tcl``, each round on the last round's layout and sign-off's extraction of it
(``ECO_ROUNDS`` 3). Changes in this pass, each from a run of the previous one:

- Global route: a full ``global_route`` after the edits, in place of ``-start_incremental`` and
  ``-end_incremental``. On a database read from disk the incremental route holds no routes to
  start from, and on the quadrant it sat more than ten minutes in ``-end_incremental`` with 986
  changed nets; the full route took 12 s. Unchanged nets keep their wires; the detailed router
  routes the ones whose wires were taken off.
- Detours: every net routed more than twice its half-perimeter and more than 200 um over it loses
  its wires and is routed again (``detours.txt`` in each round's results folder).
- Delay cells: a hold delay cell on a path within the setup margin gives way to the next shorter
  one (``sg13g2_dlygate4sd3_1`` to ``sd2``, ``sd1``, then ``sg13g2_buf_2``), and keeps the change
  only while every hold path through it keeps 0.04 ns. On the first round's layout this took
  setup from -0.139 to -0.059 ns (20 cells) in the ECO's own session.
- The sizing loop read a path's pins from the endpoint backwards and stopped at the first clock
  pin it met, so a path that ends on a clock gate's ``GATE`` was never sized; it now starts
  after the endpoint.
- Tried and left out: raising every cell of a failing path by one size where no stage is slow.
  On the first round's layout the only cell that could grow was the input buffer of
  ``mbist_op[0]``, and ``sg13g2_buf_16`` there made the path 0.010 ns worse (more load on the
  port).

ECO rounds of the quadrant, each round's start on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - round
     - start: setup / hold (ns), electrical pins
     - sweep: drivers, resized, buffered
     - sizing: cells larger, delay cells shorter, setup after (ns)
     - hold cells
     - nets routed again (detours)
     - diodes added after routing
   * - 1 (on ``base``)
     - -3.119 / -0.237, 74
     - 72, 64, 6
     - 33, 0, -0.470
     - 27
     - 990 (30)
     - 60
   * - 2
     - -0.139 / -0.041, 24
     - 52, 13, 37
     - 0, 20, -0.059
     - 9
     - 740 (13)
     - 29
   * - 3
     - -0.047 / +0.031, 22
     - 40, 29, 9
     - 8, 7, -0.039
     - 0
     - 621 (10)
     - 34

The rounds' start figures use the flow's constraints, which hold the ports to tighter budgets
than sign-off's (round 3's layout reads -0.106 ns there and -0.039 ns at sign-off). Each round's
global route took 11 to 14 s and its detailed route a few minutes; a round from sign-off's
extraction to GDS took about 12 minutes at 8 threads.

The rounds converge but leave a remainder, for two causes seen in the logs:

- Each round routes 600 to 1,000 nets again for about 100 changed cells, because legalising a
  larger or new cell moves its neighbours and every net of a moved cell loses its wires. The
  rerouted nets bring new slew and capacitance misses into the next round (22 to 24 a round).
- The antenna loop runs after the sweep and adds 30 to 60 diodes a round that no check after it
  sees. Round 3 put eight on one net, whose driver then reached a slew of 2.76 ns at sign-off.

Both have a fix that this pass did not run: unchanged cells locked during legalisation (only new
and resized cells move), and the electrical sweep repeated after the antenna loop on the nets
that got diodes.

A fourth round by hand
----------------------

A fourth round of the same script on round 3's layout, run by hand into variant ``eco4`` (not
a make target) and judged by ``signoff run signoff/puv_quadrant.toml -D variant=eco4 --only
timing``, cleared every slew pin but left setup at -0.057 ns (the same clock-gate enable) and
output setup at -0.055 ns (``mbist_fail[1]``), with the port skew unchanged: another round of
the same kind moves the misses rather than ending them.

Sign-off
--------

``signoff run signoff/puv_quadrant.toml --record`` on variant ``eco`` (round 3), signoff 1.6d,
whole run (DRC alone 1,842 s)::

    OPEN  electrical   slew/func,mbist,shift/slow_1p08V_125C: 11 pins over; worst
                       ANTENNA_374/A 2.761 ns (at most 2.507)
    OPEN  slack        setup/func,mbist,shift/slow_1p08V_125C: -0.038 ns, mbist_op[1] to
                       u_mbist_pins_gate.u_gate/GATE; 1 of 8381 endpoints
                       output_setup/func,mbist,shift/slow_1p08V_125C: -0.039 ns,
                       u_link_a.hdr_id[1] to stat_hdr_id[1]; 1 of 572 endpoints
    FAIL  clocks       port_skew/func,mbist/slow_1p08V_125C/core_clk: 0.542 ns (at most 0.5),
                       link_b_valid_q at 2.875 ns, mean 2.332 ns; 1 of 792 port registers
    PASS  lock, design, size, structure, crossings, antenna, placement, equiv, bench (15 of
          15), parasitics, corners, grid, coverage, macros, exceptions, constrained, sdc,
          routing, gatesim (24 of 24), power, mutants, rtl, ir, lvs, drc, goals
    SIGNOFF FAIL puv_quadrant (not signed off): 26 passed; failed: clocks; open: slack,
          electrical

Hold is +0.019 ns. The three misses and their causes:

- The setup miss runs from the input ``mbist_op[1]`` through a ``sg13g2_nor3_2`` and a
  ``sg13g2_nand3_1`` to the enable of the MBIST pins' clock gate, which the tree clocks about
  0.5 ns before the port registers' mean (its budget counts from that mean). No cell on it has a
  larger size that helps (the port buffer made it worse, above).
- The output miss is ``u_link_a.hdr_id[1]`` to ``stat_hdr_id[1]``, a status output without a
  register at its pin.
- The port skew comes from the tree: ``link_b_valid_q`` hangs behind a chain of nine
  ``sg13g2_buf_2`` that ``rebuild_delay_chains`` made from the tree builder's ``sg13g2_buf_16``
  chain to save idle power. The rebuild keeps each chain's delay within 0.03 ns of the
  original on the placement estimate, and the routed chain comes out slower. The previous
  pass's tree of ``sg13g2_buf_16`` chains passed this check.

The top
-------

The early top on the quadrant's views after its tree (``make BUILD=build/flow_early
VIEW_STAGE=cts route-top``, same flow) reached, at global route after repair, setup +0.192 ns
against the 0.2 ns margin and hold +0.022 ns with no overflow, and detailed route ended with no
violations after 2,167 s. A trial ECO round on it (OpenRCX parasitics of its ``5_route.odb``
in place of sign-off's, run by hand) started at -0.482 ns with 405 slew, capacitance and
fanout pins, grew 811 cells and buffered 411 nets, routed 4,885 nets again (62 s of global
route, 21 minutes of detailed route at 4 threads beside other runs) and ended with no routing
violations.

The final top
~~~~~~~~~~~~~

``make eco-top`` on the views of the quadrant's round 3 (``T_ECO_ROUNDS`` 1). The flow's own
figures: after the tree setup +0.202 ns and hold +0.030 ns; at global route after repair
setup -0.251 ns (worst ``u_peak_find.u_unit_gate.u_gate/GATE``) and hold +0.031 ns, with no
overflow (3 min 57 s of routing); detailed route to no violations in 33 minutes.

The ECO round on sign-off's extraction of that layout started at setup -1.713 ns, hold
-1.294 ns and 813 slew, capacitance and fanout pins. The sweep resized 1,360 drivers and
buffered 683 nets (22 left, driven from ports), sizing took the session's setup to +0.110 ns,
hold repair left no endpoint within its margin, and 7,241 nets were routed again (21 for their
detours; 95 s of global route). The antenna loop then added 420 diodes on 167 nets and a second
detailed route followed; the round took 35 minutes. A second round was stopped at its start,
to keep this pass's whole runs within the session, and the Makefile now asks for one.

The top's whole run is in ``runs/signoff.rst``.

Timing-driven placement
-----------------------

Both levels place with ``GPL_TIMING_DRIVEN = 1``. The earlier flow had it off on the claim that
scan stitching after global placement needs it off on this kit; no run showed that failure. With
it on, scan stitching (``flow/lib/scan.tcl``) ran at both levels in this pass, and the scan shift
through every chain of the final netlists passes: ``make netlist-checks-quadrant`` on the
quadrant's variant ``eco`` gave ``SCAN PASS puv_quadrant: 4 chains, 3877 flops, 1972 shift
cycles at 25 MHz, every length as listed, every bit intact at scan_out, every flop in place``,
and ``XCHECK PASS`` (7 outputs known in all 409 cycles); its bad inputs (two flops swapped, a
broken chain, a register without reset) failed as they must. The top's chains are below.

Second closure pass
===================

The same RTL (commit 0b24219). The quadrant restarts from its routed database (variant
``base``, unchanged) with a new ECO; the top is rebuilt from synthesis on the new quadrant's
views, with a new clock structure and supply-tap pins on the drawing grid. Figures are at the
slow corner with ``constraints/<level>/flow.sdc`` unless a line says that they are sign-off's.

ECO changes
-----------

Each from the first pass's record above:

- Legalising moves only what the round adds or resizes: every other placed cell is ``LOCKED``
  around ``detailed_placement`` and ``PLACED`` again after it (``legalise_changed``).
- Port skew: a port register clocked more than 0.4 ns after the registers' mean at slow takes
  its clock from an earlier net of its own branch, walking back through clock buffers only,
  never across a clock gate, to the first net at most 0.15 ns after the mean; buffers left
  without loads are removed (``flow/lib/port_clocks.tcl``). A round that finds such a register
  is not clean.
- After the antenna loop, the driver of each net that gained a diode in it grows two sizes of
  its family, and those nets are routed again (with one more antenna repair if needed).
- A port buffer whose net reaches more than 700 um gets repeaters (``sg13g2_buf_8``), one a
  group of loads 700 um long, chained from the far end, and the port buffer becomes a
  ``sg13g2_buf_8``. On the first pass's top, the ECO's ``sg13g2_buf_2`` at ``test_mode``
  drove 7 mm to the logic and the four quadrants (7.31 ns of slew, eight of its 49 slew pins).
- On a path that misses, sizing takes drivers from 0.15 ns of slew (0.3 ns otherwise).

Quadrant ECO rounds (``make eco-quadrant``, ``ECO_ROUNDS`` 3, logs
``build/flow/puv_quadrant/logs/ihp-sg13g2/puv_quadrant/eco<N>/6_0_eco.log``):

.. list-table::
   :header-rows: 1

   * - round
     - start: setup / hold (ns), electrical pins
     - sweep: drivers, resized, buffered
     - sizing: setup after (ns)
     - hold cells
     - cells held while legalising
     - nets routed again (detours)
     - nets with new diodes, drivers raised
   * - 1 (on ``base``)
     - -3.119 / -0.237, 74
     - 72, 64, 6
     - -0.003
     - 27
     - 32,887
     - 481 (30)
     - 15, 3
   * - 2
     - -0.201 / -0.048, 22
     - 34, 8, 24
     - -0.008
     - 4
     - 33,119
     - 181 (13)
     - 2, 2
   * - 3
     - -0.005 / +0.030, 22
     - 29, 18, 9
     - -0.005
     - 0
     - 33,182
     - 60 (8)
     - 1, 1

Against the first pass (990, 740 and 621 nets routed again), the rounds now route a few
hundred nets and fewer each round, and the start figures converge (-3.119, -0.201, -0.005 ns
against -3.119, -0.139, -0.047 ns). No port register was late at the flow's estimate in any
round. Round 1 ended with two nets over the antenna ratio by the router's own check, round 2
with none and round 3 with one; sign-off's antenna check judges the result below.

The top's clock structure
-------------------------

The first pass's top (flow 131f400) missed setup by 1.148 ns and hold by 0.834 ns on the
register port's offset registers, and port skew by 1.578 ns. The setup path runs from
``u_reg_if.access_wdata[9]``, clocked at 6.02 ns, through five ``sg13g2_dlygate4sd3_1`` (8 ns of
hold delay) to ``u_reg_if.g_offset[6].offset[9]``, clocked at 7.77 ns: 1.75 ns between two
registers of one unit, each behind chains of 7 to 30 ``delaybuf_*`` cells. The tree builder took
the four quadrants' clock pins as sinks with their views' insertion delay (2.0 ns at slow) and
padded every other branch with delay buffers to meet them; the trunk to the quadrants' pins,
built from ``sg13g2_buf_2`` and ``sg13g2_buf_4`` every 200 um across 7 mm, reached them at
4.4 ns.

The quadrants' pins now leave the tree before it is built (``flow/puv_top/clock_pre.tcl``) and
hang on a trunk of their own after it (``flow/lib/trunk.tcl``): 23 ``sg13g2_buf_16`` every
250 um from the ``core_clk`` port down to just above the pins' row and then west and east along
it. The top's tree gets delay at its root, shared by all its registers, if the quadrants come
late, and a quadrant that comes early gets ``sg13g2_buf_8`` stages in front of its pin, repeated
and legalised until each is within 0.06 ns of the registers' mean (``flow/puv_top/clock.tcl``).

Tree variants on the first pass's placed top (its ``3_place.odb``, the first pass's quadrant
views), each through the whole tree stage, judged by ``make clock-tree-report
CLOCK_TREE_DB=...`` (``scripts/clock_tree_report.tcl``: the flow's wire RC at slow, the
registers as sign-off's port budgets count them, 3,755 of them). Power is the top's clock group
from ``report_power`` on the same database:

.. list-table::
   :header-rows: 1

   * - variant
     - quadrant pins (ns)
     - quadrant registers (ns)
     - top registers: min / p5 / mean / p95 / max (ns)
     - clock power (mW)
   * - first pass: tree builder balances the pins, ``sg13g2_buf_2 sg13g2_buf_4``
     - 4.40 to 4.53
     - 6.40 to 6.53
     - 5.79 / 6.30 / 6.62 / 7.64 / 8.08
     - 7.69
   * - A: as first pass, ``sg13g2_buf_4 buf_8 buf_16``
     - 3.28 to 3.40
     - 5.29 to 5.41
     - 5.08 / 5.11 / 5.40 / 5.98 / 6.26
     - 14.8
   * - B: as first pass, ``sg13g2_buf_8 buf_16``, 400 um
     - 3.02 to 3.07
     - 5.03 to 5.07
     - 4.71 / 4.84 / 5.10 / 5.63 / 5.88
     - 13.8
   * - D: own trunk, ``sg13g2_buf_4 buf_8 buf_16``
     - 2.05 to 2.20
     - 4.06 to 4.20
     - 3.91 / 4.03 / 4.24 / 4.66 / 4.75
     - 14.6
   * - E: own trunk, tree buffer ``sg13g2_buf_16``
     - 2.64 to 2.72
     - 4.65 to 4.72
     - 4.39 / 4.43 / 4.71 / 5.24 / 5.48
     - 14.5
   * - F: own trunk, tree buffer ``sg13g2_buf_8``
     - 2.54 to 2.72
     - 4.55 to 4.72
     - 4.52 / 4.56 / 4.85 / 5.46 / 5.69
     - 10.1
   * - G (taken): own trunk, ``sg13g2_buf_2 sg13g2_buf_4``
     - 3.73 to 3.81
     - 5.74 to 5.81
     - 5.42 / 5.57 / 5.81 / 6.30 / 6.76
     - 8.16

Variant G takes 0.8 ns off the registers' mean, halves their spread (p5 to p95 0.74 ns against
1.35, min to max 1.34 against 2.29) and puts the quadrants' registers on the top's mean, for
0.47 mW more clock power; the large-buffer trees (A, B, D, E) spread the registers less but
double the clock power, which runs with or without beam and would add about five points to the
idle ratio. In every variant the tree builder still builds a separate tree for the root's 69
ungated registers (``core_clk_regs``) behind a chain of about 23 delay buffers, to meet the
gated branches: at G's global route, the scan path from ``u_hist_sum.g_group[1]
.group_total[65]`` (clock at 4.34 ns) to ``u_xing_seq.token_filled[9]`` (6.11 ns) missed hold by
0.56 ns on the estimate, which the flow's hold repair did not mend (variant G run by hand
into a scratch folder, on the first pass's quadrant views).

The top on the new quadrant
---------------------------

``make eco-top`` on the views of the quadrant's new round 3 (``T_ECO_ROUNDS`` 1). The flow's own
figures: the tree stage put 23 ``sg13g2_buf_16`` on the trunk and no delay at the root, and the
padding left the quadrants' registers -0.046, +0.035, +0.008 and -0.035 ns from the top's mean;
at global route after repair, setup +0.202 ns (against the 0.2 ns margin) and hold -0.049 ns on
one scan input, no overflow (the first pass read -0.251 ns there); detailed route to no
violations in 33 minutes.

The ECO round on sign-off's extraction of that layout started at setup -1.270 ns, hold
-0.991 ns and 665 slew, capacitance and fanout pins (first pass: -1.713, -1.294, 813). The
sweep resized 1,303 drivers and buffered 673 nets (19 left), sizing took the session's setup to
+0.147 ns, three port buffers went in with four repeaters on their long nets, 38,189 unchanged
cells were held while legalising, and 4,783 nets were routed again (23 for their detours;
first pass 7,241). 145 nets gained diodes in the antenna loop; 35 of their drivers were raised
and routed again.

Sign-off's whole run is in ``runs/signoff.rst``. Against the first pass it reads setup -0.290
ns on 10 endpoints (was -1.148 on 35), hold -0.133 ns at slow on 20 (was -0.834, and now
passes at typ and fast), 29 slew and 26 capacitance pins (was 49 and 17), port skew 0.569 ns on
one register (was 1.578 on 29), and DRC on the routine decks is clean, the supply taps' pins included. It also shows
two new defects, both of this pass's ECO:

- Two nets open, ``hist_count0[438]`` and ``net27106``: the input and output of ``wire27114``,
  one of the 35 raised drivers. Its Metal1 pins are not reached by the routing to
  ``quadrant_diode_400`` and ``ANTENNA_731``. The raise legalises the driver (it may move),
  takes the wires off its nets, and routes globally and in detail again, then repairs antennas
  once more; which of these left the nets open was not found in this pass.
- Clock slew 321.6 ps at typ on 73 pins (at most 150): the leaves of the tree builder's separate
  tree for the root's ungated registers (``core_clk_regs``), one of them driving 9 sinks and
  258 fF. The same tree carries the setup path's launch register at 6.85 ns, behind about 23
  delay buffers that balance it against the gated branches.

Third closure pass
------------------

The build machine was replaced between passes, so both levels were built again from the
committed files (``make final-quadrant``, then ``make eco-top``), at 8 threads. The quadrant's
routed layout came out as before: sign-off's extraction of it put setup at -3.119 ns, hold at
-0.237 ns and 74 slew, capacitance and fanout pins over at the ECO's start, the same figures as
the second pass. The quadrant ran from synthesis to GDS in 67 minutes.

Changes (commits d372090, 1ec97d9 and the commit that records this pass):

- The ECO's search for port registers follows any run of buffers and hold delay cells from a
  port (``::port_registers_deep`` in ``flow/lib/port_clocks.tcl``). On the quadrant it finds
  787 port registers at the tree stage where the one-buffer search found 671, and
  ``link_b_valid_q`` among them.
- A port register clocked over 0.4 ns before the mean gets ``sg13g2_buf_2`` stages in front of
  its clock pin (the top's ``u_mbist_ctrl.mbist_bg[1]`` was 0.569 ns early in the second pass).
- The pass after the antenna loop raises a driver only in place (where the wider cell fits in
  its row) and only with 0.2 ns of hold slack through it; it no longer legalises. The second
  pass's two open nets came from a raised driver that the legaliser had moved.
- A delay cell or buffer that the round's hold repair added, whose net estimates over 0.12 pF
  (0.26 fF per um of half-perimeter and 4 fF a load), gets a ``sg13g2_buf_8`` behind it.
- Every ECO round's layout must pass ``signoff run --only routing`` before the next round starts
  or the stage ends (``scripts/signoff_status.py``; ``make signoff-status-fails`` shows it
  refusing a failed report, a report without the check and a missing report).
- The top's tree stage shortens delay chains whose registers sit over 0.15 ns after the mean
  (``trim_late_chains``), and raises clock buffers whose loads see over 0.17 ns of slew at slow
  with placement's estimate (``size_clock_slews``), both in ``flow/lib/trunk.tcl``.

The quadrant's late port register, three tries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each try is the full three-round ECO from the same routed layout; figures are sign-off's
(``signoff run signoff/puv_quadrant.toml --only slack,clocks,electrical``) on round 3.

.. list-table::
   :header-rows: 1

   * - how the trim moves ``link_b_valid_q``
     - port skew
     - clock slew at typ
     - setup / hold (ns)
   * - onto the earlier tree net itself (d372090)
     - passes
     - 225.64 ps at its clock pin (at most 150): the net's driver sits 1.6 mm away
     - +0.027 / +0.036
   * - through a ``sg13g2_buf_8`` beside that net's driver (1ec97d9)
     - passes
     - 176.54 ps: the buffer drives the same 1.6 mm
     - +0.022 / +0.041
   * - through a ``sg13g2_buf_8`` beside the register (this pass's final flow)
     - passes
     - passes
     - +0.030 / +0.044

In the third try each round sees the register late again (round 1 moves it from 2.753 to
2.424 ns against a mean of 2.220, round 2 from 2.707 to 2.501, round 3 from 2.689 to 2.495),
since the tree's ``sg13g2_buf_16`` now drives the long wire into the new buffer; the last
round's placement is the one that sign-off judged. The third try was run in a second checkout
of the same commit, beside the top's flow, from a copy of the routed quadrant.

The top of this pass
~~~~~~~~~~~~~~~~~~~~

``make eco-top`` with the flow of commit 1ec97d9, on the views of the quadrant's second try
(the third try ran in a second checkout at the same time, so the top could not wait for it).
The flow's own figures, from the stage logs:

- Tree stage: the delay chain in front of the root's 69 ungated registers left them 0.302 ns
  after the mean on placement's estimate; two of its buffers went and left them 0.125 ns after
  it (``FLW-0060``). 94 clock buffers grew one size for slew (``FLW-0062``), and 40 buffers
  split clock nets to a fanout of 8. The trunk padding left the four quadrants' registers
  +0.009, -0.014, -0.008 and +0.022 ns from the top's mean after four passes. The first try
  of the chain trim stopped the stage (a chain of ``reg_clk``'s tree has no ``core_clk``
  arrival); 1ec97d9 skips such chains.
- Global route, after repair: setup +0.202 ns against the 0.2 ns margin, hold -0.085 ns (TNS
  -0.165 ns) after 100 hold buffers took it from -0.519 ns; no overflow.
- Detailed route: 39 minutes at 8 threads beside the quadrant's ECO, no violations.
- ECO round on sign-off's extraction: start setup -1.391 ns, hold -0.371 ns, 797 slew,
  capacitance and fanout pins, 48 port registers over 0.4 ns off the mean (second pass:
  -1.270, -0.991, 665). Four output registers of ``u_veto_out`` moved to earlier nets; 44 more
  (``word_peaks_q``, about 0.60 ns after the mean of 5.008 ns) sit behind a clock gate with no
  earlier net on their branch (``FLW-0053``). The sweep resized 1,332 drivers and buffered 693
  nets (21 left); sizing took the session's setup from -0.226 to +0.145 ns; no hold delay cell
  was needed; 4 new cells got a buffer for their long nets; 38,258 cells held while
  legalising; 5,017 nets routed again (44 for detours). After the antenna loop 134 nets had
  new diodes: 9 drivers grew in place, 10 kept their size (no room or under 0.2 ns of hold
  slack).

Sign-off's whole run of this top (``runs/signoff.rst``, "Third closure pass") against the
second pass: routing passes (the two open nets are gone, and every ECO round now has to pass
that check); clock slew 259.6 ps at typ on 9 pins (was 321.6 on 73) and the shift skew passes
(was 1.251 ns); but setup -0.425 ns on 5 endpoints (was -0.290 on 10), from the quadrants'
histogram outputs (``u_quad0/hist_count[600]``) into the band's group sums; hold -0.299 ns at
slow, -0.134 at typ and -0.077 at fast on scan paths from ``u_xing_seq.id_pipe`` into
``u_veto_out.errors_before`` and ``errors_last``; 27 slew pins on the hold delay cells that the
global-route repair put in front of the register port's offsets (2.821 ns; the ECO's new
check only covers cells of its own round) and 11 capacitance pins on group-sum registers
(333 fF); and port skew 0.800 ns with 49 of 55 port registers over (worst
``u_veto_out.veto_valid`` at 6.004 ns against a mean of 5.204). The mean of the second pass's
run was 6.16 ns: the sized clock buffers took the top's registers about 0.96 ns earlier, while
the ECO's log shows 44 output registers of ``u_veto_out`` about 0.6 ns after the mean behind
their clock gate, on a branch that neither the chain trim nor the ECO's port trim shortens.
Which of the 49 sit on that branch, and whether the hold misses into ``u_veto_out`` come from
it too, was not read in this pass. Sizing that branch with the rest, or padding the other port
registers to it, is the next step.

Fourth closure pass
-------------------

The top built on the passing quadrant (its layout and views from the third pass's third try,
flow df7d1a7, copied into this build), with a reordered tree stage (commit 253782a).

What the third pass's top showed, read on its sign-off extraction at slow (an own ``openroad``
session on the run's ``layout/final.odb`` and ``parasitics/slow_1p08V_125C.spef``, tracing each
port register's clock back to the port):

- The registers' mean was 5.204 ns. The root's ungated registers (``u_veto_out.veto_valid``,
  ``u_core_reset``, ``u_xing_seq.ref_select`` and the rest of the tree builder's separate tree)
  sat at 5.86 to 6.00 ns: a delay chain of 23 buffers (3.4 ns) in front of a nine-level tree of
  ``sg13g2_buf_4``. ``u_veto_out``'s 48 output registers sat at 5.72 to 5.75 ns behind a chain
  of 15 delay buffers above their clock gate, which the chain trim never saw, since its walk
  from a chain to its registers stopped at clock gates. The quadrants' pins came at 3.73 to
  3.82 ns, 5.72 to 5.81 ns with the view's 1.988 ns.
- All three had been balanced before ``size_clock_slews`` ran; the sized buffers took the rest
  of the tree, and so the mean, about 0.96 ns earlier (6.16 ns in the second pass).
- The hold misses (-0.299 ns at slow) are the same cause: ``u_xing_seq.id_pipe[6]`` launches at
  5.06 ns from its gated branch, ``u_veto_out.errors_before[3]`` captures at 6.51 ns (derated)
  on the root's tree; the 0.61 ns delay cell in front of its scan input was not enough.
- The clock slew misses (259.6 ps at typ) are on leaves of the root's tree: the leaf net of
  ``clkbuf_4_2__f_core_clk_regs`` runs 840 um, from x = 1,541 to 2,381 um.
- The setup misses (-0.425 ns) start at ``u_quad0/hist_count[600]``: the quadrant's output drives
  344 fF of wire to a ``sg13g2_buf_16`` that drives 882 fF (a ``sg13g2_nand2_1`` behind it takes
  1.66 ns), into ``u_pair01.g_group[7].group_sum[52]``.

The tree stage now runs, in this order: the delay chains rebuilt from ``sg13g2_buf_2``; the
fanout split; ``split_long_clock_nets 400`` (a leaf net whose loads span over 400 um gets its
loads in groups of at most 200 um, each behind a ``sg13g2_buf_4``); ``size_clock_slews``; the
chain trim at 0.1 ns, whose walk now passes clock gates; the quadrants' trunk, root delay and
padding; port register balancing; the fanout split and sizing again for the balancing's own
buffers; a report of every port register against the mean (``clock_balance.txt``). After global
route's stock repair, ``flow/puv_top/post_grt.tcl`` runs the electrical repair once more on
global route's parasitics, since the hold delay cells of that repair had had none.

The flow's own figures, from the stage logs of ``make eco-top``:

- Tree stage: the fanout split added 40 buffers, ``split_long_clock_nets`` split 16 leaf nets
  behind 38 ``sg13g2_buf_4``, and 83 clock buffers grew a size for slew (``FLW-0062``). After
  that the chain trim shortened 13 chains by 41 buffers (``FLW-0060``): the root's 69 ungated
  registers from 0.854 to 0.053 ns after the mean (9 buffers), a chain of 593 registers from
  0.549 to 0.082 ns, one of 212 from 0.637 to 0.030 ns. The quadrants needed no delay at the
  root of the top's tree and ended +0.029, -0.031, -0.035 and -0.059 ns from the top's mean; 2
  port registers of ``reg_clk`` were moved behind delay buffers; the second sizing raised 7
  buffers. ``clock_balance.txt``: mean 4.923 ns at slow on placement's estimate, every core_clk
  port register 0.075 to 0.127 ns after it, the quadrants within 0.044 ns.
- Global route: no overflow. The stock repair fixed setup with 52 buffers and 75 larger cells
  and hold at 247 of 248 endpoints (worst left ``u_quad2/cfg_offset_a[4]``, -0.154 ns); the
  electrical repair after it added 27 cells (``FLW-0066``, 4 slew and 12 fanout violations
  found). On global route's parasitics the stage ends at setup -0.17 ns and hold -0.15 ns
  (placement's estimate of the same database reads -1.09 ns, on ``u_reg_if``'s read-word pick).
- Detailed route: no violations after the router's passes, 7,306,300 um of wire; 52 minutes at
  8 threads.
- ECO round on sign-off's extraction: start setup -1.615 ns, hold -0.245 ns, 807 slew,
  capacitance and fanout pins, 4 port registers over 0.4 ns off the mean (third pass: -1.391,
  -0.371, 797 and 48). The sweep resized 1,337 drivers and buffered 657 nets (18 left); sizing
  took the session's setup to +0.123 ns; no hold delay cell was needed; 10 new cells got a
  buffer for their long nets; 37,458 cells held while legalising; 5,311 nets routed again (30
  for detours); routing gate passed.
- The port trim moved the 4 late output registers of ``u_veto_out`` (0.40 to 0.57 ns after the
  ECO's mean of 4.576 ns) onto the output net of their clock gate, each behind a
  ``sg13g2_buf_8``. That net is driven by the gate itself, a ``sg13g2_slgcp_1``: its four new
  loads made the gate slower, and the trim then found 18 more of the gate's registers 0.626 to
  0.630 ns after the mean, with no earlier net (``FLW-0053``). The trim should not load a net
  that a clock gate drives; that change is in ``flow/lib/port_clocks.tcl``, which the signed-off
  quadrant's ECO also runs, and was left for a later pass.

Read on the routed layout before the ECO (an own session on ``base/6_final.odb`` with the ECO's
slow extraction): the registers' mean was 4.576 ns, 0.35 ns earlier than the tree stage's
estimate of 4.923 ns; ``u_veto_out.veto_valid`` at 4.67 ns (+0.09); the 48 output registers
behind ``u_veto_out``'s gate at about 4.97 ns (+0.39), their delay mostly the 15 delay buffers
above the gate (1.5 ns); ``u_quad0``'s pin at 2.923 ns, 4.911 ns with the view's latency
(+0.34). Where the delay is wire the routed tree came faster than estimated, and where it is
cells it did not. The routed top's clock nets (its DEF) run 21 mm on Metal2, 30 on Metal3, 26
on Metal4, 80 on Metal5 and 10 on TopMetal1, 1.02 ohm and 0.126 fF per um by the platform's
layer figures, while the platform's clock wire figure, which the tree stage used, is 2.49 ohm
and 0.145 fF per um.

Sign-off's whole run of this top (``signoff run signoff/puv_top.toml --record``, flow 253782a,
about 41 minutes beside the second top's routing): ``SIGNOFF FAIL``, 24 passed. Against the
third pass:

- LVS and levels now pass in substance: the top's ten LVS items pass (782,505 instances,
  38,891 nets, 700 ports) and levels finds the quadrant's own run passing on the same GDS; both
  end as FAIL only because their pending rows (written for the third pass) have nothing left
  under them. Those rows are gone.
- Clock slew passes (116.1 ps at typ, was 259.6 ps on 9 pins); DRC clean on the routine decks
  (590 rules, 2,102 s); routing, IR (VDD 0.4375%, VSS 0.4259%) and power (199.3 mW, each
  quadrant counted with the 42.62 mW of its own run; the third pass's 29.62 mW had counted the
  quadrants as nothing, since no run of theirs had judged that GDS) pass.
- Setup -0.104 ns (2 endpoints, ``u_pair01.g_group[2].west_valid`` to its ``group_sum[5]``; was
  -0.425 on 5); hold -0.084 ns at slow (3 endpoints, ``u_reg_if.access_wdata[1]`` to
  ``g_offset[1].offset[1]``), -0.025 at typ and -0.013 at fast (one scan path into
  ``u_xing_seq.token_filled[16]``), was -0.299 / -0.134 / -0.077.
- Port skew 0.626 ns at slow (25 of 55; ``u_veto_out.word_peaks_q[12]`` at 5.541 ns against
  sign-off's mean of 4.915 ns): the registers that the ECO's trim left behind the loaded gate.
  Typical and fast pass (0.354 and 0.231 ns).
- Slew 9 pins at slow (the offsets' D pins, 3.049 ns, on the 3.9 mm write-data net) and
  capacitance 21 pins (group-sum registers, up to 376 fF).

The second top of this pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flow 024f7cc: the tree stage estimates clock wires at the routed figure
(``flow/puv_top/clock_rc.tcl``, 1.02 ohm and 0.126 fF per um, the capacitance scaled by corner
as ``flow/lib/layer_rc.tcl`` scales it), and the top's ECO first puts repeaters on long nets
(``flow/puv_top/long_nets.tcl``, through ``flow/puv_top/eco_hook.tcl``). Run in a second
checkout of the same commit, from the first top's placement, beside the first top's whole run.
On the first top's ECO layout with its sign-off extraction, the repeater step finds 24 nets
and adds 42 ``sg13g2_buf_8``, and the misses at slow go from 30 to 11 on the session's estimate.
The trim's loading of the clock gate's output (above) was not changed, since it lives in the
ECO file that the signed-off quadrant shares.

- Tree stage: 40 fanout buffers, 16 long leaves split behind 38 buffers, 55 clock buffers
  raised; 14 chains shortened by 37 buffers (the root's registers from 0.868 to 0.045 ns after
  the mean); no root delay; quadrants -0.013, +0.033, -0.058 and -0.015 ns after padding; 12
  port registers moved behind delay buffers; ``clock_balance.txt``: mean 4.239 ns, core_clk
  port registers -0.052 to +0.170 ns from it, quadrants within 0.050 ns.
- Global route: no overflow; the stock repair put in 103 hold buffers at global route (201
  after the tree); the stage ends at setup +0.13 ns and hold +0.03 ns on global route's
  parasitics (the first top: -0.17 and -0.15).
- Detailed route: no violations, 40 minutes at 8 threads beside the first top's whole run.
- ECO round on sign-off's extraction: start setup -2.079 ns, hold -0.226 ns, 767 slew,
  capacitance and fanout pins, and no port register over 0.4 ns off the mean (the first top:
  4). The repeater step put 438 ``sg13g2_buf_8`` on 340 long nets with misses; the sweep then
  resized 1,328 drivers and buffered 687 nets (18 left); sizing took the session's setup to
  +0.431 ns; the session's hold repair put in 55 buffers for 58 endpoints and left none; 6,083
  nets routed again (83 for detours); routing gate passed. The final stage and the round took
  53 minutes.

Sign-off's whole run of the second top (``runs/signoff.rst``, "Fourth closure pass"):
``SIGNOFF OPEN``, 26 passed, every miss under a pending row. Against the first top: setup
-0.010 ns on 3 endpoints (was -0.104 on 2); port skew 0.608 ns on one register (was 0.626 on
25), ``u_mbist_ctrl.mbist_bg[1]`` 0.61 ns before the mean, where the first top's late
``u_veto_out`` registers now sit inside the limit; hold -0.268 ns at slow on 61 endpoints (was
-0.084 on 3), -0.075 at typ, -0.036 at fast; 14 slew and 33 capacitance pins (was 9 and 21).

What the hold misses are, read in sign-off's ``hold.rpt`` at slow: the quadrants' ``hist_valid``
(and like outputs) reach ``u_hist_sum``'s ``east_valid`` and ``west_valid`` registers at about
5.35 ns (pin clock 2.355 ns, the view's clock-to-output 2.751 ns), while those registers are
clocked at 5.84 ns, at the end of a separate tree of ten ``sg13g2_buf_4`` levels that the tree
builder made for ``u_hist_sum``'s ungated registers (``clk_regs``), 0.93 ns after sign-off's mean
of 4.909 ns. The ECO's session (sign-off's extraction, both corners loaded) found 58 hold
endpoints, put in 55 buffers and saw none left; sign-off did not agree, which was not read
further. Sign-off's mean is set mostly by the quadrants' registers (their pin plus the view's
latency), which came later than the top's own registers once routed (``u_quad0`` 0.34 ns after
them on the first top's routed layout; not read on the second); the flow balances against the
top's registers alone.

Both tops are kept in the record; the second is this pass's result, since it is what the
current flow builds.

Own measurements of the fourth pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the quadrant's final layout (third pass, unchanged) and the second top's, by their make
targets, beside the second top's whole run:

- ``make netlist-checks-quadrant``: ``SCAN PASS puv_quadrant: 4 chains, 3877 flops``, ``XCHECK
  PASS puv_quadrant: 7 outputs (21 bits) known in all 409 cycles``; the swap, break and no-reset
  inputs fail as they must.
- ``make netlist-checks-top``: ``SCAN PASS puv_top: 20 chains, 19315 flops, 1972 shift cycles
  at 25 MHz``, ``XCHECK PASS puv_top: 5 outputs (102 bits)``, ``MBIST PASS puv_top: March C-
  done within 61680 core cycles of its start, MBIST_FAIL 0000``; with a stuck bit planted,
  ``MBIST FAIL ... MBIST_FAIL 0040``, as it must.
- ``make clock-gating``: ``Clock gating: PASS, 97.83% of 19315 flops behind clock gates``.
- ``make floorplan-check-final``: utilization 47.1% (563,150 um2 of cells over 1,194,825 um2),
  channels 39.84 um, band 444.78 um, outline 7,074.24 x 1,572.48 um (4.499:1), six taps a rail;
  every item passes.
- ``make flat-timing`` (FAIL)::

      mode   corner paths               setup_ns  setup_tns   hold_ns   hold_tns
      func   slow  boundary all           0.520      0.000    -0.175     -2.883
      func   slow  design                -0.024     -0.063    -0.175     -3.396
      func   fast  boundary all           2.327      0.000     0.027      0.000
      func   fast  design                 2.327      0.000    -0.036     -0.081

  (mbist as func; shift setup passes, hold as func.) Flat, the boundary hold at slow reads
  -0.175 ns where sign-off, timing the quadrants by their views, reads -0.268 ns.
- ``make power-ratios`` (FAIL): ``idle 21.9% (limit 15%), partial 57.1% (limit 55%) of full load
  140.31 mW``; the top's cells 27.95, 15.80 and 6.21 mW, each quadrant's about 28.1, 16.1 and
  6.13 mW at full, partial and idle load.
- ``make ir-drop`` (PASS): at 1.25 times full load, VDD 0.639% (top 0.514%, quadrant 0.125%),
  VSS 0.782% (top 0.498%, quadrant 0.284%) against 2.0%.
- ``make layout-pictures``: ``runs/puv_top_routed.png`` (the second top's routing),
  ``runs/puv_top_density.png`` and ``runs/puv_quadrant_density.png`` (cell area per bin of the
  final layouts), ``runs/puv_top_ir.png`` and ``runs/puv_quadrant_ir.png`` (VDD drop of the
  levels' latest whole sign-off runs: 5.24 mV, 0.437%, and 0.52 mV, 0.043%).
  ``runs/puv_quadrant_routed.png`` is not made by that target and was not redrawn.

Fifth closure pass
------------------

Further ECO rounds on the fourth pass's second top (flow 024f7cc, its round-1 layout
``eco1``), each round run by hand with the Makefile's round commands (``prev=ecoN``), then read
by ``signoff run signoff/puv_top.toml -D variant=ecoN --only parasitics,slack,clocks,electrical``.
No whole sign-off run was made in this pass. Figures are sign-off's, at slow unless named.

.. list-table::
   :header-rows: 1

   * - layout
     - flow of the round
     - setup (ns, endpoints)
     - hold (ns, endpoints)
     - port skew (ns)
     - slew / capacitance pins
   * - eco1 (fourth pass, whole run)
     - 024f7cc
     - -0.010 (3)
     - -0.268 (61); typ -0.075, fast -0.036
     - 0.608
     - 14 / 33
   * - eco2
     - same scripts
     - -0.168 (11)
     - -0.013 (2); typ and fast pass
     - 0.614
     - 1 / 6
   * - eco3
     - and ``flow/puv_top/macro_port_clocks.tcl``
     - -0.136 (11)
     - -0.030 (19); typ and fast pass
     - pass
     - 0 / 3
   * - eco4
     - and sweep 2.40 ns / 0.29 pF, margins 0.15 / 0.08 ns, repeaters 300 / 400 um
     - -0.340 (12; ``core_rst_n`` to ``u_quad0/core_rst_n``)
     - pass at slow and typ; output hold -0.007 ns at fast (3, ``veto_word``)
     - pass
     - 2 / 1

Findings:

- Sign-off's mean clock arrival is the top's own registers' (the quadrants, as macros, are left
  out): an own session on ``eco1`` with sign-off's extraction and ``::clock_arrival::measure``
  read 4.9086 ns, sign-off's 4.909. The fourth pass's notes, which put the mean on the
  quadrants' registers, were wrong. The port-skew miss came instead from the register set:
  ``u_mbist_ctrl.mbist_bg[1]`` drives quadrant pins, and the ECO's port search
  (``flow/lib/port_clocks.tcl``) starts from the top's ports alone. The 18 ``u_mbist_ctrl``
  registers that drive quadrant inputs sat 0.58 to 0.61 ns before the mean.
  ``flow/puv_top/macro_port_clocks.tcl`` (top ECO hook) pads each such register more than
  0.4 ns early; in round 3 it moved all 18 to 0.13 to 0.15 ns before the mean (90
  ``sg13g2_buf_2``), and the clocks check passes from then on.
- The rounds do not converge to zero: each round's sweep acts on about 1,000 to 1,500 drivers
  (its limits 10% inside sign-off's), while 42 to 76 pins are over sign-off's limits at its
  start, and the resized and buffered drivers and 2,200 to 3,600 rerouted nets leave new misses
  of 0.03 to 0.34 ns on paths that the round's session had timed as passing. Round 4 with
  tighter sweep limits and larger margins (``T_ECO_SWEEP_SLEW`` and the other new Makefile
  variables; ``flow/lib/eco.tcl`` keeps its own values when they are empty, so the quadrant's
  rounds are unchanged) mended hold but left setup at -0.340 ns, so those settings are not the
  flow's.
- Repair margins at global route: a second checkout rebuilt the same top from its tree with
  ``CAP_MARGIN`` and ``SLEW_MARGIN`` of 20 at global route. The stage ended at -0.94 ns on its own
  estimate (+0.13 without), detailed routing took 63 minutes (40 without), and sign-off's
  extraction of the routed layout read setup -1.399 ns, hold -0.222 ns and 659 pins (without:
  -2.079, -0.226 and 767). The run was stopped there; the flow keeps no margin.

The layout of record for this pass is ``eco3`` (the ``eco`` link). ``make eco-top`` at this
commit runs three rounds with the padding step in each; it was not run from the start in this
pass (rounds 1 and 2 ran without the padding step), so its result may differ from ``eco3``.
The extra-rules DRC (``signoff/puv_top_extra.toml --only drc``) was started on ``eco3``'s GDS
and had not ended when this record was written.

Sixth closure pass
------------------

More ECO rounds on the fifth pass's ``eco3``, each run by hand with the Makefile's round command
(``prev=ecoN``, one round) and the flow of this record's commit as it stood at that round, then
read by ``signoff run signoff/puv_top.toml -D variant=ecoN --only
parasitics,slack,clocks,electrical`` (figures are sign-off's, at slow unless named; hold at typ
and fast passes on every row).

Why the rounds did not converge. A probe session on ``eco3`` with sign-off's extraction
(``report_check_types`` after the sweep's own ``set_max_capacitance 0.285``) listed 1,010
capacitance violators, against 3 under the library's limits. A design-wide
``set_max_capacitance`` overrides every pin's Liberty limit: the library's default is 0.3 pF,
but its larger cells allow 0.6 to 4.8 pF, so the sweep took nearly every ``sg13g2_buf_8`` and
``buf_16`` that drives 0.3 to 1.0 pF, grew what could grow and put a ``buf_8`` behind the rest
(round 3 of the fifth pass: 1,307 drivers, 727 resized, 563 buffered). The 563 new nets have
no extraction in the round's session, so its timing after the sweep read +0.087 ns where
sign-off then read -0.136 ns, and about 3,000 nets were routed again each round. The fix
(``ECO_SWEEP_PER_PIN``, the top only, so that the quadrant's signed-off rounds stay as they
were) counts a capacitance pin only when its load is over its own Liberty limit scaled by
``ECO_SWEEP_CAP`` over the library's default (5% inside at 0.285). A round that started (as
``eco5``) with the old sweep at 2.375 ns / 0.285 pF acted on 1,006 drivers again and was
stopped before detailed routing.

.. list-table::
   :header-rows: 1

   * - layout
     - from
     - what the round changed
     - setup (ns, endpoints)
     - hold at slow (ns)
     - slew / capacitance pins, clocks
   * - eco3 (fifth pass)
     - eco2
     - old sweep: 1,307 drivers; 2,998 nets routed again
     - -0.136 (11)
     - -0.030 (19)
     - 0 / 3, pass
   * - eco6
     - eco3
     - sweep per pin: 10 drivers (6 resized, 4 buffered); 23 cells larger; 48 hold buffers;
       208 nets routed again
     - -0.339 (10; ``u_xing_seq.ref_select[0]`` to ``rd_xing[9]``)
     - pass (+0.008)
     - 0 / 0, pass
   * - eco7
     - eco6
     - repeaters on nets of missing paths (``flow/puv_top/long_nets.tcl``): 4 ``buf_8`` on 2
       nets, 2 cells larger; 30 nets routed again
     - -0.090 (8; same path)
     - pass (+0.007)
     - 0 / 0, pass
   * - eco8
     - eco7
     - a ``buf_8`` behind a driver that can't grow (``sg13g2_nand3_1`` at 1.03 ns of slew,
       ``ECO_STUCK_BUFFERS``); 2 nets routed again
     - -0.084 (6; ``ref_select[1]`` to ``rd_xing[9]``)
     - pass (+0.007)
     - 0 / 0, pass
   * - eco9
     - eco8
     - repeaters on every missing path to an endpoint (``-endpoint_path_count 20``): 6 ``buf_8``
       on two more ``buf_16`` nets of 1.77 and 1.86 mm; 43 nets routed again
     - -0.161 (10; same path, its two long nets 0.08 ns slower with the repeaters)
     - pass (+0.007)
     - 0 / 0, pass

Findings:

- With the sweep per pin a round touches tens of nets, not thousands, and its session's
  timing stays near sign-off's; hold and the electrical checks passed from ``eco6`` on.
- Sizing upsized ``eco_drive_0_2130337`` (``buf_8`` to ``buf_16``, 551 fF of wire) on the path
  that ``eco6`` then missed by 0.339 ns: the resized cell's net was routed again and its wire
  delay rose from 0.94 to 1.16 ns. Repeaters every 500 um mended that net in ``eco7`` (1.30 to
  0.95 ns for the stage), but on the two nets of the next path they were 0.08 ns slower than
  the single ``buf_16`` (``eco9``), so only the worst path to each endpoint gets them.
- Every remaining miss ends at ``u_xing_seq.rd_xing``, whose clock, through ``u_slot_gate`` and
  fifteen ``sg13g2_buf_2`` delay stages, arrives 0.75 ns before that of the ``ref_select``
  registers that launch the paths. ``flow/puv_top/useful_skew.tcl`` gives a register that
  captures a setup miss ``sg13g2_buf_2`` stages in front of its clock pin while its hold and the
  paths that it launches have the room.
