Brant-L2S integration notes
===========================

Brant-L2S is one 128 KB slice of the L2 cache, and the die carries 128
identical copies of it. Each slice is a single hard block with one clock, three
credit links and a scan interface. It takes requests from the SM crossbar on
its west edge, returns responses on its east edge, and talks to the HBM
controller on its north edge. These notes give what the chip team needs to
place, wire, time and test it. The meaning of each pin and the rules of each
link are in *Brant-L2S interface*.

Pins
----

All ports are sampled or launched on the rising edge of ``clk``. The delays
below are what the slice's constraints assume outside it, counted from the
mean clock arrival at the slice's port registers, and they apply to both
directions of a link (so the request link's credit return has 425 ps too).
Inputs are assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and outputs to
drive 10 fF.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Inputs (bits)
     - Outputs (bits)
     - Delay in ``func``
   * - Request link (``req_*``)
     - west
     - 351
     - 2
     - 425 ps
   * - Response link (``rsp_*``)
     - east
     - 1
     - 274
     - 470 ps
   * - Memory link (``mem_*``)
     - north
     - 264
     - 301
     - 380 ps
   * - Clock, reset and scan
     - south, middle
     - 57
     - 54
     - 470 ps

In the ``shift`` mode all ports have a delay of 2.0 ns. The memory pins stand
on the north edge above the tag partition and bank 0. The exact pin positions
are those of the hand-off LEF.

Credits
-------

Each link carries credits for transfers into its receiver, and the counts
below decide whether the partners get the stated rates. The loops are derived
in the specification's "Sizes" section.

.. list-table::
   :header-rows: 1

   * - Credit
     - Granted by
     - Count
     - Why
   * - ``req_credit``
     - slice
     - 8
     - One per ingress entry. The loop is 6 cycles at the slice, so a
       requester that adds up to 2 cycles can send one request a
       cycle.
   * - ``rsp_credit``
     - response consumer
     - at least 1, and 16 for one response a cycle
     - A credit is held from admission to the consumer's return, about 14
       cycles for a consumer that returns it one cycle after taking the
       response.
   * - ``mem_req_credit``
     - memory controller
     - at least 1, and 8 for one write-back a cycle
     - The slice registers the pulse and counts it before it sends, which
       adds 3 cycles, so 8 credits cover a controller that returns each credit
       within 5 cycles of the transfer. The drain figure of a release needs
       this rate.
   * - ``mem_rsp_credit``
     - slice
     - 4
     - One per fill buffer entry.

Reset and link-up
-----------------

``rst_n`` is synchronous to ``clk`` and must stay low for at least 16 cycles
while the clock runs. The slice can be reset alone, in the middle of traffic.
Its link-up outputs go low four cycles after ``rst_n`` does, and anything the
partners sent in between is dropped along with everything else inside the
slice. Dirty data that had not been written back is lost.

After ``rst_n`` rises the slice clears its tag arrays and then raises
``req_link_up``, ``rsp_link_up`` and ``mem_link_up`` together. It then sends
its initial credits, and the partners send theirs. While a link is down the
partner holds its transfers and sets its credit count to zero, and the slice
ignores what arrives. The memory controller must also drop any read that it
accepted before ``mem_link_up`` fell and keep requests to one address in
order. *Brant-L2S interface* gives these rules in "Credits and link-up" and
"Reset".

Latency and throughput
----------------------

The SM scheduler may assume the figures below for each bank alike.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Read-hit latency, request pin to response pin, no contention
     - 11 cycles as designed, 12 at most
   * - Requests accepted
     - one a cycle
   * - Read hits sustained, to any mix of banks or to one bank
     - one a cycle

The throughput holds while the partners grant the credits above. A partial
store uses its bank twice, so partial stores to one bank run at one every two
cycles. Misses add the memory round trip, and a release waits for its walk,
about 4,200 cycles on a fully dirty slice.

Tiling
------

Identical copies of the slice stand beside it on both sides. All copies have
the same outline, the same pins in the same order on each edge, and the same
power grid, so the chip places them side by side without changes to the
slice. The slice routes signals up to M7 and carries power on M8 and M9. Its
M8 and M9 straps are placed at the same offsets from opposite edges, so the
straps of neighbouring copies line up and can be joined. No pin, wire or
blockage of the slice lies outside its outline. The outline and the regions
inside it are given in *Floorplan*.

Scan
----

The slice has full muxed scan with 54 chains, each of at most 1,200 flops, on
``scan_in[41:0]`` and ``scan_out[41:0]`` at the south edge. ``scan_en`` is held
at 1 to shift, with ``clk`` at 5.0 ns, and at 0 in function and capture. A full
load therefore takes 1,200 shift cycles (6 us). Bits 11 to 0 are the top's
chains and the partitions' chains follow, as *Partition interfaces* gives in
"Scan ports". The chain order is that of the final netlist. The chain count
is fixed at first synthesis and may still grow then (see the specification's
"Scan" section). The memories are not on chains, and the slice has no memory
self-test.

Hand-off views
--------------

The Makefile builds these views from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Notes
   * - GDS
     - ``l2s_tag``, ``l2s_bank`` and the assembled ``brant_l2s``
     - The memories are the kit's abstracts and have no layout, so DRC and LVS
       see them as black boxes.
   * - LEF
     - ``brant_l2s`` and both partitions
     - Outline, pins and blockages
   * - Liberty
     - ``brant_l2s`` and both partitions, SS and FF
     - Timing model of the final layout in ``func``
   * - Netlist
     - Each level
     - Final Verilog, with scan
   * - SPEF
     - Each level, each corner
     - Extracted from the final layout
   * - SDC
     - Each level, ``func`` and ``shift``
     - The constraints of each mode, by clock and interface
   * - Port budgets
     - Each partition
     - In *Port budgets*

Status
------

Brant-L2S is not signed off. The figures in these notes are targets until a
run has measured them, and the measured figures are those of the runs recorded
under ``runs/``. Until a sign-off run passes at every level, the hand-off views
come from the best routed database, and the items still open are listed in
``signoff/pending``. The memories have only typical timing and assumed power,
so timing and drop figures through them stay estimates even then.
