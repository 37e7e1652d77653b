Partition interfaces
====================

The slice is built as the top ``brant_l2s``, one tag partition ``l2s_tag``
(``u_tag``) and four copies of the bank partition ``l2s_bank`` (``u_bank0`` to
``u_bank3``). This page fixes the signals between them and what each one means
in each cycle. Cycle numbers follow the read-hit pipeline: the request is on the
west pins in cycle 0.

Every partition output is driven by a register. Every partition input is
registered on the partition side before it reaches logic, with one exception:
``iss_addr[8:2]`` (the set) and ``iss_source`` from the ingress issue mux drive
the read address of the tag memories, so the memories read in cycle 1 and their
rows are out in cycle 2.

Operations in the tag pipeline
------------------------------

One operation enters the tag pipeline each cycle at most. The top's issue mux
chooses it, in this order of priority:

1. the tag's urgent claim (``claim_urgent``), which carries a fill's waiting
   list out of the MSHR;
2. a fill from the memory port, when no other fill or list is in the pipeline;
3. a normal tag claim (``claim``: walker, sweep and array clear steps) that has
   been refused for eight cycles;
4. the ingress request at the issue pointer, unless ``stall`` is high;
5. a normal tag claim.

Every issued operation reserves one queue slot in each of the four banks, and
an operation that can answer (an ingress request or a list step under
``claim_urgent``) also reserves one response credit. Fills and normal claims
take no response credit, so walker and sweep steps and the array clear never
wait for the consumer. An operation that does not use what it reserved gives it
back at its decision (``dec_rsp_return``, ``dec_bank_return``); a bank gives a
used slot back when the command leaves its queue (``cmd_slot_free``). An
ingress operation dropped behind a rewind gives back its credit and slots when
it is dropped. Nothing is issued without what it needs.

.. list-table:: ``iss_source``
   :header-rows: 1

   * - Code
     - Source
   * - 0
     - Ingress request
   * - 1
     - Fill from the memory port (``iss_mshr``, ``iss_fill_slot``, ``iss_poison``)
   * - 2
     - The tag's urgent claim (a fill's list step), granted with a response credit
   * - 3
     - The tag's normal claim (walker, sweep or clear step), granted without one

.. list-table:: ``iss_op`` for ingress requests
   :header-rows: 1

   * - Code
     - Request
   * - 0
     - Load
   * - 1
     - Store (``iss_full`` set when all 32 byte enables are set)
   * - 2
     - Acquire
   * - 3
     - Release
   * - 4
     - Configuration read (register ``iss_addr[4:0]``, rest must be zero)
   * - 5
     - Configuration write
   * - 6
     - Request error found by the ingress (opcode or ``req_addr[4:0]``)

The tag answers each ingress operation at its decision (cycle 4) with either
``dec_commit`` or ``dec_rewind``. On a rewind the tag has already dropped every
younger ingress operation in its pipeline, and the ingress moves its issue
pointer back to ``dec_slot`` and issues nothing from the ingress while ``stall``
is high. The tag raises ``stall`` with the rewind and holds it until the cause
has cleared. Entries leave the ingress in order at commit, and each commit
returns one request credit.

Bank commands
-------------

The decision register holds one bank command, broadcast to the banks named in
``dec_bank_valid``. Station S1 in the top registers it in cycle 5 with the data
of ingress entry ``dec_slot`` or, with ``dec_data_fill``, of fill buffer entry
``dec_fill_slot``, and adds the ``ECC_INJECT`` mask to the first data write.
Each bank registers its command in cycle 6. ``dec_wb_entry`` gives a write-back
table entry for each bank (bits ``4b+3:4b`` for bank *b*), and ``cmd_wb_entry``
carries that bank's four bits.

.. list-table:: ``cmd_op``
   :header-rows: 1

   * - Code
     - Name
     - Bank action
     - Output
   * - 0
     - ``READ``
     - Read the sector at ``cmd_row``, correct it
     - Response: data and status
   * - 1
     - ``WRITE``
     - Encode and write ``cmd_data``
     - Response: ok
   * - 2
     - ``MERGE``
     - Read, correct, merge the enabled bytes, encode and write; an
       uncorrectable word is written back poisoned
     - Response: ok, corrected or uncorrectable
   * - 3
     - ``BUFFER``
     - Write ``cmd_data`` and ``cmd_byte_en`` into store buffer entry
       ``cmd_sbuf_slot``
     - None
   * - 4
     - ``FILL``
     - Merge the store buffer entries named by ``cmd_merge_valid`` and
       ``cmd_merge_slot`` (entry *k* in bits ``2k+1:2k``, applied in order of
       *k*) into ``cmd_data``; write the sector, poisoned if ``cmd_poison``;
       keep the merged sector and its poison in the fill register
     - None
   * - 5
     - ``FILLREAD``
     - Read the fill register
     - Response: data, ok or uncorrectable
   * - 6
     - ``EVICT``
     - Read the sector at ``cmd_row``, correct it
     - Write-back to the memory port with ``cmd_addr`` and ``cmd_wb_entry``;
       uncorrectable sets poison

A bank keeps its commands in order, with one exception that keeps data right:
an access to a row whose read-modify-write has read but not yet written waits
until that write. Rows are ``{way, set}``; rows 0 to 255 are in the bank's
first quarter, and so on.

Bank output bus
---------------

Each bank's output register (cycle 9) drives ``out_*`` to both S2 and the
memory port. ``out_dest`` is 0 for a response and 1 for a write-back. The
memory port always takes write-backs, since the tag allocated their
write-back table entries. S2 keeps a four-entry skid for each bank and returns
a credit pulse on ``out_credit`` each time it frees an entry; it sends four
pulses after reset. A bank sends a response only while it holds a credit, and
holds its queue back so that every read in flight has room in its own output
queue.

Tag status and the memory port
------------------------------

``dec_miss_valid`` sends a sector read for MSHR ``dec_miss_mshr`` at
``dec_addr`` to the memory port, which queues it until a memory credit is
free. Write-back table entries 3b to 3b+2 belong to bank *b*, so a bank's
write-back always lands in one of its own three entries and the memory port
needs no crossbar in front of its buffer. The memory port keeps one write-back
buffer entry for each of the 12 write-back table entries and reports each write-back that leaves on
``wb_sent_valid`` and ``wb_sent_entry``. The fill buffer has four entries, and
``dec_fill_release`` frees one once S1 has read it. ``ready`` rises when the
array clear after reset is done, and the top raises the link-up outputs then.
The ``epoch_*``, ``walk_active`` and ``sweep_active`` outputs feed the
``EPOCH`` register.
Each bank's write-backs leave the memory port in the order they arrived from
the bank. Two write-backs of one sector always come from the same bank, so
memory is never left holding the older of them. Reads may pass write-backs,
because the tag holds a miss until its sector's write-back has left.

Scan ports
----------

Each partition declares its own chains, with ``scan_out`` tied low until the
flow stitches them. The top's ``scan_in`` and ``scan_out`` bits are shared out
as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Chains of
   * - 15 to 0
     - the top's own registers
   * - 21 to 16
     - ``u_tag``
   * - 29 to 22
     - ``u_bank0``
   * - 37 to 30
     - ``u_bank1``
   * - 45 to 38
     - ``u_bank2``
   * - 53 to 46
     - ``u_bank3``
