Trial placement of both levels
==============================

The first full-size placement of ``puv_quadrant`` and ``puv_top`` at 120.24 MHz, on the
designed floorplans, with every flop replaced by a scan flop, the RTL's clock gates, 5% OCV,
250 ps setup uncertainty and both corners repaired together. It ran on the working tree shortly
before commit 87eb8c2, at ``PAIR_WINDOW`` 16, with the ORFS-driven flow of commit 23854f9
(``make place-quadrant place-top``, 8 threads). The clock tree was not built: clocks are ideal.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - cells after placement
     - cell area (um2)
     - utilization
     - setup WNS (ns)
     - setup TNS (ns)
   * - puv_quadrant
     - 1,837.92 x 1,054.62
     - 35,133
     - 539,396
     - 44.3%
     - -0.333
     - -3.59
   * - puv_top
     - 7,512 x 1,671
     - 31,214
     - 509,420
     -
     - -0.647
     - -3.56

The quadrant met the milestone target of -0.42 ns and the top missed it. The quadrant is wider
than the plan's 1,560 um because its cells take 408,000 um2 after synthesis and 59,000 um2 more
for scan, and it was sized so that utilization lands at 46% once the tree and hold cells are in.
The top's outline is 4.496:1, its band 596 um (floor 320 um), channels 39.84 um and margins
20.16 um. Each quadrant has four chains of 1,010 flops and the top three of 1,219.

Paths read, worst first, and what followed:

* Top, ten endpoints at -0.647 ns: the register port's held address (``reg_clk``) drove the
  core-side read multiplexer into the read-data hold register, all inside the crossing's
  one-period bound. ``reg_if`` now takes the access into a core register after the request
  synchroniser and decodes it a cycle later.
* Quadrant, -0.333 ns: ``link_b_valid`` fed its pin register and also the enable of the clock
  gate of the 64-bit data pin register, so the port was not registered first. The pin
  registers are now plain registers.
* Quadrant, about 47 endpoints near -0.21 ns: the SRAM read data went through an AND with the
  flag before its capture flop, and each ``B_DOUT`` bit loaded three flops. The data is now
  captured raw into one flop per bit and the flag applied after it.
* Earlier placements of the same RTL saw the mask step (window compare, pair mask, 16-input OR)
  at -0.4 to -0.7 ns. The mask now decodes each bound as a thermometer; whether that is enough
  is judged on the next placement.

Not run here: clock tree, global route, hold, DRC. The picture of this placement rendered the
cells dark and was not kept.
