Protocol models
===============

The slice's miss, writeback and migration protocol is checked in two Murphi models
before the slice RTL relies on it. The message model follows every message between
the requesters, one slice, the writeback and migration buffer and memory. The pipeline
model follows one slice cycle by cycle, with its tag, data, check and pending tables
held as read-modify-write state. Both are run by ``make model`` with rumur, two
threads each, and every generated file and log is placed under ``build/model/``.

Both models are cut to the smallest size at which requests collide. A line's data is
tracked against its latest write, so a stale answer shows up as a failed property.

Message model
-------------

``model/murphi/slc_messages.m`` holds one slice with one class, one migration of that
class and memory.

.. list-table::
   :header-rows: 1

   * - Item
     - Size in the model
     - Size in the design
   * - Requester ports
     - 2, one request outstanding each
     - 4, up to 13 outstanding each
   * - Lines of the class
     - 2, both in the old set
     - any
   * - Sets
     - 2 (old set, new set)
     - 64 a slice
   * - Ways a set
     - 2
     - 8
   * - Pending entries
     - 2
     - PENDING_ENTRIES (8)
   * - Buffer lines for the slice
     - 2
     - BUF_LINES_PER_SLICE (8)
   * - Migrations
     - 1 (line 0 moves from the old set to the new set)
     - any

The messages are the requests (READ, WRITE and FILL, each with its port), the
responses (OK, MISS, RETRY), the victim and migration readout to the buffer, the AXI
write and its B response, the buffer's done with its credit, the INSTALL beat and its
response, the commit and the walker start, and the walk done back to the table. A line
moves as one message, so the four beats of the design are one transfer here. Every
receiver checks that its state expects the message and stops with an error otherwise.

The startstate may fill none, one or both ways of the new set with another class's
lines, so that an install can find no free way. Two configurations are run:

- ``messages``: line 1 keeps its set under the new table entry, which covers a line
  whose set does not change.
- ``messages_moves``: both lines move, so the new set can evict a migrated line.

The properties are:

- A line lives in one place: one way, the readout path, one buffer line, or memory
  alone.
- A cached line sits in the set that its lookups use (the old set before the walk, the
  new set after the release).
- Every cached or buffered copy is fresh, and a READ answered OK returns the latest
  write.
- Memory is stale only while a dirty copy exists, and a MISS is never answered while
  memory is stale. A clean victim or a clean migrated line is dropped only when memory
  holds it.
- A reservation always belongs to a requester that is still going to send its FILL.
- Buffer credits, lines held and done messages always add up to the two lines granted.
- Liveness: from every reachable state a state can be reached in which every port is
  idle, every pending entry is free and every buffer line is returned. Deadlock
  detection is rumur's default (a state whose only transitions lead back to itself).

The liveness property is of the form "always, eventually possible". It excludes a
deadlock and a livelock from which no progress is possible, but not starvation under
an unfair schedule. The bounded-retry argument for the design is that every RETRY
cause (a matching pending entry, full pending entries, a walk of the old set, a dirty
victim not yet read out) is cleared by readouts, B responses and installs, and none of
these waits for a request. Readouts get a maintenance slot one cycle in eight while the
slice asks, memory always answers, and an install is never refused. A retried request
can still be starved when other requests keep recreating the same cause, and the
model does not exclude that.

Pipeline model
--------------

``model/murphi/slc_pipeline.m`` is one slice, one rule per clock edge. The stages are
those of the slice pipeline: the input register, the tag read at edge 4, the compare
register at edge 5, the data and check read at edge 6, the syndrome register at edge 7
and the output at edge 8.

- Tag rows (valid, dirty, class, line) are written at edge 6. Data rows (one a beat,
  two halves each, so partial strobes merge) and check rows (one a way, holding the
  check bits of every beat) are written at edge 8. Reads see the old row when a write
  lands on the same edge.
- Every tag, data and check read merges the writes of the two slots ahead of it.
- Pending entries hold the line, set, way, port, the FILL mask and each FILL beat's
  check bits, or for a line leaving the slice, the beats read out.
- The walker visits the old set's ways through pipeline slots and releases the set
  through a slot of its own.
- A cycle carries one input: an empty slot, a READ, a WRITE (full or low-half
  strobes), a FILL beat, a walker step or a victim readout beat. The buffer writes a
  read-out line to memory, or drops a clean one, at any later time.

The only stalls are the RETRY cases of the specification: a matching pending entry,
full pending entries, a request whose old set is being walked, and a FILL to a way whose
dirty victim is not yet read out. A lookup whose tag read and compare see the walker in
different states is also answered RETRY (see the rules below).

