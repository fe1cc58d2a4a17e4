Flat timing and clock gating on the placed levels
=================================================

Neither level has final files yet, so both checks were first run on the placed databases. The
quadrant was placed with the working-tree flow on the RTL of commit 4c45483 (85 um pin
channels), and the top was placed on views of that placement (``make VIEW_STAGE=place
place-top``). ``make flat-timing-placed`` wrote a netlist and a SPEF of each level from its
``3_place.odb`` with OpenROAD (``estimate_parasitics -placement`` and the platform's layer RC),
then ran ``scripts/flat_timing.tcl`` in sta once per mode and corner. The parasitics are
estimates, and the clocks are ideal because neither level has a tree. Every figure below is
therefore an estimate and says nothing about sign-off.

Flat timing
-----------

Worst slack in ns from ``build/timing/placed/flat/summary.txt``. The ``mbist`` rows equal the
``func`` rows, since the two SDCs set the same constraints.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - core_clk setup (TNS)
     - core_clk hold (TNS)
     - reg_clk setup / hold
     - across the quadrant pins, setup / hold
   * - func, slow
     - -0.294 (-1.49)
     - -0.392 (-76.2)
     - 6.340 / 0.285
     - -0.294 / 0.389
   * - func, fast
     - 1.805
     - -0.149 (-27.1)
     - 7.583 / 0.087
     - 2.006 / 0.131
   * - shift, slow
     - 11.451
     - -0.392 (-76.2)
     - 18.568 / 0.285
     - 11.738 / 0.389
   * - shift, fast
     - 13.776
     - -0.149 (-27.1)
     - 18.969 / 0.087
     - 13.776 / 0.131

Every hold miss ends on an SRAM write input (``A_DIN`` and two ``A_ADDR`` bits) inside the
quadrants, for example ``u_quad1/u_bank_b.write_data[63]`` into ``u_bank_b.u_ram1.u_macro``.
They are expected with ideal clocks, because the macro clock lead of about 0.8 ns comes with
the tree.

The setup miss crosses quadrant 3's boundary. The header ID that quadrant 3 reports
(``u_quad3/u_link_a.hdr_id`` on ``stat_hdr_id``) leaves the quadrant's output buffer at 0.94 ns,
within the 1.5 ns clock-to-pin budget. The remaining 7.06 ns are the long wire into the band
(1.34 ns in the first gate) and the top's logic that loads T (``u_xing_seq.rd_xing``) from the
reference quadrant's report. The worst crossing paths of quadrants 0
to 2 pass with 0.09 to 0.73 ns, so the top's side of this cone is what must get faster.

Every loaded net had parasitics (22 unannotated drivers, none of them loaded). OpenSTA joins a
quadrant's port nets to the top's nets only when the top's SPEF is read first. Read the other
way round, the net at ``u_quad3/output4552/X`` showed 0.008 pF in place of 0.459 pF and the
path above passed by 1.300 ns, so the script fixes the order.

``make flat-timing-fails`` was run on the same files. With a header-only SPEF for ``u_quad3``
the check reported ``29862 loaded nets have no parasitics (u_quad3 29653 top 209)``, and with
``core_clk`` at 5 ns in shift mode it reported ``clock core_clk setup slack -6.048631 ns``. Both
sessions failed, so the target passed.

Clock gating
------------

``scripts/clock_gating.tcl`` links the top with four copies of the quadrant and traces the clock
pin of every flop back to its port through buffers, inverters and ``sg13g2_slgcp_1``. Any other
cell on the way fails the check.

.. list-table::
   :header-rows: 1

   * - netlists
     - flops
     - behind a gate
     - share
   * - synthesis (quadrant ``1_2_yosys.v``, top from ``make ci-early-top``)
     - 18,983
     - 17,891
     - 94.25%
   * - placed (both ``3_place.odb``)
     - 18,983
     - 17,891
     - 94.25%
   * - quadrant after its clock tree, top placed
     - 18,983
     - 17,891
     - 94.25%

The top reaches 98.0% (3,651 of 3,727), each quadrant 93.3% (3,560 of 3,814), and ``reg_clk``
86.8% (46 of 53). The largest groups on the free clock are the link data input registers (128
per quadrant), the configuration and read-crossing input registers (36 per quadrant) and the
stage tokens, which stay ungated by design.

Every edge-triggered standard cell counts as a flop, scan flops included. The 16 synchroniser
flops (reset synchronisers at both levels, the ``reg_clk`` reset synchroniser and the request
and acknowledge synchronisers) count too, and all are ungated because they must sample every
edge. The scan lockup latch ``scan_lockup_2`` (``sg13g2_dllrq_1``) is a latch and is not
counted, nor are the clock gates themselves or the 32 clock pins of the 16 SRAMs.

``make clock-gating-fails`` replaces ``u_matrix.u_count_gate`` in a quadrant copy by a buffer.
The check then reported ``Clock gating: FAIL, 83.06% of 18983 flops behind clock gates, below
92%``.

Not run
-------

Flat timing with propagated clocks and extracted parasitics waits for the final files of both
levels, which ``make flat-timing`` and ``make clock-gating`` read by default. The final SPEF of
each level is one extraction, read at both corners. ``FLAT_TOP_SPEF_slow``, ``_fast`` and the
quadrant's pair can point at per-corner files instead.
