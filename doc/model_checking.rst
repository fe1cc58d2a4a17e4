Model checking of the link framing and the alignment bank
=========================================================

The link receivers and the alignment banks decide which bitmap is read for a crossing, so a
rule that lets a flag outlive its crossing shows up as a replayed or forged crossing in the
veto words. We checked these rules with two Murphi models before their RTL was written.
``model/murphi/link_bank.m`` treats one link as a stream of messages: beats, reads, register
writes, resynchronisation and resets, in any order. ``model/murphi/link_bank_pipeline.m``
runs the same receiver and bank one ``core_clk`` edge at a time with the registers of the
specification's pipeline, because the rules that failed there depend on the cycle in which a
flag is written. ``make model`` builds both with rumur and runs them, and ``make model-rules``
shows that each rule added below is needed. Neither runs in CI.

Sizes
-----

The real orbit of 3,564 crossings is 13 laps of the 256-entry bank plus 236 crossings, which
is why only 236 crossings fit across the wrap and the acceptance window ends 235 ahead. The
models keep that shape at the smallest size: an orbit of 7 crossings, a bank of 4 entries and
a window of 1 to 2 ahead, so that two crossings share an entry when they are 3 or 4 crossings
apart and the window, the wrap and the entry reuse all meet. The ID field has one value above
the orbit (for IDs 3,564 to 4,095) and there are two offsets. Bitmaps are not modelled as
values. Every beat and every macro word carries the ID of the crossing that it belongs to, and
the checks compare these IDs.

What the models check
---------------------

A read that finds a flag set must find the flag and both macro words of exactly the crossing
being read, labelled with the offset in force. A beat write must never land on an entry whose
flag belongs to another crossing, a commit must find both beats of its own crossing in the
entry, and in the pipeline model a flag commit must never meet the read of its entry in one
edge, since the specification says that this cannot happen. Each of these is an assertion at
the message that breaks it, so a message that the bank does not expect in its state is an
error. The message model also follows every beat's true origin and requires that a flag read
as set was committed from a header and two bitmap beats that the sender sent as that crossing
in the current orbit. In the message model the link can lock again from every state, and a
filled crossing can still be read (Rumur liveness, that is, reachable from every state).

Faults are lost beats, headers without the marker or with an ID above the orbit, extra beats,
gaps of any length, core resets, resynchronisation, and writes of ``READ_DELAY`` and ``OFFSET``
in traffic. A second run of the message model adds faults that the marker and the chain can
only catch when no ID matches by chance: bitmap beats that carry the marker with any ID and
filled bit, headers with a wrong but valid ID or a flipped filled bit, and senders that restart
at any ID. With these the true-origin check is off, and every other check must still hold.

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - leaves out
     - states, time (2 threads)
   * - ``link_bank``
     - framing, window, commit, flags, read clear, ``rd_clear``, offset and read delay writes,
       resynchronisation, core reset; true origin of every flag read; relock and reads
       (liveness)
     - cycle timing, counters and status bits, early and late as separate counts, MBIST hold,
       the header reports (T is loaded with any value)
     - 1.42 million, 63 s
   * - ``link_bank_chance``
     - as ``link_bank`` with lookalike beats, wrong header fields and sender restarts, without
       the true-origin check
     - as ``link_bank``
     - 1.45 million, 109 s
   * - ``link_bank_pipeline``
     - link input register at h+1, link_rx outputs at h+2, macro write and flag commit at h+3,
       ``rd_start``, ``rd_xing`` and ``rd_clear`` registered in the top in phase 0 and at the
       quadrant pins one edge later, flag read and clear at E0, beat 1 at E1, macro port
       collisions, read delay writes, resynchronisation and T load at any edge
     - offsets (left to the message model, see below), header corruption beyond a missing
       marker, true origin, liveness (every edge is always enabled, so the model cannot
       deadlock)
     - 3.26 million, 127 s

The pipeline model reaches five minutes with offsets added, so they are left to the message
model. That is safe with the timing used here, because the offset reaches ``link_rx`` at the
edge after the write and its ``rd_clear`` follows with the next slot's read, which is the order
the message model checks.

Rules the models rely on
------------------------

