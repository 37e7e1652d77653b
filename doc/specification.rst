Brant-L2S specification
=======================

Brant-L2S is one slice of the GPU's L2 cache. It holds 128 KB in 8 ways and 128
sets of 128-byte lines, and each line is split into four 32-byte sectors that
live in four separate data banks. Each sector carries an 8-bit logical
timestamp, so a release writes back only the dirty data older than itself and
an acquire invalidates nothing. Requests come in from the SM crossbar on the
west edge, responses leave on the east edge, and misses, fills and write-backs
use the memory link on the north edge. The slice is built in ASAP7 for one
clock of 943 ps (1.06 GHz), and the die carries 128 identical copies of it.

What a requester, a memory controller and a testbench see at the pins is in
*Brant-L2S interface*, and the signals between the levels are in *Partition
interfaces*. This document describes how the slice works inside and derives
its sizes. The design of each level is in *Tag partition*, *Bank partition*
and *Top level*, the placement of the levels in *Floorplan*, and the port
budgets of each partition in *Port budgets*.

Levels and instances
--------------------

The slice is a top level that holds five partition instances. The tag partition
is built once. The bank partition is built once and placed four times, so the
four banks are the same netlist and the same layout.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Memories
     - Memory instances
   * - Top
     - ``brant_l2s``
     - 1
     - none of its own
     - 57 in all
   * - Tag partition
     - ``l2s_tag``
     - ``u_tag``
     - ``fakeregfile_128x64`` (1R1W, bit write mask)
     - 9
   * - Bank partition
     - ``l2s_bank``
     - ``u_bank0`` to ``u_bank3``
     - ``fakeram_256x128`` and ``fakeram7_256x32`` (1RW)
     - 8 and 4 per bank

The memories are the ASAP7 kit's abstracts, used only through the wrappers
``regfile_128x64``, ``sram_256x128`` and ``sram_256x32``. Their Liberty is
typical only and they have no layout, so any timing, power or drop figure
that passes through them is an estimate. The
design does not depend on what a memory returns for a row that is being
written. The tag bypasses such rows, and the bank holds any access to them.

The only parameter is ``QUEUE_DEPTH`` in ``l2s_bank``, allowed from 4 to 10
and set to 10 at first synthesis (see `Bank queue`_). The top instantiates the partitions without overrides,
so the default is the value that is built.

Address map
-----------

A request names one sector. Its address selects the bank, the set and the tag
as the interface's address map gives. Inside the slice a sector has a fixed
place in both partitions:

* The bank is ``addr[6:5]``, so the four sectors of a line sit in the four
  banks at the same row.
* A bank row is ``{way, set}`` (10 bits, 1,024 rows). Rows are split into four
  quarters of 256 by ``way[2:1]``, and each quarter is two ``sram_256x128``
  macros (data bits 0 to 127 and 128 to 255) and one ``sram_256x32`` (the
  32 check bits), all at address ``row[7:0]``.
* In the tag, the row of each macro is the set. Tag macro *k* (0 to 3)
  holds the 26-bit tags and sector valid bits of ways 2\ *k* and
  2\ *k* + 1, so a way's tag is in macro ``way[2:1]``. Macro 4 holds the 32
  dirty bits of the set and its pseudo-LRU bits. Timestamp macro
  ``5 + way[2:1]`` holds the four 8-bit stamps of each of its two ways.

For example, address ``0x0A_BCDE_F1E0`` is sector 3, set 99, tag
``0x2AF37B``. If the line is in way 5, the sector is in bank 3 at row
5 x 128 + 99 = 739, which is row 227 of the bank's third quarter. Its tag is in
tag macro 2 and its stamp in timestamp macro 7, both at row 99.

Read-hit pipeline
-----------------

