Whole sign-off runs on the routed levels
=======================================

First pass
----------

Both levels were routed to GDS on the RTL of commit 64c45c5 (the RTL freeze) and then taken
through the ECO stage (``flow/lib/eco.tcl``, flow variant ``eco``), which repairs against the
sign-off command's own extraction of the routed database. Each level then had a whole
``signoff run`` (``-j 4 --record``), the quadrant first. The figures below are the command's
own lines.

Quadrant, first pass
~~~~~~~~~~~~~~~~~~~~

Before the ECO stage (flow of commit a178b0e)::

    FAIL  slack        setup/func/slow_1p08V_125C: -0.88564 ns, win_hi_q[6]$_DFF_P_/Q to
                       u_mask.masked_b[120]$_DFF_P_/D; 177 of 8247 endpoints miss
                       hold/func/fast_1p32V_m40C: -0.01734 ns, link_b_data[11] to
                       link_b_data_q[11]$_DFF_P_/D; 37 of 8247 endpoints miss
    FAIL  electrical   slew 15 pins, capacitance 18 pins over at slow
    FAIL  gatesim      mbist_fault: register 0x0064 read 0x00004444, expected MBIST_FAIL 4644
    PASS  drc, lvs, antenna, routing, grid, ir, power, equiv, rtl, coverage, mutants and the rest

The gate-level failure was the bench's macro model: the flattened netlist names the macro
``u_quad2.u_u_bank_a.u_ram1``, so the second fault was never planted. The model now matches a
fault's name level by level.

The first ECO round fixed setup by 62 resized cells but read -0.284 ns at sign-off against
+0.055 ns in its own estimate, and its hold repair put delay cells between three ``scan_in``
pins and their buffers (``port_buffers`` failed). The second round keeps port nets untouched,
repairs setup with 0.35 ns of margin and slew and capacitance with 20%, puts a delay cell in
front of every hold endpoint that repair leaves (54), and repeats antenna repair and routing
until clean (69, 4, 1, 0 nets). After it::

    SIGNOFF FAIL puv_quadrant (not signed off): 26 passed; failed: slack, electrical
    FAIL  slack        setup/func/slow_1p08V_125C: -0.34183 ns, u_bist.expected[12]$_DFF_P_/Q
                       to u_bist.mismatch[3]$_DFF_P_/D; 9 of 8247 endpoints miss
                       output_setup/func/slow_1p08V_125C: -0.019438 ns, to stat_hdr_id[4]
    FAIL  electrical   slew 1 pin (u_bank_b.u_ram0.u_macro/A_BIST_WEN 0.6692 ns, at most 0.5952),
                       capacitance 2 pins (wire8503/X 379.4 fF, at most 300)
    figures: cell_area_um2=5.3126e+05 power_mw=41.374 setup_slack_ns=-0.34183 hold_slack_ns=0.03025

Hold, DRC, LVS, antennas, IR, gate-level simulation, equivalence and the RTL match all pass.
The utilization by the plan's definition is 44.5% (531,262 um2 of cells over 1,194,825 um2,
``CHECK_STAGE=final`` floorplan check), and the SRAM clock lead is 0.822 ns at slow and
0.376 ns at fast after the tree.

Top, first pass
~~~~~~~~~~~~~~~

The top was routed on views of the quadrant before its ECO stage and then taken through one ECO
round with the views after it. Before the ECO (``-D variant=base``)::

    FAIL  slack        setup/func/slow_1p08V_125C: -1.5909 ns, u_quad0/hist_valid to
                       u_hist_sum.u_pair01.g_group[7].group_sum[77]$_DFF_P_/D; 228 endpoints miss
                       hold/shift/slow_1p08V_125C: -2.8722 ns, u_reg_if.request to
                       u_reg_if.u_request_sync.stage1 (the two trees are 2.6 ns apart in shift)
    FAIL  electrical   slew 429 pins, capacitance 273 pins over at slow
    FAIL  structure    9 constant outputs, 22 unread inputs not listed
    FAIL  crossings    1,129 crossings with no [[crossing]] entry

The register map's unread and constant bits, the register port's crossings and the quadrants'
tied histogram bits are now listed with their reasons, ``scan_out[19]`` counts from
``reg_clk``, and in shift the functional paths between the clocks keep a bound and lose their
hold check. The ECO round repaired 406 cells and routed 3,924 nets again (0 router and antenna
violations). Its own estimate still read -1.552 ns on the ``hist_valid`` path. After it::

    FAIL  slack        setup/func/slow_1p08V_125C: -1.2663 ns, u_quad0/hist_valid to
                       u_hist_sum.u_pair01.g_group[7].group_sum[77]$_DFF_P_/D; 69 endpoints miss
                       hold/func/fast_1p32V_m40C: -0.10106 ns, u_reg_if.threshold[5] to
                       u_reg_if.g_last_id[3].last[2]$_DFF_PN0_/SCD; 1 endpoint misses
    FAIL  electrical   slew 91 pins (quadrant_diode_3669/A 6.201 ns), capacitance 159 pins
                       (fanout7994/X 808.1 fF) over at slow
    ERROR lvs          inside/puv_quadrant: nothing shows that this macro is clean
    FAIL  ir           drop/VSS: 1.884 % (at most 1), 22.6 mV at wire5498 (2543, 1130.52)
    FAIL  exceptions   2 of 17 exceptions match no path: set_false_path at shift.sdc:24, 25
    PASS  structure, equiv, crossings, placement, antenna, grid, coverage, parasitics, corners,
          bench, routing, macros, power, clocks, constrained, sdc

That run read the shift constraints with full false paths between the clocks, which match no
path; the committed ``shift.sdc`` gives those paths a bound and drops only their hold check,
and has so far been read only by the early run in CI. LVS at the top waits for the quadrant to
pass. The checks that were still running when this record was written (DRC, gate-level
simulation, mutants, RTL match, levels) are named in the README.

