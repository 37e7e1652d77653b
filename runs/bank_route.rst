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
