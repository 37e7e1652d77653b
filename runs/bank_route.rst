Bank clock tree and global route
================================

cts-1
-----

The bank's tree is built from its clock pin with ``flow/scripts/cts.tcl``. The
12 memory clock pins are taken off the clock before the tree is built, and each
memory gets two ``BUFx12`` from the root buffer. Hung on the register tree's
leaves instead, the memories were clocked up to 190 ps after the flops and hold
repair ran out of buffers. After the tree the SDC is read again with
``::clock_tree_built`` set, and setup and hold are repaired at SS and FF
together.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Insertion delay at the flops (ps)
     - 267 to 321
     - 152 to 189
   * - Skew at the flops (ps)
     - 54
     - 37
   * - Setup WNS / TNS (ps)
     - -2.2 / -2.2
     - +85.8 / 0
   * - Hold WNS / TNS (ps)
     - +11.4 / 0
     - -0.9 / -0.9

Hold repair added 7,942 buffers, which brought the bank to 34,111 cells at
51.1% utilization. Most of them sit on the memories' inputs, whose 50 ps hold
requirement the flops clocked after the memories must cover. That count is the
first thing to bring down in the next pass, for example by clocking the
memories later.

grt-1
-----

Global routing on M2 to M5, with a quarter of every layer's tracks held back
for detailed routing, did not converge::

    M2  usage 65.7%  overflow 20,127
    M3  usage 70.1%  overflow  5,088
    M4  usage 47.4%  overflow  3,648
    M5  usage 25.5%  overflow    737
    total            overflow 29,600

.. image:: l2s_bank_grt_congestion.png
   :width: 600

The picture shows the highest use over the layers in each cell (yellow to red,
magenta over capacity). The channels between the memory columns are mostly
within capacity. The overflow lies over the memory columns and along the top of
the logic strip. The memories block M1 to M4, so above them only M5 remains, and
it runs north to south. Every west-to-east connection between channels must go
round through the strip. The floorplan has many of those: each 64-bit word's
decoder needs its data bits from one column and its check bits from the stacked
check memories in the middle, and the quarter select gathers all four quarters.

This confirms the design review's finding 9 rather than closing it. The bank's
floorplan has to give the west-to-east wiring a path (check bits beside each
data column, or word logic placed so that no word crosses a column) before
routing is judged again. Timing after this global route (-782 ps at SS) only
reflects the detours and is not used.

grt-2 to grt-4: one net per channel
-----------------------------------

The overflow of grt-1 came from nets, not from the channels' size. A net with
pins in two channels gets a Steiner tree with a west-to-east branch at the
height of its pins, straight across the macros, where M2 and M4 have no
capacity. Three kinds of net did that, and each fix was checked at global
route before the next:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - M2
     - M3
     - M4
     - M5
     - Overflow
   * - grt-1
     - as planned
     - 20,127
     - 5,088
     - 3,648
     - 737
     - 29,600
   * - grt-2
     - one buffer for each channel on nets that reach macro inputs in two
       channels (write data, row, enables), at the channel's mouth
     - 3,394
     - 347
     - 767
     - 174
     - 4,682
   * - grt-3
     - also the read AND-OR of two facing quarters set in its channel at its
       pins' height
     - 4,086
     - 398
     - 758
     - 121
     - 5,363
   * - grt-4
     - also the OR that joins two channels set in the strip between them
     - 0
     - 0
     - 0
     - 0
     - 0

In grt-3 the picture still showed stripes across the back-to-back macro pairs.
The OR gates that join quarters 0 and 1 with quarters 2 and 3 had been placed
in one of the two channels at the height of the read gates (bit 5 at x = 21.8
um in the first channel, bit 70 at x = 60.3 um in the second), so the other
channel's read data crossed the macros. grt-4 routed with 42% of the resources
in use. The RTL keeps the two pair results as nets of their own (``pair_01``,
``pair_23``), so that synthesis builds exactly one AND-OR a bit for each pair.

Repair at global route
----------------------

Repair of setup and hold on global-route parasitics, followed by a new global
route, put some 2,000 hold buffers into the strip. Legal placement then moved
cells by 22,560 um in total (13% more wire length) and the second route
overflowed by 1,515. On that route a clock net detoured so far that one leaf
took 272 ps of wire, and hold read -289 ps at FF. Timing is therefore no longer
repaired at global route; it is repaired once on the routed database with
extracted parasitics.
