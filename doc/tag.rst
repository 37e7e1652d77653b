Tag partition
=============

The tag partition ``l2s_tag`` (instance ``u_tag``) decides what every
operation of the slice does. It looks up one operation a cycle in nine
``regfile_128x64`` memories and turns it into a bank command, a miss read, a
join onto a fill's waiting list, a configuration access, an answer of its own,
or a rewind of the ingress. Besides ingress requests, its pipeline carries
fills from the memory port and three kinds of operation it claims for itself:
list steps that answer the requests waiting on a fill, walker steps for
releases, and sweep steps that move the epoch floor. The signals at its pins
are defined in *Partition interfaces*.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Contains
   * - ``l2s_tag``
     - issue capture, compare and decision stages, decision register, stall,
       claims, array clear, store buffer bookkeeping
   * - ``l2s_tag_arrays``
     - the nine memories and their registered write ports
   * - ``l2s_tag_rows``
     - unpacking of the rows, bypass of unwritten rows, tag and age compares
   * - ``l2s_tag_victim``
     - victim choice for a line miss
   * - ``l2s_tag_mshr``
     - 16 MSHRs with their waiting lists
   * - ``l2s_tag_wbtable``
     - the 12-entry write-back table
   * - ``l2s_tag_epoch``
     - epoch counters, walker, release acknowledge queue and sweep
   * - ``l2s_tag_steps``
     - position and retry queue of the walker, and of the sweep
   * - ``l2s_tag_age``
     - the age compare of two epochs

Pipeline
--------

Cycles are those of the read-hit pipeline in the specification. Only the set
bits ``iss_addr[8:2]`` and ``iss_source`` reach logic before a register. They
form the memories' read address and the few set compares that the compare
stage needs, and every other input is registered first.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register valid in the cycle
     - Work
   * - 1
     - (issue mux of the top)
     - read address to the memories, set compares against the two writes in
       flight and against the MSHRs
   * - 2
     - lookup register, memory rows
     - bypass, tag compare, sector state and age check, MSHR and write-back
       table matches, victim choice, walker bound check
   * - 3
     - compare register
     - decision, updates of the MSHRs, write-back table, store buffer
       bookkeeping and epoch unit
   * - 4
     - decision register, memory write port
     - ``dec_*`` outputs, write of one way into the memories

An operation issued in cycle 1 thus writes the memories at the end of its
cycle 4, and the decision of the next operation is made in the same cycle as
its own is registered.

Memories
--------

Every memory is addressed by the set. A write updates one way through the
write mask, so no write needs the row read first.

.. list-table::
   :header-rows: 1

   * - Macro
     - Bits of way *w* (two ways per macro, way ``2k`` in bits 31 to 0)
   * - 0 to 3 (tags), way ``w`` in macro ``w[2:1]``
     - [25:0] tag, [29:26] sector valid, [30] line valid, [31] spare, written 0
   * - 4 (state)
     - bit ``4w+s`` dirty bit of sector *s*, [38:32] pseudo-LRU tree, rest 0
   * - 5 to 8 (stamps), way ``w`` in macro ``5 + w[2:1]``
     - bits ``8s+7:8s`` stamp of sector *s*

We use one of the two spare bits of the tag word as a line valid bit. After
the clear every way holds tag 0 with no sector valid, so without it a request
with tag 0 would match all eight ways. A tag matches only when its line valid
bit is set, which a line miss sets when it takes the way.

The write port of every macro is driven straight from flops of its own
(enable, address, data and mask), so that they can stand at the macro. The
array clear writes through the same flops.

The pseudo-LRU tree has node 0 at the root, nodes 1 and 2 below it and nodes
3 to 6 above the way pairs. A node bit of one points to its upper half. A hit
or a new line sets the three nodes on its way's path to point away from it,
and the write mask covers those three bits only.

Decisions
---------

Ingress requests
~~~~~~~~~~~~~~~~

A sector is fresh when it is valid and not both clean and stamped at or before
a valid ``A``. The table gives the decision for a load or store, top row
first.

.. list-table::
   :header-rows: 1

   * - Case
     - Decision
     - Command and memory write
   * - line hit, sector fresh
     - commit
     - ``READ``, ``WRITE`` (full store) or ``MERGE`` to the sector's bank. A
       store to a clean sector sets it dirty and stamps it ``C``
   * - line hit, fill in flight for the sector
     - join the MSHR's list and commit, or rewind with stall (below)
     - a store sends ``BUFFER`` with a free store buffer entry of its bank
   * - line hit, full store
     - commit
     - ``WRITE``, sector valid, dirty, stamped ``C``
   * - line hit, sector not fresh
     - take an MSHR and commit, ``dec_miss_valid``
     - a partial store sends ``BUFFER``. The sector is written invalid
   * - line miss
     - rewind, replayed as a sector miss
     - ``EVICT`` of the victim's dirty sectors, the way is written with the
       new tag, line valid and no sector valid

