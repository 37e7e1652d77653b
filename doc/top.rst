Top level units
===============

The top level ``brant_l2s`` joins the request, response and memory links to
the tag partition (``u_tag``) and the four banks (``u_bank0`` to ``u_bank3``).
Its logic is split into the units below, one module each. They follow the
signal list and the read-hit pipeline in *Partition interfaces*, and the pins
described in *Brant-L2S interface*.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Region
     - Holds
   * - Ingress
     - ``l2s_ingress``
     - ingress region
     - capture register, opcode check, eight request entries
   * - Issue mux
     - ``l2s_issue``
     - ingress region
     - issue priority, response credits, bank slots
   * - Station S1
     - ``l2s_req_station``
     - spine
     - command bus to the banks with its data
   * - Configuration decoder
     - ``l2s_config``
     - spine, west end
     - configuration registers, error log
   * - Memory port
     - ``l2s_mem_port``
     - spine, west end
     - read queue, write-back buffer and send stage, fill buffer, memory
       request register
   * - Station S2
     - ``l2s_rsp_station``
     - spine
     - bank skids, queue of the top's responses, response arbiter
   * - Response output
     - ``l2s_rsp_output``
     - east strip
     - response output register, response credit capture
   * - Link
     - ``l2s_link``
     - ingress region
     - link-up, request and fill buffer credit pulses

A load hit
----------

The easiest way into the design is to follow one load that hits in bank 2.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where the load is
   * - 0
     - ``req_valid`` on the west pins
   * - 1
     - capture register. The opcode is checked and the issue mux sends it to
       the tag in the same cycle, since no older entry waits
   * - 2, 3
     - tag pipeline. At the end of cycle 1 the request is also written into
       ingress entry ``tail``
   * - 4
     - decision register in the tag. The ingress reads entry ``dec_slot`` for S1
   * - 5
     - S1 drives ``cmd_valid[2]`` and the command bus, and ``req_credit`` returns
       the load's ingress entry
   * - 6 to 9
     - bank 2, with its output register in cycle 9
   * - 10
     - bank 2 skid in S2, chosen by the arbiter in the same cycle
   * - 11
     - response output register, ``rsp_valid`` on the east pins

The bench measured 11 cycles for every bank. Nothing in the top depends on the
bank number, so the count is equal by construction.

Ingress
-------

A request is captured at the pins only while ``req_link_up`` is high. The
capture register is loaded whenever ``req_valid`` is high, through a clock
gate, and its valid bit is a plain flop. In cycle 1 the opcode is decoded into
``iss_op`` and the request is written into the entry at ``tail`` at the end of
the cycle. An entry keeps the decoded operation, ``iss_full``,
``req_addr[39:5]``, the ID, the byte enables and the data (341 bits), because
the raw opcode and ``req_addr[4:0]`` are not needed once the request is checked.

The issue candidate is entry ``issue_pointer``. When every entry has been
issued, the candidate is the capture register itself, which is how an idle
ingress issues in cycle 1. ``iss_slot`` is always ``issue_pointer``.

Entries leave in order. A commit (``dec_commit`` with ``dec_valid`` and
``dec_source`` 0) frees the entry at ``head`` and returns one request credit.
A rewind moves ``issue_pointer`` to ``dec_slot`` and marks every entry as not
issued. This relies on the rewound request being the oldest entry, which holds
because the tag drops every younger ingress operation, and every older one has
already committed. No ingress entry is issued in the cycle of a rewind or while
``stall`` is high.

Issue mux and reservations
--------------------------

The issue mux takes one operation a cycle in the order given in *Partition
interfaces*, section *Operations in the tag pipeline*. A fill is offered only
when no fill was issued in the last three cycles. A normal claim becomes urgent
enough to pass the ingress after eight refused cycles. Every issue needs a free
slot in each of the four banks. Only the operations that can answer also need a
response credit, which are ingress requests and urgent claims. Fills and normal
claims (walker, sweep and array clear steps) take none.

An ingress request without a credit is passed over, so a normal claim behind it
goes ahead instead of waiting for the consumer. An urgent claim without a
credit keeps its place and holds back everything below it, fills included,
so the priority order between lists and fills is kept.

.. list-table::
   :header-rows: 1

   * - Counter
     - Width
     - Adds
     - Subtracts
     - While links are down
   * - Response credits
     - 8
     - ``rsp_credit`` pulse, ``dec_rsp_return`` of an operation that took one
     - each ingress request or urgent claim issued
     - held at zero
   * - Bank slots (one per bank)
     - 4
     - ``cmd_slot_free``, ``dec_bank_return``
     - each issue
     - counted
   * - Memory request credits
     - 8
     - ``mem_req_credit`` pulse
     - each ``mem_req_valid``
     - held at zero

The returns are counted whether or not ``dec_valid`` is high, so the tag can
return the reservations of operations that it dropped behind a rewind.