Cycle 0 is the cycle in which a request is valid on the west pins. The
response must be valid on the east pins by cycle 12, and the pipeline below
delivers it in cycle 11, which leaves one cycle for timing closure. Each bank
has the same stages, so the latency is the same for all four by construction.
A station added for timing must go into the path of all four banks.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register valid in the cycle
     - Level
   * - 1
     - Ingress capture register. The issue mux drives the tag memories' read
       address directly.
     - top, ingress region
   * - 2
     - Tag, state and timestamp rows out of the memories, tags compared
     - tag
   * - 3
     - Compare register (hit way, sector state, age check, bypass)
     - tag
   * - 4
     - Decision register with the bank command. The ingress reads the
       request's store data.
     - tag, top
   * - 5
     - Request station S1 (command and store data)
     - top, spine
   * - 6
     - Bank input register or head of the bank queue, driving the SRAM address
     - bank
   * - 7
     - SRAM row out
     - bank
   * - 8
     - Raw data register, then syndrome and correction
     - bank
   * - 9
     - Bank output register
     - bank
   * - 10
     - Response station S2
     - top, spine
   * - 11
     - Response output register on the east pins
     - top, east strip

The bank queue is bypassed when it is empty, so a hit with nothing in its way
never waits in it. The paths that decide whether cycle 12 stays spare are the
tag memory read in cycle 1 (the address crosses into the tag partition
unregistered), S1 driving the far banks in cycle 5, the far banks' data
crossing the spine in cycles 9 and 10, and the bank's read-modify-write loop
from the raw data register back to the memory's write port. Paths into and
out of the memories use their typical-only timing, so their slack is an
estimate.

Units
-----

Top
~~~

The ingress in the south-west keeps 8 requests. Its issue mux chooses one
operation a cycle for the tag pipeline, in the priority order that *Partition
interfaces* gives, and issues it only when a slot in each bank queue and, for
an operation that answers, a response credit are reserved for it. The tag
answers each ingress operation at its decision in cycle 4 with a commit or a
rewind. A commit frees the entry and returns a request credit. A rewind moves
the issue pointer back to the rewound request and holds the ingress until the
tag drops ``stall``, so requests keep their order without a replay buffer.

Station S1 joins the tag's command with the store data from the ingress or the
fill buffer and drives one command bus with four bank valids along the spine.
The configuration decoder at the west end of the spine sees configuration
accesses in order, through the tag pipeline. The memory port at the same end
queues miss reads from the tag, keeps one write-back buffer entry for each
write-back table entry, holds four fills, and drives the memory link. S2
keeps a skid for each bank, and the response output register in the east
strip merges S2 with the responses that need no bank (acknowledges, request
errors, configuration reads).

Tag partition
~~~~~~~~~~~~~

The tag partition contains the lookup pipeline, the nine memories, a bypass
network for rows that are still being written, pseudo-LRU replacement, 16 miss
status holding registers (MSHRs) with a list of up to four waiting requests
each, the table of 12 write-backs not yet sent, and the epoch unit with its
walker and sweep. All writes to the memories come from the last stage of the
one pipeline, so a macro sees at most one write a cycle, and the write masks
let one way change without a read first. Fills, list steps, walker steps,
sweep steps and the array clear after reset enter the same pipeline as
operations in their own right.

Bank partition
~~~~~~~~~~~~~~

A bank takes its commands from S1 into a queue of ``QUEUE_DEPTH`` entries
(about 380 bits each) and feeds its single-port memories one access a cycle. A
sector is stored as four 64-bit words with 8 check bits each. Full-sector
stores are written directly. A partial store reads the row, corrects it, merges
the enabled bytes, encodes and writes the row back three cycles after the read,
and any access to that row is held until the write. A partial store uses the
memory twice, so a stream of them to one bank runs at one every two cycles at
best. Fills are writes merged with the stores waiting in the bank's store
buffer (four sectors), and the merged sector is kept in the fill register to
answer the loads that waited for it. Write-back reads leave on the same output
bus as hit data, marked for the memory port.

Misses, evictions and ordering
------------------------------

