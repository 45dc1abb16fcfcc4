Bench cases for the reset outputs, injections and progress
==========================================================

Four cases were added to the reset, ecc and forward runs, each for a rule of the interface
specification that no earlier case reached (doc/verification.rst, section Reset outputs,
injections and progress). They were run with ``signoff run signoff/slc_top.toml --only
lock,design,bench`` on commit 8d5e0c4, then on the RTL with each mend.

Before the mends
----------------

On commit 8d5e0c4 the bench passed 14 of 17 items: the forward, ecc and reset runs failed
on the new cases, and the other nine runs passed. The counts below were taken with
``+error_limit=1000``, since a run stops after 10 failures:

.. list-table::
   :header-rows: 1

   * - Case
     - First failure
     - Seen
   * - ``reset_first_edge``
     - ``ahb_hresp ERROR at edge 1 of a fabric reset``, then ``req0_ready high at edge 1 of
       a cache reset, request taken``
     - ``req0_ready`` and ``m_axi_bready`` in 8 of 8 cache resets, ``m_axi_wvalid`` in 4,
       ``m_axi_awvalid`` in 2, ``rsp{p}_valid`` of some port in 8 (``rsp0_valid`` in 2),
       ``ahb_hresp`` in 4 of 4 fabric resets
   * - ``inject_other_kind``
     - ``data 1-bit then tag 1-bit in slice 0: DATA_CORRECTED stepped by 1, expected 0``
     - 14 of 16 passes fail. The two that pass are first passes with a two-bit tag injection
       second.
   * - ``tag_injection_on_fill``
     - ``1-bit in slice 1: READ of B after the FILL completion answered OK, not RETRY``
     - both variants with an invalid victim fail, and the full set passes
   * - ``periodic_writer``
     - ``WRITE of bytes 4 to 7 behind WRITEs of strobe 000f: port 1 answered 532 cycles
       after its first acceptance, after 40 RETRY, bound 400`` (the case's bound before the
       specification gave one)
     - all three variants, each answered only once port 0 stopped

After the mends
---------------

- Commit 5b1eda2 (the handshake outputs gated with their reset, INJECT clearing the other
  kind's arm, a tag injection spent only by a row write that stores an entry): 16 of 17
  items, with the reset and ecc runs passing and the forward run still failing on
  ``periodic_writer`` as above.
- Commit 856381e (the data row of the slot ahead forwarded, and the case's bound set to the
  specification's 25 cycles): 17 of 17 items in the top's check and the slice's. Every
  variant of ``periodic_writer`` is answered 12 cycles after its first acceptance, with no
  RETRY::

    NOTE cycle 5757: periodic_writer: WRITE of bytes 4 to 7 behind WRITEs of strobe 000f: port 1 answered 12 cycles after its first acceptance, after 0 RETRY
    NOTE cycle 5949: periodic_writer: READ behind WRITEs of strobe 000f: port 1 answered 12 cycles after its first acceptance, after 0 RETRY
    NOTE cycle 6141: periodic_writer: READ behind WRITEs of strobe ffff: port 1 answered 12 cycles after its first acceptance, after 0 RETRY

  The figures are unchanged: 12 cycles of hit latency, 1000 and 1000 lines per 1,000 cycles
  for aligned reads and full-strobe writes, 659 for random lines. Coverage stays at 100% of
  lines and branches at both levels. Mutants of the forwarding RTL caught 26 of 30 in the
  slice (18 of 20 in control logic) and 28 of 30 at the top (18 of 20); two of the
  survivors lie in the new logic (the ``last_partial`` enable and the ``~write_data_en``
  term of ``flip_next`` in ``slc_slice_out``), since no case then forwarded a kept
  uncorrectable word or read right behind an injected write.

A probe outside the repository showed a second starvation of the same kind on 856381e,
through a port conflict with a write two slots ahead (a READ of beat 3 two slots behind a
looping full-strobe WRITE of beat 2 of the same line: 231 RETRY and no other answer in 3,000
cycles). The case ``conflict_behind_writer`` was added for it, with ``forward_kept_error``
and ``forward_injected_error`` for the two survivors in the forwarding logic. On 856381e
the two forwarding cases pass and fail on each of those mutants made by hand, and the
conflict case fails in its three two-slot variants::

  BENCH FAIL: conflict_behind_writer: READ of beat 3 two slots behind WRITEs of beat 2: port 1 answered 155 cycles after its first acceptance, after 11 RETRY, bound 25 (cycle 6477)
  BENCH FAIL: conflict_behind_writer: WRITE of beat 3, strobe 0ff0, two slots behind WRITEs of beat 2: port 1 answered 155 cycles after its first acceptance, after 11 RETRY, bound 25 (cycle 7071)
  BENCH FAIL: conflict_behind_writer: READ of another set two slots behind WRITEs that dirty a line: port 1 answered 155 cycles after its first acceptance, after 11 RETRY, bound 25 (cycle 7337)

With the waiting entries of commit 120dcf3 every two-slot variant is answered 25 cycles
after its first acceptance, after one RETRY, against the specification's 38. The case held
only port 1 behind port 0 in slice 1 at first, and the slice's mutants check left the beat
compare of port 0's waiting entry alive (25 of 30, against 26 needed), the top's port 3's arm
in slice 2 and slice 3's waiting flag. Commit c3724bd puts every port behind the next one in
every slice, and the clean-clone check of that commit catches 26 of 30 in the slice and 28
of 30 at the top, with 18 and 19 of 20 in control logic.

The twelve runs took 199,190 cycles with the cases, against 184,515 before. The ecc run grew
from 5,263 to 14,834 cycles, the reset run from 38,117 to 41,476 and the forward run from
6,364 to 8,109.
