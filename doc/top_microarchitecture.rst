==========================================
Olivenite-SLC top-level microarchitecture
==========================================

``slc_top`` holds the hub at the west end of the strip, one channel beside each slice and
the four slices ``u_slice0`` to ``u_slice3``, west to east. The hub takes the four requester
ports, remaps each request, switches it to its slice and queues the slice's response in
request order. It also holds the writeback and migration buffer, the AXI4 write manager, the
AHB-Lite register port on ``clk_fabric`` and the handshake that carries table transfers
between the two clocks. This note describes the hub as built, for the testbench and the
interface documents. The port-level rules are those of the interface specification, and the
sizes and encodings are those of ``slc_pkg``.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Module
     - Instances
     - Job
   * - ``slc_port``
     - 4
     - 3-entry request queue, its own copy of the switches' arbitration, remap, credit
       count, 13-entry response queue, output register
   * - ``slc_req_switch``
     - 4, one a slice
     - round-robin over ports 0 to 3 and the buffer, line continuation, maintenance slots,
       switch register
   * - ``slc_channel``
     - 4, one a slice
     - crossing register toward the slice, return crossing register back to the hub, two
       stages for the class table's outputs
   * - ``slc_rsp_return``
     - 1
     - routes returned responses to the port queues and the buffer
   * - ``slc_wb_chain``
     - 1
     - one writeback register stage in each channel, slice 3 toward the hub
   * - ``slc_wbuf``
     - 1
     - 32-line writeback and migration buffer in three ``slc_regfile_128x64``
   * - ``slc_axi_wr``
     - 1
     - AW and W queues, B channel
   * - ``slc_class_table``
     - 1
     - active table, migration state, cache-domain registers, ``ports_open``
   * - ``slc_error_counters``
     - 1
     - the seven 32-bit error counters
   * - ``slc_table_sync``
     - 1
     - four-phase handshake between ``clk_fabric`` and ``clk_cache``
   * - ``slc_ahb_regs``
     - 1
     - AHB-Lite subordinate and the shadow table on ``clk_fabric``
   * - ``slc_shift_clocks``
     - 1
     - slot clock ring on ``clk_test``, scan enable capture flop
   * - ``slc_reset_pipe``
     - 4
     - one stage of the cache reset chain in each channel, and the stage of the slice's pin

``slc_fifo`` (one-hot pointers, one clock gate per entry) and ``slc_remap`` (the set
computation) are used by several units. ``slc_hub_pkg`` holds the bundles passed between
them.

Hub pipeline
============

Every request takes the same path, whatever its outcome, so a port's responses return in
request order and never collide. The edges count from the request handshake with
``rsp{p}_ready`` high.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Edge
     - Register
     - Logic in the cycle before it
   * - 0
     - request head register or queue entry (``slc_port``)
     - input pins only
   * - 1
     - switch register (``slc_req_switch``)
     - class select and set remap, request decode by slice, arbitration, 5:1 select
   * - 2
     - crossing register (``slc_channel``)
     - none, so the hop to slice 3 has the whole cycle
   * - 3 to 8
     - slice
     - ``SLICE_LATENCY`` is 6
   * - 9
     - return crossing register (``slc_channel``)
     - none
   * - 10
     - response queue entry (``slc_port``)
     - 4:1 select by destination in ``slc_rsp_return``
   * - 11
     - port output register, ``rsp{p}_valid`` rises
     - 13:1 AND-OR select on a one-hot read pointer
   * - 12
     - response handshake
     -

The measured handshake-to-handshake latency is 12 cycles. The remap uses registered set
bases and masks, and the output register and the queue entries load through clock gates,
so no wide register has a hold multiplexer in front of it.

Ports and credits
=================

- An accepted request enters a 3-entry queue, made of a head register and a 2-entry tail,
  and the head register is offered to the switch of its slice. An uncontended request goes
  straight into the head register and is offered in the cycle after its acceptance.
- The head register loads when it is empty or granted. It takes the tail's oldest entry
  when the tail holds one, and the requester's beat otherwise, so the choice of its input
  never waits for the grant. Only the head's clock enable and the tail's pointers do. An
  assertion checks that the tail is never occupied behind an empty head.
