Bench and models
================

bench-1: the assembled slice
----------------------------

The first run of ``signoff run signoff/brant_l2s.toml --only design,bench`` on
the whole RTL passed 10 of its 13 items::

    fail run/test=drain: release on a fully dirty slice took 6504 cycles
    fail run/test=random,seed=2: watchdog: run passed 150000 cycles with 11 requests open
    fail run/test=ecc: configuration read of register 3 returned ...0c, expected ...0d

The drain was slow because a walker step waited until all four banks had a
free write-back entry. Steps now go every cycle, each writes back the sectors
whose bank has room, and a way left unfinished waits in a three-entry retry
queue. The drain fell to 4,129 cycles.

The hang needed a consumer that grants two response credits. Two releases held
both credits while a miss waited for its fill, and the fill's list step, which
answers the load, needed a credit. The issue mux held every claim behind the
credit-starved list step, so the walker that would finish the releases never
got a slot. Normal claims now enter as ``iss_source`` 3 and pass a list step
that is waiting for a credit. Fills still wait, since only one list may be in
the pipeline.

The ECC miss was a store merged into a poisoned fill. The tag answers such a
store itself, with status uncorrectable, and the error log only watched the
banks' outputs. It now logs the tag's own answers as well.

bench-2
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - bench-1
     - bench-2
   * - ``accepted_per_kcycle``
     - at least 1000
     - 1000
     - 1000
   * - ``hit_latency_bank0`` to ``bank3``
     - at most 12, all equal
     - 11, 11, 11, 11
     - 11, 11, 11, 11
   * - ``drain_cycles``
     - at most 4300
     - 6504
     - 4129, then 4241

All 13 items pass. The last drain figure comes after the write-back ordering
fix below, which narrows the memory port's choice of the next write-back.
bench-3, with the ``+test=aging`` run added below, passes all 14 items with the
same figures (drain 4,241 cycles).

Protocol models
---------------

``make model`` runs two Murphi models with rumur: the messages (7.8 million
states, 181 s) and the tag pipeline cycle by cycle (10.8 million states,
121 s). Both pass. The message model found one hole in the documents: a sector
written back by one release's walk, stored again and written back by a second
release's lap could leave the memory port in the wrong order, since the port
picked write-backs round robin. Memory then held the older data when the second
release was acknowledged. Each bank's write-back entries now leave in arrival
order, and the rule is in *Partition interfaces*. What each model leaves out is
in ``model/murphi/README.rst``.

mutants-1 and mutants-2
-----------------------

The first mutant run caught 21 of 30 drawn mutants over all modules (bar 85%)
and 19 of 20 in control logic. The survivors sat in the tag's bypass of a
timestamp, the rewind of a load that finds a fill older than the last acquire,
the victim choice, the sweep's position, the saturating error counters, one ECC
syndrome bit, the bank's output queue under burst, S1's row register and the
bank's row hold.

The bench gained a run, ``+test=aging``: stale clean sectors loaded right behind
a store that stamps another way of the same set, a stale fill in every
combination of MSHR and way, and stale sectors in every set across sweeps. The
ECC run now flips each of the 32 check bits alone and every even-weight mask in
every word of every bank, and writes the error counters just below long
carries.

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - mutants-1
     - mutants-2
   * - All modules
     - 26 of 30
     - 21
     - 26
   * - Control logic
     - 14 of 20
     - 19
     - 19
   * - Lines covered
     - 90%
     - not run
     - 99.37% (1,411 of 1,420)
   * - Branches covered
     - 90%
     - not run
     - 98.88% (616 of 623)

Four survivors remain. S1's row bit 5 inverted remaps every read and write the
same way, so no test at the pins can see it. The victim-choice survivor only
changes which idle way is evicted, and the specification leaves the
replacement policy open. The bank's row hold stuck on only slows a one-bank
stream of loads and stores, which the RTL does not sustain at one a cycle in
any case (review table, row 26). The last is an age compare two operations
behind a tag write, a window that no run has reached yet. A withdrawn run also
gave different cycle counts on the RTL and on the mutant netlist (row 27), which
gate-level simulation must settle.

bench-5 to bench-7 and mutants-5
--------------------------------

The withdrawn burst run came back as ``+test=bursts``, unchanged from the
commit that had it. On today's RTL it takes 4,892 cycles. The 4,924 cycles of
review row 27 came from an old mutant netlist built from RTL that still had
``QUEUE_DEPTH`` 8, compared against RTL that already had 10. In bench-7, a
rerun of the old bench outside sign-off, the old RTL and today's RTL with the
depth set back to 8 in a scratch copy both took 4,924 cycles with port traces
equal to the old netlist's, so the queue depth explains the whole difference.
Today's design takes 4,892 cycles on the RTL (bench-6), on the mutant check's
netlist (mutants-5), on the top's synthesized and final netlists in the
sign-off's gate-level check (gls-27a, 24 of 24) and on the whole slice built
from every level's synthesized and final netlists (gls-27b, gls-27c, our own
Verilator builds, all 12 runs passing). The recorded first difference in cycle
2,325 could not be reproduced; the old pair first differs in cycle 278.

