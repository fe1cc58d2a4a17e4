Placement on the revised RTL
============================

Both levels were placed again from synthesis (``make place-quadrant``, then
``make VIEW_STAGE=place place-top`` on views of the placed quadrant, 8 threads) on the RTL of
commit af160fd (window 12, two-cycle register read) and the flow of commit 1f9cf85, with scan
flops, clock gates, 5% OCV, 250 ps setup uncertainty and both corners repaired together.
Clocks are ideal.

The first try sized the quadrant core for 46% after placement with an allowance of 1.14 for
growth and stopped in macro placement::

    [ERROR MPL-0065] The movable cells do not fit in the macro placement area.

With 1.17 the core is 1,662.24 x 1,039.50 um and placement passed. The last row of the
flow's repair table after detailed placement:

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS (ns)
     - endpoint TNS (ns)
     - violating endpoints
     - worst endpoint
   * - puv_quadrant
     - -0.066
     - -0.1
     - 3
     - ``u_mask.masked_b[9]``
   * - puv_top
     - +0.024
     - 0.0
     - 0
     - ``u_peak_find.group_height[0][0]``

Both are within the milestone's 5% of the period (-0.42 ns). The register-port read that held
the top at -1.251 ns no longer shows. The quadrant's floorplan check passed on this placement:
utilization 44.7% (469,803 um2 of cells over 1,051,277 um2 of free core), channels 60.00 um,
orientations MX R0 MX R0, four chains of 953 and 954 flops. The clock tree and hold cells add
about five points after this, so the final figure is still to be checked against 46 +- 2.

The picture of this placement (since replaced by the routed quadrant's) showed the macro column on the west with
its two pin channels, the logic region east of it.

Not run on this RTL: clock tree, global route, the top's floorplan check.
