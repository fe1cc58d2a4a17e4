Routing the quadrant
====================

These runs took ``puv_quadrant`` from synthesis to GDS with ``make final-quadrant`` at 8
threads, on the RTL of commit af160fd (the quadrant's RTL has not changed since).

Global route at 60 um channels
------------------------------

The previous global route failed in the pin channels (5,893 overflow, run record "First clock
trees and global routes"). We counted the nets that leave each channel on the placed block:
about 260 per channel, of which 62 are port A read data for the BIST compare, 32 the BIST write
data and 34 the write data. An 85 um channel holds about 310 tracks at the routing shares, and
keeps the band above the quadrants over 320 um (327.6 um with the new quadrant of
1,596.96 x 1,107.54 um). At 85 um the channels routed, but 1,458 vertical overflow remained
along the north edge, where the 643 port registers of the histogram had been packed into the
top 45 um::

    y 1000-1110: 2578 cells, util 0.69   (u_matrix 1192, output buffers 532)

Port registers are now spread over as many rows as keep them at about half density (26 rows
on the north edge), and Metal2's global-route share went from 0.5 to 0.4. Global route then
finished with no overflow::

    Total           957027        353846           36.97%             0 /  0 /  0

After the tree the link inputs missed setup by 0.56 ns and hold by 0.07 ns at fast. With the
registers at the mean clock arrival, 1.0 ns of setup room leaves 0.165 ns for the input buffer
and wire once the derates on the 1.9 ns tree (0.19 ns), the scan flop's setup (0.40 ns) and the
uncertainty are taken, and hold at the fast corner needs delay on the same paths. The quadrant's
inputs now get 1.5 ns of room and the links 3.0 ns (interface description, Quadrant ports).
Setup and hold then met after the tree.

First routed quadrant
---------------------

Detailed routing ended with no violation (17,412, 9,114, 8,010 in the first three passes, then
24, 9, 1, 0), and the flow wrote the GDS. A sign-off run on a copy of that database (``--only``
the logic, layout and timing checks, without DRC and LVS) gave::

    FAIL  slack        setup/func/slow_1p08V_125C: -1.3831 ns, win_hi_q[6]$_DFF_P_/Q to
                       u_mask.masked_b[120]$_DFF_P_/D; 474 of 8247 endpoints miss
                       output_setup/func/slow_1p08V_125C: -0.076849 ns, to stat_hdr_id[23]
    FAIL  electrical   slew: 45 pins over; worst wire8146/A 3.782 ns (at most 2.507)
                       capacitance: 36 pins over; worst fanout6651/X 575.7 fF (at most 300)
                       fanout: clkbuf_0_u_bank_a.u_write_gate.gated_clk/X 16 (at most 8)
    FAIL  antenna      31 nets break an antenna rule (ratio up to 317.59, at most 200)
    FAIL  structure    109 constant outputs not listed
    PASS  size, placement, crossings, grid, routing, macros, parasitics, corners, clocks,
          exceptions, constrained, sdc

The window-decode path drove its fan-out through chains of ``sg13g2_buf_1`` of 0.6 to 0.9 ns
each. The platform sets ``MATCH_CELL_FOOTPRINT``, so every repair kept a cell's width and
never upsized them. The flow also repaired against nominal wire capacitance, where sign-off
times the slow corner at 1.12 times nominal. The gated write clocks' roots drove 16 leaf
buffers, since the tree builder bounds its leaf clusters and not the branching above them.
Diodes placed at global route did not cover every net once the wires were detailed.

Fixes for the next run: free sizing (``MATCH_CELL_FOOTPRINT=0`` on the flow's command line),
wire capacitance scaled to sign-off's slow and fast corners (``flow/lib/layer_rc.tcl``), a
repair margin of 0.2 ns after the tree and at global route, clock nets split to the fanout
limit, antenna repair after detailed routing with fill after it, and the constant histogram
bits listed under ``[[allow]]`` with their reason.
