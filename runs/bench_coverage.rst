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

After the RTL change set for idle power and the top's long paths
----------------------------------------------------------------

The change set of commit 0b24219 gated the link pin registers, the read crossing and the MBIST
broadcast, added unit gates over the filled-crossing logic of both levels, sent ``hist_valid``
a cycle early and put the status and fail bits through registers that load only when their
input differs. We ran ``signoff run ... --only design,bench,coverage,mutants`` (4 threads) at
both levels on it, before and after the bench change below. The RTL did not change between the
two, so the draw is the same.

All twelve runs passed at both levels on the change set as it came, with latency 17 and 3.000
cycles a crossing, and coverage stayed at 100% of lines and branches with the same exclusions.
The quadrant's mutants left four survivors. Three of them, one new with the change set, had
one cause: the fault run could not see them.

* ``mbist_fail[0]`` stuck at 1 on the compare side of the new fail pin register. The register
  then misses a rise of bit 0 alone, but the fault run had its stuck bit in macro 2 of every
  quadrant and its short in macro 1 of quadrant 2, so bit 0 never rose, and a later rise of
  another bit would have loaded it anyway.
* ``B_BIST_WEN`` of ``u_bank_a.u_ram0`` stuck at 1 (twice, once at the pin and once in the
  decode). Every BIST read through port B becomes a write of the expected word, which hides a
  fault in port B's own read path. The macro model had faults in the cells only, which a
  write and a read show alike.

The macro model now also takes a stuck bit in one port's sense amplifiers
(``readA_stuckV_bitN``, ``readB_stuckV_bitN``), which shows only on reads from the array
through that port, and up to four planted faults. The fault run plants one fault in each
quadrant, each in another macro: a port B read fault in quadrant 0, the stuck cell in
quadrant 1, the short in quadrant 2 and a port A read fault in quadrant 3. Every fail bit that
is set then rises and clears on its own, and ``MBIST_FAIL`` must read ``8421``. With the
mutants planted by hand, the new run fails where the old one passed:

.. list-table::
   :header-rows: 1

   * - mutant, planted in every quadrant
     - old fault run
     - new fault run
   * - fail pin register compare, bit 0 stuck at 1
     - BENCH PASS
     - ``MBIST_FAIL`` 8420, expected 8421
   * - ``B_BIST_WEN`` stuck at 1
     - BENCH PASS
     - ``MBIST_FAIL`` 8420, expected 8421
   * - ``A_BIST_WEN`` stuck at 1
     - BENCH PASS
     - ``MBIST_FAIL`` 0421, expected 8421

An unknown fault kind (``readC_stuck0_bit12``) stops the run with an error from the model.

.. list-table::
   :header-rows: 1

   * - figure
     - change set, old bench
     - change set, new bench
   * - top lines / branches
     - 100% / 100%
     - 100% / 100%
   * - quadrant lines / branches
     - 100% / 100%
     - 100% / 100%
   * - top mutants, all / control
     - 30 of 30 / 17 of 20, 3 survivors
     - 30 of 30 / 17 of 20, 3 survivors
   * - quadrant mutants, all / control
     - 27 of 30 / 19 of 20, 4 survivors
     - 29 of 30 / 20 of 20, 1 survivor
   * - bench, 12 runs of the quadrant's check (simulated / wall, summed)
     - 1,977 us / 31.7 s
     - 1,977 us / 30.2 s

Four survivors remain. We planted the top's three by hand, each in every copy and not only in
the drawn one, and all twelve runs printed exactly what the unmutated design printed.

* ``reg_if``'s ``respond`` without reset, as before: a core reset that meets it loads the
  read hold register once more, from the reset register file, and the access is executed again
  after the reset and loads the same value.
* ``link_rx``'s window below -3,563, as before: it needs a read crossing above 3,563.
* The hit buffer's write enable stuck at 1: the extra writes land in the entry of the next
  crossing, which its own write replaces, or in an entry at the edge where the mask takes it,
  and the mask takes the value from before the edge.
* The quadrant's reset synchroniser stage 2 without reset, as before, shows only at the
  quadrant's pins.

We also took each term out of the new unit gate enables in turn and ran all twelve runs. Every
term of ``crossing_busy``, of the ``hist_sum`` and ``peak_find`` unit gates, of the
``hist_valid`` copy enable, of the veto peak gate, of the MBIST pin gate and of the read
crossing gate fails at least one run. Four terms change nothing that the bench sees:
``window_enable`` in ``peak_find``'s unit gate, which ``result_enable`` already covers, and
``mbist_en``, ``bist.en`` and ``hold_request`` in ``bist_slice``'s slice gate. The controller
raises and drops ``BIST_EN`` inside hold, so the first two are covered by the hold terms.
Without ``hold_request`` the fail bits clear at the rise of ``BIST_EN`` instead of the first
hold cycle, a few cycles later, which the register port cannot resolve.

