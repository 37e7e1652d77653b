Bank partition
==============

Each bank ``l2s_bank`` holds one sector position of every line in the slice,
so bank *b* stores sector *b* of all 1024 lines. The top places it four times
(``u_bank0`` to ``u_bank3``). A bank takes one command a cycle from station S1,
keeps the commands in order, and sends read data, store acknowledges and
write-backs on its output bus. Its signals and command codes are defined in
*Partition interfaces*, sections Bank commands and Bank output bus.

Storage
-------

A row is ``{way, set}`` (``cmd_row``), and each row holds one 256-bit sector as
four 64-bit words with eight check bits each. The 1024 rows are split into
four quarters of 256 rows by ``cmd_row[9:8]``, and ``cmd_row[7:0]`` is the
macro address. Only the macros of the quarter addressed are enabled in a
cycle.

.. list-table:: Macros of one quarter
   :header-rows: 1

   * - Wrapper
     - Holds
   * - ``sram_256x128`` (low)
     - sector bits 127 to 0, words 0 and 1
   * - ``sram_256x128`` (high)
     - sector bits 255 to 128, words 2 and 3
   * - ``sram_256x32``
     - check bits, bit ``8w+b`` is check bit *b* of word *w*

The code is a Hsiao (72,64) SEC-DED code. Data bit *j* of a word has column
*j* of the check matrix, where columns 0 to 55 are the 56 patterns of weight
three in lexicographic order of their bit positions ({0,1,2}, {0,1,3},
{0,1,4} and so on) and column 56 + *i* is
the complement of {*i*, *i* + 1, *i* + 3} taken modulo 8. Check bit *b* is
the even parity of the data bits whose column has bit *b* set, so every check
bit covers 26 data bits. On a read we recompute the check bits and XOR them
with the stored ones to get the syndrome.

.. list-table::
   :header-rows: 1

   * - Syndrome
     - Word
   * - zero
     - good
   * - equal to data column *j*
     - data bit *j* is flipped back, corrected
   * - one bit set
     - a check bit was in error and the data is good, corrected
   * - any other value
     - uncorrectable

