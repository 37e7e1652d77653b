Design review
=============

Before design work started, the plan was checked against concrete cases by
engineers who had no part in it, and each fault they could show is listed
below with its fix. Cases found later, which changed the architecture, were
handled the same way and follow in a second table. The specification and
*Brant-L2S interface* carry the fixes.

A row is covered by a testbench run (``+test=NAME``), by a layout run recorded
under ``runs/``, or by the Murphi models (``make model``). Its status stays
open until that run has passed on the current design. Run names are those of
the run records under ``runs/``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - Two partial stores to one sector in consecutive cycles. The second
       reads the row before the first has written it, merges into the old data
       and writes the first store's bytes away. A load or write-back read in
       the gap also sees old data.
     - high
     - The bank holds any access to a row whose read-modify-write has read
       but not yet written.
     - ``+test=review`` (partial stores, a load and a write-back read to one
       sector at every cycle offset), ``make model``
     - passed (bench-2, model)
   * - 2
     - A release arrives while a walk for an earlier release is at set 64. A
       store has dirtied set 10 after the first release, the raised bound
       ends the walk at set 127, and the second release is acknowledged with
       set 10 still dirty.
     - high
     - A release that joins a walk moves its end to a full lap from the
       current set, and each release is acknowledged after its own lap.
     - ``+test=epoch`` (release during a walk, then the memory image),
       ``make model``
     - passed (bench-2, model)
   * - 3
     - A sector filled at epoch 0 is only ever hit. After 255 releases and
       acquires the counter needs the floor to move, no walk is running, and
       the ingress stalls for good.
     - high
     - The epoch unit starts a sweep by itself when the counter comes within 64
       epochs of the floor.
     - ``+test=epoch`` (more than 256 releases and acquires with an untouched
       clean sector), ``make model`` with a narrow counter
     - passed (bench-2, model)
   * - 4
     - A miss read leaves at epoch 10, an acquire records 10, and the fill is
       stamped 11 on arrival. A later load hits on data that memory may have
       served before the acquire.
     - high
     - Each MSHR records the epoch when its read is sent, and the fill is
       stamped with it.
     - ``+test=epoch`` (acquire with a fill in flight), ``make model``
     - passed (bench-2, model)
   * - 5
     - Nine line misses to one set within a memory round trip. Pseudo-LRU
       picks way 0 again, and the ninth line is tagged over a pending fill,
       which then answers for the wrong line.
     - high
     - MSHRs record set and way, victim selection skips busy ways, and a line
       miss with all ways busy is rewound.
     - ``+test=review`` (nine or more misses to one set with delayed fills),
       ``make model``
     - passed (bench-2, model)
   * - 6
     - A second load to a sector whose fill is in flight is rewound, and the
       ingress stalls all later requests, hits to other banks included, for
       a memory round trip.
     - medium
     - Waiting requests join a list on the MSHR and commit. Waiting stores
       keep their data in the bank's store buffer and are merged into the
       fill. A rewind happens only when a list or buffer is full.
     - ``+test=review`` (hits to other banks go on while requests wait),
       ``+test=random``
     - passed (bench-2)
   * - 7
     - A partial store to a word with a double-bit error re-encodes it with
       fresh check bits, and a write-back sends it to memory as good data. A
       bad fill cannot be reported.
     - high
     - Uncorrectable words are written back poisoned, ``mem_req_poison`` and
       ``mem_rsp_poison`` carry poison on the memory link, and evictions log
       the error.
     - ``+test=ecc`` (a double error through a partial store, a write-back
       and a poisoned fill)
     - passed (bench-2)
   * - 8
     - The slice is reset alone while its partners keep their credit counts.
       Requests are dropped or overrun, the first response and miss after
       reset hang, and a fill from before the reset is installed for a new
       miss.
     - high
     - Link-up outputs tell the partners to drop and resend credits, and the
       memory ID carries a generation bit that flips at each reset.
     - ``+test=reset`` (reset in mid-traffic on every link and an access in
       the first cycle after), four-state reset simulation
     - passed (bench-2, reset simulation)
   * - 9
     - Eight data macros and the check stack leave 6.9 um for each of five
       pin channels in a bank. One channel needs 523 wires against about 310
       tracks, and no wire can cross a macro below M5.
     - high
     - Bits 0 to 127 west of the check stack and 128 to 255 east of it,
       macros with the same bits face each other across channels of about
       9 um, word logic beside its macros, bank about 192 x 100 um.
     - Bank floorplan and global-route run (no overflow, congestion map)
     - passed (grt-4): no overflow once each read gate stands in its channel,
       each joining gate in the strip and each multi-channel net has one
       buffer a channel (grt-1 overflowed by 29,600); the bank is 194.8 x
       121.5 um
   * - 10
     - A tag column of full height routes to M6 and leaves the top no track
       from west to east, so clock, reset, scan and credit returns cannot
       reach the west strip.
     - high
     - The tag stands in the north half of the west column and the ingress in
       the south half, with the spine between them. Store data goes from the
       ingress to S1 directly. Since some 1,900 nets cross the bank columns
       and only M6 runs west to east over a bank, the spine is 56 um high,
       with a 90 um strip of top logic west of the tag that keeps the outline
       at 1.90:1.
     - Top floorplan and global-route run, clock tree built to the ingress
     - passed (top-16, top-signoff-17): the global route has no overflow,
       the detailed route ends with no violation, and routing, DRC and LVS
       pass at sign-off. Earlier, with a 20 um spine the global route
       overflowed by 263,154 (top-grt-2), and with the 56 um spine by 1,548
       (top-pass3) and 1,434 (top-pass4).
   * - 11
     - A response slot is held 11 cycles against 8 skid entries, which caps
       throughput at 0.73 a cycle. A bank-queue slot is held about 7 cycles,
       so a depth of 4 caps a one-bank stream at 0.57.
     - high
     - Response credits are spent at admission, so the consumer's buffer
       holds the responses. ``QUEUE_DEPTH`` covers the bank's loop, and a
       smaller depth is a stated loss.
     - ``+test=workload`` (sustained figure and a one-bank stream)
     - passed (bench-2)
   * - 12
     - The ingress needs about 4,500 flops at 12 entries, 75% of a 12 um
       strip, and the top's flops come near 8,000 against 13,000 planned
       cells.
     - medium
     - The ingress is cut to 8 entries with response credits spent at
       admission, the ingress region is 70 x 90 um, and the top's cell
       estimate is corrected at first synthesis.
     - First synthesis (cells per level) and the top placement run (density
       of the ingress region)
     - measured (synthesis-first): top 28,660 cells against 13,000 planned
   * - 13
     - The top's M8 straps and the tag's M6 straps both run west to east, so
       they do not cross, and a via stack lands only where two straps happen
       to coincide.
     - high
     - The top adds M7 straps over the tag, which cross both.
     - Top grid check and static drop run (2% at the top, 1% in the tag)
     - passed: the grid check passes and the static drop is 1.69% on VDD
       and 1.56% on VSS at the top (top-signoff-17) and 0.85% in the tag
       (tag-signoff-24); the first sign-offs read 3.62% and 3.80% at the
       top (top-signoff-1) and 1.18% and 1.01% in the tag (tag-signoff-5)

