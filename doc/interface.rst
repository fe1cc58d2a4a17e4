Varna-PUV interface
===================

This is what the Level-0 integration sees of Varna-PUV at its pins and through its registers.
Timing terms (cycle, edge, E0 to E17) are those of the specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - north, centre
     - core clock, 120.24 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north, centre
     - core reset, low active
   * - ``reg_clk``
     - in
     - 1
     -
     - west
     - register port clock, 40 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - west
     - register port reset, low active
   * - ``link_aQ_valid``, ``link_aQ_data``
     - in
     - 1 + 64
     - core
     - south
     - plane A link of quadrant Q (Q = 0 to 3)
   * - ``link_bQ_valid``, ``link_bQ_data``
     - in
     - 1 + 64
     - core
     - south
     - plane B link of quadrant Q
   * - ``veto_valid``
     - out
     - 1
     - core
     - north, centre
     - high in the first of the three cycles of each veto word
   * - ``veto_word``
     - out
     - 48
     - core
     - north, centre
     - veto word, format in the specification
   * - ``reg_req``
     - in
     - 1
     - reg
     - west
     - request, four-phase
   * - ``reg_we``
     - in
     - 1
     - reg
     - west
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - reg
     - west
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - west
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg
     - west
     - acknowledge, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - west
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - both
     - west
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - west
     - test mode: resets from their pins, clock gates open while ``scan_en`` is high
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20 each
     - both
     - west
     - chains 0 to 15 run through quadrants 0 to 3 (four each), 16 to 19 through the top

The top has four chains, not the three of the first plan, because three would be about a third
longer than the quadrants' chains, and four keep them within 10% of each other (integration
notes, Scan, gives the lengths).

The links are sorted west to east in the order a0, b0, a1, b1, a2, b2, a3, b3. Port timing
budgets: links 3.3 ns input delay, veto word 3.7 ns output delay, register port 10 ns both ways.

Quadrant ports
--------------

