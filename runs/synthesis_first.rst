First synthesis
===============

The three levels were synthesized with ``flow/yosys/synth.tcl`` at full size,
each partition alone and the top with the partitions as black boxes. Flops
are mapped to ``DFFHQN`` cells, which have scan twins, and clock gates stay
``ICGx1`` cells from the RTL.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Locked ``cells``
     - Synthesized cells
     - Flops
   * - ``l2s_bank`` (``QUEUE_DEPTH`` 8)
     - 21,000
     - 42,000
     - 18,275
     - 7,812
   * - ``l2s_tag``
     - 20,000
     - 40,000
     - 14,098
     - 3,392
   * - ``brant_l2s``
     - 13,000 (about 15,000 expected)
     - 26,000
     - 28,462
     - 15,126

Queue depth
-----------

The bank was synthesized at three depths with the same script.

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Cells
     - Flops
   * - 4
     - 16,269
     - 6,276
   * - 8
     - 18,275
     - 7,812
   * - 10
     - 19,838
     - 8,580

Depth 10 comes nearest the planned 21,000 cells, so it became the default. It
is above the 7-cycle slot loop, so a one-bank stream loses nothing.

The top
-------

The top is more than twice its planned size. Its flops are the ingress (8
entries of 341 bits), the write-back buffer (12 entries of about 292 bits), the
fill buffer (4 entries), S2's skids (four entries for each bank, about 5,000
flops) and the response output register. In the first version the write-back
buffer also had a four-way crossbar in front of every entry, about 10,000
cells. Giving each bank its own three write-back table entries removed it, and
the top came to 27,900 cells in a trial of the top alone. With the four-entry
skids that one-bank streams need, it stands at 28,660 cells in the latest
synthesis, 10% over the locked 26,000 and within the 39,000 ceiling that the
size check allows. No function was cut to reach a figure.

Scan chains
-----------

The plan's 42 chains (12 in the top, 6 in the tag and 6 in each bank) could not
hold the flops at 1,200 a chain: 7,812 bank flops need 7 chains and 15,126 top
flops need 13. The counts were fixed here at 16 for the top, 6 for the tag and
8 for each bank, 54 in all, which leaves each level about a fifth of its
capacity. The bank at depth 10 has 8,580 flops, 1,073 a chain.
