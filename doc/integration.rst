Varna-PUV integration notes
===========================

Varna-PUV is placed on the chip as one hard block, ``puv_top``, a strip of 7,074.24 x
1,572.48 um between the link deserialiser row (south) and the Level-0 decision logic (north).
It holds the four ``puv_quadrant`` partitions in a row along its south edge and the band logic
along its north edge. These notes give what the chip needs to place, connect, time and test
it. Ports and registers are specified in the interface description, and the function and its
timing in the specification.

**The block is not signed off, for one item of the tool.** Every figure below names the run
that produced it. The committed hand-off views (``views/puv_top``) and the figures below are of
the final layouts of the mended RTL (commit ce424b4): the quadrant of the eleventh closure pass
(flow of commit 54865be, three ECO rounds; ``SIGNOFF PASS`` in its whole and release runs) and
the top's layout of the thirteenth closure pass (flow of commit bfc8bc1; ``eco12``, the eight
rounds of ``make eco-top``, its trunk stage and its antenna stage), variant ``eco`` of each. The top's whole run
gives ``SIGNOFF OPEN``, 30 passed, with only the locked outline-aspect goal open, which
sign-off cannot evaluate (``tool:`` row; its own ``die_aspect`` passes), and its release run
``SIGNOFF FAIL`` on that item alone. The mends (release notes, "The RTL mends after release
1.0") change no port, register of the register map or timing budget; against release 1.0's
views, the top's Liberty views changed in their figures only and its LEF not at all. ``make
handoff`` at this commit builds these layouts. What is open is listed at the end and in the
release notes.

Hand-off files
--------------

``make handoff`` builds both levels to their ECO stage and writes ``build/handoff``. ``make
handoff-views`` writes the same files from existing layouts only. ``puv_top`` is the block
that the chip integrates, and ``puv_quadrant`` is included for reference.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - final layout
   * - ``LEVEL.lef``
     - abstract. Pins, supply taps and obstructions over the whole outline
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C, each written in an
       OpenROAD session of its own
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - gate-level netlist without and with supply pins. Fill cells are left out, antenna
       diodes are kept
   * - ``LEVEL.def``
     - routed design
   * - ``LEVEL_slow_1p08V_125C.spef`` and the typical and fast files
     - parasitics at each sign-off corner
   * - ``LEVEL_func.sdc``, ``LEVEL_mbist.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode, with the files that they source written in place
   * - ``LEVEL_scan.txt``
     - scan chains traced in the routed database
   * - ``MANIFEST``
     - size and SHA-256 of every file

The parasitics are sign-off's own extraction of the final database. ``make handoff`` runs
sign-off's ``parasitics`` check on it in a folder of its own, and ``HANDOFF_PARASITICS_puv_top``
can point at the extraction of a whole sign-off run of the same database instead. The build
refuses parasitics that are older than the database. The hand-off of the ``base`` top took the
extraction of its whole sign-off run.

The timing models of ``puv_top`` come from its implementation constraints (functional clocks,
``test_mode`` held at 0, ``scan_en`` free), without driving cells and derates, since the chip
adds its own, and from the hand-off's parasitics of the same corner. They include the scan
arcs, so the chip's own mode constraints decide which apply. The quadrant's models are the
ones that the top was implemented and signed off on (``make views-quadrant``). The LEF and the
three timing models of ``puv_top`` are committed under ``views/puv_top`` by ``make
views-commit``, and sign-off's ``rebuilt`` check holds them to the ones just built. In the top's
timing models each pin's timing groups stand in the order of related pin and timing type
(``scripts/handoff/lib_order.py``), so two builds of the same layout give the same file.

Outline and pins
----------------

The outline is 7,074.24 x 1,572.48 um (4.50:1). Signal pins are 0.2 um wide and 1 um deep,
on Metal4 on the north and south edges and on Metal3 on the west edge. The east edge has no
pins. The links enter along the south edge in the order a0, b0, a1, b1, a2, b2, a3, b3 from
west to east, each pair below its own quadrant, east of the quadrant's SRAM column. The veto word and ``core_clk``
leave at the centre of the north edge, and the register port and the test pins sit at the
north end of the west edge.

The tables below are generated from the abstract, so they follow the layout. Positions are pin
centres from the block's lower left corner.

.. include:: integration_pins.rst

Supply
------

The block has one supply, VDD and VSS at 1.20 V nominal. Each rail has six taps on TopMetal2,
at one sixth, one half and five sixths of the width, on the outermost full-width TopMetal2
strap of that rail along each long edge. The taps are the only supply pins, and the chip's
grid must join each of the twelve. Inside, the block's TopMetal2 straps (20 um wide at an
80 um pitch) cross the whole width and feed the quadrants' TopMetal1 pins at every crossing,
and TopMetal1 straps carry current north-south in the band, the channels and the margins.
The outermost straps on the south edge are only 5 um high (VSS from 3.5 um and VDD from
11.5 um above the edge), so the south taps are 20 x 5 um, against 20 x 20 um on the north
edge.

