Fourteenth pass: two hangs mended, and the layouts built again
===============================================================

The testbench hung on two inputs that *Brant-L2S interface* allows. Both
causes were in the RTL, so commit ``3ba5a52`` mends them, the testbench gains a
case for each, and every level is laid out again from the RTL. Figures are the
flow's own unless a sign-off run is named. The release clone (rel5) and the
trial worktrees ran with their folders outside the repository.

A miss behind two write-backs of one sector
-------------------------------------------

A sector that is written back, stored again and written back again while
memory holds its credits has two entries in the write-back table. The
table's lookup formed its entry number as the OR of every matching entry's
number, which is right only for one match, and the stall kept that number and
cleared on ``~writeback_valid[argument_q]``. With X's write-backs in entries 8
and 6 of bank 2, the load of X after an acquire waited on entry 14, outside
the 12-bit table:

.. code-block:: text

    bench-9u, +test=review on the RTL before 3ba5a52 (Verilator, the sign-off's seed 1):
    cycle 84421: miss behind two write-backs in bank 2: no response within 300 cycles to request 13149
        (opcode 01 id 13145 addr 000182d140 accepted in cycle 83823)
    BENCH FAIL

The stall argument read 14 in bank 2, 2 in bank 0, 7 in bank 1 and 11 in bank
3 (a probe outside the bench). Banks 0, 1 and 3 waited on a wrong entry, which
cost replays only. Bank 2's read of bit 14 is out of range, so Verilator gives
it a value chosen by its seed: with seeds 1 and 4 the load hangs, and with
seeds 2, 3 or none it replays and is answered some 480 to 500 cycles after
its acceptance. The bench case therefore shows this fault only through bank 2
and only with such a seed, as the sign-off's is.

The lookup now gives a mask of the matching entries, and the stall waits until
none of them is valid. An entry that leaves is dropped from the mask at once,
so an entry taken again by another sector's write-back does not hold it.

Sixty-four credits
------------------

The response credit count (``l2s_issue``) and the memory request credit count
(``l2s_mem_port``) were 6 bits wide, and the interface set no maximum. The
64th pulse left zero, so the slice sent nothing again on that link. Both are
now 8 bits, and the interface's credit table gives 1 to 255.

Testbench
---------

``+test=review`` gains the two-write-back case in each bank (the load must
return the second store's data within 300 cycles of memory's credits
flowing again) and 64, 65, 127, 128 and 255 credits on each link, each spent
with no credit returned. The bench has its twelve runs already, so the cases
join the review run. bench-9 ran ``lock,design,bench,coverage,mutants`` on
commit ``3ba5a52``'s RTL with the new bench:

.. list-table::
   :header-rows: 1

   * - Case
     - Before the fix (bench-9u)
     - After it (bench-9)
   * - Two write-backs, bank 2
     - no response (seed 1)
     - answered 201 cycles after credits flow, newer data
   * - Two write-backs, banks 0, 1, 3
     - answered
     - 153, 129 and 189 cycles after credits flow
   * - 64 and 128 response credits
     - the hit is never answered
     - hit in 11 cycles, miss, then every credit spent
   * - 65, 127, 255 response credits
     - fail once 64 are spent
     - pass
   * - 64 and 128 memory credits
     - the miss is never answered
     - miss answered, release writes back N - 1 sectors
   * - 65, 127, 255 memory credits
     - the release's write-backs stop
     - pass

Each "before" row but bank 2's comes from the case run alone on a scratch copy
of the bench (the bench stops at its first failure). bench-9: all 12 runs
pass, coverage 99.72% of lines and 99.20% of branches, mutants 29 of 30 and
20 of 20, the survivor being ``row_q[5]`` in the request station as before.
The review run grew from 76,344 to 110,606 cycles. The one-bank mixed stream
still takes 1,247 and 1,382 cycles for 1,000 requests.

The reset simulation passes on the new RTL (reset-14).

The partitions laid out again: tag-14 and bank-14
-------------------------------------------------

The release clone rel5 was cloned at ``5e6f818``, where the bank's build
began (``make signoff-l2s_bank THREADS=5``), and was moved to ``3ba5a52``
before the tag's first stage and to ``66db153`` (testbench and documents only)
before either sign-off. The bank's RTL and every script that its stages read
are the same in all three, and its stages are redone on a change of their
inputs' content, not on the commit. Both partitions ran side by side at five
threads each.

bank-14 came out as bank-11 figure for figure (flow final: setup +0.4 ps and
hold +12.8 ps at SS, +2.1 ps at FF; global route overflow 169), and
bank-signoff-17 passes:

.. code-block:: text

    SIGNOFF PASS l2s_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    setup_slack_ns=0.000636 hold_slack_ns=0.002108  port skew 30.1 ps, clock slew 32.2 ps, static drop 0.52%

tag-14 is the tag with the mended write-back table (14,921 cells after
synthesis, 3,741 scan flops, 20 more than before). Its global route read
setup -66.9 ps at SS, and the ECO's three routed rounds closed it to +3.6 ps
on the ECO's own reading; the final stage read +0.3 ps. tag-signoff-21 fails
on that one path:

.. code-block:: text

    FAIL  slack   setup/func/SS fail -3.2e-05 ns (at least 0), iss_source[1] to
                  u_arrays.g_pair[2].u_tag.u_macro/raddr_in[5]; 1 of 8828 endpoints miss
    SIGNOFF FAIL l2s_tag (not signed off): 27 passed; failed: slack

The path runs from ``iss_source[1]`` through six cells and ``hold_end4571``, an
``HB2xp67`` that the ECO put in front of the read address for its hold at FF.
Scan shift passes through the tag's six chains (scan-tag-14).

A setup margin for the ECO's hold buffers: tag-14t
--------------------------------------------------

Commit ``38024ac`` had the ECO step hold buffers down on any path under 2 ps
of setup on its reading, not only under 0. tag-14t ran the tag's ECO with it
on tag-14's route. The path was found short, but the step down from
``HB2xp67`` broke hold at the cell's output, so the cell stayed; the final
stage read +0.1 ps at SS on ``raddr_in[2]`` of pair 3 (tag-14: +0.3 ps). The
margin mends nothing on the tag and would change the bank's ECO, so it was
reverted (``bb91fc3``), and bank-14t, which ran the bank's ECO with it, was
stopped before its end. The path needs setup from its cells, for example a
faster flavour on ``_20318_`` (``OR3x1``, 48.1 ps) or ``_20319_``, which the
partitions' ECO does not try; this is open.

The input registers' lead: top-14a
----------------------------------

release-4 and top-signoff-13b failed the port-register skew (58.3 and 59.6
ps against 47.15 ps) on the ingress capture registers, which the tree aims
``settings(input_register_lead)`` ahead of the other groups. Commit
``d20e62e`` takes the lead from 30 to 15 ps. top-14a built the top of commit
``d20e62e`` (the RTL of ``3ba5a52``) on tag-14's and bank-14's views, at five
threads, through the global route:

.. code-block:: text

    synthesis:     29,539 cells
    tree stage:    617 registers take input ports' data, in 14 groups; target 660.8 ps
                   SS: port registers -27.2 to +13.3 ps from the mean (placement estimates)
    global route:  overflow 0
                   SS: setup -58.1 (tns -4857.3), hold 21.4     FF: setup 175.6, hold 8.7
                   SS: 592 port registers -29.7 to +14.0 ps from the mean
                   hold buffers 8,403, cells 68,363

top-12a, with the lead at 30 ps, read -34.0 to +14.5 ps on its global route,
7,617 hold buffers, and signed off at 46.3 ps of port skew
(top-signoff-12b2). So the lead of 15 ps moved the early end by only 4.3 ps
on the global route, for 786 more hold buffers, and the early end is not set
by the lead alone. Routed wires have put the ingress registers 12 to 20 ps
further ahead than the global route did, so top-14a would stand at about 42
to 50 ps: no clear pass. top-14a was stopped after its global route, since
its detailed route and sign-off could not end within the session. The cause
of the release-4 skew is still not traced, and the select net's slew and the
setup path of release-4 were not looked at again.

Not run
-------

The top of the current RTL has not been routed or signed off, and flat timing,
the layout targets and the slice's scan shift have not been run on it.
ci-run21 ran ``.ci/run`` on commit ``6ca030a`` in a clean clone with an empty
HOME and passed in 17 min 20 s, with the top's build beside it.
