Routing the top
===============

The top was first taken through its clock tree and global route on views of the quadrant after
its clock tree (``make VIEW_STAGE=cts grt-top``, 8 threads), so that its problems showed while
the quadrant was still being routed. These runs decided the band's height and the top's
placement; the final run on views of the routed quadrant is recorded below them.

Views and the top's clock tree
------------------------------

The first top tree, on views of the placed quadrant, put the top's registers at about 25 ns and
printed quadrant pin offsets near -20 ns::

    network latency u_quad3/core_clk   5.71
    internal clock latency            20.26

A placed quadrant has no clock tree, so its view gave the insertion delay of one unbuffered net
with 3,800 sinks, and the tree builder balanced the top's registers to it. Early views now come
from the quadrant after its tree. With them the quadrant pins arrive within 0.05 ns of the
top's mean after tuning::

    [INFO FLW-0025] Quadrant clock u_quad0/core_clk after tuning: 0.031 ns.
    [INFO FLW-0025] Quadrant clock u_quad3/core_clk after tuning: 0.019 ns.

The band
--------

On the plan's band (327.6 um, with the quadrant sized for 46% after placement) global route
overflowed by 23,463 horizontal and 1,985 vertical gcell edges, most of it near the centre. We
counted the nets whose pins lie on both sides of a vertical line through the band:

.. list-table::
   :header-rows: 1

   * - placement
     - x = 1,700 um
     - x = 2,500 um
     - x = 3,274 um
     - x = 4,000 um
     - x = 4,900 um
   * - density 0.40, adders free
     - 950
     - 1,138
     - 1,206
     - 1,087
     - 1,203
   * - density 0.30, pair-sum registers over their bins
     - 968
     - 1,436
     - 1,209
     - 1,067
     - 1,317

The plan expected about 900 at the centre and sized the band for 60% of Metal3 and Metal5 at
that count. At the shares used here the band's horizontal tracks number about 1,300. A lower
density spread the logic over the whole band but raised the overflow to 27,364, and fixing the
pair-sum registers over quadrant 1's and 2's pins (as the plan places the pair adders) did not
lower the counts, because the adders' own nets and the repeaters of the long count buses take
the tracks that the plan's count left out.

The quadrant was then resized for 46% of its final layout (run record "Routing the quadrant"),
which makes it 1,728.48 um wide and the band 444.78 um high. On that band the top's global
route ended with no overflow (8 gcell edges at the tenth pass, none at the end). The pair-sum
registers stay fixed over their bins, since the plan places them there and global route
passed with them.

Timing at global route
----------------------

The global route's own estimate after repair, at the slow corner with sign-off's capacitance
(1.12 times nominal), left -1.02 ns on the pair sum of quadrants 2 and 3, whose counts come
from quadrant 3's pins across quadrant 2, and -0.70 to -0.83 ns on the peak search. The final
run repairs with 0.2 ns of margin after the tree and at global route, as the quadrant does.

The grid
--------

The first IR runs found no TopMetal1 strap between the west margin and the first channel:
pdngen repeats a strap only eastward from its offset, and the regular pairs were offset from
quadrant 0's east edge. The offset is now taken modulo the pitch.