The MBIST bench of the netlists also runs on the RTL with the kit's macro model
(``make netlist-mbist-rtl``). On the change set it gave ``MBIST PASS puv_top: March C- done
within 61664 core cycles of its start, MBIST_FAIL 0000, passed bit set``. Not run: gate-level
simulation and the other netlist benches, since the change set has no netlist yet.

Checks for the five RTL mends of commit ce424b4
-----------------------------------------------

Five defects of the RTL of commit 0b24219 were found by simulation against the specification:
two clears for one ``READ_DELAY`` or ``OFFSET`` write (``xing_seq``), a commit decided in the
cycle of a clear (``link_rx``), a macro write meeting the read of its address for a crossing
sent again (``align_bank``), an MBIST tail of 35 cycles instead of 27 (``mbist_ctrl``) and
``BIST_EN`` falling with the access enables at a core reset (``bist_slice``). Sign-off allows
twelve bench runs, so the checks went into three of the existing runs:

* ``reg_hazards`` ends with 24 writes of ``READ_DELAY`` and every ``OFFSET`` with the values
  they hold, and 36 moves of ``OFFSET[1]`` between 2,188 and 2,193 while link b0 numbers its
  crossings for 2,188. ``reg_clk`` is stretched before each write, so the clears land 10, 11 and
  12 edges after the request's sample, in every phase of the slot. The model takes each write's
  clear at exactly one read: crossings checked before it must read empty and crossings checked
  after it as committed.
* ``link_errors`` then sends committed crossings again in sequence around their own reads (the
  copy's header from E0 - 7 to E0 - 2, gaps of 0 to 2 cycles before each bitmap beat, 108
  cases on A and B links), and each read must return the first bitmaps. The macro model stops a
  run on a port-A write and a port-B read of one address at one edge.
* ``mbist_traffic`` first starts MBIST six times and resets the core 1 to 2,000 cycles into
  each run, 0.4 to 7.8 ns after an edge, then runs MBIST to its end. Every macro must keep the
  ``BIST_EN`` rule, the status must read idle after each reset, and status bit 5 must be on
  exactly the words loaded up to 27 edges after the release.

On the RTL of commit 1113d89 (before the mends) the runs fail with::

    reg_hazards    ERROR at core edge 3973: veto word of crossing 3301 loaded at edge 3973:
                   fields 00000001, expected 00000000 (filled links 00, either 00)
                   ERROR at core edge 4468: veto word of crossing 3466 loaded at edge 4468:
                   fields 34042605, expected 17056613 (filled links 7e, either 81)
                   BENCH FAIL: 104 errors in run reg_hazards
    link_errors    %Error: RM_IHPSG13_2P_512x32_c2_bm_bist.sv:330: ... u_quad3.u_bank_a.u_ram1.
                   u_macro: port B read and port A write of address 437 at one edge
    mbist_traffic  %Error: RM_IHPSG13_2P_512x32_c2_bm_bist.sv:254: ... u_quad0.u_bank_a.u_ram1.
                   u_macro: port A access in the cycle before or at a change of A_BIST_EN

With errors allowed to continue, ``link_errors`` finds 66 same-address meetings in 108 copies
and 19 wrong words, and ``mbist_traffic`` 96 ``BIST_EN`` errors over the six resets and the
status bit at 29, 32 and 35 cycles after the release. Five builds of the mended RTL with one
mend taken out each fail only in the run that carries that defect (22 and 120 errors in
``reg_hazards`` for the clear and the commit, the macro stop in ``link_errors`` and in
``mbist_traffic``, 3 errors in ``mbist_traffic`` for the tail); the other eleven runs pass.

On the mended RTL all twelve runs pass. Sign-off (``--only lock,design,bench,mutants,coverage``,
4 threads):

.. list-table::
   :header-rows: 1

   * - figure
     - ``puv_top``
     - ``puv_quadrant``
   * - bench
     - 16 of 16 items
     - 15 of 15 items
   * - mutants, all / control
     - 30 of 30 / 17 of 20
     - 29 of 30 / 20 of 20
   * - lines / branches
     - 100% (734) / 100% (260)
     - 100% (354) / 100% (107)
   * - bench, simulated / wall
     - 2,127 us / 40.9 s (1,977 us / 38.7 s before)
     - same runs

Two quadrant mutants in ``link_rx`` survived the first fold (the window terms of
``commit_now`` stuck at 1). ``link_errors`` now sends each copy case on an A and on a B link and
skips the crossing one bank lap later, so that a flag left set after the read returns old hits,
and both are caught. No mutant in the mended code survives: the write guard of ``align_bank``
stuck at 1 is caught by ``link_errors``, and ``clear_owed`` never cleared was proved equivalent
by sign-off. The survivors are the four listed above (the quadrant's reset synchroniser stage
2, ``reg_if``'s ``respond``, ``link_rx``'s window below -3,563 and the hit buffer's write
enable). The runs together take just over sign-off's 40 s aim, mostly the three full MBIST
runs (about 30 s).