Full-load power is 207.9 mW at the typical corner (below), 173 mA a rail. Spread evenly over
six taps that is 29 mA a tap, and 36 mA at 1.25 times full load. The split between the taps
has not been measured.

.. list-table:: Static IR drop
   :header-rows: 1

   * - run
     - load
     - VDD
     - VSS
     - limit
   * - ``puv_quadrant`` whole sign-off run, quadrant after its ECO, fed at the top's strap
       crossings
     - workload
     - 0.062%
     - 0.054%
     - 0.6% (sign-off), 0.4% (plan's split)
   * - ``puv_top`` whole sign-off run, second pass before its ECO (``-D variant=base``), fed at
       the six taps
     - workload
     - 1.596%
     - 1.563%
     - 1%
   * - ``make ir-drop``, first-pass layouts, both levels added
     - 1.25 x full
     - 2.229% (top 1.942%)
     - 14.620% (top 14.433%)
     - 2%
   * - ``puv_top`` whole sign-off run, second closure pass, fed at the six taps
     - workload
     - 0.438%
     - 0.426%
     - 1.2%
   * - ``make ir-drop``, second-pass layouts, both levels added
     - 1.25 x full
     - 0.650% (top 0.515%, quadrant 0.135%)
     - 0.787% (top 0.499%, quadrant 0.288%)
     - 2%
   * - ``puv_top`` whole sign-off run, fourth closure pass (second top), fed at the six taps
     - workload
     - 0.437%
     - 0.425%
     - 1.2%
   * - ``make ir-drop``, fourth-pass layouts, both levels added
     - 1.25 x full
     - 0.639% (top 0.514%, quadrant 0.125%)
     - 0.782% (top 0.498%, quadrant 0.284%)
     - 2%
   * - ``puv_top`` whole sign-off run, sixth closure pass (``eco11``), fed at the six taps
     - workload
     - 0.437%
     - 0.426%
     - 1.2%
   * - ``make ir-drop``, sixth-pass layouts, both levels added
     - 1.25 x full
     - 0.639% (top 0.514%, quadrant 0.125%)
     - 0.782% (top 0.499%, quadrant 0.284%)
     - 2%
   * - ``puv_top`` whole sign-off run, seventh closure pass (``eco4``), fed at the six taps
     - workload
     - 0.437%
     - 0.425%
     - 1.2%
   * - ``make ir-drop``, seventh-pass layouts, both levels added
     - 1.25 x full
     - 0.640% (top 0.514%, quadrant 0.125%)
     - 0.782% (top 0.499%, quadrant 0.284%)
     - 2%
   * - ``puv_top`` whole sign-off run, eighth closure pass (``eco8``), fed at the six taps
     - workload
     - 0.437%
     - 0.426%
     - 1.2%
   * - ``make ir-drop``, eighth-pass layouts, both levels added
     - 1.25 x full
     - 0.640% (top 0.515%, quadrant 0.125%)
     - 0.782% (top 0.499%, quadrant 0.284%)
     - 2%
   * - ``puv_top`` whole sign-off run, tenth closure pass (``eco9``, release 1.0), fed at the
       six taps
     - workload
     - 0.437%
     - 0.426%
     - 1.2%
   * - ``make ir-drop``, tenth-pass layouts (release 1.0), both levels added
     - 1.25 x full
     - 0.640% (top 0.515%, quadrant 0.125%)
     - 0.782% (top 0.499%, quadrant 0.284%)
     - 2%
   * - ``puv_quadrant`` whole sign-off run, eleventh closure pass (mended RTL), fed at the
       top's strap crossings
     - workload
     - 0.051%
     - 0.046%
     - 0.6% (sign-off), 0.4% (plan's split)
   * - ``puv_top`` whole sign-off run, twelfth closure pass (``eco9``, mended RTL), fed at the
       six taps
     - workload
     - 0.435%
     - 0.423%
     - 1.2%
   * - ``puv_top`` whole sign-off run, thirteenth closure pass (``eco12``, mended RTL), fed at
       the six taps
     - workload
     - 0.435%
     - 0.424%
     - 1.2%
   * - ``make ir-drop``, the mended RTL's layouts (eleventh-pass quadrant, twelfth-pass top),
       both levels added
     - 1.25 x full
     - 0.670% (top 0.512%, quadrant 0.158%)
     - 0.778% (top 0.496%, quadrant 0.281%)
     - 2%
   * - ``make ir-drop``, the mended RTL's layouts (eleventh-pass quadrant, thirteenth-pass top),
       both levels added
     - 1.25 x full
     - 0.670% (top 0.512%, quadrant 0.158%)
     - 0.778% (top 0.497%, quadrant 0.281%)
     - 2%

The earlier rows are kept for comparison. The grid and tap changes between them are in the run
record "IR of the top".

Power
-----

Power is taken at the typical corner (1.20 V, 25 C) with the bench's activity on the final
netlists of the mended RTL's layouts (the eleventh pass's quadrant, the thirteenth pass's
``eco12``; release 1.0's layouts gave 208.6, 92.2 and 30.8 mW in all),
with the flow's extraction of those databases (``make power-ratios``). SRAM power is that of the 16 macros in the
same run.

.. list-table::
   :header-rows: 1

   * - load
     - top cells (mW)
     - quadrant cells, four (mW)
     - SRAMs, 16 (mW)
     - total (mW)
   * - full (every crossing filled)
     - 28.8
     - 111.4
     - 68.2
     - 208.3
   * - partial (40% filled)
     - 16.4
     - 63.4
     - 12.0
     - 91.8
   * - idle (empty headers, register port polled)
     - 6.6
     - 23.7
     - 0.02
     - 30.3

Standard-cell power at idle is 21.6% and at partial load 56.9% of full load (140.10 mW,
``make power-ratios`` on the mended RTL's layouts),
against 15% and 55%. Most of the idle power is the clock tree above the gates, which keeps
running without beam (run record "Idle power breakdown").

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func and mbist
     - shift
     - pin
   * - ``core_clk``
     - 120.24 MHz (8.3167 ns), three cycles per bunch crossing
     - 25 MHz (40 ns)
     - north edge, centre
   * - ``reg_clk``
     - 40 MHz (25 ns), asynchronous to ``core_clk``
     - 25 MHz (40 ns), in phase with ``core_clk``
     - west edge

In functional use the two clocks need no phase or frequency relation. Every path between them
goes through the register port's two-flop synchronisers or holds its data still by the
handshake, and is bounded to one ``core_clk`` period. In shift both clocks must come from the
tester in phase. Chain 19 passes from ``core_clk`` to ``reg_clk`` flops through a lockup latch
and is timed as one synchronous path. The core's function does not depend on ``reg_clk``, which
may stop between accesses.

The block's registers see ``core_clk`` well after its pin. The mean arrival at the top's
registers is 5.402 ns at the slow corner, and the port registers lie within 0.386 ns of it
(the top's whole run on the layout of record, its clocks check). The quadrants' clock pins hang
on a trunk of their own from the ``core_clk`` pin, padded so that their registers meet the top's
mean at slow: in the flat netlist of the layout of record, with sign-off's extraction of both
levels, the mean arrival over each quadrant's 3,885 registers lies -0.041 to +0.026 ns from the
top's 5.402 ns at slow, and the block's mean over all its registers within 0.011 ns of it. At
fast they lie +0.180 to +0.199 ns after the top's 2.106 ns, and the block's mean about 0.15 ns
after it (``make flat-timing``, which fails there; see the open items). The timing models carry
this delay in their arcs. Sign-off
assumed 250 ps of setup uncertainty on ``core_clk`` and 750 ps on ``reg_clk``, 50 ps of hold
uncertainty on both, and 5% early and late derates.

Port budgets
------------

Each budget counts from the clock's mean arrival at the block's registers, not from the pin.
A chip driver clocked in step with our registers therefore has the whole outside delay.
Inputs were timed with a ``sg13g2_buf_4`` driver and outputs with 20 fF of load. In shift the
same delays apply against the 40 ns clocks.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func and mbist
     - shift
   * - ``link_a*``, ``link_b*`` (valid and data)
     - ``core_clk``
     - input delay 3.3 ns at most, 0 ns at least
     - as func
   * - ``veto_valid``, ``veto_word``
     - ``core_clk``
     - output delay 3.7 ns at most, 0 ns at least
     - as func
   * - ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - input delay 10 ns at most, 0 ns at least
     - as func
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - output delay 10 ns at most, 0 ns at least
     - as func
   * - ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``
     - ``core_clk``
     - input delay half a period (4.16 ns). ``scan_en`` and ``test_mode`` are held at 0, and
       ``scan_in`` gets four cycles
     - input delay 20 ns. ``scan_en`` and ``test_mode`` are held at 1
   * - ``scan_out[18:0]``
     - ``core_clk``
     - output delay 4.16 ns, four cycles
     - output delay 20 ns
   * - ``scan_out[19]``
     - ``reg_clk``
     - output delay 12.5 ns, four cycles
     - output delay 20 ns

The veto word changes once per crossing and is held for three cycles, and ``veto_valid`` marks
its first cycle, so the receiver can take it at the bunch clock in any of those cycles.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are low active. They may be asserted at any time without a
clock, and each is released through a two-flop synchroniser in its own domain, so the release
needs no timing relation to the clock. At power-up both resets are held low until both clocks
run, then released in either order. The core leaves reset at the second ``core_clk`` edge
after ``core_rst_n`` rises, and the register side at the second ``reg_clk`` edge after
``reg_rst_n`` rises.

Software then writes the link offsets, the read delay, the window and the threshold, and
writes 1 to bit 0 of ``COMMAND`` to resynchronise. Veto words start once T has loaded from the
reference link (``SEQUENCER`` bit 16).

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``core_rst_n``
     - every core register to its reset value: configuration, counters, flags, T unlocked,
       links hunting, MBIST idle, veto word 0. The register side keeps running, and a request
       that is waiting is executed once the core has left reset
   * - ``reg_rst_n``
     - the register side of the handshake to idle (``reg_ack`` and ``reg_rdata`` 0, the
       request withdrawn). Configuration, counters and traffic go on

The outcome of each reset in each phase of a register access is given in the interface
description (Resets).

Scan
----

Every flop is a mux-D scan flop on one of 20 chains. Chains 0 to 15 run through the quadrants
(chain 4Q + k is chain k of quadrant Q), and chains 16 to 19 through the top. All chain ends
are on the west edge. The final netlists hold 3,877 flops in each quadrant and 19,315 in all. In
the trace of the final layout the longest chain holds 970 flops, so a load takes 970 shift
cycles, 38.8 us at 25 MHz.

.. list-table::
   :header-rows: 1

   * - step
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - shift
     - 1
     - 1
     - both at 25 MHz, in phase
   * - capture
     - 1
     - 0
     - one pulse of one clock at the shift rate
   * - functional and MBIST
     - 0
     - 0
     - functional

With ``test_mode`` at 1 both resets come straight from their pins, and every clock gate passes
the clock while ``scan_en`` is 1. Each chain ends in an AND with ``scan_en``, so ``scan_out``
is 0 outside shift. Chain 19 holds the ``reg_clk`` flops at its end, behind one negative-level
lockup latch (``scan_lockup_3``, ``sg13g2_dllrq_1``) clocked by ``core_clk``, and no other
chain crosses a clock. Capture is not a timed mode of its own. Its paths are the functional
ones, whose setup is timed at 8.3 ns in func. Capture must pulse one clock at a time. The paths
from ``reg_clk`` registers into ``core_clk`` registers (the register port's request synchroniser
and held access) have no hold check in any mode, and ``core_clk`` reaches its registers about
3 ns after ``reg_clk`` reaches its own, so with both clocks pulsed together those ``core_clk``
registers would take the values launched in the same capture. At-speed capture has not been
analysed. Both reset pins must stay high through
capture, since in test mode they reach every register directly.

``LEVEL_scan.txt`` lists each chain as a line ``chain N scan_in[i] scan_out[i] LENGTH clocks
CLOCKS lockups LATCHES``, followed by its elements from ``scan_in`` to ``scan_out``: ``flop NAME
CLOCK`` or ``lockup NAME CLOCK negative level``. Flops inside a quadrant are named with their
instance (``u_quad0/...``). The trace follows the routed netlist pin by pin through buffers and
delay cells, and fails on a chain that is open or branches.

MBIST
-----

One controller in the band runs March C- on all 16 SRAMs in parallel at the functional clock.
It is started and read through the register port.

1. Write 1 to bit 0 of ``MBIST_CONTROL`` (``0x0060``). The fail bits clear and bit 5 of the
   veto word's status rises.
2. Poll ``MBIST_CONTROL``. Bit 0 reads 1 while the run lasts, bit 1 rises when it is done, and
   bit 2 is 1 when it is done with no fail bit.
3. Read ``MBIST_FAIL`` (``0x0064``). Bit 4Q + M is the sticky fail bit of macro M of quadrant
   Q, with M counting ``u_bank_a/u_ram0``, ``u_bank_a/u_ram1``, ``u_bank_b/u_ram0`` and
   ``u_bank_b/u_ram1``.

The sequence ``{⇕(w0); ⇑(r0, w1); ⇑(r1, w0); ⇓(r0, w1); ⇓(r1, w0); ⇕(r0)}`` runs for six data
backgrounds (``00000000``, ``55555555``, ``33333333``, ``0F0F0F0F``, ``00FF00FF``,
``0000FFFF``), each once writing through port A and reading through port B and once the other
way. That is 61,440 operations, one a cycle, and the netlist simulation of the first-pass top
saw done within 61,680 core cycles of the start (0.51 ms), with ``MBIST_FAIL`` at 0.

MBIST may be started in traffic. While it runs, every veto word carries filled 0 and veto 0,
and all alignment flags are cleared at its end, so normal words resume on their own. A start
during a run is ignored.

Placement and routing
---------------------

The abstract obstructs every layer from Metal1 to TopMetal2 over the whole outline, so chip
nets must go around the block. Signal pins are reached from outside their edge on their own
layer. The chip's supply connects from TopMetal2 or above onto the twelve taps. The block
was checked on its own, and no chip-level neighbour has been placed against its edges. Its
nearest shapes to the outline are the TopMetal2 straps on the south edge, 3.5 um inside, and
chip metal beside them must keep the kit's spacing.

The links sit above their own quadrant, so the deserialiser of each link should sit south of
its pin group (the table above). The veto word's receiver should sit north of the centre.

Open items
----------

- ``puv_top`` is not signed off (``signoff/pending``, release notes). ``puv_quadrant`` of the
  mended RTL gives ``SIGNOFF PASS`` in its whole and release runs of the eleventh closure pass
  (port skew 0.476 ns, clock slew 145.2 ps, setup +0.011 ns, hold +0.032 ns). The top's whole
  run on the thirteenth pass's ``eco12`` gives ``SIGNOFF OPEN`` (30 passed), open only on the
  locked outline-aspect goal, whose formula names figures that sign-off does not measure
  (``tool:`` row; sign-off's own ``die_aspect`` goal gives 4.4988 and our floorplan check
  4.499:1, both inside the bounds).
- The top's setup (+0.104 ns at slow) and hold pass at every corner (+0.128 ns at slow,
  +0.040 ns at fast; output hold +0.153 ns at fast on ``reg_rdata``), and so do slew, capacitance, port
  skew (0.386 ns at slow) and clock slew (111.2 ps). Its LVS, levels, routing and DRC on the
  routine decks pass. Its timing models carry this layout as it is.
- The kit's extra DRC decks have not run to their end on a top GDS, and not at all on the
  mended RTL's (on release 1.0's ``eco8`` the front end of the maximum rule set and one
  latch-up part had not ended after 7 h 8 min; on its ``eco9`` the same two were stopped after
  1 h 53 min, every other deck clean but for four M4.d markers). Those Metal4-area markers came
  from sign-off's black-box copy of the old quadrant, and ``make metal-area-top`` measured
  0.1459 um2 at that point in that layout, against 0.144. The mended quadrant has no Metal4 at
  that point, so the check fails as written, and where the extra rules would flag the new copy
  is not known; the quadrant's own extra-rules DRC is clean.
- Idle and partial-load power miss their limits (21.5% and 56.9%).
- Antennas across the block's edge: the quadrant's LEF has no antenna values, so sign-off's
  antenna check does not cover the quadrants' inputs. Some quadrant outputs reach their driver
  only through Metal5 (``stat_hdr_id[2]`` runs 769 um on Metal4 from its pin), so each quadrant
  pin at the top has a diode on its net, and the strict antenna deck passes the thirteenth pass's
  ``eco12`` (``make antenna-strict-top``; 7 gates at 200.1 to 211.4, within its 220). The same
  holds for ``puv_top``'s own pins in the chip: its LEF carries no antenna values either, so
  the chip should put a diode on each net that meets a ``puv_top`` input.
- The quadrants' clock meets the top's mean at slow but not at fast (``make flat-timing`` fails
  its balance item there): each quadrant's registers lie +0.180 to +0.199 ns after the top's
  mean at fast, since the trunk's delay and the top's tree change by different amounts between
  the corners. Every slack of the flat netlist passes at both corners (hold +0.017 ns at fast);
  a chip that times the block flat at fast finds the port budgets' reference about 0.15 ns
  after the top's mean that these notes give.
- The quadrant's timing view gives its input pins scalar
  constraints, so a top that drives a quadrant input with a slow slew can miss inside the
  quadrant while the view-based timing passes: keep the slew at quadrant inputs under 1.0 ns,
  as the top's ECO does, or check the flat netlist.