The tag is free to raise ``dec_rsp_return`` for an operation that took no
credit, for example a fill or a walker step. To avoid counting credits that the
consumer never granted, the issue mux keeps a three-bit shift register
(``reserved``) that records, for each of the last three issue cycles, whether
the issued operation took a credit. A decision follows its issue by exactly
three cycles, so ``reserved[2]`` belongs to the operation at the decision, and
``dec_rsp_return`` adds a credit only when it is set. An ingress request dropped
behind a rewind took a credit, so its return is counted. The array clear runs
while the links are down and the counter is held at zero, which is safe because
claims need no credit.

The set bits ``iss_addr[8:2]`` and ``iss_source`` feed the tag memories
directly, so both come from registers through a few gates. ``iss_addr`` is
the fill address when a fill is offered and the ingress candidate's address
otherwise. For a claim the tag uses its own set and ignores ``iss_addr``.

Station S1
----------

S1 registers the decision's bank command in cycle 4 and drives it to all four
banks, with ``cmd_valid[b]`` from ``dec_bank_valid[b]``. The data comes from
ingress entry ``dec_slot`` or, with ``dec_data_fill``, from fill buffer entry
``dec_fill_slot``. Bank *b* gets ``cmd_addr`` with its two sector bits set to
*b* and ``cmd_wb_entry`` from ``dec_wb_entry[4b+3:4b]``. S1 also loads for a
configuration access, because the configuration decoder takes its write data
from ``cmd_data[31:0]`` in cycle 5.

The ``ECC_INJECT`` mask goes out on ``cmd_inject`` with the first ``WRITE``,
``MERGE`` or ``FILL`` command after it was written, and the register clears.
Every other command carries zero.

Configuration decoder
---------------------

An access from the decision is registered in cycle 5, where it reads or writes
its register and sends its answer to S2. The registers and their fields are
those of *Brant-L2S interface*, section *Configuration registers*. A write to
``ID`` or ``EPOCH``, or any access to an index above 5, is answered with status
3. A write is answered with zero data.

The error log watches the four bank output buses, responses and write-backs
alike. Each output with status 1 or 2 is counted, so up to four can be counted
in one cycle, and ``ERR_ADDRESS`` takes the address of the lowest bank that
logged. The log is registered in cycle 10 for a bank output in cycle 9.
``ERR_ADDRESS`` is loaded in cycle 11, and the counts pass through one more
register and are added to the counters in cycle 12. A write only loads its
counter. The errors logged in the cycle of the write are still in the extra
register and are added to the written value in the next cycle, so none is
lost. When a write to ``ERR_ADDRESS`` meets a logged error, the new error is
kept rather than cleared.

Each counter (``l2s_error_counter``) adds at most four a cycle. The low four
bits take the add, and the upper 28 bits step by one on its carry. We keep a
registered all-ones flag for each four-bit group of the upper bits, so the carry
into a group is an AND of at most seven flags. The flags are reloaded with every
write and every step. A carry out of a counter whose upper groups are all ones
saturates it at ``0xFFFFFFFF``.

A store that is decided in the cycle after an ``ECC_INJECT`` write would read
the old mask, so the decoder forwards the written value to S1 in that cycle.

Memory port
-----------

A miss (``dec_miss_valid``) stores ``dec_addr`` against its MSHR number and
queues the number for sending. Write-backs arrive on the bank output buses with
``out_dest`` 1 and land in the write-back buffer entry ``out_wb_entry``. Entries
3b to 3b+2 belong to bank *b*, so each entry is written straight from its own
bank's bus and all four banks can land a write-back in the same cycle. An entry
is poisoned when its ``out_status`` is 2.

A write-back leaves through two registers. ``wb_next`` holds the entry picked
next, in round-robin order among the waiting entries, and is one-hot because it
selects the 12-way mux into the send stage. The send stage holds the data,
address, poison and entry number of the write-back that goes next. An entry
stops waiting as soon as it is picked, so the pick logic sees only the
waiting bits and the pointer, never the heavily loaded ``wb_next`` flops. The
send stage is refilled in the cycle it sends, so write-backs can leave one a
cycle. A bank output in cycle 9 is waiting in cycle 10, in ``wb_next`` in
cycle 11 and in the send stage in cycle 12, and it can be on ``mem_req_*`` in
cycle 13 at the earliest.

One memory request leaves a cycle while a memory credit is held. When reads and
write-backs both wait, they alternate. Which of the two goes next
(``choose_read``) depends on registers alone and steers the two-way mux in
front of the memory request register. The credit check only enables that
register's clock gate. Each write-back that leaves is reported on
``wb_sent_valid`` and ``wb_sent_entry`` in the same cycle as its
``mem_req_valid``. A read carries ``mem_req_id = {generation, mshr}`` and zero
data, and a write carries a zero ID.

