Slice routed views with the SPEF read back
==========================================

The slice's routed timing views are its hand-off timing model, and the top's tree stage,
its repairs and its sign-off configuration read them. Up to commit 8d5e0c4,
``flow/scripts/write_routed_views.tcl`` ran ``extract_parasitics`` and then
``write_timing_model`` with no ``read_spef`` between them, so the timer saw no wire
parasitics when the model was written. The script now writes each corner's SPEF, reads it
back and reports the annotation before it writes the model (commit e48a1eb).

Database
--------

Run 29 rebuilt commit 8d5e0c4's slice from its committed files on a new machine, at six
threads, through the final stage (``make final-slice`` in a worktree of that commit). It
repeats run 28: -3.88 ps setup after detailed placement (run 16 gave -3.9 ps), and the timing
ECO round ends with the same 39,004 cells and +4.8 ps hold at FF::

  timing_eco_after fast: setup 206.0 ps, tns 0.0 ps, hold 4.8 ps
  timing_eco_after: cells 39004, SLVT 22.4%, cell area 5697 um2, hold buffers 1.7% of it

Views
-----

Both versions of the script wrote the slow view from run 29's final database in a session
of their own. The clock tree path of the ``clk`` pin, rise and fall, in ps:

.. list-table::
   :header-rows: 1

   * - Arc
     - without ``read_spef`` (8d5e0c4)
     - with ``read_spef`` (e48a1eb)
   * - ``max_clock_tree_path``
     - 218.1, 254.4
     - 498.6, 543.1
   * - ``min_clock_tree_path``
     - 96.2, 107.7
     - 307.5, 331.5

With the SPEF read back, ``report_parasitic_annotation`` finds 4 unannotated drivers and none
partly annotated. The late arrivals at the registers of run 28's final database with its
SPEF span 390.0 to 558.4 ps at SS, which the new view's maximum now matches, where the old
one gave the slice about 280 ps too little insertion. Every top tree so far was balanced to
the old views, so the top's slice pins were balanced against a slice about 280 ps shorter
than it is; the top is balanced and repaired on the new views from its next layout on.
Only the slow view was compared here; the fast and typical views are written the same way.