A poisoned word is written with its correct check bits and then bits 0 and 1
of them inverted. That syndrome (``8'h03``) has two bits set, so the word
reads as uncorrectable until it is overwritten.

Pipeline
--------

Commands go through the stages below. Cycles are counted as in the read-hit
pipeline, from the request on the west pins in cycle 0.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 6
     - input register and issue
     - every ``cmd_*`` input is registered. The command at the head of the
       bank queue, or the input register when the queue is empty, is issued
       if nothing holds it, and a read drives the macro address
   * - 7
     - array
     - the macro row is registered into the raw data register. A ``BUFFER``
       writes the store buffer and a ``FILL`` merges the store buffer into
       its data and loads the fill register
   * - 8
     - check
     - syndrome, correction and status. The result goes to the output
       register or the output queue. A ``MERGE`` lays its enabled bytes over
       the corrected sector
   * - 9
     - encode, output register
     - check bits of a sector to be written, with ``cmd_inject`` and poison
       applied. The output register drives ``out_*``
   * - 10
     - write
     - the sector is written into the array

A read issued from an empty queue is on the output bus exactly three cycles
after the input register, for example input register in cycle 6,
``out_valid`` in cycle 9. Every bank has the same stages, so the latency does
not depend on the bank. A stream of reads sustains one a cycle when the
response credits allow it (see `Limits`_).

Every write, whether ``WRITE``, ``FILL`` or the write-back of a ``MERGE``,
takes the array four cycles after it was issued, so writes reach the array in
issue order and never two in one cycle. The macros are single-port, so a read
cannot be issued in a cycle in which a write is in the write stage. Commands
that do not read the array (``WRITE``, ``BUFFER``, ``FILL``, ``FILLREAD``) are
still issued in that cycle.

Ordering
--------

Because writes are late, a read of a row (``READ``, ``MERGE`` or ``EVICT``) is
held at issue while any write-type command to the same row is in the array,
check or encode stage, and in the write stage the port is busy anyway. The
queue stays in order behind it. Two partial stores to one row therefore
issue five cycles apart: the first reads in cycle 6 and writes in cycle 10,
and the second reads in cycle 11. Writes themselves are never held, because
they reach the array in order. ``BUFFER`` and ``FILL`` use the store buffer in
the same stage, so a ``FILL`` sees every earlier ``BUFFER`` and none after it.
``FILLREAD`` reads the fill register in the check stage, one stage after the
one in which ``FILL`` loads it, which gives the same order for the fill
register.

The macro enable of a read does not wait for the row compare, to keep the
compare off the address path. A read held by the compare is read again in
the next cycle, and the raw data of a read that was not issued is never used.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Array
     - Output
   * - ``READ``
     - read
     - response with the corrected sector and its status
   * - ``WRITE``
     - write ``cmd_data``
     - response, status 0 (ok), data zero
   * - ``MERGE``
     - read, then write the merged sector
     - response with the status of the read, data zero
   * - ``BUFFER``
     - none
     - none
   * - ``FILL``
     - write the merged sector
     - none
   * - ``FILLREAD``
     - none
     - response with the fill register, status 2 if it is poisoned, else 0
   * - ``EVICT``
     - read
     - write-back (``out_dest`` 1) with the corrected sector, status and
       ``cmd_wb_entry``

The status of a read is 2 (uncorrectable) if any word is uncorrectable, else
1 (corrected) if any word was corrected, else 0. ``out_addr`` carries
``cmd_addr`` on every output, since the top logs error addresses from it.

A ``MERGE`` writes back every word it read as uncorrectable poisoned, with
the store bytes merged in. A ``FILL`` applies the store buffer entries named
in its list in list order, so a later entry wins a byte that two entries
enable, and with ``cmd_poison`` it writes all four words poisoned. The fill
register keeps the merged sector and the poison bit of the last ``FILL``.
``cmd_inject`` is XORed into the 32 check bits written by ``WRITE``,
``MERGE`` and ``FILL``. For example ``cmd_inject`` = ``32'h0000_0100`` on a
``WRITE`` flips check bit 0 of word 1, and the next read of the row answers
corrected with good data. ``32'h0300_0000`` flips check bits 0 and 1 of word
3 and the row then reads as uncorrectable.

Queue and credits
-----------------

The bank queue holds ``QUEUE_DEPTH`` commands (default 10, 4 to 10 allowed). An
entry is 382 bits, because ``BUFFER`` and ``FILL`` carry their store buffer
fields in the id field and ``EVICT`` its write-back entry in the byte
enables. ``cmd_slot_free`` pulses once for every command issued, from the
queue or past it. After reset the bank sends ``QUEUE_DEPTH`` pulses, one a
cycle, so the top starts with no slots and counts them up. The first pulse
comes two cycles after ``rst_n`` rises.

Outputs leave in issue order through a three-entry output queue behind the
output register. A command that makes an output is issued only if the output
queue can still hold every output in flight, counting the new one, so the
check stage never has to wait. Three entries cover the array and check stages
and the cycle of issue, which keeps issue at one a cycle while credits come
back in time.

A response leaves only while the bank holds a response credit from S2. The
credit pulse on ``out_credit`` is registered and can be spent in the next
cycle. A write-back needs no credit, but it waits behind any older response
in the output queue.

.. list-table:: Control registers
   :header-rows: 1

   * - Register
     - Reset
     - Meaning
   * - ``slot_owed``
     - ``QUEUE_DEPTH``
     - slot pulses still to send
   * - ``u_output.credits``
     - 0
     - response credits held, three bits
   * - ``u_output.reserved``
     - 0
     - outputs issued and not yet in the output register, at most 3

Reset and scan
--------------

``rst_n`` is retimed once more inside the bank, and the result resets the
valid bits, queue pointers, counters and credits. Data registers have no
reset. Wide registers loaded under an enable (queue entries, stage registers,
store buffer, fill register, raw data and output register) are clocked
through ``clock_gate``. The data and inject fields of the array and check
stages are loaded only for commands that carry data, so a stream of reads
does not clock them. ``scan_out`` is tied low and ``scan_in`` is unused
until the flow stitches the chains.

Size and timing
---------------

The bank synthesizes with the project's synthesis script to the figures
below. They include the 12 macros and the clock gates, and they are before
scan insertion and timing repair.

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Cells
     - Flip-flops
     - Clock gates
   * - 4
     - 16,269
     - 6,276
     - 21
   * - 8
     - 18,275
     - 7,812
     - 25
   * - 10
     - 19,838
     - 8,580
     - 27

The longest paths are in the check stage, from the raw data register through
the syndrome, the status and the output queue select to the output register.
With timing repair and no wire load the bank closes at a period of 760 ps at
the slow corner (not at 700 ps), which leaves about 180 ps of the 943 ps cycle
for wires, mainly between the check logic beside the macros and the output
register at the pins. The issue control is nearly as long, from the queue head
through the row compare to the queue pointers and the clock gate enables of
the queue entries. The macro read data sees one AND-OR gate for the quarter
select before the raw data register, and the macro address and enables leave
more than 250 ps for wires. These figures rest on the typical-only macro
models, so they are estimates.

Limits
------

A response credit comes back from S2 about four cycles after the response
leaves the bank, and S2 grants four, so a stream of responses from a single
bank runs at one a cycle.

With a queue depth of 4 a stream of reads to one bank runs at about four
commands in seven cycles, because the slot loop through the top is about
seven cycles long. From a depth of 8 it sustains one a cycle.
