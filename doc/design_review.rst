Design review
=============

The plan was reviewed before any design work, by reading and hand calculation only, and a second
review of the plan added five more cases. Each row below gives the failing case, its severity,
the fix that is now in the specification, and the bench run, assertion or flow run that covers
it. Bench runs are named by their ``+test=`` argument. The status of every run is in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - At 40% load an empty crossing follows a filled one. With the peak register gated for the
       empty crossing's pass-2 slot, its word repeats the filled crossing's peak and veto, so
       most words at partial load are wrong.
     - serious
     - A token of stage valid, filled flag and crossing ID moves ungated; the veto word is
       loaded every slot with its peak fields and veto forced to 0 when filled is 0.
     - ``partial``, every word compared with the model
   * - DR-2
     - Filled flags had no age. When D is lowered, entries that are never read keep their flags
       and a later empty crossing on the same entry replays an old bitmap as filled.
     - serious
     - Every accepted header writes its flag, a read clears it, headers are accepted only 1 to
       235 crossings ahead of the read, ``rd_clear`` on D, offset and MBIST end, hits are zero
       with the flag clear.
     - ``reg_hazards`` (D and offsets written in traffic, no word may carry old hits; each
       write of ``READ_DELAY`` or ``OFFSET``, in every phase of the slot, clears at exactly one
       read), ``link_errors`` (early and late headers; committed crossings sent again around
       their own reads, which must return the first bitmaps, with a macro model that stops on a
       write and a read of one address at one edge), model check of the bank rules
   * - DR-3
     - T had no reference. After a core reset alone T restarts at 0 while the links carry other
       IDs, the read falls outside the bank and every word carries a wrong ID.
     - serious
     - T loads from the reference link's first framed header after reset or resynchronise,
       disagreements count, T and every link's last header ID are readable.
     - ``core_reset`` (IDs of the first words after reset), ``resync``
   * - DR-4
     - A stage on a shared path costs two cycles. Three band stages and one window stage give a
       loop of 12, a multiple of three, so pass 2 collides with a later pass 1.
     - serious
     - Latency ``17 + 2k + m`` at most 24, loop ``8 + k + m`` not a multiple of three.
     - ``FIGURE latency_cycles`` of ``workload``; RTL assertion that the matrix never takes two
       inputs in one cycle
   * - DR-5
     - Links could not be framed: after a reset in traffic a bitmap beat is taken as a header and
       a header is later counted as hits.
     - serious
     - A 16-bit marker, hunting after reset or error, a marker-less beat in header position is a
       framing error, a crossing in doubt never reaches its flag.
     - ``link_errors`` (dropped beat, corrupted header), ``core_reset``
   * - DR-6
     - MBIST started in traffic breaks the macro rule of no access in the cycle before and after
       ``*_BIST_EN`` changes, and test data read as bitmaps raises false vetoes.
     - serious
     - Hold stops functional enables and flag writes, two idle cycles before and after each
       ``BIST_EN`` change, flags cleared at the end, words blanked with status bit 5.
     - ``mbist_traffic`` with a macro model that fails on a forbidden access, six core resets
       during MBIST runs, and status bit 5 on exactly the words loaded up to 27 edges after the
       release; MBIST on the final netlist
   * - DR-7
     - The band was sized from too few nets at the wrong pitch, and the outline could not give it
       300 um.
     - serious
     - Quadrant height from the macro column, width from the cell area, band from the 4.5:1
       outline with a floor of 320 um. The first routes needed more: 1,000 to 1,400 nets cross
       the band, and with the quadrant sized for 46% of its final layout the band is 445 um.
     - floorplan check in CI, global-route overflow of the top (run records "Routing the
       quadrant" and "Routing the top")
   * - DR-8
     - The macros need up to 1.0 ns of hold on their write and BIST inputs, so about 2,100
       endpoints miss hold with equal clock arrival.
     - serious
     - Macro clock pins lead the channel flops by about 0.8 ns, delay cells in the channels for
       the rest. The quadrant's tree gives 0.822 ns at slow and 0.376 ns at fast.
     - quadrant timing at slow and fast corners, record of the macro clock arrival in ``runs/``
       (run record "Routing the quadrant")
   * - DR-9
     - North-south current had no measured path, and the quadrant's IR run fed its pins as ideal
       sources.
     - serious
     - TopMetal1 straps in the band, channels and margins; the quadrant is fed where the top's
       TopMetal2 straps cross its pins; the 1.0 / 0.6 split is checked on the first IR runs.
     - IR runs of both levels and the project's IR script at 1.25 times load. The quadrant
       passes. The top failed on VSS in the first pass (1.884%, one band row whose rail had
       strap vias only in the channels, now kept free of cells) and read 1.596% VDD and 1.563%
       VSS inside the quadrants in the second. With the taps and grid of the run record "IR
       of the top", the release 1.0 top reads VDD 0.44% and VSS 0.43% against its 1.2%, and
       ``make ir-drop`` at 1.25 times load 0.642% and 0.891% against 2%; closed
   * - DR-10
     - The 2,048 flag flops were ungated, 9% of all flops, more than the allowance.
     - minor
     - Flag arrays gated in groups of 16 entries on a write or clear.
     - clock-gating count on the final netlists
   * - DR-11
     - Four top chains would idle a quarter of every scan load.
     - minor
     - Chain counts set after synthesis: the top's 3,727 flops in four chains of 932, the
       quadrants' 3,814 in four chains of 954, 20 in all (three top chains would be 1,242 long).
     - floorplan and scan check in CI, scan shift simulation
   * - DR-12
     - Crossing 11 is filled in quadrant 0 only. Quadrant 1's count registers are gated and still
       hold pass 2 of crossing 8, and the sum adds them, giving false peaks.
     - serious
     - ``hist_valid`` is slot valid and quadrant filled for each pass; ``hist_sum`` takes zero
       from a quadrant whose ``hist_valid`` is 0.
     - ``sparse_quadrants``, every word compared with the model
   * - DR-13
     - After a core reset a bitmap beat that matches the marker is taken as a header while
       hunting and loads T with a wrong ID for good.
     - serious
     - A link locks only after three good headers in header positions with successive IDs, and
       reports headers (and so loads T) only while locked; a crossing reaches its flag only when
       the headers before and after it were good.
     - ``link_errors`` (marker in a bitmap beat while hunting), model check of the framing
   * - DR-14
     - With one MBIST data bit, March C- writes only all zeros or all ones, so a short between
       two bits of a word is never seen.
     - serious
     - Six data backgrounds (solid and five stripes) selected by the new 3-bit ``mbist_bg``.
     - ``mbist_fault`` (short between bits 4 and 5 in a macro model)
   * - DR-15
     - A resynchronise command that moves the slot phase makes pass 1 of new crossings meet pass
       2 of old ones in the matrix, and a word is held for two cycles.
     - serious
     - On resynchronise, reads stop, the pipeline drains, the last word is held for its three
       cycles, ``rd_clear``, and T and the phase reload from the next reference report.
     - ``resync`` (reference quadrant with another phase)
   * - DR-16
     - A core reset while a register read is being answered clears the core's read data after
       the acknowledge was captured, so zero is returned with a valid acknowledge.
     - serious
     - Read data is held in a core register without reset that only an executed access changes,
       and ``reg_ack`` stays high until ``reg_req`` falls. The outcome of each reset alone in
       every phase is given in the interface description.
     - ``core_reset`` (reset during a read), ``reg_reset``

Also in the specification from the first review: the window is clamped at bins 0 and 127, and
the lowest bin wins a tie.