Own measurements on the first-pass layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``make flat-timing``, sign-off's netlists and per-corner SPEF)
     - FAIL: setup -1.309 ns at slow (across the quadrant 0 boundary), hold -0.101 ns at fast
   * - clock-gating share (``make clock-gating``)
     - PASS: 94.25% of 18,983 flops
   * - power ratios (``make power-ratios``, netlist activity, extracted parasitics)
     - FAIL: full 141.0 mW, partial 84.5 mW (59.9%), idle 39.9 mW (28.3%)
   * - IR at 1.25 times full load (``make ir-drop``)
     - FAIL: VDD 2.229% (top 1.942%, quadrant 0.287%), VSS 14.620% (top 14.433%, quadrant
       0.187%) against 2%
   * - scan shift (``make netlist-scan-quadrant netlist-scan-top``)
     - PASS: 4 and 20 chains, every length, bit and flop in place
   * - four-state reset (``make netlist-xcheck-*``)
     - FAIL: ``scan_out`` unknown after reset at both levels
   * - MBIST on the final top netlist (``make netlist-mbist-top``)
     - PASS: done within 61,680 core cycles, ``MBIST_FAIL`` 0000
   * - floorplan and scan targets on the final layouts
     - PASS at both levels (quadrant utilization 44.5%, band 444.78 um, outline 4.499:1,
       chains 953/953/954/954 and 931/932/932/932)

The floorplan check first failed the final chains: the ECO's hold delay cells sit on the scan
path, and the chain trace searched through buffers and inverters only. It now searches through
delay cells too; the shift simulation had passed on the same netlists.

Second pass
-----------

The second pass keeps the frozen RTL and changes the flow:

- Each scan chain ends in an AND with ``scan_en``, so that ``scan_out`` is low outside shift
  and known after reset (``flow/lib/scan.tcl``).
- The band's first row over each quadrant holds no cells. Its VSS rail got strap vias only in
  the channels and margins, 1,768 um apart, because the band's TopMetal1 straps stop about
  5 um above a quadrant. That row carried the first pass's 22.6 mV (1.884%) of VSS drop.
- The top's TopMetal2 straps are 20 um wide (10 um in the first pass), against the 1.94% of
  VDD drop at 1.25 times full load that our IR run read at the quadrants' pins.
- The bench turns the design's assertions off for the clock edges before the resets are
  asserted. The first pass's top run failed all 24 gate-level runs that start every register
  at one, on ``coinc_matrix``'s pass assertion in those edges (``fails from ones``).
- The ECO stage was reworked, see below. Every signal port now gets a buffer in it, since the
  scan ports are stitched after the flow has buffered the ports (``port_buffers`` failed on
  seven quadrant scan ports).

ECO stage on the quadrant
~~~~~~~~~~~~~~~~~~~~~~~~~

Each row is a whole ECO run from the same routed quadrant (its own estimate at the start:
-0.752 ns setup, -0.034 ns hold) and the sign-off run that followed.

.. list-table::
   :header-rows: 1

   * - ECO script (commit)
     - setup repair
     - its own final estimate
     - sign-off setup, endpoints
     - sign-off electrical
   * - f08c156
     - repair_design, then repair_timing with 0.35 ns of margin, on the extraction
     - not recorded
     - -0.152 ns, 9 (input ``cfg_offset_a[9]``, window to mask)
     - 6 slew, 1 capacitance pins
   * - 354547c
     - global-route estimate under the extraction, repair_timing sizing only
     - +0.159 ns
     - -0.385 ns, 72
     - ``port_buffers`` (7 scan ports)
   * - 4578754
     - as before, without repair_design, port buffers
     - +0.159 ns
     - -0.311 ns, 61
     - 2 slew, 1 capacitance pins
   * - b7931cc
     - own sizing loop on the extraction, no global-route estimate
     - +0.103 ns
     - -0.332 ns, 15; outputs -0.206 ns, 5
     - 7 slew, 9 capacitance pins

The third row showed the cause of the gap. On its result, the path from ``win_lo_q[6]`` to
``u_mask.masked_b[54]`` read -0.31 ns both at sign-off and in an ECO session on sign-off's
extraction, and not one cell on it had been changed: the resizer had judged it by its own
estimate. The sizing loop (``size_paths`` in ``flow/lib/eco.tcl``) sizes by the extraction,
and one round on that database took it from -0.311 to +0.111 ns in the session. In the ECO
run from the routed database it grew 309 cells, and the session read +0.103 ns. Legalising the
larger cells and routing their nets again (1,896 nets) then made new misses::

    FAIL  setup/func/slow_1p08V_125C: -0.3321 ns, cfg_offset_a_q[0]$_DFF_PN0_/Q to
          u_link_a.hdr_id[9]$_DFFE_PN0P_/D; 15 of 8247 endpoints miss
    FAIL  output_setup/func/slow_1p08V_125C: -0.20579 ns, u_bist.fail[0]$_DFFE_PN0P_/Q to
          mbist_fail[0]; 5 of 572 endpoints miss
    FAIL  capacitance/func/slow_1p08V_125C: 9 pins over; worst mbist_addr_q[1]$_DFF_PN0_/Q
          365.5 fF (at most 300)
    FAIL  slew/func/slow_1p08V_125C: 7 pins over; worst u_link_a.err[0]$_DFF_PN0_/D 3.093 ns

The sweep had acted on every driver that the extraction showed within 10% of a slew or
capacitance limit (71, one left unchanged), so most of these come from nets that were routed
again, such as ``mbist_addr_q[1]``, a
``sg13g2_sdfrbpq_1`` that its larger twin (600 fF) would serve. What the stage still lacks is
a second round on its own routed result, with sign-off's extraction of it. The quadrant's other
checks of that run pass, including LVS, antennas, IR, gate-level simulation, equivalence, the
RTL match and mutants.