- ``req{p}_ready`` is a flop. It is high for the next cycle when the ports are open, the
  queue holds at most two requests after this cycle's accept counting no grant, and the
  count of outstanding requests after this cycle's accept and response handshake is below
  13. Ready never waits for the switch.
- A streaming port keeps one request in the queue and is granted every cycle. A head that
  loses the switch keeps its place and the queue grows to two. Ready, which counts no
  grant, then falls for one cycle, and the queue returns to one request. With three queued
  ready stays low until the cycle after a grant. The queue never overflows, because ready for a cycle
  needs room for its accept even if no grant comes before it. No request is answered RETRY
  by the hub.
- A request is outstanding from its acceptance to its response handshake, so a credit is
  busy for 13 edges and 13 credits sustain one beat a cycle on every port.
- The queue has 13 entries and can never overflow, since every queued response holds a
  credit. A port whose ``rsp{p}_ready`` is low stops only itself after 13 accepts.

Switch
======

Each slice has its own switch, which sends it at most one request a cycle.

- Sources are ports 0 to 3 and the buffer (source 4). The round-robin pointer starts after
  the last source granted.
- A beat continues a line when it has the same line as the beat accepted just before it on
  its port, the next beat number, and that beat was granted in the previous cycle. A
  continuing beat is granted ahead of the round-robin order. At most four beats run this
  way, and the buffer never continues.
- A free-running 3-bit phase counter, reset by the cache reset, gives slice k its slot when
  the phase equals 2k. The slot is decided one cycle ahead, from ``maint_req`` of slice k in
  the cycle where the phase equals 2k - 1 (modulo 8), and held in a register. In the slot
  cycle the switch grants nothing to slice k and sends ``maint_slot`` in place of the
  request. The register keeps the return wire from the channel out of the ports' grant
  logic.
- ``maint_req`` reaches the switch through the return crossing register, and ``maint_slot``
  reaches the slice through the slot, switch and crossing registers. A slot can therefore
  reach the slice as early as 5 cycles after ``maint_req`` rises and as late as 4 cycles
  after it falls. One slot at most arrives after the fall, since the slots of one slice are 8
  cycles apart. The slice uses a slot only while it has maintenance work, so a late slot
  stays empty, and the slot register changes no behaviour that the interface states. Pure
  hit traffic raises no ``maint_req``, so its rate is unchanged.
- A slice's writeback beat enters the chain ``SWB_LATENCY`` cycles after its slot. Slice k's
  beat reaches stage j of the chain at phase 3k - j plus a constant, modulo 8, so two slices
  never load one stage in the same cycle. Each stage checks this with an assertion.
