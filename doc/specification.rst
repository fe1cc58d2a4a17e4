Varna-PUV specification
=======================

Varna-PUV is the pile-up veto vertex processor of the Level-0 trigger ASIC. For every bunch
crossing it takes the radial hit bitmaps of two backward silicon planes (A near, B far) in four
quadrants, builds a histogram of the z positions of all A-B rays, finds the main vertex, removes
the hits that made it, builds the histogram again and sets a veto when a second vertex is large
enough. It runs on ``core_clk`` at 120.24 MHz (8.3167 ns), three core cycles per 40.08 MHz
crossing, with every crossing filled, in IHP SG13G2.

The block is hardened as two levels. ``puv_quadrant`` is one partition, hardened once and placed
four times (``u_quad0`` to ``u_quad3``, west to east). ``puv_top`` holds the four quadrants and the
band logic. Ports and registers are listed in the interface description; this document gives the
function, the timing of the pipeline and the physical plan.

Conventions
-----------

Cycle ``n`` is the ``core_clk`` period that begins with rising edge ``n``. A register loaded at
edge ``n`` shows its new value during cycle ``n``. A port value driven during cycle ``n`` is
sampled at edge ``n + 1``. Crossing IDs run from 0 to 3,563 and wrap at the orbit length of
3,564, so ``next(x)`` is 0 for x = 3,563 and x + 1 otherwise, and all ID arithmetic below is
modulo 3,564.

Link format
-----------

Each quadrant receives an A link and a B link, each a 64-bit stream with a valid bit. A beat is
taken in every cycle in which valid is 1. Gaps between beats are allowed anywhere. A crossing is
sent as a header beat, followed by two bitmap beats when the crossing is filled. An empty
crossing is a header alone. Without beam the links still send one empty header per crossing.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - 63:48
     - marker, always ``16'hB38F``
   * - 47:13
     - reserved, sent as 0. A header with any of them set is not a good header
   * - 12
     - filled
   * - 11:0
     - crossing ID, 0 to 3,563

Bitmap beat 0 carries radial bins 0 to 63 (bit b is bin b), and beat 1 carries bins 64 to 127
(bit b is bin 64 + b). A bitmap beat can hold any pattern, including the marker.

Framing
~~~~~~~

``link_rx`` frames each link on its own. A beat is in *header position* when it is the first
beat after a header of an empty crossing, the third beat after a header of a filled crossing,
or any beat while the link is hunting.

A beat in header position is a *good header* when bits 63:48 equal the marker, the reserved
bits 47:13 are 0 and the ID is below 3,564. Checking the reserved bits makes a bitmap beat that
passes for a header about 2^35 times rarer than the marker alone would. The receiver keeps a chain length, the number of good headers in a row in header
positions, each with the ID ``next()`` of the one before. The chain length saturates at 3.

* A good header whose ID is ``next()`` of the previous good header extends the chain.
* A good header with any other ID starts a new chain of length 1 and, when the chain before it
  was at least 1, counts a sequence error.
* A beat in header position that is not a good header ends the chain (length 0, hunting) and,
  when the chain was at least 1, counts a framing error. While hunting, beats without the marker
  are dropped without a count.

The link is *locked* while its chain length is 3. A single bitmap beat that happens to carry
the marker during hunting cannot lock the link, because two more good headers with successive
IDs must follow it in header positions.

Each header's ID is adjusted by the link's programmed offset: ``adj = id + offset``, reduced by
3,564 when the sum is 3,564 or more. The receiver keeps its own copy of the offset and of
``offset + 532`` (that is, ``offset + 4096 - 3564``), loaded together one cycle after the offset's
pin register changes. It forms ``id + offset`` and ``id + offset + 532`` in parallel, and takes the
second, less 4,096, when it reaches 4,096. Offsets must be below 3,564. Larger values are reduced
the same way, once, and the result is truncated to 12 bits, which can give an ID outside the
orbit; such a setting is not supported.

Alignment bank
--------------