.. list-table::
   :header-rows: 1

   * - Item
     - Size in the model
   * - Ports
     - 2
   * - Lines, sets, ways
     - 2, 2, 2
   * - Beats a line
     - 2 (the design has 4)
   * - Pending entries
     - 2
   * - Start state
     - each line absent, clean or dirty in its own way of the old set
   * - READ and WRITE requests
     - 3 with at most 2 WRITEs (``pipeline``), 2 with 1 WRITE (``pipeline_walk``)

FILL beats, retries of FILL beats, walker steps and readouts are not counted against
the request budget. The ``pipeline`` run has no migration and the ``pipeline_walk`` run
has one commit at any cycle. The budgets were cut from 4 requests until each run
finished within five minutes.

The properties are:

- A READ answered OK returns the latest write to its beat, and its check bits match
  the data read. A store's check row matches the data merged, and a readout beat's
  check bits match the data read out.
- A clean victim, and a clean line dropped by the buffer, equal memory. A dirty line
  written to memory is the latest.
- A line is cached in one way, never both cached and in flight, and after the release
  only in its new set.
- With the pipeline empty, a cached line that differs from memory is dirty.
- A reservation belongs to a port that still has FILL beats to send.
- A request dispatched before the commit never looks up after the release.

Deadlock detection is off in this model, since the bounded traffic always ends in
empty cycles. Liveness is not checked here. Rumur's liveness pass on ``pipeline_walk``
had proved about 70 of 4.3 million constraints a second, so it was dropped, and drain
and deadlock are covered by the message model only.

Results
-------

The runs below were made with ``make model`` (rumur 2025.02.02, two threads, unpacked
state, compiled with ``cc -O2 -mcx16``). The whole target takes about 15 minutes, and
the ``pipeline`` run is the closest to the five-minute limit of each run. A second
run of the target on a busier machine took 102 s, 211 s, 288 s and 244 s, so the
``pipeline`` budget must be cut further if the machine gets slower.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Rules fired
     - Time
   * - messages
     - no error
     - 2,038,478
     - 7,924,649
     - 105 s
   * - messages_moves
     - no error
     - 4,131,423
     - 16,581,618
     - 201 s
   * - pipeline
     - no error
     - 4,656,024
     - 17,389,568
     - 267 s
   * - pipeline_walk
     - no error
     - 4,305,393
     - 15,810,879
     - 238 s

Each fix of the design review and of the second review is a constant in the model
(``FIX_...``). ``make model-nofix`` turns one off at a time in a copy under
``build/model/nofix/`` and requires the checker to report an error. The trace length
is the number of rules fired after the start state (one rule a cycle in the pipeline
model).

.. list-table::
   :header-rows: 1

   * - Fix turned off
     - Model
     - Property that failed
     - Trace
   * - Forwarding from the two slots ahead (review finding 1)
     - pipeline
     - clean victim differs from memory
     - 3 cycles
   * - Walker cancels the set's reservations (finding 4)
     - messages
     - a cached line sits in the set its lookups use
     - 10 rules
   * - Walker cancels the set's reservations (finding 4)
     - pipeline_walk
     - a cached line sits in the set its lookups use
     - 14 rules (13 cycles and the commit)
   * - FILL mask (finding 5)
     - pipeline
     - READ OK returned data other than the latest write
     - 9 cycles
   * - Victim tag invalidated at reservation (finding 12)
     - pipeline
     - check bits do not match the data read
     - 9 cycles
   * - Victim tag invalidated at reservation (finding 12)
     - messages
     - memory is stale only behind a dirty copy
     - 13 rules
   * - FILL waits for the dirty victim's readout (SR-1)
     - pipeline
     - check bits do not match the data read out
     - 10 cycles
   * - FILL waits for the dirty victim's readout (SR-1)
     - messages
     - every cached copy is fresh
     - 13 rules
   * - FILL matches on port and id (SR-4)
     - messages_moves
     - every cached copy is fresh
     - 33 rules
   * - FILL matches on port and id (SR-4)
     - pipeline, pipeline_walk
     - not found, both runs pass
     - none

As a check of the properties themselves, two more copies of the message model were
run by hand. With the RETRY for a line in flight removed, a dirty victim still on its
way to memory is answered MISS (13 rules). With the credit return removed, the buffer
count fails (14 rules).

The SR-4 case is not reached by the pipeline model. It needs a second miss of the line
after a write and an eviction, which is beyond the request budget, so it is checked in
``messages_moves`` only and ``make model-nofix`` does not run the pipeline copy. We also
checked the ``model`` target itself: with forwarding turned off in the ``pipeline`` run
it stops with the checker's error, and with a 5 s time-out on ``messages`` it stops
with the time-out.

Counterexamples as testbench cases
----------------------------------

Each trace below is a case for the slice and top testbenches. Ports, lines and ways
are those of the model, and "line B" is a line already cached clean in way 1.