A load miss or a partial-store miss takes an MSHR, which sends a sector read
on the memory link. A full-sector store that misses allocates the sector and
needs no fill. Each MSHR records the set and the way it fills and the epoch in
which its read was sent. Requests that find the sector's fill in flight join
the MSHR's list and commit, so later requests go on. A waiting store puts its
data and byte enables in its bank's store buffer. When the fill arrives it
enters the pipeline, the bank merges the buffered stores into it in list order
and writes the sector, and the list steps then answer the waiting requests,
loads from the fill register. A request is rewound only when the list, the
store buffer or the MSHRs are full, when four releases are unacknowledged, or
in the cases below.

Victim selection uses pseudo-LRU and skips ways with a fill in flight. A line
miss in a set whose eight ways all have fills in flight is rewound until one
lands. A line miss whose victim has dirty sectors first sends those sectors to
memory (one ``EVICT`` per bank with a dirty sector, each holding a write-back
table entry) and takes the way for the new line, and the request is then
rewound and replayed as a sector miss. The bank queue keeps the eviction read
ahead of any later write to the same row. A miss whose address is still in the
write-back table waits until that write-back has left on the memory link, so
memory cannot return older data than the slice wrote.

Two rules keep a waiting load from seeing the wrong data. A store that finds a
load already waiting on the fill is rewound until the fill has landed and then
replays as a hit, so the load gets the data from before the store. A load or
partial store that finds a fill in flight whose read was sent in or before the
last acquire's epoch is rewound until the fill has landed and then misses on
the age check. The outcome of each case in which requests meet is listed in
*Brant-L2S interface*, "Where requests meet", and the RTL and the testbench
follow that list.

Operations that answer a request (ingress requests and list steps) reserve a
response credit at issue. Fills, walker and sweep steps and the array clear
reserve bank-queue slots only, because they send no response. This matters in
two places. The array clear runs before the consumer has granted any credit. A
release keeps its credit until it is acknowledged, so with few credits granted
a walk that needed them could wait behind the release for ever.

Timestamps, releases and acquires
---------------------------------

Epochs
~~~~~~

The epoch unit keeps the counter ``C``, the floor ``F``, the last release
epoch ``R`` and the last acquire epoch ``A`` with a valid bit, all 8 bits, and
the ``EPOCH`` register shows them. All sector stamps and MSHR epochs lie
between ``F`` and ``C``, and ages are compared modulo 256 from ``F``. An epoch
``x`` is at or before ``y`` when ``(x - F) mod 256`` is no larger than
``(y - F) mod 256``.

A clean sector carries the epoch of the read that filled it, which is the
epoch its MSHR recorded when the read was sent, because memory may have served
that read before a later acquire. A dirty sector carries the epoch of its
oldest write not yet in memory. A store to a clean sector stamps it with ``C``
and a store to a dirty sector keeps the stamp it has. A fill with stores
merged into it is stamped with the epoch in which the oldest of them was
accepted.

Releases
~~~~~~~~

A release records ``R = C`` and increments ``C``. The walker then visits the
1,024 ways of all 128 sets, one way per pipeline slot, writes back each dirty
sector stamped at or before ``R`` and marks it clean. Stores accepted after the
release carry a newer epoch, so the walk leaves them dirty. A release that
arrives during a walk raises the walk's bound to its ``R`` and moves the
end of the walk to a full lap from the current set. For example, if the walk
for R1 is at set 64 when R2 arrives, the walk goes on to set 127 and round to
set 63, so a sector in set 10 that was dirtied with epoch R1 + 1 is written
back before R2 is acknowledged.

A release is acknowledged after its lap and after all write-backs queued
before its lap ended have left on the memory link. A release is stalled while
any MSHR holds a waiting store, since that store's data is not in a bank yet
and the walker cannot see it. A release while four releases are
unacknowledged is stalled, and the requests behind it, until the oldest is
acknowledged.

Acquires
~~~~~~~~

An acquire records ``A = C``, sets ``A`` valid and increments ``C``. From then
on, a hit on a clean sector stamped at or before ``A`` is treated as a miss,
and the sector is read again from memory. Dirty sectors always hit, since they
hold the newest data. Nothing is flushed for an acquire.

Floor and sweep
~~~~~~~~~~~~~~~