A join is refused, and the request rewound with stall until the fill has
landed, when the list holds four entries, when a store finds a load on the
list, or when a load or partial store finds a fill whose MSHR epoch is at or
before a valid ``A``. The same request may rewind with stall for resources
instead: no free MSHR, no free store buffer entry in its bank, its sector
address in the write-back table (misses only), every way of the set with a
fill in flight, or a victim whose dirty sectors need write-back table entries
that are not free.

An acquire records ``A = C``, increments ``C`` and answers with
``dec_rsp_valid`` (status 0). A release records ``R = C``, increments ``C``,
starts or extends the walk and keeps its response credit for its acknowledge
on ``rel_ack_valid``. Both rewind with stall while ``(C - F) mod 256`` is 255,
and a release also while any MSHR that has not landed holds a store, or while
its four-entry acknowledge queue is full. Configuration accesses commit with
``dec_cfg_valid``, and request errors (``iss_op`` 6 or 7) answer with status
3.

A rewind drops every younger ingress operation in the lookup and compare
registers. Dropped operations still reach the decision register, with
``dec_valid`` high and neither ``dec_commit`` nor ``dec_rewind``, and give back
their response credit and their four bank slots there. Fills and the tag's
own operations are never dropped.

.. list-table:: Stall after a rewind
   :header-rows: 1

   * - Cause
     - ``stall`` falls when
   * - replay (line miss, or a conflict with the operation one ahead)
     - the next cycle
   * - list full, store behind a load, fill older than ``A``
     - that MSHR has landed or is free
   * - every way of the set busy
     - any fill has been decided
   * - no free MSHR
     - an MSHR is free
   * - store buffer of the bank full
     - an entry of that bank is free
   * - sector address in the write-back table
     - every entry that matched has been sent
   * - no write-back entries for the victim
     - each bank of the victim's dirty sectors has a free entry
   * - epoch at the floor
     - the sweep has raised the floor
   * - release held
     - no held store, no wrap and room in the acknowledge queue

Fills and list steps
~~~~~~~~~~~~~~~~~~~~

A fill (``iss_source`` 1) sends ``FILL`` to its sector's bank with
``dec_data_fill``, ``dec_fill_slot``, ``dec_fill_release`` and
``dec_poison``. Its list's stores go out as ``dec_merge_valid`` and
``dec_merge_slot`` at their list positions, and their store buffer entries are
free from then on. The sector becomes valid and is stamped with the MSHR epoch,
or it becomes dirty and is stamped with the epoch in which its first store was
accepted. The MSHR then drains. It no longer matches requests, which now hit,
and ``claim_urgent`` stays high until every list entry has gone down the
pipeline. A load entry sends ``FILLREAD`` with its id, and a store entry
answers with ``dec_rsp_valid``, status 2 if the fill was poisoned, else 0. The
MSHR is free at the decision of its last list step.

A grant is seen by the tag one cycle later, in the lookup register, because
``iss_valid`` is registered before any logic. ``claim_urgent`` therefore stays
high one cycle after a list's last step is granted, and the issue mux may
grant one list step too many. That step finds no list and goes down the
pipeline empty, giving back its credit and slots.

Credits
~~~~~~~

``dec_bank_return`` is the complement of ``dec_bank_valid`` for every
operation. ``dec_rsp_return`` is set for every operation that answers nothing
at its decision (misses, joins, rewinds, dropped operations, fills, walker
and sweep steps), except a committed release.

Bypass
------

The memories return the old row on a read of a row that is written in the
same cycle, and a write lands at the end of cycle 4. An operation therefore
misses the writes of the three operations ahead of it:

* The write of the operation two ahead is in the decision register during the
  compare, and the write of the one three ahead landed at its end. Both are
  kept as records (set, way, the fields written and their enables) and laid
  over the rows in the compare stage.
* The operation one ahead is decided in the same cycle as the compare, so its
  write is not known yet. The decision checks the record of that write
  instead.

For the second case we give up the operation rather than patch it. A load or
store whose hit sector (or tag) the operation one ahead wrote is rewound and
replayed, as is a line miss in a set that it wrote anything into. A walker or
sweep step on a way that it wrote does nothing and waits for another visit, and
so does a walker step right behind a release, because the bound moved after
the compare. An acquire one ahead is handled without replay. Every clean
sector and every fill in flight is then treated as older than ``A``. Writes touch
only the fields they change, so back-to-back requests to different sectors of
one line (a common store stream) never conflict.

