Bench case for a READ refused while both waiting entries of its port are held
===============================================================================

We added ``both_entries_held`` to the bench (Verification, Reset outputs, injections and
progress). It was written for the forward run, after ``abandoned_refusal``, and ran there
for the results below. Since no mend has landed, it now has a run of its own,
``+test=waiting``, which stays out of the runs that ``design.json`` gives the sign-off bench
check, and ``make bench-misses`` runs it and fails while it fails. Run alone from reset, it
fails the same way (``334 cycles after its first acceptance in cycle 394``). Two READs of port 1 are refused behind port 2's
partial WRITEs in every 14-cycle loop, so they hold the port's record and next entry. A third
READ, of beat 1 of L0, waits two slots behind port 3's partial WRITEs. It must be answered OK
within three passes (41 cycles) of its first acceptance.

The case first returns class 4 to its reset entry, because ``install_behind_writers`` moves it
to base 144. It then checks its own set-up and fails when any of these does not hold:

- no class 4 line of slice 2 was sent earlier in the run, and no other class covers the sets,
- ACTIVE_4 reads the reset entry, and every ``rsp{p}_ready`` is held high,
- L1 and L2 are dirty after their full-strobe WRITEs and are not written back,
- every pass of port 1 and every WRITE is taken in its planned cycle until the READ of L0 ends,
- the three offset-6 READs taken before L0's first pass are refused there, and so is L0.

Each pass of an offset-6 READ is sent as its own transaction. The driver keeps one resend
queue a port, so a resend that is due in 15 cycles would otherwise hold back the READ of L0
that is due in one.

We checked the set-up checks on a scratch copy with port 2 one cycle earlier, where nothing
is two slots ahead of the offset-6 READs. That copy failed on the first WRITE's cycle and on
the three READs served at their first pass, and the READ of L0 then passed in 26 cycles.

Commands
--------

The forward run alone was built with Verilator 5.046 (``--binary --timing``, the files of
the design and bench lists, the macro models of ``tests/models/`` and the kit's AO, INVBUF and
SEQ cell models) under ``build/``, and run as ``slc_tb +test=forward +period_ns=0.938``. The
whole bench ran as::

   signoff run signoff/slc_slice.toml -j 4 --only lock,design,bench --out build/signoff/tb_slice

RTL of main (55a4d40)
---------------------

The case fails for the cause it was written for. The first failure line is::

   BENCH FAIL: both_entries_held: port 1 READs L0 two slots behind port 3 while two READs hold
   its entries: the READ of L0 answered OK at answer 24 (23 RETRY), 334 cycles after its first
   acceptance in cycle 22183, bound 41 (cycle 22557)

All 24 offset-6 READs are answered RETRY at their first pass and OK at their second. The
READ of L0 is answered RETRY at every pass while the stream runs, and OK only at the pass
after the last offset-6 READ has freed port 1's entries. No set-up check fails.

The whole bench passes 14 of its 15 items: lock, design and eleven of the twelve runs pass,
and the forward run fails only on this case.

.. list-table::
   :header-rows: 1

   * - RTL
     - READ of L0
     - Offset-6 READs
     - Verdict
   * - 55a4d40 (main)
     - OK at answer 24, 334 cycles, bound 41
     - 24 of 24 refused once, all OK at pass 2
     - FAIL, as expected
   * - trial overflow mark (not kept)
     - OK at answer 35, 719 cycles, passes off their 14-cycle loop
     - READ 0 and two others OK only at pass 14, six still RETRY at pass 14, one MISS
     - FAIL

A trial RTL with an overflow mark
--------------------------------

The trial marked a port whose two entries were held at a refusal, and let every request of
the port that held no entry outrank writers without a waiting record until the mark was
dropped. It was not kept, since eleven of the twelve bench runs failed on it.

The forward run does not reach the case on this RTL. It stops in ``conflict_behind_writer``
(``port 0 never took its request``) and ends at the 60,000-cycle limit, as its whole-bench result of 11
failing runs lets us expect. We therefore ran the case alone in a scratch
copy, called at the start of the forward run. That call is not part of the committed bench.

The case fails in its set-up, before any writer starts. Port 0's eight warm-up READs miss,
and the FILL beats of six of the lines and the READs of the other two are then answered
RETRY at every pass. Port 0 took 5,977 RETRY by cycle 6,225, 5,494 of them for FILL beats.
The first failure line is::

   BENCH FAIL: requests still open after 2000 cycles (cycle 2224)

The stream then runs while those fills are still open. The READ of L0 is answered OK after
34 RETRY, 719 cycles after its first acceptance. Port 1's responses come 13 to 22 cycles
after acceptance, against a hit latency of 12, so its passes drift off the planned cycles.
A READ of L6, whose warm-up READ was still open, is answered MISS at its second pass.

Not run
-------

- Coverage, mutants, gate simulation and the top level's bench were not run.
- The trial RTL was run with this case alone and not with the whole bench.
- The case infers that L0 to L7 share way 0 from the swept tree state and the refusals. The
  bench cannot see the way.