When ``C`` comes within 64 epochs of ``F`` (``(C - F) mod 256`` reaches 192),
the epoch unit starts a sweep by itself, whatever the ingress is doing. The
sweep first waits for the MSHRs whose epochs are among the oldest 64 to land.
It then visits all sets and ways and handles each sector stamped in the oldest
64 epochs. A dirty one is written back. A clean one (or one just written back)
stamped at or before a valid ``A`` is invalidated, and any other is restamped
with ``F + 64``, which keeps it newer than ``A``. The floor then rises by 64,
and if it has passed ``A``, ``A`` is marked invalid. A release or acquire that
would bring ``C`` round to ``F`` is stalled until the sweep has raised the
floor.

Walker and sweep steps have the lowest priority at the issue mux, but a step
that has been refused for eight cycles takes the next slot, so releases and
sweeps finish under any load. A release on a fully dirty slice takes about
4,200 cycles (see `Sizes`_).

The release and acquire protocol and the tag pipeline's read-then-write
hazards were model-checked in Murphi before the tag RTL, with one model of the
messages and one of the pipeline. *Protocol models* gives what they check and
what they leave out.

ECC
---

Each 64-bit word is protected by a SEC-DED code with 8 check bits, kept in
the bank's 256x32 memories. The bank encodes each data write (``WRITE``,
``MERGE``, ``FILL``) and decodes each read between the raw data register and
the output register. A word with a single-bit error is corrected, and the
response or acknowledge reports corrected. A word with two bits in error is
uncorrectable (three or more can be miscorrected, as with any SEC-DED code).

An uncorrectable word stays uncorrectable. A partial store that reads
such a word merges its bytes, writes the word back poisoned and answers
uncorrectable. A poisoned word has correct check bits with two fixed check
bits inverted, so later reads decode it as a double error. A fill that
arrives with ``mem_rsp_poison`` is stored with all four words poisoned, and a
write-back that reads an uncorrectable word sets ``mem_req_poison``. The error
counters and ``ERR_ADDRESS`` log these events as the interface's
configuration registers describe.

Errors are injected through ``ECC_INJECT``. S1 XORs the mask into the check
bits of the next data write in any bank and then clears it. Note that one
injected bit in a poisoned word leaves one or three check bits flipped, which
SEC-DED can take for a single error and correct. The testbench therefore does
not inject into a poisoned write.

Clocks
------

There is one clock, ``clk``, with its pin at the middle of the south edge. The
top's clock tree drives the clock pin of each partition, which sits at the
middle of its spine edge, and is balanced to the insertion delay in the
partition's timing view.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Period
     - What is timed
   * - ``func``
     - 0
     - 943 ps
     - Function and scan capture
   * - ``shift``
     - 1
     - 5.0 ns
     - Scan shift

Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes. Setup is
signed off at SS (0.63 V, 100 C) and hold at SS and FF, with a 5% derate on
cells and nets, early and late, for on-chip variation. The memories take a 10%
derate because their only view is typical. Input and output delays count
from the mean clock arrival at the port registers. The top's pin delays
are in *Brant-L2S integration notes*, "Pins", and the partitions' budgets in
*Port budgets*. Partition boundaries are registered on the partition side,
except the tag memories' read address from the issue mux. Any timing exception
carries a written reason beside it in the constraints.

Clock gates are ``ICGx*`` cells, used only through ``clock_gate``, with
``scan_en`` on the test enable so that gated registers shift. A register
that has a reset sits on the ungated clock or behind a gate that is forced
open during reset, because a synchronous reset acts only on a clock edge.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. The top retimes it through
two flops (``reset_retime``) and hands the result to the partitions, which
retime it once more at their boundary. The top's registers take one more stage
as well, so all registers in the slice see the pin three cycles late and leave
reset in the same cycle. All of them use a synchronous reset, because no ASAP7
scan flop has an asynchronous one. The memories are not reset.

``rst_n`` must be held low for at least 16 cycles of ``clk``, and the clock
must run during reset. The design itself needs four. The retiming flops have no
reset and hold unknown values at power-up, so the pin has to be low for three
cycles before the partitions' registers see a known reset, and one more edge
then clears all registers, pipelines, queues and credit counters. We ask for
16, four times that, so that a retiming stage or station added later does not
change the rule at the pin. The testbench applies 16.