Every quadrant port is registered inside the quadrant next to its pin. Quadrant outputs leave
at most 1.5 ns after the clock, and quadrant inputs need at most 1.5 ns of setup room (3.0 ns on
the links, which come from the top's pins with 3.3 ns of outside delay), so the top has the rest
of the cycle for transport and logic. The times count from the registers' mean clock arrival on
either side. The plan's 1.0 ns of setup room did not close inside the quadrant once its clock
tree was built, because the derates on a 1.9 ns tree, the scan flop's setup and the clock
uncertainty take about 0.85 ns, and hold at the fast corner needs delay on the same paths.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1 each
     - clock and reset
   * - ``link_a_valid``, ``link_a_data``, ``link_b_valid``, ``link_b_data``
     - in
     - 1 + 64 each
     - the quadrant's two links (south edge, east of the macro column)
   * - ``rd_start``
     - in
     - 1
     - read request, one cycle in phase 0 of each slot
   * - ``rd_xing``
     - in
     - 12
     - crossing to read, taken in the cycle of ``rd_start`` and held by the quadrant for the slot
   * - ``rd_clear``
     - in
     - 1
     - clear every flag
   * - ``cfg_offset_a``, ``cfg_offset_b``
     - in
     - 12 each
     - ID offsets of the two links
   * - ``hist_valid``
     - out
     - 1
     - one cycle ahead of ``hist_count`` (E3 and E11): the counts of the next cycle belong to a
       valid slot of a crossing in which this quadrant is filled
   * - ``hist_pass``
     - out
     - 1
     - 0 for pass 1, 1 for pass 2, in the cycle of ``hist_count`` (E4 and E12)
   * - ``hist_count``
     - out
     - 640
     - 128 counts of 5 bits, bin z in bits 5z+4:5z
   * - ``stat_filled``
     - out
     - 1
     - at E1: the quadrant is filled in the crossing being read
   * - ``stat_err``
     - out
     - 8
     - one-cycle event pulses: bits 0 to 3 framing, sequence, early, late of link A, bits 4 to 7
       the same for link B. Two late crossings of one link found in one cycle give two pulses,
       the second in the next cycle without a late crossing of its own
   * - ``stat_hdr_valid``
     - out
     - 2
     - a good header that leaves link A (bit 0) or B (bit 1) locked (chain length 3) was
       received
   * - ``stat_hdr_id``
     - out
     - 24
     - its adjusted ID, link A in bits 11:0, link B in bits 23:12
   * - ``win_valid``, ``win_lo``, ``win_hi``
     - in
     - 1, 7, 7
     - window of the first pass, at E8 from the top
   * - ``mbist_en``
     - in
     - 1
     - ``BIST_EN`` of all four macros
   * - ``mbist_addr``
     - in
     - 9
     - MBIST address
   * - ``mbist_op``
     - in
     - 3
     - 0 functional, 1 hold, 2 write through port A, 3 read through port B, 6 write through port
       B, 7 read through port A; 4 and 5 act as hold. Any value but 0 stops functional macro
       enables and flag writes
   * - ``mbist_data``
     - in
     - 1
     - 0 writes (or expects) the background, 1 its inverse
   * - ``mbist_bg``
     - in
     - 3
     - background: 0 solid, 1 ``55555555``, 2 ``33333333``, 3 ``0F0F0F0F``, 4 ``00FF00FF``, 5
       ``0000FFFF``
   * - ``mbist_cmp``
     - in
     - 1
     - compare the data of this read
   * - ``mbist_fail``
     - out
     - 4
     - sticky fail bits of ``u_bank_a/u_ram0``, ``u_bank_a/u_ram1``, ``u_bank_b/u_ram0``,
       ``u_bank_b/u_ram1``, one cycle after the bits in ``bist_slice``, cleared when the
       registered ``mbist_op`` leaves 0
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - four scan chains

``stat_hdr_valid`` and ``stat_hdr_id`` are wider than in the first plan, so that the last header
ID of every link can be read, and ``mbist_bg`` is new, so that March C- can see shorts between
bits of a word (see the design review). ``hist_valid`` leaves a cycle ahead of the counts so that
the top can register it in one copy per bin group of its pair adders.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``:

1. The requester drives ``reg_we``, ``reg_addr`` and, for a write, ``reg_wdata``, and raises
   ``reg_req``. It holds all of them until it sees ``reg_ack`` high.
2. The request is passed to the core domain through a two-flop synchroniser and executed there.
   A read takes two core cycles: the counter, offset and header-ID banks are narrowed to one
   word in the first, and the word is chosen in the second. The acknowledge comes back through
   a two-flop synchroniser.
3. ``reg_ack`` rises with ``reg_rdata`` valid (the register's value for a read, 0 for a write).
   The requester drops ``reg_req``.
4. ``reg_ack`` falls once the core has seen the request drop. Only then may a new request start.

An access takes about five ``reg_clk`` cycles from ``reg_req`` to ``reg_ack``. The core executes
an access at the fourth ``core_clk`` edge after the second ``reg_clk`` edge that samples
``reg_req`` high (one edge later when the first synchroniser flop resolves late). A write takes
effect at that edge, the execution edge, from which the rules below count. ``reg_rdata`` is
loaded from a core register that has no reset and changes only when an access is executed, so
a core reset can never turn it into a reset value while it is being returned.

Registers
~~~~~~~~~

All registers are 32 bits wide at word addresses. Unused bits read 0, unmapped addresses read 0
and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x50550100``
     - block identifier
   * - ``0x0004``
     - ``CONTROL``
     - RW
     - 0
     - 1:0 reference quadrant
   * - ``0x0008``
     - ``COMMAND``
     - WO, reads 0
     -
     - 0 resynchronise (write 1)
   * - ``0x000C``
     - ``READ_DELAY``
     - RW
     - 32
     - 11:0 read delay D in crossings. A write issues ``rd_clear``
   * - ``0x0010``
     - ``WINDOW``
     - RW
     - 1
     - 1:0 window half-width w
   * - ``0x0014``
     - ``THRESHOLD``
     - RW
     - 4
     - 6:0 veto threshold on the second peak's height
   * - ``0x0018``
     - ``SEQUENCER``
     - RO
     - 0
     - 11:0 T, 16 locked
   * - ``0x001C``
     - ``REF_ERRORS``
     - RO, write clears
     - 0
     - 15:0 reference sequence errors, saturating
   * - ``0x0020 + 4L``
     - ``OFFSET[L]``
     - RW
     - 0
     - 11:0 ID offset of link L. A write issues ``rd_clear``
   * - ``0x0040 + 4L``
     - ``LAST_ID[L]``
     - RO
     - 0
     - 11:0 last adjusted header ID reported by link L, 31 one has been reported since reset
   * - ``0x0060``
     - ``MBIST_CONTROL``
     - RW
     - 0
     - write: 0 start (write 1). Read: 0 running, 1 done, 2 passed (done with no fail bit)
   * - ``0x0064``
     - ``MBIST_FAIL``
     - RO
     - 0
     - 15:0 fail bits, bit 4Q + M for macro M (as ``mbist_fail``) of quadrant Q
   * - ``0x0100 + 16L + 4K``
     - ``ERRORS[L][K]``
     - RO, write clears
     - 0
     - 15:0 error count of link L, kind K (0 framing, 1 sequence, 2 early, 3 late), saturating

The link index is L = 2Q for link A and 2Q + 1 for link B of quadrant Q.

The status that a read returns comes from registers beside each quadrant in the band, not from
the quadrant pins, because the register port sits up to 5 mm away at the west end. The error
counters count a quadrant's ``stat_err`` pulse two cycles after it is at the pins (the band
register, then the counter), ``LAST_ID[L]`` takes a report one cycle after it is at the pins, and
``MBIST_FAIL`` and the passed bit of ``MBIST_CONTROL`` show ``mbist_fail`` as it was at the pins
one cycle before. A read takes the counters and ``LAST_ID`` one cycle before the other
registers. Relative to its execution edge, a read therefore returns the counters as the pins
were three cycles before it, ``LAST_ID`` as they were two cycles before and ``MBIST_FAIL`` as they
were one cycle before.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - bank read and write of the same entry in one cycle
     - only possible for the crossing being read, when it arrived too late (its flag is clear
       and its hits read as zero) or was sent again. A beat whose macro write would meet the
       read of its address is not written. The crossing is dropped without a count, and counted
       late only when the next header's commit check falls in that same cycle
   * - flag commit and ``rd_clear`` in one cycle
     - the clear wins, the crossing reads as empty
   * - flag commit and read of the same entry
     - a filled crossing's commit decided one crossing ahead in the last cycle of a slot can
       meet the read of the next slot. It is passed straight to the read, which returns the
       crossing's data and leaves the flag clear. An empty crossing's commit is not passed, so
       the read sees the flag as it was, and the flag is left clear
   * - counter clear (a write) and an increment in one cycle (two cycles after the pulse at the
       quadrant's pins)
     - the clear wins and that event is not counted; events in later cycles count
   * - ``READ_DELAY`` or ``OFFSET`` written in traffic
     - the new value applies from the next slot, and ``rd_clear`` clears every flag, so
       crossings committed before the clear are read as empty, never with old hits. Crossings
       committed after it are read normally
   * - ``WINDOW`` or ``THRESHOLD`` written in traffic
     - the new value applies to every crossing whose first peak (E8) or veto (E17) comes after
       the write; a crossing in flight uses either the old or the new value, never a mix of
       fields
   * - ``CONTROL`` written in traffic
     - the new reference quadrant is compared from the first slot that starts after the
       write's execution edge and used for the next load of T. T is not reloaded until a
       resynchronise command
   * - MBIST started in traffic
     - the sequence of the specification: functional macro enables and flag writes stop before
       ``BIST_EN`` rises, veto words carry filled 0, veto 0 and status bit 5 until the pipeline
       has drained after the run, and every flag is cleared at the end
   * - MBIST start while a run is in progress
     - ignored
   * - resynchronise in traffic
     - reads stop, the last word is held for its three cycles, flags clear, ``veto_valid`` stays
       low until T is loaded again from the reference link
   * - reference report in the cycle T would be loaded after a resynchronise drain
     - the report loads T. Reports that arrive during the drain are ignored
   * - reference report in the cycle in which a resynchronise command takes effect
     - compared as before, loads nothing. While unlocked, T holds its last value, and a report
       at the quadrant's pins 27 or more cycles after the last ``rd_start`` loads T

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
     - first access after it
   * - ``core_rst_n`` alone
     - every core register to its reset value: configuration, counters, flags, T unlocked,
       links hunting, MBIST idle, veto word 0. The register side keeps running
     - the core leaves reset at the second ``core_clk`` edge after ``core_rst_n`` rises. A link
       beat presented in the cycle after that edge is taken. A register request that is waiting
       is executed at the fourth ``core_clk`` edge after edge n + 2 (below), or later if the
       request reaches the core later
   * - ``reg_rst_n`` alone
     - the register side of the handshake to idle: ``reg_ack`` 0, ``reg_rdata`` 0, the request
       withdrawn from the core. Configuration, counters and traffic are not affected
     - the register side leaves reset at the second ``reg_clk`` edge after ``reg_rst_n`` rises,
       and a request presented in the cycle after that edge is taken

With ``core_rst_n`` rising during cycle n, edge n + 2 is the last one at which the core is in
reset, and a link beat presented in cycle n + 2 is the first to be sampled.

A reset of one domain in each phase of a register access:

.. list-table::
   :header-rows: 1

   * - phase when the reset comes
     - ``core_rst_n`` alone
     - ``reg_rst_n`` alone
   * - request raised, not yet executed in the core
     - executed once the core leaves reset, then acknowledged
     - withdrawn and never executed if the reset comes before the request has reached the
       core's synchroniser. Once it has, the core executes the held access and no acknowledge
       follows. If the requester still holds ``reg_req`` high after the reset, it is taken as a
       new request
   * - executed, acknowledge not yet at the pin
     - if the acknowledge had not yet reached the register side's synchroniser, the core's
       acknowledge clears and the core executes the access again once it leaves reset (a write
       lands a second time, now on the reset register file). Once it has, ``reg_ack`` rises with
       the data of the execution and the access is not repeated, so a write is undone by the
       reset. ``reg_rdata`` is the value of one of the executions, never a reset value
     - the executed write stands, read data is discarded, no acknowledge
   * - ``reg_ack`` high
     - ``reg_ack`` stays high until ``reg_req`` falls, with the data already returned. The
       access is not executed again
     - ``reg_ack`` falls; the access is complete in the core
   * - ``reg_req`` dropped, ``reg_ack`` still high
     - the access completes, ``reg_ack`` falls
     - ``reg_ack`` falls

Integration notes
-----------------

* ``core_clk`` enters at the north edge centre. The top's clock tree feeds the four quadrant
  clock pins allowing for the insertion delay that the quadrant's timing views give.
* ``reg_clk`` stays in the west end of the band with the register port's synchronisers and the
  MBIST controller.
* In functional mode ``scan_en`` and ``test_mode`` must be 0. In shift mode both are 1 and both
  clocks run at 25 MHz.
* After power-up, software sets the offsets, the read delay, the window and the threshold, then
  issues a resynchronise command. Veto words start once T is locked.