- Every port repeats the arbitration of all four switches on the same inputs (the heads of
  all sources, each switch's round-robin pointer and its maintenance slot) and pops its
  queue on its own result. The switch's grant would otherwise cross the hub to the arbiter
  and back in one cycle, which missed by 580 ps at global placement. An assertion in
  ``slc_top`` checks that each port's grant equals the switches' grant in every cycle.
- The buffer takes its grant from a register in ``slc_top``, a cycle after the switch gave
  it, and is not offered to any switch in that cycle. It installs at most one beat every
  two cycles in any case, since it shares its read port with the AXI stream.

The measured rate with four ports streaming read hits through their own page-aligned
buffers is 1000 lines per 1,000 cycles. Without the continuation rule it falls to 308, and
with 12 credits to 923 (directed test below).

Reserved operations (3 to 7 from a port) are passed to the slice unchanged with the port as
source, and the slice answers them ERROR. A port's operation 4 therefore reaches the slice
with a port as source, and the slice takes INSTALL only from source 4.

Writeback buffer
================

The buffer has 32 line slots, and slots 8k to 8k+7 belong to slice k, which holds their 8
credits. Data sits in two register files (bits 63:0 and 127:64), and the third holds each
beat's 16 check bits with the line address and class. The row is slot x 4 + beat.

Slot life cycle
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - State
     - Entered when
     - Left when
   * - FREE
     - reset, or the line's completion was sent
     - a beat arrives for the slice and no slot of the slice is filling its entry
   * - FILL
     - the first beat of a line is written
     - all four beats are written, to WRITE (kind 0) or INSTALL (kinds 1 and 2)
   * - INSTALL
     - a migrated line is complete
     - every beat is answered OK (to RELEASE), or a MISS was answered and no beat is in
       flight (dirty to WRITE, clean to RELEASE)
   * - WRITE
     - a writeback line is complete, or a dirty install was refused
     - the AXI stream takes the slot
   * - WAIT_B
     - the four W beats have been read
     - the B response with ``bid`` equal to the slot
   * - RELEASE
     - the line is installed, written or dropped
     - the slice's completion picker sends ``swbc_done_valid`` with the entry and
       ``swbc_credit``, one line per slice a cycle

Notes on the buffer:

- A chain beat is matched by slice and pending entry to the slot filling that entry, or gets
  the lowest free slot of its slice. The beat passes a staging register, and the slot state
  is updated at the edge that writes the register file, so a complete line is never read in
  the cycle of its last write.
- The register files have one read port, shared by two streams. The AXI stream reads the
  four beats of a line back to back into a 3-entry W queue, and its second to fourth beats
  always win the port. Otherwise the streams alternate when both want it.
- The install stream reads a line's missing beats in beat order into a 2-entry queue and
  offers them to the switch as source 4, with op INSTALL, id {0, dirty, entry}, the check
  bits on ``sreq_wstrb`` and the set under the active entry (the old set too while the class
  migrates). It sends at most one beat every two cycles, more than the half beat a cycle that
  four slices can deliver.
- Install responses carry no beat number. The registered grant and a 9-stage delay line
  (``SLICE_LATENCY`` + 3) carry the slot and beat of each granted install to the cycle of its
  response, and an assertion checks that the two meet. RETRY resends the beat, OK marks it installed, and
  MISS refuses the line.

Memory port
===========

- One burst per line: ``awlen`` 3, ``awsize`` 4, INCR, ``awcache`` 0011, ``awprot`` 0,
  ``awaddr`` {line, 6'b0}, ``awid`` the slot, ``wstrb`` all ones, beats 0 to 3 in order.
- AW is queued (2 entries) when the line's first beat is read, so W leads AW or goes with it.
  AW and W are independent at the port.
- Every AW and W output comes from a flop. Each queue has an output register behind it,
  which loads the queue's head when it is empty or its handshake completes, so the queue's
  read select and the wire to the south edge lie in different cycles. ``m_axi_wlast`` has
  a reset and falls with ``m_axi_wvalid``.
- The next burst is picked among the slots in WRITE a cycle ahead and held in a register,
  so the 32-slot round-robin pick and the slot state update lie in different cycles. A
  line that enters WRITE therefore starts its burst a cycle later. A picked slot stays in
  WRITE until its burst starts, and no burst starts in the cycle after another, so the
  pick is never stale. An assertion checks that every started slot is in WRITE.
- At most 32 bursts are outstanding, one per slot.
- ``m_axi_bready`` comes from a flop that is high whenever the cache domain is out of reset.
  The B handshake is registered before it reaches the slot state, so the slot is freed a
  cycle after it. A B response frees the slot whatever its ``bresp``, and a ``bresp`` other
  than OKAY adds one to AXI_ERRORS.
- The error counters register every event pulse as it arrives from the return crossing
  registers and again as the sum of one cycle's events, so a counter steps three cycles
  after the event leaves the return crossing register. No register read is timed against the event, since each read
  crosses to the cache domain through the table handshake.

Register port
=============

``slc_ahb_regs`` decodes the address phase and answers from registered outputs.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Access
     - Data phase
   * - CLASS_c read
     - no wait state. A read just after a write to the same entry returns the new value.
   * - CLASS_c write
     - no wait state, the shadow entry is written at the end of the data phase. The value is
       stored as written, valid or not.
   * - cache register, cache domain out of reset
     - wait states while the table handshake runs, then OKAY with the data, or ERROR
   * - cache register, cache domain in reset
     - ERROR at once (two cycles), from the fabric side's synchronized view of the reset
   * - COMMIT with an invalid shadow entry
     - one wait state in which the entry is checked, then ERROR
   * - read of COMMIT, CLEAR_BROKEN or INJECT
     - zero, through the handshake
   * - other word of the map, sub-word size, misaligned address, write to a read-only
       register
     - ERROR at once

CLASS_c writes and cache-register accesses wait while the copy after a cache reset is in
flight, so the copy sees one stable shadow. ``ahb_hburst``, ``ahb_hprot`` and the difference
between NONSEQ and SEQ are ignored.

Table handshake
===============

A transfer carries a kind (read, write, commit or copy), a word index and up to 96 bits of
data. A commit carries {class, log2, base} of one shadow entry, and the copy carries all eight
shadow entries.

Fabric side:

1. In IDLE, with the cache domain out of reset and the synchronized acknowledge low, the
   request is taken into the staging register. The staging register has no reset.
2. The request flop rises one cycle later.
3. When the synchronized acknowledge rises, the fabric side takes the cache side's response
   (held while the acknowledge is high), drops the request and ends the AHB transfer.
4. It returns to IDLE when the synchronized acknowledge falls.

If the fabric side sees the cache domain enter reset before the acknowledge, it drops the
request and ends the AHB transfer with ERROR.

Cache side:

1. A capture happens on a rising edge of the synchronized request while the fabric domain is
   seen out of reset. The edge detector's previous value resets to one, so a request that is
   still high after a cache reset is never taken.
2. The payload is copied into the capture register, and in the next cycle the class table
   acts on it and the response is registered. The acknowledge rises in the same cycle.
3. The acknowledge falls once the synchronized request is low.

Class table actions:

- COMMIT is refused (ERROR, no effect) while the ports are closed (STATUS[4] low) or a
  migration of any class is running. Otherwise the entry becomes active, the previous entry
  is kept as the old entry, ``cfg_mig_start`` pulses for one cycle with both entries, and
  STATUS[0] rises. The remap view takes the entry a cycle after the active table (see
  Migration start).
- The migration ends when every slice's ``walk_busy`` (seen through the return crossing
  register) has risen and fallen again after the start. The old entry is then dropped, so
  ``sreq_old_set`` equals ``sreq_set`` again.
- COPY is taken only while the table is not loaded. Each valid shadow entry becomes active,
  and an entry that COMMIT would refuse is replaced by the class's reset value (base 32c,
  log2 5). The table is then loaded, and the ports open once all four ``init_done`` are high.
  ``init_done`` passes one register in ``slc_top`` after the return crossing register,
  because the wire from the far lanes takes most of a cycle, so the ports open a cycle
  later than the flags rise.
