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
   * - puv_quadrant
     - routed and GDS, signed off partly (60 um channels)
     - 64c45c5
     - -1.383 (sign-off, max RC)
     - -241.2 (endpoints)
     - +0.006 / -
     - 0
     - 0 router markers, 31 antenna nets
     - 528,010, 50.2%
     - quadrant_routed.rst
   * - puv_top
     - global route, early views (327.6 um band)
     - 64c45c5
     - -
     - -
     - -
     - 23,463 and more, stopped
     - -
     - -
     - top_routed.rst
   * - puv_top
     - global route, early views (444.8 um band)
     - 64c45c5
     - -0.838 (flow estimate)
     - -
     - -
     - 0
     - -
     - -
     - top_routed.rst
   * - puv_quadrant
     - routed, GDS (85 um channels, 46% sizing)
     - 64c45c5
     - -0.886 (sign-off)
     - -60.1 (endpoints)
     - - / -0.017
     - 0
     - 0, DRC and LVS clean
     - 527,510
     - quadrant_routed.rst, signoff.rst
   * - puv_quadrant
     - ECO stage, GDS (variant eco)
     - 64c45c5
     - -0.342 (sign-off)
     - -0.966 (endpoints)
     - met
     - 0
     - 0
     - see signoff.rst
     - signoff.rst
   * - puv_top
     - routed, GDS
     - 64c45c5
     - -1.591 (sign-off)
     - -76.38 (endpoints)
     - -0.113 / -0.072
     - 0
     - 0 router markers
     - -
     - top_routed.rst
   * - puv_top
     - ECO stage, GDS (variant eco)
     - 64c45c5
     - see signoff.rst
     - -
     - -
     - 0
     - 0
     - -
     - signoff.rst
   * - puv_top
     - ECO stage, GDS (fourth closure pass, first top, flow 253782a)
     - 0b24219
     - -0.104 (sign-off)
     - -0.163 (sign-off)
     - -0.084 / -0.013 (sign-off)
     - 0
     - 0 (routine decks)
     - 630,118, 75.0%
     - closure.rst, signoff.rst
   * - puv_top
     - ECO stage, GDS (fourth closure pass, second top, flow 024f7cc)
     - 0b24219
     - -0.010 (sign-off)
     - -0.022 (sign-off)
     - -0.268 / -0.036 (sign-off)
     - 0
     - 0 (routine decks)
     - 629,448, 75.0%
     - closure.rst, signoff.rst
   * - puv_top
     - ECO rounds by hand to eco10, GDS (sixth closure pass, flow 31a37f7)
     - 0b24219
     - -0.089 (sign-off)
     - -0.129 (sign-off)
     - +0.059 / +0.040, output hold +0.007 at fast (sign-off)
     - 0
     - 0 (routine decks)
     - 697,949 (standard cells, from the flow's final report); utilization not computed
     - closure.rst, signoff.rst
   * - puv_top
     - ECO round eco11, GDS (sixth closure pass, flow 31a37f7; layout of record of that pass)
     - 0b24219
     - +0.010 (sign-off)
     - 0 (sign-off)
     - +0.059 / +0.040, output hold +0.007 at fast (sign-off)
     - 0
     - 0 (routine decks)
     - 697,985 (standard cells, from the flow's final report); utilization not computed
     - closure.rst, signoff.rst
   * - puv_top
     - ``make eco-top`` from the routed database, four rounds, eco4, GDS (seventh closure
       pass, commit 07ddb87; layout of record of that pass)
     - 0b24219
     - +0.131 (sign-off)
     - 0 (sign-off)
     - +0.042 / +0.040, output hold +0.016 at fast (sign-off)
     - 0
     - 0 (routine decks)
     - 609,845 (standard cells, sign-off's placement check), 74.8% with the quadrants
     - closure.rst, signoff.rst

   * - puv_top
     - ``make eco-top`` from the routed database, eight rounds, eco8, GDS (eighth closure
       pass, commit 000bfe8; layout of record)
     - 0b24219
     - +0.125 (sign-off)
     - 0 (sign-off)
     - +0.042 / +0.040, output hold +0.102 at fast (sign-off)
     - 0
     - 0 (routine decks)
     - 616,622 (standard cells, sign-off's figures), 74.8% with the quadrants
     - closure.rst, signoff.rst

   * - puv_quadrant
     - ECO round 3, GDS (eleventh closure pass, flow 8312f5d: ECO read the constraints before
       the extraction)
     - ce424b4
     - -0.037 (sign-off, ``--only slack``)
     - -0.037 (1 endpoint)
     - +0.046 (sign-off)
     - 0
     - -
     - -
     - closure.rst
   * - puv_quadrant
     - ECO round 3, GDS (eleventh closure pass, flow 54865be; layout of record)
     - ce424b4
     - +0.011 (sign-off, whole run: ``SIGNOFF PASS``)
     - 0 (sign-off)
     - +0.107 / +0.032 (sign-off)
     - 0
     - 0 (862 rules with the extra decks)
     - 559,849 (standard cells, sign-off's figures)
     - closure.rst, signoff.rst
   * - puv_top
     - ``make eco-top`` from the routed database, stopped in ECO round 4 (eleventh closure pass,
       flow 54865be); its round starts led to the gated-branch skew of commit f89e4da
     - ce424b4
     - -0.394 (start of round 4, sign-off's extraction)
     - -
     - +0.041 (start of round 4)
     - 0
     - -
     - -
     - closure.rst
   * - puv_top
     - ``make eco-top`` going on from the eleventh pass's round 1 with the gated-branch skew,
       stopped in round 3 (twelfth closure pass, flow f89e4da)
     - ce424b4
     - -0.344 (start of round 3, sign-off's extraction)
     - -
     - -0.007 (start of round 3)
     - 0
     - -
     - -
     - closure.rst
   * - puv_top
     - ``make eco-top`` from the routed database with buffers behind weak drivers (twelfth
       closure pass, flow 0bd660c), round 4 (``eco4``)
     - ce424b4
     - +0.199 (sign-off, ``--only slack,electrical``)
     - 0 (sign-off)
     - +0.036 / +0.040 (sign-off)
     - 0
     - 0 on ``eco3`` (routine decks, sign-off ``--only``)
     - -
     - closure.rst, signoff.rst
   * - puv_top
     - ``make eco-top``: eight ECO rounds and the antenna stage, ``eco9``, GDS (twelfth closure
       pass, flow 0bd660c)
     - ce424b4
     - +0.103 (sign-off, whole run: ``SIGNOFF OPEN``, only the ``tool:`` goal)
     - 0 (sign-off)
     - +0.040 / +0.040, output hold +0.153 at fast (sign-off)
     - 0
     - 0 (routine decks)
     - 626,868 (standard cells, sign-off's figures), 74.9% with the quadrants
     - closure.rst, signoff.rst
   * - puv_top
     - ``make eco-top`` from ``eco8``: the trunk stage (step ``eco10``, round ``eco11``) and the
       antenna stage, ``eco12``, GDS (thirteenth closure pass, flow bfc8bc1; layout of record)
     - ce424b4
     - +0.104 (sign-off, whole run: ``SIGNOFF OPEN``, only the ``tool:`` goal)
     - 0 (sign-off)
     - +0.128 / +0.040, output hold +0.153 at fast (sign-off)
     - 0
     - 0 (routine decks)
     - 632,510 (standard cells, sign-off's figures)
     - closure.rst, signoff.rst

The closure passes after the first full pass are recorded in ``closure.rst``, each with its
runs and figures. The layouts of record are those of the mended RTL (ce424b4): the top's
thirteenth-pass ``eco12`` and the quadrant's eleventh-pass ``eco3``. Release 1.0's top was the
tenth pass's ``eco9`` (RTL 0b24219).
