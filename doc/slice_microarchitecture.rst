======================================
Olivenite-SLC slice microarchitecture
======================================

``slc_slice`` is one 32 KB slice of the array: 64 sets of 8 ways, with the tag, data and
check macros, eight pending entries, the pseudo-LRU state and the migration walker. It takes
one request or one maintenance operation per cycle and answers every request exactly
``SLICE_LATENCY`` (6) edges after it was sampled, whatever the outcome. This note describes
the slice as built, for the testbench and the interface documents. The port list is the
slice port table of the interface specification, and sizes and encodings come from
``slc_pkg``.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Job
   * - ``slc_slice_in``
     - input register, operation decode, choice of old or new set, maintenance-slot
       arbitration, ``maint_req``, the waiting records and next entries and their rank
   * - ``slc_tag_array``
     - the two ``slc_sram_64x256``, tag port schedule, tag sweep and ``init_done``
   * - ``slc_lookup``
     - stage 1 (tag compare, class check, victim choice, row forwarding) and stage 2
       (commit of every operation, status, scrub state, tag injection)
   * - ``slc_plru``
     - tree pseudo-LRU state of 64 sets, victim pick and update
   * - ``slc_broken``
     - broken-way marks of 64 sets
   * - ``slc_pending``
     - the ``PENDING_ENTRIES`` entries, their matches and the readout schedule
   * - ``slc_data_array``
     - the eight ``slc_sram_256x128`` and two ``slc_sram_256x64``, data and check port
       schedule, forwarding, check-row write buffer, stage 3 syndrome
   * - ``slc_slice_out``
     - stage 4 correction, store merge and check-bit update, response register, data
       injection
   * - ``slc_evict``
     - buffer credits and the ``swb`` register
   * - ``slc_walker``
     - migration walker

Pipeline
========

Edges are numbered as in the specification, so the slice input register is edge 3. A
request sampled at edge e is answered at e + 6, and an ``swb`` beat read in a maintenance
slot sampled at edge e is sampled by the top at e + ``SWB_LATENCY``.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Edge
     - Stage
     - Work
   * - 3
     - input
     - request or maintenance operation registered
   * - 4
     - 0
     - set chosen (old or new), tag macros capture the set or one of them is written,
       pending-entry line and set match, PLRU and broken marks read, FILL check bits and
       the new tag entry encoded
   * - 5
     - 1
     - tag rows assembled from the macros and the two slots ahead, line and class compare,
       tag syndrome test, victim pick, target way and new entry chosen, pending-entry state
       taken
   * - 6
     - 2
     - commit: final status, pending-entry, PLRU, broken-mark and walker updates, new tag
       row joined from the row as read and the target's new entry and written, data and
       check macros capture the row to read
   * - 7
     - 3
     - way select (collected pair by pair along the macro row), forwarding of the writes
       one and two slots ahead, check-row buffer read, syndrome of the beat's two words
       registered
   * - 8
     - 4
     - correction from the syndrome (of the row written one slot ahead, when that is the
       row read), store merge and new check bits, data and check rows written, response and
       ``swb`` registers loaded

``SWB_LATENCY`` is 6, one more than first planned, because a writeback beat leaves
corrected like a READ beat (see Errors).

Operations
==========

- READ hit: OK with the corrected beat. READ or WRITE miss: MISS, with a reservation when a
  victim and an entry are free. WRITE hit: OK, bytes merged, line marked dirty.