- CLEAR_BROKEN pulses ``cfg_clear_broken`` to every slice, and INJECT pulses
  ``cfg_inject_valid`` to the named slice with its tag and double flags. Both pass the same
  two channel stages as the migration bundle. No request is timed against them, because
  each command reaches the cache domain through the table handshake.

The copy is started by ``slc_ahb_regs`` when the synchronized table-loaded flag is low and
the cache domain is seen out of reset. It waits while the fabric domain is in reset.

Migration start
---------------

The start pulse and the two entries (the configuration bundle, ``slice_config``) leave the
class table from a register loaded by the commit. Each channel carries them, and the
CLEAR_BROKEN and INJECT commands, in two stages. The ``hub_`` registers are placed in
channel 0 at the hub end, and the ``cfg_`` registers with the lane's other forward
registers. The hop from the hub end to the channel of lanes 2 and 3 is then no longer than
the switch register's, while the class table's own hop to it was about 900 um (top
placement 8). The second stage has no reset and no clock gate, so only repeaters stand on
it. Its pulses clear a cycle after the hub's reset asserts, and its entries copy a stage
that changes only at a commit.

The slice needs the pulse no later than the first request that carries the new set. A
request sampled with the pulse is served correctly, because the walker is active from the
cycle after that edge. We hold the remap view back by one cycle, so the view takes the
commit from ``slice_config`` rather than from the transfer, and the pulse keeps the lead of
one cycle that it had with a single channel stage. For a commit accepted in cycle n:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Start pulse and entries
     - Remap view and requests
   * - n+1
     - ``slice_config`` in the class table
     - active table, view unchanged
   * - n+2
     - ``hub_`` stage in channel 0
     - view takes the new entry, and the port heads remap under it
   * - n+3
     - ``cfg_`` stage, at the slice pins
     - switch register
   * - n+4
     - sampled by the slice, walker active
     - crossing register
   * - n+5
     -
     - first request with the new set sampled by the slice

The migration's end is unchanged. The view drops the old entry when every slice's
``walk_busy`` has risen and fallen again, and the slice serves the new set once its own walk
is done, whatever ``sreq_old_set`` says. A request that the hub remaps in cycle n+1 carries
the old entry in both sets, which is served correctly at any time.

