Brant-L2S interface
===================

Brant-L2S is one slice of the GPU's L2 cache. It holds 128 KB in 8 ways and
128 sets of 128-byte lines, and each line is split into four 32-byte sectors.
Every request names one sector, gets exactly one response, and moves over one
of three credit links. This page is what a requester, a memory controller and
a testbench see at the pins, and it is the document the testbench and the
reference model are written from.

Ports
-----

All ports are synchronous to the rising edge of ``clk``. A cycle number below
counts edges of ``clk``.

.. list-table:: Request link (west edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``req_valid``
     - in
     - 1
     - A request is on the link in this cycle
   * - ``req_opcode``
     - in
     - 8
     - Operation, see `Opcodes`_
   * - ``req_id``
     - in
     - 14
     - Requester's tag, returned in the response
   * - ``req_addr``
     - in
     - 40
     - Byte address of the sector, or configuration register address
   * - ``req_byte_en``
     - in
     - 32
     - Byte enables of a store, bit *n* for byte *n* of the sector
   * - ``req_data``
     - in
     - 256
     - Store data, byte *n* in bits ``8n+7:8n``; configuration write data in bits 63 to 0
   * - ``req_credit``
     - out
     - 1
     - One pulse returns one request credit
   * - ``req_link_up``
     - out
     - 1
     - The slice is out of reset and cleared

.. list-table:: Response link (east edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rsp_valid``
     - out
     - 1
     - A response is on the link in this cycle
   * - ``rsp_status``
     - out
     - 2
     - See `Response status`_
   * - ``rsp_id``
     - out
     - 14
     - ``req_id`` of the request answered
   * - ``rsp_data``
     - out
     - 256
     - Load data, or configuration read data in bits 63 to 0, else zero
   * - ``rsp_credit``
     - in
     - 1
     - One pulse grants one response credit
   * - ``rsp_link_up``
     - out
     - 1
     - The slice is out of reset and cleared

.. list-table:: Memory link (north edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``mem_req_valid``
     - out
     - 1
     - A memory request is on the link
   * - ``mem_req_write``
     - out
     - 1
     - 1 for a write-back with data, 0 for a sector read
   * - ``mem_req_id``
     - out
     - 5
     - Read: MSHR number in bits 3 to 0, generation in bit 4. Write: zero
   * - ``mem_req_addr``
     - out
     - 35
     - Sector address, ``req_addr[39:5]`` of the sector
   * - ``mem_req_poison``
     - out
     - 1
     - The write-back carries data the slice could not correct
   * - ``mem_req_data``
     - out
     - 256
     - Write-back data, else zero
   * - ``mem_req_credit``
     - in
     - 1
     - One pulse grants one memory request credit
   * - ``mem_rsp_valid``
     - in
     - 1
     - A read response (fill) is on the link
   * - ``mem_rsp_id``
     - in
     - 5
     - ``mem_req_id`` of the read answered
   * - ``mem_rsp_poison``
     - in
     - 1
     - Memory could not deliver good data
   * - ``mem_rsp_data``
     - in
     - 256
     - Sector data
   * - ``mem_rsp_credit``
     - out
     - 1
     - One pulse returns one fill buffer credit
   * - ``mem_link_up``
     - out
     - 1
     - The slice is out of reset and cleared

.. list-table:: Clock, reset and test (south edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - 1.06 GHz (943 ps) in function, 200 MHz (5.0 ns) in scan shift
   * - ``rst_n``
     - in
     - 1
     - Active-low reset, synchronous to ``clk``
   * - ``scan_en``
     - in
     - 1
     - 0 in function, 1 in shift
   * - ``scan_in``
     - in
     - 54
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 54
     - Scan chain outputs, low until chains are stitched

Opcodes
-------

.. list-table::
   :header-rows: 1

   * - ``req_opcode``
     - Operation
     - Response
   * - 0x01
     - Load of one sector
     - Sector data
   * - 0x02
     - Store of the enabled bytes of one sector
     - Acknowledge after the data is written
   * - 0x03
     - Acquire
     - Acknowledge after the epoch is recorded
   * - 0x04
     - Release
     - Acknowledge after its write-backs have left on the memory link
   * - 0x05
     - Configuration read
     - Register value in ``rsp_data[63:0]``
   * - 0x06
     - Configuration write
     - Acknowledge after the register is written

Any other opcode, and a load, store or configuration access with
``req_addr[4:0]`` not zero, gets a request error and changes nothing. Acquire
and release ignore ``req_addr``, ``req_byte_en`` and ``req_data``. A store
whose 32 byte enables are all set is a full-sector store. Any other store,
including one with no byte enable set, is a partial store.

Response status
---------------

.. list-table::
   :header-rows: 1

   * - ``rsp_status``
     - Name
     - Meaning
   * - 0
     - ok
     -
   * - 1
     - corrected
     - A single-bit error was corrected in the data read
   * - 2
     - uncorrectable
     - A 64-bit word read had two bits in error, or was poisoned (three or
       more bits in error can be miscorrected, as with any SEC-DED code)
   * - 3
     - request error
     - The opcode or address was not valid; nothing was changed

A load returns the sector as read, with every correctable word corrected. A
partial store that reads an uncorrectable word merges its bytes, writes the
word back poisoned and answers uncorrectable. A load that is answered from a
poisoned fill answers uncorrectable, and so does a store merged into one.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - ``req_addr`` bits
     - Use
   * - 39 to 14
     - Tag (26 bits)
   * - 13 to 7
     - Set (128 sets)
   * - 6 to 5
     - Sector within the line, and so the bank that holds it
   * - 4 to 0
     - Must be zero

Configuration registers
-----------------------

A configuration access names register ``req_addr[9:5]``, and ``req_addr[39:10]``
must be zero. Registers are 64 bits. A write to a read-only or missing register,
or a read of a missing one, is a request error.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Fields
   * - 0
     - ``ID``
     - read
     - Constant ``0x4252414E544C3253``
   * - 1
     - ``EPOCH``
     - read
     - [7:0] current epoch C, [15:8] floor F, [23:16] last release epoch R,
       [31:24] last acquire epoch A, [32] A is valid, [33] a walk is running,
       [34] a sweep is running
   * - 2
     - ``ERR_CORRECTED``
     - read, write
     - [31:0] count of corrected outputs, saturating; a write loads the value
   * - 3
     - ``ERR_UNCORRECTABLE``
     - read, write
     - [31:0] count of uncorrectable outputs, saturating; a write loads the value
   * - 4
     - ``ERR_ADDRESS``
     - read, write
     - [34:0] sector address of the last logged error, [62] it was
       uncorrectable, [63] valid; any write clears it to zero
   * - 5
     - ``ECC_INJECT``
     - read, write
     - [31:0] mask XORed into the 32 check bits of the next data write in any
       bank (full store, partial store or fill); cleared when used

Bits outside the fields read as zero, and writes to them are ignored.

Check bit ``8w+b`` is check bit *b* of 64-bit word *w* of the sector. The
error counters and ``ERR_ADDRESS`` log every load response, partial-store
acknowledge and write-back whose data had a corrected or uncorrectable word.
A write-back's error is logged when its bank reads the sector, which can be
long before it leaves on the memory link. All registers reset to zero, ``ID``
aside.

Credits and link-up
-------------------

Each link carries credits for transfers into its receiver. A sender may put a
transfer on the link only while it holds a credit, and spends one for each
transfer. A credit pulse in cycle *t* may be spent from cycle *t+1*.

.. list-table::
   :header-rows: 1

   * - Credit
     - Granted by
     - Count
   * - ``req_credit``
     - slice
     - 8, one for each ingress entry
   * - ``rsp_credit``
     - response consumer
     - 1 to 255; 16 or more sustains one response a cycle
   * - ``mem_req_credit``
     - memory controller
     - 1 to 255; 8 or more sustains one write-back a cycle
   * - ``mem_rsp_credit``
     - slice
     - 4, one for each fill buffer entry

The counts are the credits that a link's receiver may have granted and not yet
had spent. The slice counts response and memory request credits in 8 bits, so
the response consumer and the memory controller must not hold more than 255
with it.

The response credit is spent when the slice admits a request, ten cycles before
the response can leave, and the consumer returns it when it has taken the
response. The round trip is about 14 cycles, so 16 credits leave margin.

``req_link_up``, ``rsp_link_up`` and ``mem_link_up`` are low during reset and
while the slice clears its tag arrays afterwards, and rise together. While a
link is down its partner holds every transfer and sets its credit count for that
link to zero. When the link rises, the slice sends its initial credits (8 on
``req_credit``, 4 on ``mem_rsp_credit``, one pulse a cycle) and the partners
send theirs. The slice ignores every input transfer and credit while its links
are down.

The memory controller must drop every read that it accepted before
``mem_link_up`` fell, including one still in progress, and send no response for
it after the link rises. Without that rule a read issued before two resets
could return with the same ID as a new read, since the generation bit
(``mem_req_id[4]``) flips at each reset and has come back to its old value.
The generation bit remains as a second guard against a single reset: a fill
whose generation differs from the current one is dropped and its fill buffer
credit returned.

Reset
-----

``rst_n`` must be held low for at least 16 cycles of ``clk``. The slice retimes
it through three flops before any other register sees it, and every pipeline,
queue and credit counter is cleared within the next cycle, so 16 cycles leaves
margin. After ``rst_n`` rises the slice clears its 128 sets (one set a cycle,
about 140 cycles), then raises the three link-up outputs. A reset in the middle
of traffic drops every request, response, fill and write-back inside the slice.
Data in the banks is not cleared but becomes unreachable, since every line is
invalid after the clear. Dirty data that was not yet written back is lost, as
the partners expect of a reset.

Timing seen at the ports
------------------------

A load that hits, with no other traffic in its way, is answered 11 cycles after
its request: with ``req_valid`` in cycle 0, ``rsp_valid`` is high in cycle 11.
This holds for each of the four banks. The limit that requesters may rely on is
12 cycles. The four banks are one design, so a sequence of requests to one
bank on an idle slice is answered with the same timing when its addresses are
moved to another bank, whether or not the requests contend. The slice accepts
a request in every cycle in which the requester holds a credit, and sustains
one request a cycle as long as the response consumer returns credits at that
rate.

Operations
----------

Load
   A hit returns the sector. A miss reads the sector from memory (a line miss
   first evicts a way) and answers from the fill. A hit on a clean sector whose
   timestamp is at or before the last acquire's epoch is treated as a miss.

Store
   A full-sector store writes the sector, fetching nothing. A partial store
   that hits reads, merges and writes the sector (read-modify-write). A partial
   store that misses reads the sector from memory and is merged into the fill.
   A store to a clean sector stamps it with the current epoch C; a store to a
   dirty sector keeps its stamp.

Release
   Records R = C and increments C. Every dirty sector stamped R or older, and
   every store accepted before the release, is written back before the release
   is acknowledged. Stores accepted after it carry a newer epoch and may stay
   dirty. A release orders stores only. A load accepted before the acknowledge
   may return data that another agent writes after it. A requester that needs
   an earlier load ordered waits for its response before sending the release.

Acquire
   Records A = C and increments C. After it, a hit on a clean sector stamped A
   or older is a miss, so later loads see memory's current data.

Configuration
   Reads and writes the registers above, in request order with the other
   requests. The error registers log an error when its response leaves, so a
   read or write of them and an error still in flight meet as the last table
   of `Where requests meet`_ gives.

Where requests meet
-------------------

Requests to one sector take effect in the order the slice accepted them: a
load returns the data of every store accepted before it and of none after it.
Responses may leave in any order, and requesters match them by ``rsp_id``.
The tables below give the outcome wherever two requests, or a request and the
slice's own work, meet on one sector, set, MSHR, epoch or register. Where
the order between them is free, the table says so. The last column names the
testbench runs (``+test=NAME``) that reach and check the case.

Sectors and MSHRs
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Outcome
     - Checked by
   * - Load or store to a sector whose fill is in flight
     - The request joins the fill's list of up to four waiting requests and is
       answered after the fill, in list order. A store in the list is merged
       into the fill before any waiting load is answered.
     - ``random``, ``review``, ``aging``
   * - Store to a sector whose fill is in flight with a load already waiting
     - The slice stalls new requests until the fill has landed, then replays
       the store as a hit. The waiting load gets the data from before the store.
     - ``review``, ``random``
   * - Load or partial store to a sector whose fill is in flight, when that
       fill's read left at or before the last acquire's epoch
     - The slice stalls until the fill has landed, then replays the request,
       which then misses on the age check and reads memory again. A load sent
       just as the fill lands gets the same outcome.
     - ``aging``, ``epoch``, ``review``
   * - Full-sector store to a sector whose fill is in flight, no load waiting
     - The store joins the list even when the fill's read left at or before
       the last acquire, since it replaces every byte. The sector is dirty
       once the fill lands, so a later load gets the store's data without
       another read.
     - ``aging``
   * - Waiting list, MSHRs or store buffer full
     - The slice stalls new requests until one frees, then replays.
     - ``random`` (list full in seeds 1 and 3), ``review``, ``workload``
   * - Miss to a sector whose write-back has not left yet
     - The slice stalls until every write-back of that sector has left on the
       memory link, so the read returns the newest written data. The memory
       controller must keep requests to one address in order.
     - ``random``, ``review``
   * - Miss to a sector of a line in the same set and bank as a write-back
       that has not left yet, the two addresses differing in bit 39 alone
     - The miss does not wait: only a write-back of the same sector, equal
       in every bit from 39 to 5, holds a read back.
     - ``review``
   * - Partial stores, loads and write-back reads to one sector back to back
     - Each sees the data of every store accepted before it.
     - ``review``
   * - Two write-backs of one sector (written back, stored again and written
       back again before the first has left)
     - They leave on the memory link in the order they were made, so memory
       ends with the newer data.
     - ``review``
   * - This slice and another agent storing different bytes of one sector
     - The slice writes back whole sectors, so one agent's bytes are lost
       unless the two are ordered by a release in one and an acquire in the
       other, as the programming model requires.
     - not checked (outside the slice)
   * - Two requests with equal ``req_id``
     - Both are served; the requester cannot tell the responses apart.
     - ``review``

Sets
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Outcome
     - Checked by
   * - Line miss in a set whose eight ways hold lines, none with a fill in
       flight
     - The victim is chosen by pseudo-LRU over the set's hits, stores and
       line allocations. It is never one of the three lines of the set that
       were used last. Which of the other five leaves is free.
     - ``review``
   * - Line miss with all eight ways holding fills in flight
     - The slice stalls until a fill lands, then replays. With some ways
       busy, the victim is chosen among the others.
     - ``review``, ``random``
   * - Line miss with dirty sectors in the victim way
     - The victim's dirty sectors are written back, the way is taken for the
       new line, and the request replays as a sector miss.
     - ``random``, ``review``, ``ecc``
   * - Line miss whose victim needs write-back entries that are all taken
       (memory holding its credits)
     - The slice stalls until enough write-backs of the victim's banks have
       left, then replays.
     - ``review``

Epochs
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Outcome
     - Checked by
   * - Store racing a release's walk
     - The store carries the new epoch, so the walk leaves it dirty.
     - ``review``, ``epoch``
   * - Release during a walk
     - The walk's bound rises to the new release's epoch and its end moves to a
       full lap from the current set. Each release is acknowledged after its
       own lap, and acknowledges leave in release order.
     - ``review``, ``epoch``
   * - Release while a store waits on a fill
     - The slice stalls the release, and the requests behind it, until no
       MSHR holds a waiting store.
     - ``review``, ``epoch``
   * - Release while four releases are unacknowledged
     - The slice stalls it, and the requests behind it, until the oldest is
       acknowledged.
     - no test of its own
   * - Release, evictions not yet sent
     - The release is acknowledged only after every write-back queued before
       its lap ended has left on the memory link.
     - ``review``
   * - Acquire while a fill is in flight
     - The fill is stamped with the epoch at which its read left, so a later
       hit on it misses.
     - ``review``, ``epoch``, ``aging``
   * - Load or store accepted right after an acquire
     - It sees the acquire, even in the next cycle: every clean sector and
       every fill in flight is older than ``A`` for it.
     - ``aging``, ``epoch``
   * - Release or acquire that would bring C round to the floor
     - The slice stalls it until the epoch sweep has raised the floor.
     - ``epoch``, ``aging``, ``review``
   * - Continuous requests and a pending walk step or sweep step
     - After eight cycles without a slot the step takes one, so a release
       completes under any load.
     - ``review``, ``epoch``

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

Configuration accesses pass the tag pipeline in request order, but the error
registers count an error at about the time its response or acknowledge
leaves, which for a load that hits is 11 cycles after its request.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Outcome
     - Checked by
   * - ``EPOCH`` read after releases and acquires
     - C, R and A include every release and acquire accepted before the read
       and none after it. The floor and the walk and sweep bits change by
       themselves and show their state about five cycles after the read is
       accepted.
     - ``random``, ``epoch``, ``review``
   * - Read of ``ERR_CORRECTED``, ``ERR_UNCORRECTABLE`` or ``ERR_ADDRESS``
       while a request that reports an error is open
     - The read includes every error whose response left before the read was
       accepted. Whether it includes an error still in flight is free.
     - ``ecc`` (``ERR_CORRECTED``)
   * - Write to ``ERR_CORRECTED`` or ``ERR_UNCORRECTABLE`` while errors are
       reported
     - An error whose response leaves before the write is accepted is
       replaced by the written value, and one that leaves after the write's
       acknowledge is added to it. One that leaves in between may be either.
     - ``ecc``
   * - Write to ``ERR_ADDRESS`` while an error is reported
     - The same rule: an error whose response leaves between the write's
       acceptance and its acknowledge may be cleared or kept.
     - ``ecc``
   * - Write to ``ECC_INJECT`` with a fill on its way
     - The mask goes to the first data write that reaches the banks after the
       register write, which is a fill if the fill gets there first. The order
       between the register write and a fill that arrives meanwhile is free,
       so a requester that wants the mask on a store must have no miss open.
     - ``ecc`` (a fill as the next data write)

Reset in mid-traffic
~~~~~~~~~~~~~~~~~~~~

A reset in mid-traffic is described in `Reset`_ and `Credits and link-up`_.
Everything inside the slice is dropped, no response is sent for a request
accepted before the reset, and fills of reads sent before it are dropped
(``+test=reset``, ``+test=review``).