New directed checks target the survivors of top-signoff-3. bench-5 failed on an
off-by-one in a new error-register check (same-cycle acceptance), fixed before
bench-6.

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - top-signoff-3
     - mutants-5 (bench-6)
   * - All modules
     - 26 of 30
     - 26
     - 29
   * - Control logic
     - 14 of 20
     - 19
     - 20
   * - Lines covered
     - 90%
     - 99.37%
     - 99.72%
   * - Branches covered
     - 90%
     - 98.88%
     - 99.20%
   * - Bench items
     - all pass
     - 14 of 14
     - 15 of 15 (12 runs, 10.75 s of simulation)

The bank output queue's data bit is now caught by the burst run, the victim
term by a review phase in which a line miss in a full set must keep the three
lines used last (true of any tree pseudo-LRU over eight ways), the bank head
hazard by the latency run, which now sends the same contended traffic to each
bank and compares the timing, and the landed age floor bit by an aging phase
that loads each line three slots behind the sweep step that restamps it. S1's
row bit 5 inverted still survives: every bank command passes through that
register, so reads and writes are remapped alike and nothing at the pins
differs. Three new checks (a full-sector store on a stale fill, the release
acknowledge order and the in-flight tolerances of the error registers) have not
yet been seen to fail, since no mutant among the 150 of the mutant netlist
trips them. The per-bank read-hit latency in bench-6 is 11, 11, 11 and 11
cycles, and the one-bank mixed stream of review row 26 took 1,247 cycles with
a quarter stores and 1,382 with half, longest load 29 cycles.

badinput-1 to badinput-3: the three new checks on broken RTL
------------------------------------------------------------

The three checks added last had never failed, so we broke each guarded
behaviour in a scratch copy of the RTL and ran the run that holds the check.
The copies were built with the sign-off's Verilator compile and run
commands, with the top's testbench from this branch. bench-8 is the sign-off's
bench on the unchanged RTL with the same testbench (15 of 15 items). The scratch changes are
kept in ``tests/cases`` as patches against the RTL.

The full-sector store check could not fail as written. In badinput-1 a
full-sector store that meets a stale fill is rewound until the fill lands, as a
partial store is, and the aging run still passed, 16 cycles slower over its four
rounds. The partial store that opens the fill is merged into it, so the sector
is dirty when the fill lands whether the full store joined the list or replayed
as a hit, and the load behind it never needs a second read. What the rewind
does change is that the slice stalls until the fill lands. The phase now runs
four more rounds in which a load hit to another sector follows the full store,
and that hit must be answered while the fill is still held at memory. The read
count check is kept as it was.

The first copy for the release order swapped the two releases' identifiers in
the acknowledge queue. It failed on the model's release check instead, because
the second release was then acknowledged at the end of the first one's lap::

    cycle 22281: release acknowledged while memory holds an old sector 000084228 (set 10, bank 0): ...

The copy used for badinput-2 makes the queue pop its newest entry. Every
release still waits for its own lap and for the write-backs queued by then, so
only the order is wrong.

For the error registers, a counter that adds each corrected error 4 cycles
late still passed. The error log sees the bank outputs about two cycles before
the response leaves, and a read samples the counters five cycles after it is
accepted, which leaves that much slack. At 12 cycles late the read of
``ERR_CORRECTED`` fails. A second copy captures each error into
``ERR_ADDRESS`` 12 cycles late, so a clear accepted after the error's response
has left is overtaken by it. Both are failures inside the new ECC phase, which
now prints a phase line of its own.

.. list-table::
   :header-rows: 1

   * - Check
     - Scratch change
     - Run
     - Scratch copy
     - bench-8
   * - Full-sector store on a stale fill (``aging``)
     - Full store rewound on a stale fill (``stale_fill_full_store_stalls``)
     - badinput-1
     - fails, cycle 62976 (old check passed)
     - pass
   * - Release acknowledge order (``review``)
     - Acknowledge queue pops its newest entry (``release_ack_newest_first``)
     - badinput-2
     - fails, cycle 22436
     - pass
   * - Error counter in flight (``ecc``)
     - Corrected errors added 12 cycles late (``error_count_late``)
     - badinput-3
     - fails, cycle 16032 (4 cycles late passed)
     - pass
   * - Error address in flight (``ecc``)
     - Error address captured 12 cycles late (``error_address_late``)
     - badinput-3, second copy
     - fails, cycle 17038
     - pass