The assertion ``start_before_new_set`` in ``slc_top`` checks the order on every lane. From
the cycle after a commit until the lane's ``cfg_mig_start``, no request of the committed
class whose ``sreq_set`` differs from its ``sreq_old_set`` may be at the slice pins, except
in the cycle of the pulse itself. In the remap and random tests it fires on a broken copy in
which the view takes the commit at once and the pulse passes one more stage, and it stays
silent with either change alone.

Proof
-----

``formal/slc_table_sync.sby`` proves on ``slc_table_sync`` with both reset synchronizers
that every capture on the cache side is the transfer accepted last on the fabric side and
not yet captured, with all its bits, and that the fabric side ends a transfer with OKAY only
after the cache side has acted on it and with the response that the cache side gave.

- Each clock advances on a free input. The environment assumes that both clocks run, with
  a cache rising edge between any two fabric rising edges and a fabric rising edge among any
  four cache rising edges. Both the functional ratio (2.7) and test mode (equal) meet this.
- Either raw reset may assert at any step and is held for at least 8 fabric or 32 cache
  rising edges. A cache reset ends every transfer accepted before it.
- Inputs change only at their own domain's rising edge, and the checks begin once each
  domain has had one rising edge in reset.

Results (abc pdr for the proof, smtbmc with z3 for the covers):

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Run
     - Result
   * - proof, design as in the repository
     - PASS (unbounded), under a minute
   * - covers (commit captured, OKAY at the fabric side, capture while the fabric domain is
       in reset), resets shortened to 2 and 3 edges
     - all reached, by step 31
   * - broken copy: staging register reset by the fabric reset
     - FAIL, payload mismatch at step 88
   * - broken copy: capture on the request level instead of its rising edge
     - FAIL, one transfer captured twice at step 85
   * - broken copy: edge detector resets to zero
     - PASS, because the minimum cache reset outlasts the request
   * - broken copy: staging loaded without waiting for the acknowledge to fall
     - PASS, because RELEASE already waits for it outside a fabric reset

The last two rows show that the minimum reset lengths, and not these two details, protect
the handshake. The details are kept for resets shorter than specified. The proof relies on
the two-flop ``slc_sync`` being deterministic, so it does not model a synchronizer that
resolves late.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - ``rst_cache_n`` asserted, and after it
     - ``rst_fabric_n`` asserted
   * - ``req{p}``
     - ready low until the copy is done and every slice's ``init_done`` is high
     - no effect
   * - ``rsp{p}``
     - valid low, responses in flight are dropped
     - no effect
   * - memory port
     - ``awvalid``, ``wvalid`` and ``bready`` low, buffer emptied without writeback
     - no effect
   * - AHB-Lite
     - cache registers ERROR, CLASS_c works
     - ``hreadyout`` low, a waiting transfer held, one in progress abandoned, shadow to reset values
   * - table
     - active table to reset values, migration ended, then the copy of the shadow
     - active table unchanged, a captured commit completes, one not captured is lost

Both resets pass ``slc_reset_sync`` (asynchronous assertion, release after two edges) in
their own domain. The hub's cache-domain flops use the synchronized cache reset as a
synchronous reset on control state only. The cache reset then runs east through a chain of
``slc_reset_pipe`` stages, one in each channel, so that no hop is longer than one slice and
its channel. Lane k adds 4 - k stages of its own, so every channel and slice leaves reset
4 cycles after the hub, in the same cycle, and enters it 4 cycles after the hub. Each pipe
also has a copy of its last stage that drives the slice's ``rst_n`` pin alone, so that the
flop and its test mode select stand beside the pin, since the slice asks for its reset
about 500 ps before the edge. The return registers of the channels have no reset, because
they only copy slice outputs that the slice's own reset clears. The second configuration
stage has none either, since its pulses copy the ``hub_`` pulse registers, which take the
hub's reset. The install responses to
the buffer are registered in ``slc_rsp_return``, so the buffer's return path has
``SLICE_LATENCY`` + 4 stages, the grant register in ``slc_top`` among them. In
test mode the pins drive the resets directly.