For example, stores to sectors 0, 1, 2 and 3 of one line in consecutive
cycles all commit in order, each dirtying its own sector. A load right behind
a store that made the same sector dirty is replayed once and then hits.

Tags and stamps are compared both as read and as written by the two records,
and the bypass picks among the results, so no multiplexer stands between the
memories and the comparators.

MSHRs
-----

Each of the 16 MSHRs holds the sector address of its read, the way, the epoch
``C`` at its decision, a list of up to four entries (store or load, id, store
buffer entry) and the epoch of its first store. A list never holds a store
behind a load. Victim choice skips every way with an MSHR that has not landed
(busy), and a line miss with all eight ways busy is rewound. The victim is the
lowest empty way that is not busy, else the way the tree points to, with the
tree steered away from subtrees whose ways are all busy.

Every acquire marks all MSHRs in flight as older than ``A``, and a new MSHR is
never older, since its epoch ``C`` is past ``A``. The sweep clears these marks
when it drops ``A``.

Write-back table
----------------

The table keeps the sector address of every write-back from its ``EVICT``
decision until ``wb_sent_valid`` names its entry, and an entry named there is
free again in the same cycle. Entries ``3b`` to ``3b + 2`` belong to bank *b*,
and ``dec_wb_entry[4b+3:4b]`` carries the entry for bank *b*. A write-back
needs a free entry in its own bank, which keeps the free search to three
bits. A line miss needs one for every dirty sector of its victim at once.

A sector can hold two write-backs in the table at once, when it is written
back, stored again and written back again before the first has left. The
lookup therefore gives a mask of the matching entries, and a miss stalled on
it waits until each of them has been sent.

Epochs
------

The epoch unit keeps ``C``, ``F``, ``R`` and ``A`` with its valid bit. ``F``
is always a multiple of 64. An epoch *x* is at or before *y* when
``(x - F) mod 256`` is no larger than ``(y - F) mod 256``. The ``epoch_*``,
``walk_active`` and ``sweep_active`` outputs are copies registered a cycle
after the counters.

Walker
~~~~~~

The walker visits the 1024 ways in order of ``{set, way}``, one way per
step. A step writes back every valid dirty sector of its way stamped at or
before the bound (the last ``R``) and marks it clean. The walker counts the
positions it has taken, and each release records the count at which its lap
ends, 1024 positions after its acceptance. A release during a walk raises the
bound, and the walk runs on until the last lap has ended. New positions stop at
the end of the oldest open lap until every way of that lap is finished, and
the lap is then done. The write-back table entries valid at that time are
noted, and the release is acknowledged once all of them have been sent.
Acknowledges leave in release order.

Sweep
~~~~~

When ``(C - F) mod 256`` reaches 192 the sweep starts on its own. It waits
until no MSHR in flight has an epoch in ``F`` to ``F + 63``, then visits the
1024 ways like the walker and ends when all of them are finished. Each valid sector in that range is written back if
dirty and made clean, then invalidated if ``A`` is valid and it is at or
before ``A``, else restamped ``F + 64``. The floor then rises by 64, ``A``
becomes invalid if it was below the new floor, and a walk bound below the new
floor is raised onto it.

Steps and claims
~~~~~~~~~~~~~~~~

Walker and sweep steps share ``claim`` and the sweep goes first. The claim is
up while a way is waiting or a new position is allowed, and some bank has a
free write-back entry. A step may be granted in every cycle. It takes the
oldest way waiting for another visit, else the next position, and the position
moves on when the step is in the lookup register.

A step writes back the sectors whose banks have a free entry now. If it leaves
any behind, or if the operation one ahead wrote its way (or, for the walker,
was a release), the way waits in a retry queue for another visit. At most
three steps are in the pipeline and a new position is taken only when no way
waits, so three queue entries are enough. Entries are thus used as soon as
they free up rather than four at a time. For example, with the memory link
sending one write-back a cycle, a fully dirty slice (4096 write-backs) drains
in about 4,130 cycles from the release.

Reset and clear
---------------

``rst_n`` is retimed once more inside the partition. After it rises the tag
writes zeros into all nine memories, one set a cycle, and raises ``ready``
two cycles after the last set, when that write has landed. The clear does not
use the pipeline and takes about 130 cycles. Nothing may be issued before
``ready``.

Size and timing
---------------

With the project's synthesis script the partition has about 14,900 cells,
3,700 of them flops and 92 of them clock gates (one for each MSHR, each list
entry and each write-back table entry). In a trial placement with the
partition's floorplan and constraints, at the slow corner and before clock
tree synthesis and timing repair, every setup path met, with the worst slack
at +3 ps. Figures through the memories rest on their typical-only model and
are estimates.