Each link owns a bank of two ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros (``u_ram0`` holds bits
31:0 of each bitmap beat, ``u_ram1`` bits 63:32) and a 256-entry array of filled flags in flops.
Crossing ``adj`` uses entry ``e = adj[7:0]``, and its beats are stored at macro addresses
``{e, 1'b0}`` (beat 0) and ``{e, 1'b1}`` (beat 1). Port A writes and port B reads. ``A_DLY`` and
``B_DLY`` are tied to 1 and the bit masks to all ones.

The bank holds 256 crossings, but only 236 across the orbit wrap, so a crossing is accepted only
when it is 1 to 235 crossings ahead of the crossing being read. With ``rd`` the quadrant's
current ``rd_xing``, ``diff = (adj - rd) mod 3564`` classifies a crossing as

* accepted for 1 <= diff <= 235,
* early for 236 <= diff <= 1,781,
* late for diff = 0 or diff >= 1,782.

Writing a crossing follows the framing:

1. A good header that extends the chain (length 2 or 3 after it) is checked against ``rd``.
   Early and late crossings are counted and dropped. An accepted filled crossing has its two
   bitmap beats written to the macros as they arrive. An accepted empty crossing writes nothing
   yet.
2. The crossing is committed when the next beat in header position is a good header that
   extends the chain. Its flag is written (1 for filled, 0 for empty) if it is still 1 to 235
   ahead of ``rd`` at that moment. Otherwise it is counted late and its flag is left alone.
3. If the next beat in header position is not a good header, or breaks the chain, the pending
   crossing is dropped. Only the framing or sequence error is counted.
4. The pending crossing is also dropped, without a count, by ``rd_clear``, by MBIST hold, and
   when ``rd`` reaches its adjusted ID (a link that stops for an orbit must not commit an old
   bitmap). A commit that would be decided in the cycle in which the quadrant sees
   ``rd_clear`` is not made. While hold is in force no header is accepted. Early and late
   headers are still counted.

So a crossing reaches its flag only when the headers before and after it were good and in
sequence, and a crossing whose framing is in doubt never does. A header with a corrupted ID
breaks the chain, so its bitmap is never written over another crossing's entry.

Reading a crossing clears its flag. A link's hits are zero whenever its flag is clear, because a
macro keeps its last output when it is not enabled. Macro read enables are asserted only when
the flag is set, and macro write enables only for accepted filled crossings. A write can meet
the read of the same entry only when the crossing being written is the one being read, because
it arrived too late or was sent again. A crossing that arrived too late has its flag still clear,
so its hits read as zero. The macros have no conflict handling, so a beat whose write would meet
a read of the same address at the same edge is not written. Either way ``rd`` has reached the
crossing, so it is dropped without a count, and counted late only when the next header's commit
check falls in that same cycle.

``rd_clear`` clears every flag of both links and drops both links' pending crossings. The top
issues it together with the first ``rd_start`` after T is loaded, after the read delay or an
offset is written, and after a resynchronisation has drained, so that this read already sees
every flag clear and no flag committed against an old read crossing or an old offset survives.
It also issues it at the end of an MBIST run. A commit in the same cycle as a clear is lost, and
a read in the same cycle as a clear sees a clear flag.

A filled crossing's commit decided one crossing ahead in the last cycle of a slot can meet the
read of that crossing at the next edge. It is passed straight to the read, so the crossing is
read with its hits and its flag is left clear. An empty crossing's commit is not passed, so the
read sees the flag as it was.

The framing rules leave two known limits. A link that jumps back and sends again, in sequence,
crossings whose flags are already committed but not yet read has the new bitmaps written over
the old entries while the old flags stay set, so those crossings are read with the bitmaps sent
last, except for a beat whose write meets the read of its address, which keeps the earlier beat,
and a copy sent empty whose commit meets the read, which leaves the earlier bitmaps. Both copies
carry the same crossing ID, so this matters only for a link that sends different bitmaps under
one ID. After a lost bitmap beat, a beat of the next crossing that carries the marker, zero
reserved bits and exactly the next ID would be taken as a good header, and the crossing would be
committed with a wrong beat. This needs 63 bits of a bitmap to match by chance.

Crossing sequencer
------------------

``xing_seq`` in the top keeps the crossing counter T, the slot phase and the read requests.