Top, second pass
~~~~~~~~~~~~~~~~

The top was synthesised, placed and routed again on views of the quadrant's ECO of commit
354547c (same pins and abstract as the final quadrant). Its ECO stage with the script of
commit b7931cc grew 1,385 cells and buffered 600 nets in the sweep, but sizing left setup at
-1.170 ns in its own session (31 endpoints, the ``hist_valid`` fan-out, whose 50 buffers are
already the largest size), and ``global_route -end_incremental`` on the 6,935 nets to route
again had not finished after 75 minutes, when we stopped it. So the second-pass top stands
before its ECO, and its whole run is ``signoff run signoff/puv_top.toml -D variant=base``::

    OPEN  slack        setup/func/slow_1p08V_125C: -2.1162 ns, u_quad2/mbist_fail[0] to
                       u_reg_if.read_hold[2]$_SDFF_PP0_/D; 110 of 8362 endpoints miss
                       hold/func/typ_1p20V_25C: -0.061838 ns, one scan input (SCD)
    OPEN  electrical   slew 463 pins (quadrant_diode_3699/A 7.624 ns), capacitance 244 pins,
                       fanout 6 pins (split7622/X 18, at most 8)
    OPEN  ir           drop/VSS: 1.563 % (18.8 mV at u_quad3), drop/VDD: 1.5962 % (19.2 mV
                       at u_quad2), against 1%
    OPEN  lvs          gds/macros: puv_quadrant differs from its own GDS (the top's GDS holds
                       the quadrant of the earlier ECO)
    PASS  gatesim, exceptions, equiv, rtl, structure, crossings, bench, coverage, antenna,
          grid, power, routing, macros, clocks, sdc, mutants and the rest

The bench change cleared the gate-level runs, and the committed ``shift.sdc`` clears
exceptions. The band row without cells took the old VSS hot spot away, but the drop now peaks
inside the quadrants at 1.6% on both rails, so the wider TopMetal2 straps did not lower the
drop where it counts. We have not yet found why it rose there; the first pass read 0.24% on VDD.
DRC of this run had not ended when this record was written.

The first-pass top's whole run ended with DRC as an error: its latch-up deck
(``extra4``) ran past the command's 180-minute limit on the 7.1 x 1.6 mm GDS (11,274 s in all).

``runs/signoff.csv`` holds the figures that ``--record`` wrote: the quadrant's from its
second-pass run, the top's from its first-pass run (the second-pass top run was not recorded,
since it judged the database before the ECO).

Closure pass
------------

Both levels rebuilt from synthesis on the RTL of commit 0b24219 with the flow of commit
131f400 (quadrant three ECO rounds, top one round; ``runs/closure.rst``), signoff 1.6d. Both
runs were made with ``--record``; ``runs/signoff.csv`` holds their figures.

``signoff run signoff/puv_quadrant.toml --record`` (variant ``eco``)::

    OPEN  electrical   slew at slow: 11 pins over; worst ANTENNA_374/A 2.761 ns (at most 2.507)
    OPEN  slack        setup -0.038 ns, mbist_op[1] to u_mbist_pins_gate.u_gate/GATE (1 endpoint);
                       output setup -0.039 ns, u_link_a.hdr_id[1] to stat_hdr_id[1] (1 endpoint)
    FAIL  clocks       port_skew 0.542 ns (at most 0.5), link_b_valid_q at 2.875, mean 2.332
    PASS  drc (1,842 s), lvs, ir, gatesim 24 of 24, bench 15 of 15, mutants, equiv, rtl and the rest
    SIGNOFF FAIL puv_quadrant (not signed off): 26 passed; failed: clocks; open: slack, electrical