The generation bit has no reset. It flips on the first cycle of each reset, so
its value at power-up is unknown (X in a four-state simulation). A fill is
captured in a register at the pins and checked in the next cycle. A fill of the
wrong generation is dropped and its credit is returned at once. The check is
written as an ``if`` so that an unknown generation keeps the fill in a
four-state simulation. Otherwise it goes into a free fill buffer entry with the
sector address of its MSHR, and fills are offered to the issue mux in arrival
order. ``dec_fill_release`` frees the entry and returns its credit on
``mem_rsp_credit``.

Station S2 and the response output
----------------------------------

Each bank's responses (``out_dest`` 0) land in a four-entry skid. Each entry
that leaves returns one pulse on that bank's ``out_credit``, and four pulses are
sent after reset. A bank spends a credit when it loads its output register
(cycle 8) and can spend the returned one in cycle 12, so the loop is four
cycles and four credits keep one response a cycle flowing from a single bank. The top's own responses go into an eight-entry queue, which
can take up to three in a cycle: a decision answer (``dec_rsp_valid``), a
configuration answer and a release acknowledge (status 0).

One response a cycle is chosen for the output register. The banks win in
round-robin order until the top's queue holds four or more. An uncontended hit
is chosen in the cycle it reaches its skid, which is what keeps the load at 11
cycles. The choice depends only on the skid and queue counts and the
round-robin pointer, so S2 makes it a cycle early from their next values and
registers it as a one-hot select (``bank_select``, ``queue_select``). The
select mux and the output register's clock gate then start at flops
(runs/seventh_pass_top.rst).
``tests/rsp_station_equiv`` runs S2 against its earlier form, which chose in
the same cycle, for two million cycles of random traffic. S2 passes ``out_data`` through unchanged, so a bank must drive zero data
on acknowledges. ``rsp_credit`` is registered in the east strip before it
reaches the credit counter.

Reset, link-up and credits
--------------------------

``rst_n`` passes through two flops (``u_reset_partition``) on its way to every
partition, and each partition retimes it once more. The top's own registers
take one more flop (``u_reset_top``), so every register in the slice sees reset
three cycles after the pin. Storage that is always written before it is read
(entries, buffers, data registers) has no reset.

The three link-up outputs are one register, loaded from the tag's ``ready``.
While it is low the top ignores ``req_valid``, ``mem_rsp_valid`` and every
credit input, and holds its link credit counters at zero. When it rises the top
sends 8 pulses on ``req_credit`` and 4 on ``mem_rsp_credit``, one a cycle.

A commit in cycle 4 sends its ``req_credit`` pulse in cycle 5, straight from the
decision. A commit that meets a pulse still owed sends its pulse in its place
and leaves the owed count as it was. Fill releases and dropped fills add to the
owed ``mem_rsp_credit`` pulses, which leave one cycle later than that.

Clock gating and scan
---------------------

Wide registers that load under an enable sit behind ``clock_gate``, with
``scan_en`` as the test enable: the capture registers, ingress entries, S1, the
MSHR addresses, write-back and fill buffer entries, the send stage, the memory
request register, the S2 skids and queue, and the response output register.
There are 70 clock gates.

``scan_out[11:0]`` is tied low until the flow stitches the top's chains.
``scan_in`` and ``scan_out`` bits 17 to 12 go to ``u_tag``, and bits 23 to 18,
29 to 24, 35 to 30 and 41 to 36 go to ``u_bank0`` to ``u_bank3``.

Size and timing
---------------

The top was synthesized alone with Yosys onto the ASAP7 RVT slow-corner
libraries, with the partitions and the clock gate cell as black boxes. These
are first figures without placement or wires. The unit rows come from a run
that keeps the hierarchy, so they add up to a little more than the flat total.
The cell counts include the flops and the 70 clock gates.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - Memory port
     - 11,170
     - 6,251
   * - Station S2
     - 10,101
     - 5,039
   * - Ingress
     - 4,842
     - 3,093
   * - Station S1
     - 1,260
     - 415
   * - Configuration decoder
     - 1,238
     - 217
   * - Other units
     - 628
     - 319
   * - Top level
     - 27,893
     - 15,126

The top is still above the plan's 13,000 cells, though inside the
specification's bound of 1.5 times that for synthesis. Most of it is storage.
The write-back buffer (3,504 bits), the S2 skids (4,352 bits) and the ingress
entries (2,728 bits) make up about 70% of the flops.

Static timing on the flat netlist (no wires, ideal clocks, 28 ps uncertainty)
meets the 943 ps period at the slow corner with 171 ps of slack, or 135 ps
with a 5% late derate. The worst path runs from the read queue head through the
MSHR address mux into ``mem_req_addr``. With the derate, the error counters
have 280 ps of slack, and the write-back paths into ``wb_next``, the send stage
and ``mem_req_data`` have 280 ps or more. The S1 and S2 buses cross the spine, and
their wire delay has not been measured yet.