T follows the reference link, which is link A of the quadrant selected by the ``CONTROL``
register (quadrant 0 after reset). Every quadrant reports each good header that leaves its link
locked (chain length 3) on ``stat_hdr_valid`` and ``stat_hdr_id`` (the adjusted ID), so the third
header in sequence is the first one reported. While the sequencer is
unlocked, the first such report from the reference link loads T and starts the slot phase. The
sequencer is then locked. T advances by one at the start of every later slot and wraps at 3,564.
Later reports from the reference link are compared with T of the slot in which they arrive, and
each disagreement counts a reference sequence error. The sequencer never reloads T by itself.

A slot is three cycles, phases 0, 1 and 2. In phase 0 of every slot while locked, ``rd_start``
is high for one cycle with ``rd_xing = T - D`` (D is the ``READ_DELAY`` register). A new D or a
new reference quadrant takes effect at the next slot.

The sequencer is unlocked after a core reset and after a resynchronise command. A resynchronise
command stops new read requests at once, waits 27 cycles after the last one, so that the last
veto word has been loaded and held for its three cycles, and then waits for the next reference
report to load T again. The first read after the load carries ``rd_clear``. While unlocked the
sequencer issues no reads, ``veto_valid`` stays low and T holds its last value. A reference
report in the cycle in which the command takes effect is compared as before and loads nothing.
A report at the quadrant's pins 27 or more cycles after the last ``rd_start`` loads T.

Timing of the load
~~~~~~~~~~~~~~~~~~

With the loading header on the reference link's pins during cycle ``h`` and adjusted ID ``H``:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - h + 1
     - the quadrant's link input register takes the header
   * - h + 2
     - ``stat_hdr_valid`` and ``stat_hdr_id`` registered at the quadrant's pins
   * - h + 3
     - T = H, first cycle of slot H, ``rd_start`` registered in the top
   * - h + 4
     - the quadrant's ``rd_start`` register
   * - h + 5
     - bank read of crossing ``H - D``: the macros take the address of beat 0

The bank read of crossing X therefore happens at edge ``h + 5 + 3 * ((X + D - H) mod 3564)``.
This is the reference point of the latency figure.

Coincidence matrix
------------------

Plane geometry
~~~~~~~~~~~~~~

Plane A lies at z = -300 mm and plane B at z = -400 mm. A bin i (0 to 127) is centred at radius
``rA(i) = 24 + 0.25 (i + 0.5)`` mm, and B bin j at ``rB(j) = 33 + 0.30 (j + 0.5)`` mm. The ray
through the centres of A bin i and B bin j crosses the beam axis at

``z(i, j) = -300 - rA(i) (-400 + 300) / (rB(j) - rA(i))`` mm.

Each A bin pairs with the ``PAIR_WINDOW`` B bins ``j = i + k`` for
``k = -floor(W/2) ... W - 1 - floor(W/2)`` (W = ``PAIR_WINDOW``), where ``0 <= j <= 127``.
The z range is the span of the pairs of the chosen window, from the smallest to the largest
``z(i, j)``, cut into 128 equal bins, with the largest pair in bin 127. Every one of the 128 bins
then holds at least one pair for every window from 12 to 20.

The plan set the window at 16 and allowed 12 to 20 after trial synthesis. The window sets only
the z acceptance, and the quadrant's cell count falls with it, so we chose 12, which brings the
quadrant nearest its estimate of 17,000 cells (the counts are in the sizing record of the
runs). With a window of 12 the range is -70.784 to 111.602 mm, 1.425 mm a bin, and there are
1,500 pairs. The most pairs in one bin is 24, so a bin with fewer than 16 pairs can never set
bit 4 of its count, and synthesis ties such bits to 0. The table is
generated by ``model/pair_table.py`` into ``model/pair_table_wW.txt`` and
``rtl/puv_pair_pkg.sv``.

Histogram
~~~~~~~~~

Each pair gate is the AND of its A hit and its B hit. The count of z bin z is the number of pair
gates of that bin that are 1, saturated at 31 (5 bits). The quadrant's ``hist_count`` carries
bin z in bits ``5z + 4 : 5z``.

