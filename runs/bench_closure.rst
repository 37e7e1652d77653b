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