- Store then miss in one set, one slot apart. WRITE to line B, then in the next slot a
  READ of another line of that set that picks way 1 as its victim. Without tag
  forwarding the miss sees way 1 clean and drops the store. Run it with the victim
  forced to the written way, then read the line back through memory.
- FILL beats out of order. A READ misses and reserves way 1. FILL beat 1 arrives
  before beat 0, and a READ of beat 0 follows. Without the mask the line completes
  after beat 1 and beat 0 returns the victim's data. Also run the beats with beat 0
  answered RETRY first, as in the review.
- Victim read between MISS and FILL. A READ misses and reserves line B's way. FILL
  beat 0 lands, then a READ of line B beat 0. Without the invalidate the READ hits
  the reserved way and returns the FILL data under line B's check bits.
- FILL to a dirty victim's way before its readout. Line A is dirty in way 0, a READ
  of line B misses and takes way 0, and its FILL beat arrives before the readout. The
  FILL must get RETRY, and the readout must carry line A's data to memory.
- Walker passes a reservation of a line that moves. A READ misses in the old set, the
  commit follows, and the FILL is held until the walker has released the old set. The
  FILL must be answered OK and dropped, the line must not appear in the old set, and
  new misses must get reservations.
- FILL from a cancelled miss meeting a new reservation. Port 0 misses line A in the
  old set and reads memory, the walker cancels the reservation and releases the set,
  port 1 misses line A in the new set, fills it, writes it and has it evicted to
  memory, then misses it again. Port 0's old FILL must be dropped, not taken into
  port 1's reservation, and port 1's READ must return its own write.
- Dirty victim in flight. A line is written, evicted by a miss, and read again while
  its writeback waits for the B response. The READ must get RETRY until the buffer
  reports done, then MISS with memory up to date.

Rules decided for the models
----------------------------

These rules were needed to write the models and are not stated elsewhere. Each one
holds in the runs above.

- After any MISS the requester reads the line from memory and sends its FILL beats,
  whether or not a reservation was made, since it cannot tell. A WRITE that missed is
  sent again after its FILL beats are answered. A FILL beat answered RETRY is sent
  again with the data first read.
- A FILL beat is matched against every pending entry on line, class, port and id, not
  only against the set of its lookup, and is written into the entry's own set and way.
  A FILL beat whose old set is being walked is answered RETRY like any request.
- The walker cancels a set's reservations, and the set becomes one being walked, when
  the walker's first step for that set passes the compare stage. Requests ahead of that
  step are served as before the walk. A request whose tag read and compare see the set
  in different walk states is answered RETRY.
- The models cancel every reservation of the walked set. The RTL cancels only those
  whose lines move to another set. A reservation whose line keeps its set is kept and
  completed by its FILL (Olivenite-SLC interface specification, section Requests
  meeting on one address or resource).
- In the models, a miss whose victim is dirty needs two free pending entries (the
  reservation and the readout), and one with a clean or invalid victim. Otherwise it is
  answered RETRY. The RTL keeps the reservation and the readout in one entry, so there a
  dirty victim needs one entry (Olivenite-SLC specification, section Protocol rules). The
  models were not rerun with the one-entry rule.
- A way is a victim or an install target only while no dirty line is waiting to be
  read out of it. This also covers a way whose reservation was cancelled.
- When the walker finds no free pending entry for a line that moves, it stays on that
  way and tries again. It never skips a line.
- The release of an old set waits for every line that the walker took from it. A
  victim writeback started before the walk does not hold the release, because lookups
  of that line are answered RETRY through its pending entry until done.
- Requests dispatched before the commit carry only the old set. They are ahead of the
  walker's first step in slot order, so they are served before any set is released.
  The pipeline model checks this.
- An install takes an invalid way of the new set that is neither reserved nor waiting
  for a readout, and never evicts. Its pending entry is freed at the buffer's done, so
  lookups of the line are answered RETRY between the install and the done.
- A store always reads the check row. It writes the tag row only when it sets the
  dirty bit.
- The last FILL beat writes the tag row at edge 6 and the whole check row, from the
  check bits kept in the pending entry, at edge 8.
- The victim may be any allowed way, which covers every pseudo-LRU state.

What the models leave out
-------------------------

- ECC errors, broken ways, scrub, the tag sweep after reset and every reset.
- Classes other than the one migrating, except as lines that can never be victims.
- The SR-5 check-row write buffer, the maintenance slot schedule (a maintenance step may
  take any empty slot), the switch, the sticky grant and the response queues.
- In the pipeline model, the buffer credits and the install path: the buffer always
  writes a dirty migrated line to memory and drops a clean one. The install path is
  covered by the message model only.
- In the message model, beats and timing: a line moves as one message and a lookup is
  one step.
- Two lines of two beats instead of four, two ways instead of eight, two pending
  entries and two buffer lines. More entries add only more of the same collisions, but
  nothing here shows that eight entries or four beats hide no other case.
