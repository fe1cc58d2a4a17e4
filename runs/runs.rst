Runs
====

One row per run that decided something. Figures are at the slow corner (1.08 V, 125 C) with
5% OCV and 250 ps setup uncertainty, from the flow's own reports. A dash is a figure that the
run did not reach.

.. list-table::
   :header-rows: 1

   * - level
     - stage reached
     - RTL
     - WNS (ns)
     - TNS (ns)
     - hold slow / fast (ns)
     - overflow
     - DRC
     - cell area (um2), utilization
     - record
   * - puv_quadrant
     - placement
     - before 87eb8c2, window 16
     - -0.333
     - -3.59
     - -
     - -
     - -
     - 539,396, 44.3%
     - trial_placement.rst
   * - puv_top
     - placement
     - before 87eb8c2
     - -0.647
     - -3.56
     - -
     - -
     - -
     - 509,420
     - trial_placement.rst
   * - puv_quadrant
     - clock tree
     - before 87eb8c2, window 16
     - -1.037
     - -5.61
     - +0.049 / -0.071
     - -
     - -
     - 593,880, 48.8%
     - back_end_first.rst
   * - puv_quadrant
     - global route, stopped
     - before 87eb8c2, window 16
     - -
     - -
     - -
     - 3,660 and more, not converging
     - -
     - -
     - back_end_first.rst
   * - puv_quadrant
     - placement
     - 6da24bc, window 12
     - -0.135
     - -0.135
     - -
     - -
     - -
     - 470,409, 43.6%
     - back_end_first.rst
   * - puv_quadrant
     - clock tree
     - 6da24bc, window 12
     - -0.281
     - -1.39
     - -0.070 / -0.087
     - -
     - -
     - 521,272, 48.3%
     - back_end_first.rst
   * - puv_quadrant
     - global route, failed (GRT-0116)
     - 6da24bc, window 12
     - -
     - -
     - -
     - 5,893
     - -
     - -
     - back_end_first.rst
   * - puv_top
     - placement
     - 6da24bc
     - -1.251
     - -7.67
     - -
     - -
     - -
     - -
     - back_end_first.rst
   * - puv_quadrant
     - placement
     - af160fd, window 12
     - -0.066
     - -0.1
     - -
     - -
     - -
     - 469,803, 44.7%
     - placement_revised.rst
   * - puv_top
     - placement
     - af160fd
     - +0.024
     - 0.0
     - -
     - -
     - -
     - -
     - placement_revised.rst