Mask and rebuild
~~~~~~~~~~~~~~~~

With the window ``[lo, hi]`` of the first pass, a pair is *in the window* when both its hits are
1 and ``lo <= z(i, j) <= hi``. The mask drops every A hit and every B hit that belongs to at
least one pair in the window. The second pass counts the pairs of the remaining hits in the same
way.

Top processing
--------------

``hist_sum`` adds the quadrants: the pair sums ``S01 = c0 + c1`` and ``S23 = c2 + c3`` (6 bits)
and the final sum ``S = S01 + S23`` (7 bits), bin by bin. A quadrant's counts are taken as zero
for a pass in which its ``hist_valid`` is 0, so a quadrant that is empty in a filled crossing adds
nothing, whatever its gated count registers still hold.

``peak_find`` gives the bin with the highest sum and its height. When several bins share the
highest sum the lowest bin wins, and an all-zero histogram gives bin 0 with height 0. After the
first pass the window is ``lo = max(peak - w, 0)`` and ``hi = min(peak + w, 127)``, with the
half-width w from the ``WINDOW`` register (0 to 3, 1 after reset).

``veto_out`` loads the veto word once per slot. Veto is 1 when the crossing is filled and the
second peak's height is at least the ``THRESHOLD`` register (7 bits, 4 after reset).

.. list-table:: Veto word
   :header-rows: 1

   * - bits
     - field
   * - 47:36
     - crossing ID (``rd_xing`` of the read)
   * - 35:29
     - first peak bin
   * - 28:22
     - first peak height
   * - 21:15
     - second peak bin
   * - 14:8
     - second peak height
   * - 7
     - veto
   * - 6
     - filled
   * - 5:0
     - status

A crossing is filled when at least one flag of one link of one quadrant was set at its read.
When filled is 0, bits 35:7 are 0. The status bits are

.. list-table::
   :header-rows: 1

   * - bit
     - set when
   * - 0
     - a framing error was counted on any link in the slot before the word was loaded
   * - 1
     - a link sequence error was counted, likewise
   * - 2
     - an early crossing was counted, likewise
   * - 3
     - a late crossing was counted, likewise
   * - 4
     - a reference sequence error was counted, likewise
   * - 5
     - MBIST is active (see MBIST)

The word is held for three cycles and ``veto_valid`` is high in its first cycle, so the receiver
has the bunch-clock phase at the boundary. After reset the word is 0.

Pipeline
--------

The matrix serves both passes: pass 1 of one crossing and pass 2 of an earlier one enter it in
different phases of the slot. Edges are counted from the bank read of beat 0 of crossing X (edge
E0).

.. list-table::
   :header-rows: 1

   * - edge
     - quadrant
     - top
   * - E0
     - macros take the beat-0 address, flags read and cleared
     -
   * - E1
     - beat 0 captured at the macro pins, macros take the beat-1 address, ``stat_filled``
     -
   * - E2
     - beat 1 captured, hits of X enter the matrix (pass 1)
     -
   * - E3
     - matrix stage 1, ``hist_valid`` pass 1 at the pins
     -
   * - E4
     - ``hist_count`` pass 1 at the pins
     - ``hist_valid`` copies beside the pair adders
   * - E5
     -
     - pair sums in the band
   * - E6
     -
     - final sum
   * - E7
     -
     - peak search stage 1
   * - E8
     -
     - peak, height, ``win_lo`` and ``win_hi``
   * - E9
     - window registered at the pins
     -
   * - E10
     - masked hits enter the matrix (pass 2)
     -
   * - E11
     - matrix stage 1, ``hist_valid`` pass 2 at the pins
     -
   * - E12
     - ``hist_count`` pass 2 at the pins
     - ``hist_valid`` copies
   * - E13 to E16
     -
     - pair sums, final sum, second peak
   * - E17
     -
     - veto word at the pins

The latency from the bank read to the veto word is 17 cycles, against the limit of 24. A stage
added on a path that both passes use (matrix, band transport, sums, peak search) costs two
cycles of latency and one on the window or mask path costs one. With k and m such stages the
latency is ``17 + 2k + m`` and the loop from pass-1 entry to pass-2 entry is ``8 + k + m``, which
must not be a multiple of three, or pass 2 would meet a later pass 1 in the matrix. At most three
shared stages can be added.