- FILL: a beat that matches a reservation is written into the reserved way. The fourth
  beat writes the check row from the bits kept in the entry and the tag (valid, clean, the
  request's class). A beat that matches nothing, or repeats a beat already taken, is
  answered OK and dropped.
- INSTALL: see Walker.
- Operations 3 to 7 from a port, or anything but INSTALL from the buffer: ERROR, no effect.
- A request sampled while ``init_done`` is low is answered RETRY with no effect. A
  ``maint_slot`` that comes with ``sreq_valid`` high is not used.

The status of a READ or WRITE is decided in this order: RETRY for any cause below, OK on a
hit, ERROR when the set has a broken way and no good way matches, MISS otherwise.

RETRY causes
------------

- the request's old set is the one the walker is on (migrating class only),
- its line has a reservation or is out of the slice in a pending entry,
- a miss finds no free pending entry (see Pending entries),
- a tag error in the set (any non-broken way),
- a port conflict on a tag, data or check macro (see Ports and forwarding),
- a READ, WRITE, FILL or INSTALL two slots ahead of a waiting request that outranks it
  gives up its ports, and one slot ahead gives up the tag row or entry state that the
  request would take from it (see Waiting requests),
- a READ or partial WRITE right behind a write of its data row that takes an injected data
  error,
- a FILL to a reservation whose dirty victim is not read out yet,
- the slot one ahead did not commit and this slot used its tag row or entry state.

Ports and forwarding
====================

Every macro is single ported. In a given cycle a write owns its macro, and a read of the
same row is served from that write. A read of another row of the same macro is refused
and its request answered RETRY.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Macro
     - Read
     - Write
     - Forwarding
   * - tag
     - every lookup, edge 4
     - stage 2 of the slot two ahead, edge 6
     - rows of the slots one and two ahead of a lookup of the same set
   * - data
     - READ hit, partial WRITE, readout, edge 6
     - WRITE, FILL, INSTALL, edge 8
     - the write two slots ahead at edge 6, the write one slot ahead in stage 4
   * - check
     - READ, WRITE, readout, edge 6
     - eviction from the check-row buffer, FILL and INSTALL completion, edge 8
     - the check-row buffer, the macro write two slots ahead, and the row written one slot
       ahead (a fill or install completion in stage 3, any write in stage 4)

- A lookup reads both tag macros. When the slot two ahead writes one of them, a lookup of
  the same set takes the written row and one of another set gets RETRY.
- A tag write is claimed in stage 1 by a WRITE hit on a clean line, a miss with a free way
  and a free entry, the fourth FILL or INSTALL beat, a walker take and a scrub write. A
  claimed row is written back as read when the slot finds nothing to change. READ hits
  never claim the tag port, so streaming hits see no tag conflicts.
- A data row written by the slot one ahead arrives after the syndrome of the READ, partial
  WRITE or readout behind it is formed. Stage 4 then takes the row from ``last_data`` in
  place of the row read, and judges it by the syndrome formed from the row as read. That
  row is the one the slot ahead found, so its syndrome is the one kept in a word that the
  slot ahead left uncorrectable (a partial store over a double-bit error), and every other
  word it wrote is clean. ``slc_slice_out`` therefore keeps a double-bit error of a
  forwarded row only in a word that the store did not fill, and drops every other error.
- A RETRY there would let a writer of the same word hold a request back for ever, since
  every request takes the same 13-cycle loop from acceptance to its next acceptance. Only
  an injected flip is missing from that syndrome, so the slot right behind a write that
  takes one is refused (``flip_next``), once for each injection.
- The forward select is joined with the strobes ahead of the decoder's output, so the path
  from the syndrome register to the data macros' write data, the worst of the slice, keeps
  its one select. Only the data side, which has levels to spare, gains a 2:1 select.
- A store one ahead changes only its own beat's check bits, so its check row is forwarded
  in stage 4. A fill or install completion one ahead rewrites every beat of the check row,
  so that row (a register in stage 4) is forwarded in stage 3, ahead of the syndrome.
  Without this, a READ that hits the line in the slot after its fourth FILL beat checks the
  new data against the old check bits and is answered ERROR.
- The check macro is written only with a fill row or with the row that a store moves out
  of the check-row buffer. A store's own row goes into the buffer, so the store merge and
  re-encode end at a register and not at the macro.
- FILL and INSTALL beats only write the data macros, so they are never refused for a data
  or check port. The store or READ that meets them is, unless it is a waiting request that
  outranks them.

Check-row write buffer
----------------------

Each check macro has one buffer entry holding the newest value of one check row. A store
leaves its new row in the entry. A store to another row moves the old row to the macro in
the write slot the store owns anyway. A FILL or INSTALL completion writes into the entry
when it holds that row, and to the macro otherwise. A read takes the row from the entry
when the entry will hold it at its read edge. The four stores of a line therefore read the
check macro once and write it once.

Waiting requests
----------------

A request on a 13-cycle loop that is refused by the slot two ahead of it comes back two
slots behind the same writer's next slot, so a port conflict alone could refuse it for
ever. ``slc_slice_in`` therefore keeps waiting requests for each source that can be
refused for a port: the four ports, the buffer and the maintenance operation. The ports and
the buffer share a pool of 17 entries (``POOL``), and the maintenance operation has a record
of its own. The entries of one source form a queue in the order in which they were taken,
and the first of them is the source's record. A record is ranked by the time it was armed,
and the oldest record always gets its ports.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Meaning
   * - ``held``, ``waiting`` (one bit each for every entry)
     - the entry is in use, the entry waits for its request to come back
   * - ``source``, ``line``, ``beat`` (in each entry)
     - the refused request
   * - ``ahead_of[e][i]`` (one for each ordered pair of entries)
     - entry i was taken before entry e and has the same source
   * - ``entry_age[e]``
     - cycles since entry e was taken or last passed stage 2
   * - ``maint_held``, ``maint_armed``, ``maint_age``
     - the maintenance record
   * - ``i_first`` (one for each pair of records)
     - which record of the pair was armed first
   * - ``s0_outranks_two``, ``s0_outranks_one``
     - the request in stage 0 outranks the slot two ahead, the slot one ahead
   * - ``s1_holder``, ``s1_exposed``, ``s1_source``, ``s2_source``
     - rank of the slots in stages 1 and 2
   * - ``s0_tracked``, ``s0_slot`` and their stage 1 and 2 copies
     - the slot's request holds an entry, and which one
   * - ``s2_gave_up`` (``slc_lookup``)
     - the slot gave up its tag row or entry state in stage 1

A slot counts as refused for a port when it meets a tag conflict, a data or check conflict
at the commit, gives up its ports, or is retried with the slot ahead that it depends on
(``refused_valid``). That covers READ, WRITE, FILL and INSTALL beats, readouts, walker
takes and scrubs. A refused request of a port or the buffer that holds no entry takes the
lowest free entry (``spare``), behind every held entry of its source. An entry is the
record (``head``) when no held entry is ahead of it.

The pool keeps one entry free, so a refusal always finds one. When only one entry is free,
the lowest entry that has waited at least ``SPARE_AGE`` (11) cycles since it was last
armed, and whose request is not coming back in that cycle, is dropped. At most 3 held
entries are in flight between their match and stage 2, at most 11 were armed in the last 11
cycles and at most one matches, so with 16 entries held one can always be dropped. A
request that its requester sends again in the cycle after its RETRY comes back 9 cycles
after its refusal, or 10 when the answer takes 13 cycles, so such an entry is never
dropped.

The match on source, line and beat is made for every entry on the slice inputs ahead of
the input register. When several entries hold the same line and beat, the record matches
first and then the lowest of the others. The maintenance record is matched by the next
maintenance operation, whichever it is. From the match an entry stays held until that pass
reaches stage 2, where a new refusal arms it again in its place and anything else frees
it. A request of an entry behind the record that comes back therefore frees the entry when
it is served, although it outranks nothing. An entry whose request has not come back after
128 cycles is freed, since a READ or WRITE answered RETRY need not be sent again.

When the record frees, the next entry of its source becomes the record. It is ranked as
armed in that cycle, behind every record armed before it. A pass of that request already in
flight is still matched to its entry in stage 2.

The source, line and beat of an entry are loaded through a clock gate in every cycle in
which the entry is the spare one and stage 2 holds a slot of a port or the buffer. We load
the spare entry this way so that the gate's enable comes from registers, and the refusal,
which is late in the commit, only sets the entry's state bits. For the same reason a new
record is worked out for both outcomes of the refusal and the refusal selects between
them.

A request that comes back with its record outranks a slot ahead of it when that slot
holds no record, holds one armed later, or is exposed. A request behind its record holds no
record. A slot is exposed when it holds a record but the slot two ahead of it kept its
ports, so it may lose its data or check read while it still holds its tag claim. Both
comparisons are made on the slice inputs ahead of the input register and registered as
``s0_outranks_two`` and ``s0_outranks_one``.

- Two slots ahead, in stage 2. A slot that holds a tag macro this cycle or would write a
  data or check row in stage 4 (a tag claim, a store hit, a matching FILL beat, an INSTALL
  beat that writes) gives up its ports. ``tag_write_intent`` falls, so the lookup reads
  both tag macros, and the slot is retried, so it writes no data or check row in stage 4.
  Requests are answered RETRY, and takes and scrubs are repeated in a later slot. A slot
  behind it that took its tag row is retried with it.
- One slot ahead, in stage 1. When the request has its own ports this pass, a slot that
  claims the tag row of the request's set, or a FILL or INSTALL beat of the same source,
  drops that claim or entry update ahead of its stage 2 register and is retried
  (``s2_gave_up``). Otherwise its failure at the commit would retry the request with it.

Every pass that a recorded request loses is then charged to a pass in which an older
record gets its ports and ends, so a request loses at most one pass for each record armed
before its own. A request behind its source's record waits for each entry ahead of it to
end, which takes at most seven passes of each, and then counts as newly armed.

Every term of the yield comes from registers. ``given_way`` takes the place of the old
yield term in the commit of a READ or WRITE and adds one OR input to that of a FILL,
INSTALL, take or scrub, and ``tag_write_intent`` is ``s2_tag_intent`` gated by one
register. The stage 2 register inputs of the tag claim and the entry update gain one AND
after ``tag_intent``, whose other input comes from registers and the stage 0 set compare
that ``s1_from_w1`` already uses. Every entry adds one source, line and beat compare on the
path from the slice inputs to ``s0_outranks_two`` and ``s0_outranks_one``, in parallel, and
``head`` and the source decode, which come from registers, select the record's compare.

Dependence between slots
------------------------

A slot uses the tag row and the entry state of the slot one ahead before that slot
commits. If the slot ahead is retried, this one is retried too. A slot ahead that is already
bound to be retried is not used as a source, so a retry never runs down a chain of slots of
one set.

A READ or WRITE whose line matches a reservation or a line out of the slice is retried,
and this is decided in stage 1 from the registered matches, so the slot claims no tag
row. A reservation that the slot one ahead completes is not counted, since that slot is
then a source of this one. Otherwise a retried READ or WRITE ahead of a FILL beat of the
same set would make the FILL depend on it, and a requester that resends both in step (a
READ of the line it is filling, then the missing beat) would never finish the line.

Pending entries
===============

An entry holds a reservation, a line out of the slice, or both (a miss with a dirty
victim). It is free when none of its three flags is set.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Meaning
   * - ``res``
     - reservation waiting for FILL beats, matched by FILLs and by lookups of ``line``
   * - ``hold``
     - ``set`` and ``way`` are kept from victims and installs
   * - ``out``
     - ``out_line`` is in flight and matched by lookups until ``swbc_done``
   * - ``readout``
     - ``out_line`` still to be read from ``set`` and ``way``, from beat ``next_beat``
   * - ``migrate``, ``refused``
     - entry taken by the walker, and its install answered MISS
   * - ``line``, ``class``, ``src``, ``id``
     - the missing request
   * - ``out_line``, ``kind``
     - victim or migrating line and its ``swb_kind``
   * - ``set``, ``way``
     - reserved way, readout source, or install way
   * - ``mask``, ``check``
     - FILL or INSTALL beats received and their 64 check bits

- A miss allocates the lowest free entry. With a dirty victim it sets ``res``, ``hold``,
  ``out`` and ``readout``, with a clean one only ``res`` and ``hold``.
- A miss needs one free entry left after the allocation of the slot ahead, and two while
  the walker is busy, so the walker always finds one.
- The fourth FILL beat clears ``res`` and ``hold``. An entry whose victim is still in the
  buffer stays until ``swbc_done`` and holds only the victim line, so a lookup of the
  filled line hits at once.
- The last readout beat clears ``readout`` and keeps ``hold`` only while ``res`` is set.
- ``swbc_done`` clears ``out`` (and ``migrate``, ``refused``).
- A lookup that saw a reservation completed by one of the two slots ahead is not retried
  for it. Other matches reflect the entries as they were two edges earlier, so a lookup can
  still be retried in the two cycles after ``swbc_done``.

FILL beats match on line, class, source and id (and the slice's set, which for a matching
reservation is always its own set).

Victim choice
=============

The victim is picked by tree pseudo-LRU among the ways that are invalid or hold the
request's class, are not held by an entry and are not broken. The entries' sets are
compared with the lookup's set in stage 0, and stage 1 adds the ways placed by the two
slots ahead, so the held ways come from registers. No preference is given to
invalid ways. Node 0 picks the half, nodes 1 and 2 the pair, nodes 3 to 6 the way. A node at
0 points to its lower side, and the pick takes the other side only when the pointed side has
no eligible way. A hit, a reservation and an install way allocation mark their way used,
pointing every node on its path away from it. The sweep clears every set's nodes. The order
is exact for sequences without RETRY. A slot that is retried may still have moved the
nodes.

Maintenance slots
=================

``maint_req`` is a register. It is high during the sweep and whenever a scrub, a readout
beat or a walker take is ready. In a slot the slice does one of these, in this order of
priority. Only one maintenance operation is in flight, from its slot until it commits.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Operation
     - Work
   * - scrub read
     - reads the tag row, decodes the failing way and keeps it
   * - scrub write
     - writes the way back corrected, or empty and marked broken
   * - readout
     - reads one beat and the check row of an entry's line and sends it on ``swb``. A
       line already started goes first, and beat 0 takes a buffer credit.
   * - walker take
     - reads the walked set's tag row, takes the lowest way to move, empties its tag,
       allocates an entry, takes a credit and sends beat 0

A readout or take that meets a port conflict sends nothing and is repeated in a later slot,
and it arms the maintenance record (see Waiting requests).

Walker
======

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - State
     - Work
   * - idle
     - waits for ``cfg_mig_start``, then takes the first old set (``cfg_old_base`` / 4)
   * - drain
     - the set is marked, and four cycles let requests that saw it unmarked commit. At
       the end the class's reservations in the set are cancelled.
   * - scan
     - walker takes, one per slot, until none is left
   * - release
     - waits until every entry taken from the set is done (``swbc_done``), then moves to
       the next set or ends

- Old sets are walked in increasing order. A request of the migrating class uses its old
  set above the walker's set, gets RETRY on the walker's set, and uses its new set below it.
  ``walk_busy`` is high from the cycle after ``cfg_mig_start`` until the last set is
  released.
- ``cfg_mig_start`` must be sampled no later than the first request that carries the new
  entry's set. The new entry (base and mask) is latched at the start.
- A way is taken when it holds a valid line of the class whose set under the new entry
  differs from the walked set. Such lines leave as ``swb`` kind 1 (clean) or 2 (dirty).
  Lines that keep their set stay, and so do reservations whose line keeps its set. A
  cancelled reservation keeps its way until its victim readout, if any, is done.
- A broken way is never taken, and ``err_walk_skip`` pulses once for each broken way of a
  walked set.
- INSTALL beats (source 4) name their entry in ``id[3:0]`` and must carry its line. The
  first beat taken allocates an invalid, unheld, non-broken way of ``sreq_set`` by
  pseudo-LRU. With none, the beat is answered MISS, and so is every later beat of that
  entry. The fourth beat writes the check row and the tag (dirty from ``id[4]``). Installs
  are never refused for the walk. A beat for an entry that is not migrating, or a repeated
  beat, is answered OK and dropped.

Errors
======

- Tag entries are tested in stage 1 for a nonzero syndrome only. Any error in a non-broken
  way retries the request and starts a scrub of that set and way unless one is waiting.
  The scrub reads the entry again in one slot and writes it in the next, corrected
  (``err_tag_corrected``) or empty with the way marked broken (``err_tag_broken``). Each
  pulse counts one way. The request that found a double-bit error gets RETRY. Once the
  mark is set, a READ or WRITE of the set that matches no good way gets ERROR
  (``err_broken_request``). ``cfg_clear_broken`` clears every mark, and the emptied way is
  then an invalid way.
- Data words are corrected in stage 4. A READ with a single-bit error in either word is
  corrected and ``err_data_corrected`` pulses. With a double-bit error the status is ERROR
  and ``err_data_uncorrected`` pulses. The data of an ERROR response is the word as read.
- A partial store corrects a single-bit error in the bytes it keeps and pulses
  ``err_data_corrected``. Over a double-bit error it is answered ERROR and counted, its
  bytes are merged, and the old syndrome is kept in the check bits, so the word reads as
  uncorrectable until it is fully rewritten.
- Readout beats leave on ``swb`` corrected, with the check bits as stored, which still
  match the corrected data. A word with a double-bit error leaves as read. Errors on
  readout beats pulse the same two events.
- ``cfg_inject_valid`` arms one error. A tag injection flips line bit 0 (and bit 1 for a
  double) of the next tag entry written for a request: a dirty-bit update, the emptied entry
  of a valid victim (a reservation of an invalid way writes no entry), or a FILL or INSTALL
  completion. A data injection flips bit 0 (and bit 1) of word 0 of the next beat written
  by a WRITE, FILL or INSTALL. It is armed one cycle after the pulse, so that the commit of
  the slot behind that write can learn from registers that the row it takes carries a flip.

Reset
=====

``rst_n`` is retimed once in the slice, except in ``test_mode``. Control state has a
synchronous reset. The sweep then writes empty entries into both tag macros, one set a
cycle, and clears the PLRU nodes and broken marks of that set. ``init_done`` rises after
set 63, 64 cycles after the slice leaves reset, and the slice starts with 8 buffer credits. Data
and check macros are not cleared, since no line is valid.

Status
======

- ``verilator --lint-only -Wall`` is clean. The one waiver is ``UNUSEDPARAM`` on
  ``slc_pkg``, whose constants serve every level.
- The project's testbench passes all twelve runs on the RTL (``signoff run
  signoff/slc_top.toml --only design,bench``, 17 of 17 items). The faults that it found
  and their fixes are in the notes above: the check row of a fill completion one slot
  ahead now reaches the syndrome, and a READ or WRITE of a busy line no longer claims the
  tag row (it livelocked a FILL beat behind it).
- With ``PENDING_ENTRIES`` at 4 every run passes except ``remap``, whose
  ``fill_after_walk`` case holds eight misses of one slice without their FILLs. Four of
  them get reservations and the other four are answered RETRY (every entry in use), so
  the case cannot end. The value stays at 8.
- Synthesis through the flow (``SYNTH_HIERARCHICAL``, slang front end) gives 32,030
  cells.
- Timing has only been estimated. After global placement with the flow's floorplan, with
  placement parasitics, ideal clocks, the SS Liberty and no derate, the worst setup slack
  is -53 ps (total -3.2 ns, 304 endpoints) before ``repair_timing`` and +1.7 ps after it,
  with 32,608 cells besides taps and end caps. The same run with the two bench fixes but
  before the timing changes (check macro write data, held ways from registers, tag row
  joined after the register, read data collected by pairs) gave -68 ps (total -9.7 ns,
  447 endpoints) and +0.2 ps. The worst
  paths left are the victim line into ``alloc_out_line`` and the commit into the pending
  entries. This is an estimate, not a sign-off result.
- Not run: gate-level simulation, formal checks, detailed placement, clock tree, routing
  and the fast corner.