``slc_ahb_regs`` holds ``hreadyout`` low while the synchronized fabric reset is asserted, so a
transfer started during reset or in its last cycles waits for logic that is out of reset.
Because the flops reset only at the first edge after the asynchronous assertion, every output
that the Resets table fixes is also gated with its synchronized reset: ``req_ready`` and
``rsp_valid`` in ``slc_port``, ``awvalid``, ``wvalid`` and ``bready`` in ``slc_axi_wr``, and
``hresp`` and ``hreadyout`` in ``slc_ahb_regs``. They fall with the assertion itself. The
reset chain's output is the only signal of the chain used outside it, so both stages of the
synchronizer feed nothing but the next flop.

Clocks and test
===============

- ``slc_clock_mux`` selects ``clk_slot0`` for the hub's cache-domain flops and for the
  fabric domain, and ``clk_slot(k+1)`` for slice k, when ``test_mode`` is high.
- ``slc_shift_clocks`` rotates the five-flop ring on ``clk_test`` and takes slot k from flop
  k through ``slc_clock_gate``. The ring is loaded with 11000 at every ``clk_test`` edge
  while ``test_mode`` is low, so it needs no reset and enters test mode in a known phase.
- ``scan_en`` is captured on ``clk_slot4`` and drives the scan enable of every clock gate,
  register file and slice. It is forced low when ``test_mode`` is low, since its clock stops
  there.
- ``scan_out`` is tied to zero, and the slices' ``scan_in`` to zero, until scan insertion
  stitches the chains.

Size
====

Yosys (read_slang, ``synth -flatten``) on ``slc_top`` with ``slc_slice`` and the register
files as black boxes:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Count
     - Cells
     - Flip-flops
   * - generic gates (``synth``)
     - 54,216
     - 15,333
   * - mapped to ASAP7 RVT SS (``abc -D 938``, no buffering)
     - 38,827
     - 15,333

The counts leave out the 26 assertion cells, the three register files and the four slices.
The mapped figure moves by a few hundred cells between runs of ABC.

By unit, the four ports take about 17,400 mapped cells (each 2,375 flip-flops, 1,768 of them
in the response queue), the buffer 6,500, the four switches 4,000, the writeback chain
2,700, the response return 1,700 and the channels 1,700. The count is well above the
specification's plan of about 22,000, mostly because the registers alone come to 15,333
flip-flops. The top's sign-off limits plan 28,000 cells, and the size check allows 1.5 times
that (42,000), so the margin is small. The flow's own synthesis gives the figure that counts.

What was run
============

- ``verilator --lint-only -Wall`` on ``slc_top`` with the slice RTL and the wrappers, clean.
  The waivers are the unused constants of ``slc_pkg``, the ignored AHB and address bits and
  the open slice scan outputs, each marked in place.
- Icarus (``-g2012``) elaborates ``slc_top`` with the slice. Its concurrent assertions need
  ``-gsupported-assertions``. A short four-state run from reset leaves no port control
  output unknown and opens the ports.
- A directed Verilator test of ``slc_top``, kept outside the repository, in two builds.

  - With the slice RTL and the macro models: 12-cycle hit latency, 1000 lines per 1,000
    cycles of read hits on four page-aligned streams, 13 outstanding requests on a port with
    ``rsp{p}_ready`` low while the others run, the register map and its errors (including a
    CLASS_c read in the data phase of a write to it), a commit
    across the clocks, eight lines of the class moved by the walker through the buffer and
    read back from their new sets (a dirty one with its data), a dirty victim written on AXI
    with the data written before, a cache reset alone and a fabric reset alone.
  - With a behavioural stand-in of the slice, to drive buffer paths that the first build
    does not reach: installs answered OK on all four slices, an install refused with MISS
    (the dirty line then goes to AXI), an install beat answered RETRY and sent again,
    migrated writeback lines on AXI, ``sreq_old_set`` and ``sreq_set`` of a migrating class,
    and an AXI error counted.

  Both pass. The test fails, as it should, when the credit limit is 12 (923 lines), when
  the continuation rule is removed (308 lines), when the class table accepts a commit during
  a migration, when the copy takes no shadow entry, or when the shadow write bypass is
  removed.
- The proof above, run with ``cd formal && sby -f -d ../build/top/formal/prove
  slc_table_sync.sby prove`` (and ``cover``), which keeps the work folder out of the
  source tree.

Not run yet: the project testbench, gate-level simulation, and any timing of the hub
paths. The logic depth of each stage is estimated from the RTL, not measured.