Every pipeline stage carries a token of stage valid, filled flag and crossing ID that moves
ungated. The data registers of each stage have a clock gate enabled by the token's valid and
filled bits, so an empty crossing keeps its slot and the latency stays fixed. The veto word's
crossing ID, filled and status fields are loaded in every slot, and its peak fields and veto bit
for a filled crossing and for the first empty crossing after one, which clears them.

Each quadrant's ``hist_valid`` leaves one cycle ahead of its counts. Each of the eight bin groups
of both pair adders registers its own copy of the two valids it needs, so that the valid that
selects a group's 160 count bits comes from a flop beside them rather than along 1.7 mm of band.
The copies are plain registers with the same latency as the count registers, so the latency is
unchanged.

Throughput is one crossing every three cycles with every crossing filled.

Clock gating
~~~~~~~~~~~~

Without beam the links still send a header per crossing and the sequencer still reads every
slot, so only the logic that frames headers and moves tokens has work. The gating follows from
that.

.. list-table::
   :header-rows: 1

   * - registers
     - clocked
   * - link data pin registers
     - on a beat (the pin's valid)
   * - read crossing pin register
     - with ``rd_start``
   * - MBIST broadcast pin registers
     - from the first hold on the pins until the registered operation is back to 0
   * - offset copies in ``link_rx``, fail bit pin registers, the top's error and fail registers
     - when their input differs from them
   * - hit buffer, matrix, mask, window pin registers (quadrant)
     - by their stage tokens, below a unit gate that runs while a filled token is at E2, E3
       or E8 to E11
   * - ``bist_slice``
     - below a unit gate that runs from the first hold cycle to the cycle after hold ends
   * - pair sums, final sum, ``hist_valid`` copies
     - by their stage tokens, below a unit gate that runs while a filled token is at E3 to E5
       or E11 to E13
   * - peak search
     - by its stage tokens, below a unit gate that runs while its stages have a filled token
   * - last header IDs
     - on a header report of their link
   * - tokens, event pulses, pin registers of single-bit controls, configuration offsets at the
       quadrant pins, synchronisers
     - every cycle

A unit gate's enable covers every enable of the gates below it, so the two levels together
load a register exactly when its own gate would. In scan shift both levels pass the clock.

Registers and resets
--------------------

The register file, counters and all configuration are in the core domain. The register port is
on ``reg_clk``; its handshake, the outcome of each reset alone and the register map are given in
the interface description.

Resets
~~~~~~

``core_rst_n`` and ``reg_rst_n`` are low active, asserted asynchronously and released through a
two-flop synchroniser in their own domain. A core reset returns every core register to its reset
value: flags cleared, counters zero, configuration at its defaults, links hunting, the sequencer
unlocked, MBIST idle. While the core is in reset, no link beat and no register request is taken.
A register reset returns the register side of the handshake to idle. While the register side is
in reset, ``reg_ack`` is 0 and no request is passed to the core.

MBIST
-----

The MBIST controller in the top runs March C- (RTL2GDS: DFT. SCAN, BIST, ATPG, section 4.1, the March
algorithm) on all 16 macros in parallel, at the functional clock:

``{⇕(w0); ⇑(r0, w1); ⇑(r1, w0); ⇓(r0, w1); ⇓(r1, w0); ⇕(r0)}``

It runs the sequence for six data backgrounds (solid ``32'h00000000`` and the stripes
``32'h55555555``, ``32'h33333333``, ``32'h0F0F0F0F``, ``32'h00FF00FF``, ``32'h0000FFFF``), where 0
stands for the background and 1 for its inverse, so that shorts between any two bits of a word
are seen. Each background runs twice, first writing through port A and reading through port B,
then the reverse. A read and the following write of the same address go in consecutive cycles.
A run takes 12 x 5,120 operations, about 62,000 cycles or 0.52 ms.

The broadcast (``mbist_en``, ``mbist_addr``, ``mbist_op``, ``mbist_data``, ``mbist_bg``,
``mbist_cmp``) is registered at each quadrant's pins and again in each ``bist_slice`` next to the
macros, and every slice compares its own read data and keeps a sticky fail bit per macro. The
sticky bit follows the top's broadcast register by six edges, the quadrant's ``mbist_fail`` pin
register by seven, and the top's register beside the quadrant, which the register port reads,
by eight. The
macros allow no access in the cycle before and after ``*_BIST_EN`` changes. So the run is

1. start (a write of 1 to bit 0 of ``MBIST_CONTROL``): the fail bits clear, the status bit of the
   veto word is set from the word loaded at the second edge after the start's execution edge
   (interface description, Register port), and ``mbist_op`` goes to hold, which stops functional
   macro enables and flag writes in every quadrant;
2. after two idle cycles at the macros, ``BIST_EN`` rises, and two more idle cycles follow;
3. the March sequence;
4. two idle cycles, ``BIST_EN`` falls, and two more idle cycles;
5. ``rd_clear`` and the release of hold reach the quadrants' pins in the same cycle, or the clear
   first, because a flag committed before the run would otherwise point at MBIST data for a read
   in between;
6. done is set once the last compare has reached the fail bits, and the status bit stays set
   until 27 cycles after the release, when the last crossing read during the run has left its
   veto word.

While hold is in force every read sees clear flags, so every veto word carries filled 0 and veto
0. A start while a run is in progress is ignored. A core reset during a run returns MBIST to idle.
It drops the macros' access enables at once and ``BIST_EN`` only at the next edge, so the macros
see an idle cycle on each side of the fall of ``BIST_EN``.

Workload
--------

The design occupancy is the full-load workload of the testbench: every crossing filled on all
eight links, one primary vertex with z uniform in -60 to +100 mm and 6 to 14 tracks per
quadrant, a second vertex in 30% of crossings with 3 to 10 tracks per quadrant, and noise hits
with a probability of 2% per bin, which gives about 12 hits per link per crossing (9% of bins).
The partial workload fills 40% of crossings at random, and idle sends empty headers only.

Floorplan and clocking
----------------------

The floorplan, the clock trees and the power grid are described in the floorplan section of the
plan, which this specification keeps: the four quadrants stand in a row along the south edge of
a 4.5:1 outline, with 40 um channels and 20 um margins, and the top owns a band along the north
edge of at least 320 um.

Inside a quadrant the four macros form one column along the west side in two facing pairs: A0
(MX) and A1 (R0) around an 85 um pin channel, then B0 (MX) and B1 (R0) around another. The
macros' pins lie on their bottom edge, so MX turns them up toward the channel above. Each
channel holds that link's write path, read capture flops and hold delay cells. The column blocks
Metal1 to Metal4, and Metal5 runs east-west over it.

The plan gave the pin channels 60 um. Every net between a channel and the logic region leaves
through the channel's east mouth on Metal3 or Metal5, and the placed quadrant has about 260 such
nets in each channel, of which about 120 are BIST write data and read-back. A 60 um mouth holds
about 225 tracks at the global router's layer shares, so the first global route overflowed
there and pushed nets out over the macros (run record "First clock trees and global routes").
An 85 um channel holds about 310, and makes the quadrant about 50 um taller.

The quadrant's width comes from its cell area at 46% utilization of the final layout. The
first routed quadrant held 528,010 um2 of cells, 1.28 times the scan netlist's area, where the
plan's sizing had allowed 1.17, so it came out at 50.2%. The flow now allows 1.33, which gives
a quadrant core of 1,713.12 x 1,092.42 um. With the 4.5:1 outline the die is then about
7,074 x 1,572 um and the band about 445 um high, well above the 320 um floor. The top's first
global routes showed that the band needs it: 1,000 to 1,400 nets crossed the band at most places
along its length, against the plan's estimate of 900 (run record "Routing the top").

Read data goes from the macros straight into flops at their pin edge, since clock to ``DOUT`` is
6.6 ns at the slow corner. The macro clock pins lead the channel flops by about 0.8 ns, because
the macros' write and BIST inputs need up to 1.0 ns of hold at the slow corner and 0.4 ns at the
fast one.