With the rules of the specification's Alignment bank and Crossing sequencer sections as they
stand, the models find the counterexamples below. The models use five rules in addition.
``make model-rules`` takes back the first, second, fourth and fifth in turn and must find the
counterexample again each time (the third rule is part of the second's switch).

.. list-table::
   :header-rows: 1

   * - rule
     - why
   * - The window check of a commit uses the ``rd_xing`` held in the cycle just before the
       flag is written.
     - ``rd_xing`` reaches the quadrant one edge before E0. A commit decided on the old value
       in that edge's cycle is written at E0 itself, on the entry being read.
   * - ``rd_clear`` is issued with the first ``rd_start`` after T is loaded and after a
       ``READ_DELAY`` or ``OFFSET`` write, and that read sees every flag clear.
     - Commits are checked against the ``rd_xing`` that the quadrant holds. Before T is
       loaded after a reset or a resynchronisation, and between a write and the next slot,
       that value is stale, and a crossing committed against it can lie outside the new
       window, where nothing reads or rewrites its flag until a bank lap later.
   * - A new offset reaches ``link_rx`` no later than its ``rd_clear``.
     - Crossings labelled with the old offset would otherwise be committed after the clear.
   * - ``rd_clear`` drops the crossing pending in ``link_rx``.
     - A crossing accepted with the old offset is otherwise committed after the clear under
       its old label.
   * - A pending crossing is dropped when ``rd_xing`` equals its adjusted ID.
     - A link silent for about an orbit after a filled crossing, resuming with the next ID,
       otherwise commits that crossing with the bitmap of the orbit before.

The choices we made where the documents are silent are these. A commit decided in the cycle
after the committing header reaches the link input register is written two edges later,
because ``link_rx`` registers its outputs and the bank writes at the next edge. A beat that
replaces a lost one within a crossing is a payload error, which framing cannot see. A link
that is an orbit late throughout cannot be told from one on time and is not an error, but a
crossing committed after its read slot has passed is. The sender sends at most one crossing
per slot on average (bursts of two in the message model, none in the pipeline model).

Counterexamples and their bench tests
-------------------------------------

Each counterexample is given at full size, with D = 32 and every link sending one crossing per
slot unless stated. The expected outcome is that of the rules above.

.. list-table::
   :header-rows: 1

   * - counterexample
     - bench test
   * - Commit meets the read (pipeline). The header of X + 1 is on the link pins in cycle
       E0 - 3 of crossing X. The commit of X is decided while ``rd_xing`` still holds X - 1,
       and the flag is written at E0 while X is read. Depending on the priority the crossing
       is lost without a count, or its flag stays set and a bank lap later an empty crossing
       X + 256 is read with X's hits.
     - Delay link b0 behind the reference link a0 by 94, 95 and 96 cycles (3D - 2, 3D - 1,
       3D) in three runs. b0 sends filled crossings with distinct bitmaps in one bank lap and
       empty ones in the next, alternating. At 94 every b0 crossing is read with its hits. At
       95 and 96 every b0 crossing is counted late and no word carries b0 hits.
   * - Stale commit before the first read (message model, and the pipeline model for
       resynchronisation). After a core reset the quadrant's ``rd_xing`` is 0 and link b0
       commits crossing 199 against it. T loads from a0 at 1,002, so b0 is late for good,
       but the flag of 199 stays set and crossing 1,223 (entry 199) is read with b0's
       bitmap of 199.
     - Release ``core_rst_n``. From the first sampled cycle a0 sends empty crossings from ID
       1,000 and b0 filled crossings from ID 198 with distinct bitmaps, in the same slots.
       Every b0 crossing must be counted late and every veto word must be empty, in
       particular those of 1,223 and 1,224.
   * - Stale commit during resynchronisation (pipeline). After the drain's ``rd_clear`` the
       quadrant still holds the last ``rd_xing`` until T is loaded again, and b0 commits a
       crossing against it that the new T leaves behind the read.
     - a0 and b0 carry IDs near 1,000, a1 leads them by 100. Write ``CONTROL`` to select
       quadrant 1, then resynchronise. Run it three times with b0 shifted by 0, 1 and 2
       cycles. After T is loaded, b0 is late for good, every b0 crossing is counted late and
       no word carries b0 hits, in particular around crossing 1,256.
   * - Offset written with a crossing pending (message model). Crossing X of b0 is accepted
       with offset 0, the offset becomes 5 and ``rd_clear`` clears the flags, and then the
       header of X + 1 commits X under its old label X, which now belongs to raw crossing
       X - 5.
     - b0 sends filled crossing X, then holds valid low for 30 cycles, during which
       ``OFFSET[1]`` is written from 0 to 5. It then continues with X + 1. The words of
       crossings X to X + 5 carry no b0 hits.
   * - Pending crossing across an orbit (message model). b0 sends filled crossing X and then
       nothing for an orbit. It resumes with X + 1 in that crossing's slot of the next orbit,
       which commits X with the bitmap of the orbit before.
     - b0 is aligned with a0. After filled crossing X, b0 holds valid low for 3,564 slots and
       resumes with X + 1 in its normal slot. The word of X in the new orbit carries no b0
       hits.

Limits of the framing
---------------------

The run with chance faults passes, so a lookalike beat, a wrong header field or a restarting
sender never makes the bank return a flag or data written for another crossing. It can make the
receiver commit a crossing whose content is wrong, because the receiver cannot see the fault.
Two simple cases are a lost bitmap beat followed by a bitmap beat of the next crossing that
carries the marker and exactly the next ID, and a lost bitmap beat followed by a sender that
restarts one crossing back. Both need a pattern or a restart point to match an ID by chance,
about once in 3,564 restarts, and far less often for hit patterns (a bitmap beat must hold the
16-bit marker and the 12-bit ID at once). Checking that the reserved header bits 47:13 are 0
would make a lookalike beat rarer still. A bench test pins the behaviour: b0 sends filled
crossing X, loses its beat 1, restarts at X with an empty crossing and goes on with X + 1. X is
committed with the header of the restarted X as its beat 1, and nothing is counted.

Outside the models
------------------

Five defects of the RTL of commit 0b24219 lay outside what the models check, and were found by
simulation; the bench runs named in the design review now cover them. The crossing sequencer's
clear bookkeeping is not modelled: both models issue exactly one ``rd_clear`` for each write,
which is the rule, so a second clear for one write cannot occur in them. The pipeline model
leaves offsets out, and the message model has no cycles, so neither can place a commit in the
cycle of the clear that follows an offset write. The pipeline model's sender never jumps back,
so a crossing sent again in the cycles of its own read, whose beats then meet the read at one
address, is not reached, although the model checks port collisions. MBIST, its tail and its
``BIST_EN`` rule are not modelled. The models have not been changed for the mends.