The failure lines::

    badinput-1  cycle 62976: a full-sector store on a fill read before the acquire held up a hit to sector 0000fd9c1 (set 112, bank 1) until the fill landed
    badinput-2  cycle 22436: a release was acknowledged before the release ahead of it
    badinput-3  cycle 16032: configuration read of register 2 returned ...0b, expected 0000000c to 0000000d
    badinput-3  cycle 17038: configuration read of register 4 returned ...800000000006a4aa, expected ...0

We also ran all 12 runs on each scratch copy. In each, the run named in the
table is the only one that fails, and the other 11 pass.

The scratch copies were not put through the mutant check or gate-level
simulation.

mg-1: the bench with the three checks, through mutants and gate simulation
--------------------------------------------------------------------------

``signoff run signoff/brant_l2s.toml --only mutants,gatesim -j 4`` on the
bench of commit b4bf97d, with top-pass4's synthesized and final netlists:

.. code-block:: text

    PASS  gatesim      24 of 24 items passed, 828 s
    PASS  mutants      2 of 2 items passed, 1071 s
            note: survivor 24 (all): rtl/top/l2s_req_station.v:96: u_req_station.row_q[5] inverted

Mutants are 29 of 30 over all modules and 20 of 20 in the control logic, as in
mutants-5. The one survivor is still S1's row bit 5, which remaps every bank
command alike. All twelve runs pass on both netlists from each of the four
start states. The netlists are top-pass4's, so this gate simulation does not
cover the fifth pass's layouts.

bench-10 and badinput-4: the write-back table's lookup on address bit 39
------------------------------------------------------------------------

A fault in the write-back table's lookup passed every CI run on commit
04c69d8: each entry compared on its low 34 bits
(``tests/cases/wbtable_compare_34_bits.patch``). The 34-bit slice is
zero-extended against the 35-bit lookup address, so a lookup with address
bit 39 clear matches an entry that differs from it in bit 39 alone, and a
lookup with bit 39 set matches no entry. Both need a write-back of a sector
with bit 39 set, and no run made one: the reference model held every sector
with bit 39 set for another agent, so the bench only loaded from them.

The model now keeps that agent's region to bits 39 and 38 at 1 and 0, so the
slice's own sectors may have bit 39 set when bit 38 is set too. The addresses
that the bench already gave the other agent are unchanged. ``+test=review``
gains a case in each bank (``review_miss_beside_writeback``): with one memory
credit, Y is loaded, then X, whose address has bits 39 and 38 set and differs
from Y's in bit 39 alone, is stored in the same set and bank. A release sends
D's write-back on the credit and leaves X's waiting. After an acquire a load
of Y misses. When one more credit comes, the read of Y must be the one
request that leaves, since reads and write-backs alternate and a write-back
left last. The *Brant-L2S interface* lists the case in "Where requests meet".

bench-10: ``signoff run signoff/brant_l2s.toml --only
lock,design,bench,coverage,mutants -j 8`` on the RTL of 04c69d8 with this
bench::

    PASS  bench        15 of 15 items passed, 121 s
    PASS  coverage     3 of 3 items passed, 134 s
    PASS  mutants      2 of 2 items passed, 422 s
            note: survivor 24 (all): rtl/top/l2s_req_station.v:96: u_req_station.row_q[5] inverted

Lines 99.72%, branches 99.20%, mutants 29 of 30 and 20 of 20, all as in
bench-9. The figures (hit latency 11 cycles in every bank, 1,000 requests per
1,000 cycles, drain 4,241 cycles) are unchanged. bench-10t and bench-10b ran
the same checks on the tag and the bank with their own configurations:

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Bench
     - Lines, branches
     - Mutants
   * - bench-10
     - slice
     - 15 of 15
     - 99.72%, 99.20%
     - 29 of 30, 20 of 20
   * - bench-10t
     - ``l2s_tag``
     - 15 of 15
     - 99.76%, 98.90%
     - 27 of 30, 18 of 20 (survivors 1, 2, 28, 98 and 107, as in tag-signoff-24)
   * - bench-10b
     - ``l2s_bank``
     - 15 of 15
     - 100%, 100%
     - 30 of 30, 20 of 20

badinput-4: ``signoff run signoff/brant_l2s.toml --only design,bench`` in a
copy of the repository with the patch applied and this bench. The review run
fails, and the other 11 runs pass::

    FAIL  bench        14 of 15 items passed, 116 s
            fail run/test=review: BENCH FAIL, after: cycle 89037: miss beside a write-back in bank 0: one credit sent 1 write-backs and 0 reads, expected the read of Y alone

A first form of the case, with bit 39 clear in X and set in Y, passed with the
patch applied: under the fault a lookup with bit 39 set matches no entry, so Y
did not wait. The case's X therefore has bit 39 set.

Not shown by any run: the fault's other half, a lookup with bit 39 set that
misses its own sector's entries. In the case only Y misses after the acquire,
and no run makes a sector with bit 39 set miss behind its own write-back.
Gate-level simulation was not run with this bench, since no netlist was built
with it.
