Top route 1: a first detailed route of top clock tree 9
=======================================================

The issue of a first full pass asks for a top routed to GDS and a whole
sign-off run of it, however dirty. No route of the top is near zero
overflow, so this route is a first pass only: its purpose is to take the
detailed route, final and GDS stages and the sign-off command through the
top once, and to learn the router's time and memory at this size.

Input
-----

The global route of top clock tree 9 (``runs/top_cts_9.rst``), on top
placement 21, with 19,209 overflow, -368.0 ps setup at SS and -101.0 ps
hold at FF on its parasitics. That placement read the slice views that the
top's builds had read since top placement 14, not run 28's
(``runs/top_place_18.rst``). Tree 10, on run 28's views, had not finished
its global route when this route started.

Run
---

``make route-top FLOW_THREADS=5 TOP_DRT_THREADS=10 TOP_DRT_ITERATIONS=1
TOP_VIEW_DIR=build/slc_slice/routed_views`` with the placed views'
``.done`` files held by ``-o``, in the build folder of placement 21.

A first start with the stage's default of 64 rounds was stopped after
26 minutes, 10% into its first round: the round was on course for about an
hour (10,862 violations at 10%, 19 GB), and 64 such rounds could not end
within the stage's five hours, after which nothing would be written. With
``TOP_DRT_ITERATIONS=1`` the router ran its rounds 0 and 1 (the option is
the last round's number) and wrote the database with the markers left:

::

  [INFO DRT-0199]   Number of violations = 46298.     (round 0, 38 min)
  [INFO DRT-0199]   Number of violations = 16596.     (round 1, 44 min)
  [INFO DRT-0267] cpu time = 12:36:36, elapsed time = 01:22:46, memory = 22298.17 (MB), peak = 24363.65 (MB)
  detail_route: 16596 markers
  detail_route slow: setup -236.6 ps, tns -99352.3 ps, hold 1.8 ps
  detail_route fast: setup 20.1 ps, tns 0.0 ps, hold -99.8 ps
  detail_route: cells 97386, SLVT 19.5%, cell area 15678 um2, hold buffers 1.8% of it
  detail_route: MISS, 16596 markers remain, see build/slc_top/11_detail_route.drc.rpt

Markers after round 1, by kind and layer:

::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    224      0    223      0    109      0   1312      0
  EOL                  0    332      0    109      0    215      0     90      0    250      0    205
  Metal Spacing       85    141      0    576      0    180      0    147      0    353      0    295
  Recheck              4    376      0    230      0     17      0      0      0      0      0      0
  Short                0    449     18    182      4    398     23    178     13   1922    205   1728
  eolKeepOut           0   1626      0    407      0   1092      0    557      0   1313      0   1008

M6 and M7 hold 7,074 of the 16,596 and V6 another 1,517, most of them
shorts, end-of-line keep-outs and cut spacing, where the global route overflowed over ``u_slice0``. Setup on the
routed parasitics is 131 ps better than at global route (-236.6 against
-368.0 ps), and hold at FF stays about 100 ps short.

Final stage and GDS
-------------------

``make final-top`` with the same settings and ``-o
build/slc_slice/final.gds``, whose slice layout is run 28's. Without that
``-o`` the GDS rule, which depends on the slice's GDS, started to build the
slice's whole flow in this build folder from synthesis; that make was
stopped in the slice's global placement, and the files that it had written
under ``build/slc_slice`` were not used by any later step. The final stage
found nothing to fill (``Placed 0 filler instances``), and its timing
equals the routed stage's:

::

  final slow: setup -236.6 ps, tns -99352.3 ps, hold 1.8 ps
  final fast: setup 20.1 ps, tns 0.0 ps, hold -99.8 ps
  final: cells 97386, SLVT 19.5%, cell area 15678 um2, hold buffers 1.8% of it

The GDS merge (``def2stream.py``) wrote 263 MB with four warnings, one for
each memory macro without a layout (``GDS_ALLOW_EMPTY``), and ``No orphan
cells in the final layout``. The picture ``runs/top_route.png`` comes from
``make picture-route-top``'s command on the final DEF.