After reset each bank returns its ``QUEUE_DEPTH`` queue slots to the issue mux
as pulses, one a cycle, so the depth is set only in ``l2s_bank``, and S2 grants
each bank its skid credits in the same way. The tag clears its 128 sets, one
set a cycle, through its pipeline. It then raises ``ready``, and the top
raises the three link-up outputs. The data in the banks is not cleared, but
no line is valid after the clear, so it is unreachable. A reset in mid-traffic
drops all requests, responses, fills and write-backs inside the slice, and the
link-up rules of the interface let the partners recover their credits.

Scan
----

Scan is full and muxed, with ``SDFH`` flops. All flops are on chains, the
reset retiming flops included, since a synchronous reset does not disturb
shifting. There are 54 chains, and no chain is longer than 1,200 flops. Each
level declares its own chains, and the top's ``scan_in`` and ``scan_out`` bits
are divided as *Partition interfaces* gives in "Scan ports".

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Capacity (flops)
     - Flops at first synthesis
   * - Top
     - 16
     - 19,200
     - 15,126
   * - Tag partition
     - 6
     - 7,200
     - 3,392
   * - Each bank
     - 8
     - 9,600
     - 8,580 at ``QUEUE_DEPTH`` 10

The counts were fixed at first synthesis, from the flops that the synthesized
netlists hold (the tag's RTL was still growing then). The planned 42 chains
left the bank 600 flops short, because its queue entries hold 382 bits rather
than about 330, and the top 700 short with four-entry skids in S2. Each level
now keeps about a fifth of its capacity for later growth.

Power
-----

The top's grid runs M8 straps west to east and M9 straps north to south. The
banks route to M5 and carry M5 straps, which cross M8 and are fed by
via stacks from it. The tag routes to M6, and its M6 straps run the same way
as M8, so the top adds M7 straps over the tag to connect the two. Above the
banks M6 and M7 stay free for the top's buses, apart from the via stacks.

The static drop may be 3% of the supply in all. Because the drops of the two
levels add at a partition's cells, each partition is allowed 1% and the top
2%. The drop is analysed with 3 mW for each 256x128 memory and 1 mW for each
256x32 or 128x64 memory. A bank thus carries 8 x 3 + 4 x 1 = 28 mW of
memories, the tag 9 mW, and the slice 121 mW. These are assumed figures for
memories whose view is typical only, so the drop results are estimates.

Sizes
-----

Cells
~~~~~

The table counts the main storage of each level. ASAP7 flops have only an
inverted output, so we count about 1.5 cells for each flop (the flop and its
share of inverters) and add the logic. The flops of the top and the bank are
counted from their RTL before synthesis, and the tag's are estimated.

.. list-table::
   :header-rows: 1

   * - Level
     - Main storage (bits)
     - Flops
     - Cells (estimate)
     - First estimate
   * - Top
     - Ingress capture and 8 entries (9 x 345), write-back buffer
       (12 x 292), S2 skids (4 banks x 4 x 272), fill buffer (4 x 262), S1,
       miss queue, link registers
     - 14,900
     - 28,000 to 32,000
     - 13,000
   * - Tag partition
     - MSHRs with lists (16 x 140), write-back table (12 x 40), pipeline and
       bypass registers
     - 4,000
     - 16,000
     - 20,000
   * - Bank partition
     - Queue and command registers (10 x 382), output queue and register
       (4 x 312), store buffer (4 x 288), fill, raw and merge registers
     - 7,800
     - 21,000
     - 21,000

The bank agrees with its first estimate and the tag should come in below
it. The top is more than twice its estimate, because the write-back
buffer and the S2 skids alone hold about 7,900 flops. The planned sizes
that synthesis is held to are 42,000 cells for the bank, 40,000 for the tag
and 26,000 for the top, and the top's estimate is above its figure. First
synthesis replaces all of these estimates, and the floorplan's regions are
corrected from it.

Bank queue
~~~~~~~~~~

An issued operation holds a slot in each bank queue from issue in cycle 1.
A bank that does not take the command gets its slot back at the decision. A
bank that takes it frees the slot when the command leaves the queue for the
SRAM, in cycle 6 at the earliest. Its ``cmd_slot_free`` pulse is registered in
cycle 7 and counted at the issue mux in cycle 8, so a slot is busy for
8 - 1 = 7 cycles. A stream of requests to one bank issues one a cycle only if
``QUEUE_DEPTH`` is at least 7. A depth *d* below 7 limits such a stream to
*d*/7 of a request a cycle (0.57 at 4), which is a stated loss. Each entry
costs about 384 flops and 400 to 500 cells. First synthesis of the bank with
the project's script gave 16,269 cells at a depth of 4, 18,275 at 8 and 19,838
at 10, against the 21,000 planned, so the depth is set to 10, the value nearest
the plan. It leaves three cycles over the loop, which covers a station added
on the slot return later.

Ingress
~~~~~~~

A request on the pins in cycle 0 holds its ingress entry until it commits in
cycle 4, when S1 also reads its store data. The credit must leave on
``req_credit`` in cycle 5, so that the requester may send again from cycle 6.
The loop is then 6 cycles at the slice, so 8 entries sustain one request a
cycle for a requester that adds up to 2 cycles.

Response credits
~~~~~~~~~~~~~~~~

A response credit is spent at admission in cycle 1 and the response is on the
east pins in cycle 11. The consumer's credit pulse comes in cycle 12 at the
earliest, is registered in the east strip in cycle 13, and reaches the credit
counter beside the issue mux for cycle 14. With a consumer that pulses in the
cycle after the response, the loop is 13 cycles, and each cycle the consumer
takes beyond that adds one. A consumer with one such cycle gives the
interface's loop of about 14 cycles, and 16 credits cover a consumer with up
to three.

Response skids
~~~~~~~~~~~~~~

A bank spends one of its S2 credits when it loads its output register for
cycle 9. S2 holds the response in cycle 10 and passes it on at the end of that
cycle. Its ``out_credit`` pulse is registered in cycle 11 and again on the bank
side in cycle 12, where the bank can spend it for an output in cycle 13. A
credit thus comes back 4 cycles after it was spent, so S2 keeps 4 entries for
each bank, as *Partition interfaces* gives, and a stream of hits to one bank
runs at one response a cycle.

Write-back table
~~~~~~~~~~~~~~~~

A fully dirty slice holds 1,024 lines x 4 = 4,096 dirty sectors. The memory
link takes one sector a cycle, so a release on it cannot finish in less than
4,096 cycles. A walker step takes up to four write-back table entries (one per
bank) at its decision in cycle 4. Each write-back is read in its bank in
cycles 6 to 8, reaches the bank output register in cycle 9 and the memory
port in cycle 10, and leaves on the pins in cycle 11 at the earliest. The tag
sees ``wb_sent`` one cycle later, so an entry is held for at least 8 cycles,
and the last of a step's four write-backs leaves 3 cycles after the first.

Twelve entries keep three steps in flight. A step can decide every (8 + 3) / 3
= 3.7 cycles, which is faster than the 4 cycles that the link needs for its
four sectors, so the drain runs at the link's rate. Adding the cycles from the
release's acceptance to the first write-back and from the last one to the
acknowledge gives about 4,130 cycles, inside the drain limit of `Verification`_
when the memory controller grants enough credits. The loop may grow to 9 cycles
with no loss. At 10 cycles a step takes (10 + 3) / 3 = 4.3 cycles and the drain
grows to about 4,440, over the limit. The tag must therefore take the entries
at the step's decision and not when it raises its claim, which would add 4
cycles.

Fills
~~~~~

The four fill buffer entries are each held from the fill's arrival until S1
has read them at the fill's decision, with a loop of about 8 cycles through
the memory controller. That gives one fill every two cycles. A load miss uses
the tag pipeline three times (the request, the fill and a list step), so
misses cannot come faster than one every three cycles, and the fill buffer does
not limit them.

Threshold voltage mix
---------------------

Synthesis maps logic to RVT and LVT cells only, and timing repair may use
SLVT. At each level, SLVT cells make up at most 35% of the placed standard
cells (fill, decap and taps excluded) of the final netlist.

Verification
------------

The specification and a transaction-level reference model come before the
RTL. The top-level testbench is written from *Brant-L2S interface* and this
document by an engineer other than the RTL's author. It checks each response
and the final memory image against a scoreboard, and it tests the
partitions where they stand. Its runs are short (under 40 seconds together)
because sign-off repeats them for gate simulation and mutants.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Figures
   * - ``+test=latency``
     - One uncontended load hit to each bank
     - ``hit_latency_bank0`` to ``hit_latency_bank3``
   * - ``+test=workload``
     - Sustained hits at one request a cycle, spread over the banks and in
       stretches to one bank. Its activity gives the power figure.
     - ``accepted_per_kcycle``
   * - ``+test=drain``
     - Fills the slice with dirty sectors, then one release on an idle slice
     - ``drain_cycles``
   * - ``+test=review``
     - The directed cases of the design review and of "Where requests meet"
     -
   * - ``+test=random``
     - Random requests, delays and credit grants against the reference model
     -
   * - ``+test=reset``
     - Resets of 16 cycles in mid-traffic and from a random state, two resets
       in a row, and an access in the first cycle after the links rise
     -
   * - ``+test=ecc``
     - Injected single and double errors through loads, partial stores,
       write-backs and poisoned fills, and the error registers
     -
   * - ``+test=epoch``
     - Releases and acquires racing stores, fills and walks, more than 256 of
       them with an untouched clean sector, and walks under continuous hits
     -
   * - ``+test=aging``
     - Stale sectors and fills as the timestamp counter laps: the sweep over
       every set, a stale fill in every MSHR and way, and loads at each offset
       from a stale fill
     -
   * - ``+test=bursts``
     - Bursts of loads queued behind read-modify-writes in one bank while the
       others take loads
     -

Each figure is printed only by the run named beside it. The limits are 12
cycles for each hit latency, with all four equal, 1,000 requests accepted per
1,000 cycles in the workload, and 4,300 cycles for the drain. *Design review*
names the run that covers each finding of the review.

Besides the testbench and the sign-off of each level, we run the following
checks:

* the two Murphi models (``make model``);
* a short four-state simulation in Icarus, from unknown memories and flops, in
  which no control output is unknown once reset has acted;
* a scan shift simulation through all chains of each level's final netlist;
* flat timing of the whole slice in both modes at SS, TT and FF, with each level's
  final netlist and extracted parasitics;
* the SLVT share of each level and the floorplan and scan targets of the
  placed design.

RTL freeze
----------

The RTL is frozen at commit ``66beccb``, whose only RTL change joins the two
quarters that face each other across a bank channel as a net of their own, so
that the read path can be placed without crossing a memory column (the runs'
bank routing record). From here an RTL change needs a reason from a report, a
review finding or a failing test, and the change and its reason are recorded
in the runs.

Since the freeze the top has taken two changes. The first (commit
``d6a16fb``) drives the bits of ``dec_wb_entry`` and ``epoch_floor`` that the
tag holds constant from constants of its own, because the first sign-off of
the slice found top registers and paths fed from those tied pins (the runs'
fourth pass record). The second (commit ``74b1786``) has S2 make its choice a
cycle early from the next skid and queue counts and register it one-hot,
because the top's global route missed setup by 142.6 to 215.9 ps on the paths
from S2's round robin through the select tree to the response registers (the
runs' seventh pass record, top). Latency and throughput are unchanged.

Commit ``3ba5a52`` changes the tag and the top, because the testbench hung on
two legal inputs (the runs' fourteenth pass record). A miss behind two
write-backs of one sector waited on an entry number formed by ORing both
entries' numbers, so the write-back table's lookup now gives a mask of the
matching entries and the stall waits until none of them is valid. The response
and memory request credit counts wrapped at 64 credits, so both are 8 bits
wide.
