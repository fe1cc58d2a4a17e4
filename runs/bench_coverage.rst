Bench coverage and surviving mutants
====================================

These runs measured coverage and mutants of the bench at both levels (``signoff run ...
--only coverage`` and ``--only mutants``, 4 threads), before and after the bench changes below.
The mutant draw is the same in both, since the RTL did not change.

Coverage missed six points at the top and four at the quadrant: the count saturation of
``coinc_matrix`` (no z bin has more than 24 pairs at PAIR_WINDOW 12), two arms of ``link_rx``
that run only when ``scan_en`` opens a clock gate, the ``test_mode`` arm of ``puv_reset_sync``,
the unused state codes of ``mbist_ctrl`` and a read delay at or above the orbit length. The
last now has a check in ``reg_hazards`` (D = 3,604 reads as D = 40), and the others have
reasoned exclusions in the sign-off configuration.

Most mask survivors came from the sweeps that were meant to show the second pass. At
PAIR_WINDOW 12 their extra partners (7 and 8 bins away) are not pairs, so those sweeps repeated
the plain one and every mask term that drops a hit went unseen. ``model/mask_probes.py`` now
writes 514 probe crossings, the same in every quadrant: each hit in the window has one pair in
it and one outside it with a hit that nothing drops, so the second peak must be 0 unless a
single term fails, and a lone pair just outside each edge of every window must survive. They
show 2,985 of the 3,000 single terms and every reachable window bit stuck at 1.

The fail bits of a second MBIST run were never judged, so a slice that kept them over a new
start passed. ``mbist_fault`` now starts a second run and reads 0 before its first compare,
with the stuck bit planted in macro 2 of every quadrant. In ``reg_hazards`` link 1 arrives in
the third phase of the slot and the read delay steps back by 268 crossings, so the crossing
pending at the clear is early under the new delay and its flag must stay clear. The bench
model now takes a late count near a clear as possible rather than sure.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - top lines / branches
     - 99.7% / 97.6%
     - 100% / 100% (98.0% branches without the exclusions)
   * - quadrant lines / branches
     - 100% / 96.3%
     - 100% / 100% (96.3% branches without the exclusions)
   * - top mutants, all / control
     - 26 of 30 / 17 of 20, 7 survivors
     - 27 of 30 / 17 of 20, 6 survivors
   * - quadrant mutants, all / control
     - 27 of 30 / 15 of 20, 8 survivors
     - 29 of 30 / 18 of 20, 3 survivors
   * - bench, top (simulated / wall)
     - 1,985 us / 25.2 s
     - 1,977 us / 24.0 s

Nine survivors remain. Each was run again with its mutant planted by hand and gave port traces
identical to the unmutated design in all twelve runs, except the two noted. The quadrant's
reset synchroniser stage 2 without reset shows only at the quadrant's pins. ``A_BIST_WEN`` and
``B_BIST_WEN`` stuck at 1 turn a BIST read into a write of the expected word, which the macro
model returns unchanged, since its faults depend only on the word written. The window-load and
hit-buffer enables, ``peak_find``'s result enable and ``reg_if``'s ``respond`` without reset are
equivalent by construction. ``link_rx``'s window below -3,563 (not run by hand) needs a read
crossing above 3,563, which offsets below 3,564 never give. The stage enable of
``coinc_matrix`` was proved equivalent by the top's run. Not done: no single-term stuck-at-1
probes for the mask, and 15 corner terms of the pair table are out of reach of a window of one.