``signoff run signoff/puv_top.toml --record`` (variant ``eco``), started before the pending
file lost its IR and LVS rows, which is why those two checks read FAIL there (``nothing fails
under the pending row``)::

    OPEN  slack        setup -1.1484 ns, u_reg_if.access_wdata[9] to u_reg_if.g_offset[6].offset[9]
                       (35 of 8533 endpoints); hold -0.834 ns at slow, -0.221 ns at typ,
                       -0.067 ns at fast on the same offset registers
    OPEN  electrical   slew 49 pins at slow (quadrant_diode_3683/A 7.31 ns), capacitance 17 pins
                       (u_hist_sum.u_pair23 group_sum[12] Q 345.3 fF)
    FAIL  clocks       port_skew 1.5776 ns (at most 0.5), u_veto_out.word_peaks_q[21] at 8.04,
                       mean 6.463, 29 of 55 port registers; shift 1.758 ns (at most 1.2)
    FAIL  drc          rule topmetal2_pin_Offgrid: 32 supply-tap pin shapes off the 5 nm grid
                       (1,396 s, the kit's extra decks left out by the configuration)
    ERROR goals        outline_aspect: this run measured no figure width_um
    OPEN  levels       the quadrant's own run says FAIL
    PASS  ir (VDD 0.44%, VSS 0.43% against 1.2%), lvs, gatesim 24 of 24, bench 16 of 16,
          mutants, equiv, crossings, coverage, antenna, grid, power, routing, sdc and the rest
    SIGNOFF FAIL puv_top (not signed off): 22 passed; failed: ir, drc, lvs, clocks, goals;
          open: slack, electrical, levels

``signoff run signoff/puv_top.toml --only rebuilt`` after ``make views-commit`` passed its four
items (the committed LEF and Liberty views equal the ones rebuilt from the final layout). The
run with the kit's extra decks (``signoff/puv_top_extra.toml --only drc``, ``patience = 4``) was
started on the same GDS and had not finished when this record was written.

Release bars
~~~~~~~~~~~~

``make release`` (``signoff run --release`` on each level, nothing may be open) on the same
layouts, signoff 1.6d; the tool's last lines::

    SIGNOFF FAIL puv_quadrant (not signed off): 27 passed; failed: slack, clocks, electrical;
          not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL puv_top (not signed off): 26 passed; failed: drc, slack, clocks, electrical,
          levels, goals; not applicable: frozen, faults
    make release: FAIL in puv_quadrant puv_top

Release 1.0 is therefore not signed off. The run with the kit's extra decks had not ended
about two and a half hours after its start.

Second closure pass
-------------------

Same RTL (commit 0b24219); flow of commit 76d2228 (``runs/closure.rst``, "Second closure
pass"), signoff 1.6d.

``signoff run signoff/puv_quadrant.toml --record`` on variant ``eco`` (round 3 of the new ECO)::

    OPEN  clocks       port_skew/func,mbist/slow_1p08V_125C/core_clk: 0.52098 ns (at most 0.5),
                       link_b_valid_q$_DFF_PN0_/CLK at 2.76, mean 2.239; 1 of 792 port registers over
    PASS  slack (63 of 63; setup +0.036 ns, hold +0.037 ns), electrical (28 of 28), drc (2,139 s),
          lvs, ir, antenna, gatesim 24 of 24, bench 15 of 15, mutants, equiv, rtl, crossings,
          coverage, corners, grid, macros, exceptions, constrained, sdc, routing, power, goals,
          lock, design, size, structure, placement, parasitics
    SIGNOFF OPEN puv_quadrant (not signed off): 28 passed; open: clocks; not applicable: frozen,
          rebuilt, levels, faults, record

An earlier whole run of the same layout, started before the pending file lost its quadrant
slack and electrical rows, read 26 passed and FAIL on those two checks for that reason alone
("nothing fails under the pending row"). The one miss left is the port skew: the ECO moves a
late port register onto an earlier clock net, but its search for port registers
(``::port_registers`` of ``flow/lib/clock_procs.tcl``) follows one buffer from the port, and
``link_b_valid_q`` takes ``link_b_valid`` through ``input3971`` (``sg13g2_buf_2``) and
``hold25058`` (``sg13g2_dlygate4sd3_1``), so the round never saw it. A search that follows
buffers and delay cells finds it on this layout (one register late, in a session on the final
database with sign-off's extraction, by hand).

``signoff run signoff/puv_top.toml --record`` on variant ``eco`` (its one ECO round), with the
pending file as it stood at the run's start (the rows for routing, parasitics and LVS were
added during the run, and the DRC row, whose miss this layout no longer has, was removed
after it; those four checks read FAIL here for that reason)::

    OPEN  slack        setup/func,mbist/slow: -0.29003 ns, u_xing_seq.ref_select[0] to
                       u_xing_seq.rd_xing[2]; 10 of 8533 endpoints; hold/func,mbist,shift/slow:
                       -0.13339 ns, u_quad0/mbist_fail[1] to g_status[0].fail[1]; 20 endpoints
    OPEN  electrical   slew 29 pins at slow (u_reg_if.g_offset[5].offset[2] D 2.947 ns),
                       capacitance 26 pins (hold30636/X 430.3 fF)
    OPEN  clocks       port_skew 0.56906 ns (u_mbist_ctrl.mbist_bg[1] at 5.59, mean 6.16; 1 of
                       55), shift 1.2513 ns (at most 1.2); clock slew 321.57 ps at typ (at most
                       150), u_xing_seq.ref_select[1] CLK, 73 of 3808 pins
    FAIL  routing      opens: hist_count0[438] (wire27114/A does not reach quadrant_diode_400/A),
                       net27106 (wire27114/X does not reach ANTENNA_731/A)
    FAIL  parasitics   the same 2 of 39234 loaded nets without full parasitics, every corner
    FAIL  lvs          2 opens: net27106 and hist_count0[438], each in 2 pieces at wire27114
    FAIL  drc          deck pass (590 rules, 1,741 s, the kit's extra rules left out by the
                       configuration); fails only on the stale pending row
    OPEN  goals        outline_aspect: this run measured no figure width_um (tool: row)
    OPEN  levels       the quadrant's own run is open
    PASS  ir (VDD 0.438%, VSS 0.426% against 1.2%), rebuilt, gatesim 24 of 24, bench 16 of 16,
          mutants, equiv, crossings, coverage, antenna, grid, power, sdc, constrained and the rest
    SIGNOFF FAIL puv_top (not signed off): 22 passed; failed: routing, drc, lvs, parasitics;
          open: slack, clocks, electrical, levels, goals

``make handoff-views views-commit`` then rebuilt the top's LEF and Liberty views from this
layout, and ``signoff run signoff/puv_top.toml --only rebuilt`` passed its four items.

Third closure pass
------------------

``signoff run signoff/puv_quadrant.toml --record -j 4`` on variant ``eco`` (round 3 of the
ECO of this pass's final flow, ``runs/closure.rst``, "Third closure pass"), signoff 1.6d, with
the pending row for the quadrant's clocks taken out before the run. Its lines, as printed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 13 s
    PASS  placement    3 of 3 items passed, 29 s
    PASS  antenna      1 of 1 items passed, 36 s
    PASS  crossings    4 of 4 items passed, 77 s
    PASS  routing      6 of 6 items passed, 249 s
    PASS  lvs          10 of 10 items passed, 321 s
    PASS  grid         7 of 7 items passed, 441 s
    PASS  power        3 of 3 items passed, 876 s
    PASS  equiv        6 of 6 items passed, 934 s
    PASS  parasitics   3 of 3 items passed, 1016 s
    PASS  electrical   28 of 28 items passed, 1016 s
    PASS  corners      15 of 15 items passed, 1018 s
    PASS  slack        63 of 63 items passed, 1018 s
    PASS  rtl          7 of 7 items passed, 1100 s
    PASS  bench        15 of 15 items passed, 1493 s
    PASS  coverage     7 of 7 items passed, 1506 s
    PASS  macros       7 of 7 items passed, 1508 s
    PASS  exceptions   3 of 3 items passed, 1539 s
    PASS  constrained  26 of 26 items passed, 1539 s
    PASS  clocks       15 of 15 items passed, 1539 s
    PASS  sdc          29 of 29 items passed, 1542 s
    PASS  ir           2 of 2 items passed, 1593 s
    PASS  gatesim      24 of 24 items passed, 1778 s
    PASS  mutants      2 of 2 items passed, 1885 s
    PASS  drc          3 of 3 items passed, 2185 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS puv_quadrant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures of that run: setup +0.030 ns and hold +0.044 ns (fast; +0.096 ns at slow), in every
mode; port skew 0.451 ns at slow (``link_b_valid_q`` at 2.691 ns, mean 2.239; 0 of 792 port
registers over 0.5), clock slew 98.0 ps at typ (at most 150); IR 0.047% on VDD and 0.043% on
VSS (at most 0.4%); DRC 0 markers (862 KLayout rules, 2,185 s); LVS 10 of 10; power 42.62 mW
on the workload at typ; mutants 29 of 30 and 20 of 20; bench 15 of 15; gate-level simulation
24 of 24. This is the first whole run of the quadrant that gives ``SIGNOFF PASS``.

``signoff run signoff/puv_top.toml --record -j 4`` on variant ``eco`` (the one ECO round of
this pass's top, flow 1ec97d9, on the quadrant of the pass's second try), signoff 1.6d,
with the pending file as it stood before this pass's top rows were written (those rows
followed the run). Its lines, as printed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    ERROR rebuilt      0 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  equiv        6 of 6 items passed, 38 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  placement    3 of 3 items passed, 158 s
    PASS  crossings    8 of 8 items passed, 170 s
    PASS  antenna      1 of 1 items passed, 329 s
    PASS  grid         7 of 7 items passed, 423 s
    PASS  bench        16 of 16 items passed, 484 s
    PASS  parasitics   3 of 3 items passed, 514 s
    OPEN  electrical   22 of 28 items passed, 520 s
    OPEN  slack        52 of 63 items passed, 531 s
    PASS  corners      15 of 15 items passed, 546 s
    PASS  coverage     8 of 8 items passed, 574 s
    PASS  routing      6 of 6 items passed, 619 s
    PASS  power        4 of 4 items passed, 675 s
    ERROR lvs          10 of 11 items passed, 1106 s
    PASS  ir           2 of 2 items passed, 1326 s
    PASS  constrained  26 of 26 items passed, 1420 s
    OPEN  clocks       19 of 24 items passed, 1420 s
    PASS  exceptions   3 of 3 items passed, 1420 s
    PASS  sdc          30 of 30 items passed, 1421 s
    PASS  macros       7 of 7 items passed, 3090 s
    PASS  gatesim      24 of 24 items passed, 3316 s
    PASS  rtl          6 of 6 items passed, 3322 s
    PASS  mutants      2 of 2 items passed, 3889 s
    PASS  drc          3 of 3 items passed, 4181 s
    OPEN  levels       0 of 1 items passed, 0 s
    OPEN  goals        3 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL puv_top (not signed off): 24 passed; failed: lvs, rebuilt; open: slack, clocks, electrical, levels, goals; not applicable: frozen, faults, record

Figures of that run besides those in the lines: DRC 0 markers on the routine decks (590 rules,
4,181 s beside the other checks), mutants 30 of 30 and 17 of 20, gate-level simulation 24 of 24,
bench 16 of 16. Power on the workload 29.62 mW at typ, and IR 0.121% on VDD and 0.129% on VSS
at that power; the second pass's run read 199.65 mW and 0.438% / 0.426%. Why the power differs
so much was not read; the levels item says that no run of its own has judged the quadrant GDS
inside this top, and the quadrants' power may not be counted for that reason, so these two
figures are not taken as the top's. LVS ends as an error inside ``puv_quadrant`` for the same
reason, and ``rebuilt`` because the hand-off views were not rebuilt from this top. The
outline-aspect goal ends as the same error as before (``tool:`` row).

Fourth closure pass
-------------------

The quadrant's run of the third pass stands (its layout and views were copied into this pass's
build unchanged). Two tops were built on it (``runs/closure.rst``, "Fourth closure pass").

First top (flow 253782a): ``signoff run signoff/puv_top.toml --record`` on variant ``eco``, with
the pending file of commit 476f02d. Its lines, as printed (notes left out)::

    N/A   frozen       the configuration freezes nothing
    OPEN  rebuilt      0 of 1 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  bench        16 of 16 items passed, 51 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  equiv        6 of 6 items passed, 58 s
    PASS  crossings    8 of 8 items passed, 106 s
    PASS  coverage     8 of 8 items passed, 149 s
    PASS  placement    3 of 3 items passed, 216 s
    PASS  gatesim      24 of 24 items passed, 256 s
    PASS  antenna      1 of 1 items passed, 274 s
    PASS  grid         7 of 7 items passed, 290 s
    PASS  macros       7 of 7 items passed, 307 s
    PASS  parasitics   3 of 3 items passed, 316 s
    OPEN  electrical   16 of 28 items passed, 318 s
    OPEN  slack        52 of 63 items passed, 323 s
    PASS  corners      15 of 15 items passed, 339 s
    PASS  power        4 of 4 items passed, 411 s
    PASS  routing      6 of 6 items passed, 476 s
    PASS  constrained  26 of 26 items passed, 538 s
    OPEN  clocks       22 of 24 items passed, 538 s
    PASS  exceptions   3 of 3 items passed, 539 s
    PASS  sdc          30 of 30 items passed, 541 s
    PASS  rtl          6 of 6 items passed, 555 s
    PASS  ir           2 of 2 items passed, 854 s
    PASS  mutants      2 of 2 items passed, 924 s
    FAIL  lvs          10 of 11 items passed, 1431 s
    PASS  drc          3 of 3 items passed, 2102 s
    FAIL  levels       1 of 2 items passed, 0 s
    OPEN  goals        3 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL puv_top (not signed off): 24 passed; failed: lvs, levels; open: slack, clocks, electrical, rebuilt, goals; not applicable: frozen, faults, record

Figures of that run: setup -0.104 ns (2 endpoints), hold -0.084 ns at slow (3), -0.025 at typ,
-0.013 at fast; port skew 0.626 ns at slow (25 of 55 port registers, typ and fast pass); clock
slew 116.1 ps at typ (pass); 9 slew and 21 capacitance pins at slow; DRC 0 markers on the
routine decks (590 rules, 2,102 s); IR 0.4375% on VDD and 0.4259% on VSS; power 199.3 mW on
the workload at typ, each quadrant counted with the 42.62 mW of its own run. LVS and levels
fail only on their pending rows (written for the third pass's top), which had nothing left
under them: the top's ten LVS items pass (782,505 instances, 38,891 nets, 700 ports), and levels
reads ``build/signoff/puv_quadrant/report.json`` as PASS on the same GDS. Those rows are gone.

Second top (flow 024f7cc): ``signoff run signoff/puv_top.toml --record`` on variant ``eco``, run
in a second checkout of commit 134edff (the same files as this one for every input of the run),
with the pending file of that commit. Its lines, as printed (notes left out)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    OPEN  rebuilt      0 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  bench        16 of 16 items passed, 40 s
    PASS  equiv        6 of 6 items passed, 40 s
    PASS  crossings    8 of 8 items passed, 73 s
    PASS  coverage     8 of 8 items passed, 117 s
    PASS  placement    3 of 3 items passed, 124 s
    PASS  gatesim      24 of 24 items passed, 205 s
    PASS  antenna      1 of 1 items passed, 212 s
    PASS  grid         7 of 7 items passed, 226 s
    PASS  macros       7 of 7 items passed, 234 s
    PASS  parasitics   3 of 3 items passed, 284 s
    OPEN  electrical   16 of 28 items passed, 291 s
    OPEN  slack        52 of 63 items passed, 302 s
    PASS  power        4 of 4 items passed, 333 s
    PASS  corners      15 of 15 items passed, 338 s
    PASS  routing      6 of 6 items passed, 391 s
    PASS  constrained  26 of 26 items passed, 449 s
    OPEN  clocks       22 of 24 items passed, 449 s
    PASS  exceptions   3 of 3 items passed, 450 s
    PASS  sdc          30 of 30 items passed, 454 s
    PASS  rtl          6 of 6 items passed, 470 s
    PASS  ir           2 of 2 items passed, 612 s
    PASS  mutants      2 of 2 items passed, 724 s
    PASS  lvs          10 of 10 items passed, 1246 s
    PASS  drc          3 of 3 items passed, 1858 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        3 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN puv_top (not signed off): 26 passed; open: slack, clocks, electrical, rebuilt, goals; not applicable: frozen, faults, record

Figures of that run: setup -0.010 ns (3 endpoints, ``u_xing_seq.ref_select[0]`` to
``rd_xing[9]``); hold -0.268 ns at slow (61 endpoints, worst ``u_quad1/hist_valid`` to
``u_hist_sum.u_pair01.g_group[2].east_valid``), -0.075 ns at typ (11), -0.036 ns at fast (5,
scan paths into ``u_xing_seq.token_filled``); port skew 0.608 ns at slow on one register
(``u_mbist_ctrl.mbist_bg[1]`` at 4.301 ns against a mean of 4.909), typ and fast pass, shift
passes; clock slew passes; 14 slew pins (2.863 ns) and 33 capacitance pins (389.9 fF) at slow;
DRC 0 markers on the routine decks (590 rules, 1,858 s); LVS 10 of 10; levels pass; IR 0.437%
on VDD and 0.425% on VSS; power 198.6 mW on the workload at typ (clock 9.2 mW); mutants 30 of
30 and 17 of 20; gate-level simulation 24 of 24; bench 16 of 16. ``rebuilt`` was open because
the views were committed after the run had started (``make handoff-views views-commit``, commit
04fe271); ``signoff run signoff/puv_top.toml --only rebuilt --out build/signoff/top_rebuilt`` then
passed its four items and failed only on the pending row, which is gone.

Sixth closure pass
------------------

``signoff run signoff/puv_top.toml --record`` on variant ``eco`` (the ECO round ``eco10``, see
``closure.rst``, "Sixth closure pass"), run in this checkout at commit 4146b21 (the flow of
commit 31a37f7, the hand-off views rebuilt from ``eco10`` and committed before the run). The
quadrant is the third pass's, unchanged. Its lines, as printed (notes left out)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  equiv        6 of 6 items passed, 36 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  bench        16 of 16 items passed, 56 s
    PASS  crossings    8 of 8 items passed, 84 s
    PASS  placement    3 of 3 items passed, 150 s
    PASS  coverage     8 of 8 items passed, 152 s
    PASS  gatesim      24 of 24 items passed, 232 s
    PASS  antenna      1 of 1 items passed, 252 s
    PASS  grid         7 of 7 items passed, 267 s
    PASS  parasitics   3 of 3 items passed, 297 s
    PASS  electrical   28 of 28 items passed, 303 s
    OPEN  slack        61 of 63 items passed, 313 s
    PASS  macros       7 of 7 items passed, 319 s
    PASS  power        4 of 4 items passed, 340 s
    PASS  corners      15 of 15 items passed, 343 s
    PASS  clocks       24 of 24 items passed, 503 s
    PASS  constrained  26 of 26 items passed, 503 s
    PASS  exceptions   3 of 3 items passed, 504 s
    PASS  sdc          30 of 30 items passed, 508 s
    PASS  rtl          6 of 6 items passed, 540 s
    PASS  routing      6 of 6 items passed, 565 s
    PASS  ir           2 of 2 items passed, 691 s
    PASS  mutants      2 of 2 items passed, 823 s
    PASS  lvs          10 of 10 items passed, 1280 s
    PASS  drc          3 of 3 items passed, 1846 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        3 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN puv_top (not signed off): 29 passed; open: slack, goals; not applicable: frozen, faults, record

Figures of that run: setup -0.089 ns at slow in ``func`` and ``mbist`` (3 endpoints, 0.129 ns
in all, ``u_xing_seq.ref_select[1]`` to ``rd_xing[3]``), typ +1.634 ns, fast +2.408 ns; hold
passes at every corner (register hold +0.059 ns at slow, +0.027 ns at typ, +0.040 ns at fast;
output hold +0.007 ns at fast on ``veto_word[45]``); port skew at slow 0.352 ns for
``core_clk`` (``u_veto_out.word_id_q[8]``) and 0.087 ns for ``reg_clk``; clock slew 107.6 ps;
electrical 28 of 28 (no slew, capacitance or fanout pin over); DRC 0 markers on the routine
decks (590 rules, 1,846 s); LVS 10 of 10 (1,281 s); levels pass; IR 0.437% on VDD and 0.426%
on VSS (at most 1.2%); power 199.5 mW on the workload at typ (clock 9.2 mW, the quadrants
170.5 mW); mutants 30 of 30 and 17 of 20; gate-level simulation 24 of 24; bench 16 of 16; the
rebuilt views pass (4 of 4). ``goals`` is open only on the outline-aspect item (``tool:`` row).

Then the round ``eco11`` (``closure.rst``, "Sixth closure pass"): ``signoff run
signoff/puv_top.toml --record`` on variant ``eco`` (``eco11``), in this checkout at commit
499af0a (the same flow, the hand-off views rebuilt from ``eco11`` and committed before the run,
the slack row gone from the pending list). This is the top's run of record. Its lines, as
printed (notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  equiv        6 of 6 items passed, 40 s
    PASS  bench        16 of 16 items passed, 40 s
    PASS  crossings    8 of 8 items passed, 74 s
    PASS  coverage     8 of 8 items passed, 117 s
    PASS  gatesim      24 of 24 items passed, 176 s
    PASS  placement    3 of 3 items passed, 179 s
    PASS  antenna      1 of 1 items passed, 204 s
    PASS  grid         7 of 7 items passed, 205 s
    PASS  macros       7 of 7 items passed, 216 s
    PASS  parasitics   3 of 3 items passed, 231 s
    PASS  electrical   28 of 28 items passed, 238 s
    PASS  slack        63 of 63 items passed, 243 s
    PASS  power        4 of 4 items passed, 266 s
    PASS  corners      15 of 15 items passed, 269 s
    PASS  clocks       24 of 24 items passed, 385 s
    PASS  constrained  26 of 26 items passed, 385 s
    PASS  exceptions   3 of 3 items passed, 386 s
    PASS  sdc          30 of 30 items passed, 392 s
    PASS  routing      6 of 6 items passed, 467 s
    PASS  ir           2 of 2 items passed, 554 s
    PASS  rtl          6 of 6 items passed, 627 s
    PASS  mutants      2 of 2 items passed, 712 s
    PASS  lvs          10 of 10 items passed, 1124 s
    PASS  drc          3 of 3 items passed, 1688 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        3 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN puv_top (not signed off): 30 passed; open: goals; not applicable: frozen, faults, record

Figures of that run: setup +0.010 ns at slow (``u_xing_seq.ref_select[1]`` to ``rd_xing[7]``),
+1.634 ns at typ, +2.408 ns at fast; hold +0.059 ns at slow, +0.058 ns at typ, +0.040 ns at
fast, output hold +0.007 ns at fast (``veto_word[45]``); port skew at slow 0.352 ns for
``core_clk`` and 0.087 ns for ``reg_clk``; clock slew 107.6 ps; electrical 28 of 28; DRC 0
markers on the routine decks (590 rules, 1,688 s); LVS 10 of 10 (1,124 s); levels pass; IR
0.437% on VDD and 0.426% on VSS; power 199.5 mW on the workload at typ (clock 9.2 mW, the
quadrants 170.5 mW); mutants 30 of 30 and 17 of 20; the rebuilt views pass. ``goals`` is open
only on the outline-aspect item (``tool:`` row).

Seventh closure pass
--------------------

Signoff 1.6d, RTL of commit 0b24219, the quadrant of the third pass unchanged.

``make release`` at the start of the pass, in this checkout at commit df080e2 with the goal
``die_aspect`` added to ``signoff/puv_top.common.toml`` (the configuration of commit 07ddb87),
on the sixth pass's ``eco11``. The quadrant's lines, as printed (notes left out)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 14 s
    PASS  placement    3 of 3 items passed, 33 s
    PASS  crossings    4 of 4 items passed, 42 s
    PASS  antenna      1 of 1 items passed, 55 s
    PASS  equiv        6 of 6 items passed, 67 s
    PASS  parasitics   3 of 3 items passed, 72 s
    PASS  bench        15 of 15 items passed, 75 s
    PASS  electrical   28 of 28 items passed, 76 s
    PASS  slack        63 of 63 items passed, 77 s
    PASS  corners      15 of 15 items passed, 77 s
    PASS  grid         7 of 7 items passed, 85 s
    PASS  macros       7 of 7 items passed, 93 s
    PASS  coverage     7 of 7 items passed, 96 s
    PASS  exceptions   3 of 3 items passed, 154 s
    PASS  clocks       15 of 15 items passed, 154 s
    PASS  constrained  26 of 26 items passed, 154 s
    PASS  sdc          29 of 29 items passed, 158 s
    PASS  routing      6 of 6 items passed, 241 s
    PASS  gatesim      24 of 24 items passed, 250 s
    PASS  power        3 of 3 items passed, 282 s
    PASS  mutants      2 of 2 items passed, 288 s
    PASS  rtl          7 of 7 items passed, 306 s
    PASS  ir           2 of 2 items passed, 433 s
    PASS  lvs          10 of 10 items passed, 484 s
    PASS  drc          3 of 3 items passed, 547 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS puv_quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's last lines of that run::

    ERROR goals        5 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       19 of 20 items passed, 0 s
    SIGNOFF FAIL puv_top (not signed off): 30 passed; failed: goals, record; not applicable: frozen, faults

with every other check passing (DRC on the routine decks in 2,005 s; "the kit's extra rules
were not run: this is a release of over 10,000 cells"). ``goals`` failed on the locked
outline-aspect item (``this run measured no figure width_um``; a release run allows nothing
open), and ``record`` on the new figure ``die_aspect``, not yet in ``runs/signoff.csv``.

Then ``eco4`` became the layout of record (``closure.rst``, "Seventh closure pass"), its
hand-off views were rebuilt and committed (``make handoff-views views-commit``), and
``signoff run signoff/puv_top.toml --record`` ran on variant ``eco`` (``eco4``) in this
checkout with the tree of commit 07ddb87. This is the top's run of record. Its lines, as
printed (notes left out)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  equiv        6 of 6 items passed, 37 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  bench        16 of 16 items passed, 43 s
    PASS  crossings    8 of 8 items passed, 79 s
    PASS  coverage     8 of 8 items passed, 101 s
    PASS  placement    3 of 3 items passed, 109 s
    PASS  antenna      1 of 1 items passed, 144 s
    PASS  gatesim      24 of 24 items passed, 174 s
    PASS  grid         7 of 7 items passed, 196 s
    PASS  macros       7 of 7 items passed, 206 s
    PASS  parasitics   3 of 3 items passed, 237 s
    PASS  electrical   28 of 28 items passed, 246 s
    PASS  slack        63 of 63 items passed, 255 s
    PASS  power        4 of 4 items passed, 287 s
    PASS  corners      15 of 15 items passed, 298 s
    PASS  clocks       24 of 24 items passed, 415 s
    PASS  exceptions   3 of 3 items passed, 416 s
    PASS  constrained  26 of 26 items passed, 422 s
    PASS  sdc          30 of 30 items passed, 427 s
    PASS  rtl          6 of 6 items passed, 465 s
    PASS  routing      6 of 6 items passed, 470 s
    PASS  ir           2 of 2 items passed, 576 s
    PASS  mutants      2 of 2 items passed, 653 s
    PASS  lvs          10 of 10 items passed, 1170 s
    PASS  drc          3 of 3 items passed, 1828 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        5 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN puv_top (not signed off): 30 passed; open: goals; not applicable: frozen, faults, record

Figures of that run: setup +0.131 ns at slow (``u_xing_seq.ref_select[0]`` to
``rd_xing[9]``), +1.561 ns at typ, +2.314 ns at fast; register hold +0.042 ns at slow, +0.053
ns at typ, +0.040 ns at fast (``reg_wdata[10]`` to ``u_reg_if.held_wdata[10]``), output hold
+0.043 ns at typ and +0.016 ns at fast (``veto_word[45]``); port skew at slow 0.322 ns for
``core_clk`` (``u_veto_out.word_id_q[8]``) and 0.087 ns for ``reg_clk``; clock slew 113.5 ps;
electrical 28 of 28 (worst capacitance 293.1 of 300 fF, worst slew 2.296 of 2.507 ns); DRC 0
markers on the routine decks (590 rules, 1,828 s); LVS 10 of 10 (1,170 s); levels pass; IR
0.437% on VDD and 0.425% on VSS (at most 1.2%); power 198.5 mW on the workload at typ (clock
9.3 mW, the quadrants 170.5 mW); standard-cell area 609,845 um2; mutants 30 of 30 and 17 of 20;
gate-level simulation 24 of 24; bench 16 of 16; the rebuilt views pass (4 of 4); goals 5 of 6,
with ``die_aspect`` 4.4988 passing and the locked outline-aspect item open (``tool:`` row).

``make release`` then ran again on ``eco4`` at the same tree. The quadrant gave ``SIGNOFF PASS
puv_quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults`` again, the same
checks passing in a different order. The top's last lines::

    PASS  drc          3 of 3 items passed, 2010 s
    PASS  levels       1 of 1 items passed, 0 s
    ERROR goals        5 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL puv_top (not signed off): 31 passed; failed: goals; not applicable: frozen, faults

with every other check passing (DRC on the routine decks in 2,010 s; "the kit's extra rules
were not run: this is a release of over 10,000 cells"). ``goals`` fails only on the locked
outline-aspect item; ``die_aspect`` passes, and ``record`` passes now that the whole run has
recorded its figures. The tool's summary lines::

    puv_quadrant           SIGNOFF PASS puv_quadrant: 30 passed; not applicable: frozen, rebuilt, levels, faults
    puv_top                SIGNOFF FAIL puv_top (not signed off): 31 passed; failed: goals; not applicable: frozen, faults
    make release: FAIL in puv_top

Release 1.0 is therefore not signed off: its only failing item is the locked outline-aspect
goal, which this version of sign-off cannot evaluate.