Later changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 14
     - A load waits on a fill, and a store to the same sector accepted after
       it joins the list. The store is merged into the fill, and the load
       returns the store's data.
     - high
     - A store that finds a load already waiting is rewound until the fill
       has landed and replays as a hit. Waiting loads are answered from the
       bank's fill register.
     - ``+test=review``, ``make model``
     - passed (bench-2, model)
   * - 15
     - A load accepted after an acquire finds a fill in flight whose read left
       before the acquire, and is answered with that data.
     - high
     - A load or partial store that finds a fill in flight whose MSHR epoch is
       the acquire's or older is rewound until the fill lands, and then
       misses on the age check.
     - ``+test=epoch``, ``make model``
     - passed (bench-2, model)
   * - 16
     - A release is acknowledged while an earlier store still waits on a fill
       or an eviction is still queued, so memory lacks data that the release
       should have published.
     - high
     - A release stalls while any MSHR holds a waiting store, merged stores
       are stamped with their acceptance epoch, and a release is acknowledged
       only after all write-backs queued before its lap ended have left.
     - ``+test=epoch``, ``make model``
     - passed (bench-2, model)
   * - 17
     - Hits arrive in each cycle, the walker and the fills get no slot, and
       a release does not complete.
     - medium
     - Fills and list steps take priority at the issue mux, and a walker or
       sweep step takes a slot after eight refused cycles.
     - ``+test=epoch`` (release under continuous hits), ``+test=workload``
     - passed (bench-2)
   * - 18
     - The floor rises past epochs still held by the last acquire or by
       MSHRs, and old clean data or a late fill then looks newer than the
       acquire.
     - high
     - The sweep waits for those MSHRs, invalidates clean sectors stamped at
       or before the acquire instead of restamping them, and marks the acquire
       invalid once the floor passes it.
     - ``+test=epoch``, ``make model``
     - passed (bench-2, model)
   * - 19
     - A read is still in the memory controller across two resets. The
       generation bit has come back to its old value, and the old response is
       taken as the fill of a new read.
     - medium
     - The interface requires the memory controller to drop any read
       accepted before ``mem_link_up`` fell. The generation bit stays as a
       second guard against a single reset.
     - ``+test=reset`` (two resets in a row with reads outstanding)
     - passed (bench-2)
   * - 20
     - Fills and tag claims took a response credit at issue. The array
       clear ran before any credit was granted, and a release holding its
       credit could starve the walk that it waits for.
     - high
     - Only operations that answer (ingress requests and list steps) reserve
       a response credit.
     - ``+test=random`` seed 2 (two credits)
     - passed (bench-2)
   * - 21
     - Two releases held both response credits while a miss waited for its
       fill. The fill's list step waited for a credit and held back every
       claim behind it, so the walker never ran and nothing completed.
     - high
     - Normal claims enter as ``iss_source`` 3 and pass a list step that
       waits for a credit.
     - ``+test=random`` seed 2
     - passed (bench-2)
   * - 22
     - S2 gave each bank two skid entries against a credit loop of four
       cycles, so a stream of hits to one bank ran at half rate.
     - medium
     - Four skid entries per bank.
     - ``+test=workload`` (one-bank stretches)
     - passed (bench-2)
   * - 23
     - At first synthesis the bank had 7,812 flops and the top 15,126,
       more than six and twelve chains of 1,200 can hold.
     - medium
     - 8 chains per bank, 6 in the tag and 16 in the top (54 in all).
     - floorplan check (chains traced, longest 1,073)
     - passed (place-2)
   * - 24
     - A sector written back by one release's walk, stored again and
       written back in a second release's lap could leave the memory port
       after the second write-back, so memory kept the older data.
     - high
     - Each bank's write-backs leave the memory port in arrival order.
     - ``make model``, and ``+test=review`` (a sector written back twice
       while memory holds its credits, in three banks)
     - passed (bench-4); the same case fails on a copy of the memory port
       without the arrival-order gate
   * - 25
     - The drain of 4,096 dirty sectors has about 60 cycles of margin left
       under its 4,300-cycle limit with 12 write-back table entries.
     - low
     - None yet; the 4-bit entry numbers allow 16 entries if the margin is
       lost.
     - ``+test=drain``
     - passed (bench-4, 4,241 cycles). The copy without row 24's
       arrival-order gate drained in 4,129, so most of the lost margin
       comes from that fix.
   * - 26
     - A stream to one bank that mixes loads and full-sector stores is not
       accepted at one request a cycle: 1,000 requests took 1,175 to 1,211
       cycles with a quarter stores and 1,320 to 1,347 with half, and a load
       waited up to 26 cycles. A store's write takes the single-port array
       four cycles after issue, and reads behind it wait for that cycle.
     - medium
     - None yet. Streams spread over the four banks, as in the workload, are
       not affected.
     - a one-bank mixed stream in ``+test=review``, measured and printed
       without a bar
     - open: 1,247 cycles with a quarter stores and 1,382 with half, longest
       load 29 cycles from acceptance to response (bench-9, one seed)
   * - 27
     - With the same seed, one bench run (a burst of loads queued behind
       read-modify-writes, since withdrawn) took 4,892 cycles on the RTL and
       4,924 on the netlist that the mutant check simulates, first differing
       at ``req_credit`` in cycle 2,325.
     - medium
     - None needed in the RTL or the bench. The netlist compared was the
       mutant check's from the RTL of commit a0e7690, which still had
       ``QUEUE_DEPTH`` 8 and no arrival-order gate, while the RTL beside it had
       depth 10 (commit 0725501). The RTL of a0e7690, and today's RTL with the
       depth set to 8 in a scratch copy, take 4,924 cycles with port traces
       equal to that netlist's, so the queue depth alone explains the 32
       cycles. With the run as committed, their traces first leave today's
       RTL at ``req_credit`` in cycle 278.
     - ``+test=bursts`` (the run as it was) on the RTL, on the mutant
       check's netlist of today's RTL, on the top's synthesized and final
       netlists, and on the slice with every level's netlist
     - passed: 4,892 cycles on the RTL (bench-6), on the mutant check's
       netlist (mutants-5), on the top's netlists from four starts each
       (gls-27a) and on the slice's synthesized and final netlists
       (gls-27b, gls-27c), whose port traces equal the RTL's after reset and
       on which all 12 runs pass; 4,924 reproduced on the old netlist and RTL
       (bench-7)
   * - 28
     - The one link-up register drives ``req_link_up`` on the west edge,
       ``rsp_link_up`` on the east edge and ``mem_link_up`` at the north-west
       corner, so one of those pins always stands some 400 um from it.
       ``rsp_link_up`` missed its output budget by 103.7 ps at SS in
       release-2.
     - medium
     - Each link's output has a register of its own beside its pins, and the
       slice's own link-up keeps its register. All four load ``ready`` in the
       same cycle, so the ports' behaviour is unchanged, and synthesis is told
       to keep them apart.
     - the bench, coverage and mutants on the assembled slice; the top's
       output timing in a layout run (top-signoff-9a)
     - bench passed (function-9): 1,000 requests in 1,000 cycles, read-hit
       latency 11 cycles at every bank and a drain of 4,241 cycles, as in
       bench-6, with the same single surviving mutant. ``rsp_link_up``
       meets its budget at every corner in top-signoff-9a, whose worst
       output is ``rsp_id[10]`` at -1.1 ps; in top-signoff-17 every output
       meets its budget at every corner (worst +23.2 ps at SS)
   * - 29
     - A sector written back, stored again and written back again while
       memory holds its credits has two write-back table entries (6 and 8 in
       bank 2). A load of it after an acquire misses, and its stall waited on
       entry 14, the OR of the two numbers, which is outside the table. In
       bank 2 the load and everything behind it hung. Banks 0, 1 and 3 waited
       on a wrong entry and replayed.
     - high
     - The table's lookup gives a mask of the matching entries, and the
       stall waits until none of them is valid.
     - ``+test=review`` (the case in each bank, with the load's data and
       a bound on its latency)
     - passed (bench-9): the load returns the newer data 129 to 201 cycles
       after memory's credits flow again, in every bank. On the RTL before
       the fix the run fails in bank 2 (bench-9u), but only with a simulator
       seed that reads the out-of-range bit as one, as the sign-off's seed 1
       does. Banks 0, 1 and 3 passed there, so the case shows the fault
       through bank 2 alone.
   * - 30
     - The response consumer or the memory controller grants 64 credits,
       which the interface allowed. The 6-bit counts wrapped to zero, and the
       slice never answered or never sent a memory request again.
     - high
     - Both counts are 8 bits wide, and the interface's credit table gives
       255 as the largest count.
     - ``+test=review`` (64, 65, 127, 128 and 255 credits on each link, all
       spent with no credit returned)
     - passed (bench-9). Before the fix every count failed, each case run
       alone on a scratch copy of the bench (bench-9u).
