Brant-L2S integration notes
===========================

Brant-L2S is one 128 KB slice of the GPU's L2 cache, and the die carries 128
identical copies of it side by side. Each copy is one hard block with one
clock, three credit links and a scan interface. It takes requests from the SM
crossbar on its west edge, returns responses on its east edge, talks to the
HBM controller on its north edge, and has its clock, reset and test pins on
its south edge. These notes give what the chip needs to place, power, clock,
reset and test the slice. The meaning of each pin and the rules of each link
are in *Brant-L2S interface*.

The slice is not signed off. Release 1.0 is release-2's build: every level
rebuilt from the RTL in one ``make signoff``. Its top ended ``SIGNOFF FAIL``
on static drop, with setup, port-register skew, the slew limit and one LVS
short open, and flat timing of the slice misses setup by 143.4 ps at SS
(flat-3). Since then every level has signed off on its own builds, made
stage by stage by ``make``: the tag (tag-signoff-25), the bank
(bank-signoff-18) and the top with both partitions' verdicts
(top-signoff-17: setup +5.07 ps at SS, hold +3.45 ps at FF, port-register
skew 38.2 ps, static drop 1.69% and 1.56%), and flat timing of the slice
passes at every corner and mode (flat-17). No release has been cut from that
state yet, so the tables below still give release 1.0's figures unless a row
names a later run. Every figure below sits in one table for its section, with the run that produced
it. Run names are those of the run records. A figure that rests on the kit's
typical-only memory models is marked as an estimate.

Outline and pins
----------------

The slice is a rectangle with its signal pins on all four edges, so a copy
needs routing room on each edge for the links and the test pins, and the
chip places the copies with channels between them. Signals route up to M7,
and M8 and M9 carry only power (no signal wire above M7 in release-2, and
see `Power`_). Pins are one track wide and 0.384 um deep.

.. list-table::
   :header-rows: 1

   * - Item
     - Edge
     - Layer
     - Pins
     - Span (um)
     - Run
   * - Outline
     -
     -
     -
     - 567.972 x 295.920
     - release-2 (views-4)
   * - Request link ``req_*`` (351 in, 2 out)
     - west
     - M4
     - 353
     - y 1.260 to 177.228
     - release-2 (views-4)
   * - Response link ``rsp_*`` (1 in, 274 out)
     - east
     - M4
     - 275
     - y 80.220 to 215.724
     - release-2 (views-4)
   * - Memory link ``mem_*`` (264 in, 301 out)
     - north
     - M7
     - 565
     - x 1.104 to 89.488
     - release-2 (views-4)
   * - ``clk``
     - south
     - M7
     - 1
     - x 362.960
     - release-2 (views-4)
   * - ``rst_n``
     - south
     - M7
     - 1
     - x 375.952
     - release-2 (views-4)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M7
     - 109
     - x 5.072 to 566.800
     - release-2 (views-4)

The positions are pin centres, counted from the slice's lower left corner.
The chains of the west strip (``scan_in[5:0]``, ``scan_out[5:0]``) stand
furthest west, below that strip, and the tag's (``scan_in[21:16]``,
``scan_out[21:16]``) follow from x = 101.8 um. The exact shapes are those of
the hand-off abstract ``brant_l2s.lef``.

All ports are sampled or launched on the rising edge of ``clk``. The slice's
constraints give each link a delay outside the slice, in both directions and
counted from the mean clock arrival at the top's own registers, which hold
the port registers (see `Clock`_). Inputs are assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and
outputs to drive 10 fF. These are the specification's figures.

.. list-table::
   :header-rows: 1

   * - Pins
     - Delay in ``func`` (ps)
     - Delay in ``shift`` (ps)
   * - Request link
     - 425
     - 2,000
   * - Response link
     - 470
     - 2,000
   * - Memory link
     - 380
     - 2,000
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 470
     - 2,000

Clock
-----

``clk`` is 943 ps (1.06 GHz) in function and 5.0 ns in scan shift. The
constraints assume an ideal clock edge at the ``clk`` pin, driven by a
``BUFx4_ASAP7_75t_R``, with no source latency, 28 ps of setup and 8 ps of
hold uncertainty. The slice has its own clock tree from that pin, so the chip
delivers one clock net to each copy and balances the copies against each
other, taking the insertion delays below into account.

The pin delays of `Outline and pins`_ count from the mean clock arrival at the
top's own registers, and the hand-off constraints name the register nearest
that mean as each delay's reference. A chip whose clock reaches a copy late
should therefore move that copy's link timing by the same amount. The
insertion delay counts from the clock edge at the driving buffer's input. The
earliest sink is a memory clock pin in ``u_bank3``, so the earliest arrival is
an estimate.

The hand-off constraints are the top's, written with the partitions as their
Liberty, so they carry no derate on the memories, and flat timing of the slice
must add it (10% each way). Flat timing also takes the mean over every
register in view, the partitions' included, so there the pin delays count from
27.7 ps earlier at SS (577.4 ps in views-4 against 605.1 ps in release-2).

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
     - Run
   * - Earliest sink, whole slice (estimate)
     - 450.8
     - 337.3
     - 271.7
     - views-4 (flat)
   * - Mean over every register of the slice
     - 577.4
     - 435.9
     - 356.4
     - views-4 (flat)
   * - Latest sink, whole slice
     - 679.2
     - 524.4
     - 439.4
     - views-4 (flat)
   * - Mean at the top's registers, the reference of the pin delays
     - 605.1
     - 455.6
     - 370.2
     - release-2
   * - Mean at a bank's registers, from the bank's clock pin
     - 305.7
     - 227.3
     - 185.7
     - release-2 (views-4)
   * - Mean at the tag's registers, from the tag's clock pin
     - 275.1
     - 201.9
     - 162.6
     - release-2 (views-4)
   * - Largest distance of a port register from the top's mean
     - 59.5
     - 38.8
     - 28.3
     - release-2

Flat timing of this layout misses setup by 143.4 ps at SS and hold by
47.9 ps at SS in scan shift (flat-3). The worst setup paths run from S2 into
the response output registers, whose gated clock arrives 92 ps ahead of the
launching register's,
so the slice cannot yet run at 943 ps at the slow corner.

Power
-----

The slice's supply pins are its M8 and M9 straps. M8 runs west to east and M9
north to south, and both reach the slice's edges. The chip's grid must connect
to the M9 straps of every copy. The M8 straps stand at the same heights on the
west and east edges, so those of copies placed side by side along a row line
up. The slice is 567.972 um wide, which is not a multiple of the 16 um M9
pitch, so the M9 straps of neighbouring copies do not fall on one grid.

The static drop is analysed with the supply held ideal at the slice's M9
straps, so the slice's 3% of the supply (2% in the top and 1% in each
partition, which add at a partition's cells) starts at that boundary. Any drop
in the chip's grid above M9 comes on top of it and must be budgeted by the
chip. The power and drop figures rest on assumed memory power (3 mW for each
256x128 memory, 1 mW for each 256x32 or 128x64 memory) and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Value
     - Run
   * - M8 ``VSS`` and ``VDD`` straps
     -
     - 54 of each, 1.6 um wide at a 5.4 um pitch, first centres at y 4.540
       um (``VSS``) and 7.240 um (``VDD``)
     - release-2 (views-4)
   * - M9 ``VSS`` and ``VDD`` straps
     -
     - 36 of ``VSS`` and 35 of ``VDD``, 1.6 um wide at a 16.0 um pitch, first
       centres at x 4.540 um (``VSS``) and 7.740 um (``VDD``)
     - release-2 (views-4)
   * - Power of the slice in the workload (estimate)
     -
     - 350.8 mW
     - release-2
   * - Static drop in the top (estimate)
     - 2%
     - 33.8% on ``VDD`` and 37.3% (261 mV) on ``VSS``, over its limit: the
       rows at the spine's edges are crossed by no strap (*Release runs*,
       release-2); 1.27% and 1.96% before the grid's pin-edge clearance
     - release-2; top-signoff-2
   * - Static drop in a bank (estimate)
     - 1%
     - 0.53% (3.7 mV) on ``VDD``, 0.47% on ``VSS``
     - release-2
   * - Static drop in the tag (estimate)
     - 1%
     - 0.82% on ``VDD``, 0.85% (6.0 mV) on ``VSS``
     - release-2

Reset and link-up
-----------------

``rst_n`` is active low and synchronous to ``clk``, and must stay low for at
least 16 cycles while the clock runs. A copy can be reset alone, in the
middle of traffic. Every register in the slice sees the pin three cycles
late, and the three link-up outputs fall one cycle after that. After
``rst_n`` rises the slice clears its 128 sets, one a cycle, and then raises
``req_link_up``, ``rsp_link_up`` and ``mem_link_up`` together. It then sends
its initial credits, one pulse a cycle, and the partners send theirs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Reset length at the pin
     - at least 16 cycles of ``clk``
     - specification, "Reset"
   * - Link-up outputs fall
     - 4 cycles after ``rst_n`` falls
     - *Top level*, "Reset, link-up and credits"
   * - Link-up outputs rise
     - about 140 cycles after ``rst_n`` rises; the bench waits at most 400
     - *Brant-L2S interface*, "Reset"; ``+test=reset`` passes (bench-4)
   * - Initial credits after link-up
     - 8 on ``req_credit``, 4 on ``mem_rsp_credit``
     - *Brant-L2S interface*, "Credits and link-up"

.. list-table:: Each link while the slice is in reset or clearing
   :header-rows: 1

   * - Link
     - The slice
     - The partner
   * - Request (``req_link_up`` low)
     - ignores ``req_valid``, sends no ``req_credit``
     - holds its requests and sets its request credits to zero
   * - Response (``rsp_link_up`` low)
     - sends no response and ignores ``rsp_credit``
     - sets the credits it has granted to zero, and grants them again after
       the link rises
   * - Memory (``mem_link_up`` low)
     - sends no memory request, ignores ``mem_rsp_valid`` and
       ``mem_req_credit``
     - holds its fills, sets its fill credits to zero and drops every read it
       accepted before the link fell (below)

Everything inside the slice is dropped at reset: requests, responses, fills
and write-backs. No response is sent for a request accepted before the reset,
and dirty data not yet written back is lost. Data in the banks is not cleared
but becomes unreachable, since every line is invalid after the clear.

The memory controller
---------------------

The memory controller has four duties that the slice relies on.

- It drops every read that it accepted before ``mem_link_up`` fell, including
  one still in progress, and sends no response for it after the link rises.
  The generation bit (``mem_req_id[4]``) flips at each reset, so after two
  resets an old read would come back with the same ID as a new one. The
  generation bit remains a guard against a single reset: a fill of the wrong
  generation is dropped and its fill credit returned.
- It keeps requests to one address in order, so a read issued after a
  write-back of the same sector returns the written data.
- It grants ``mem_req_credit``: at least one, and 8 or more for one
  write-back a cycle, which a release on a fully dirty slice needs to finish
  within its 4,300 cycles.
- It sends a fill only while it holds one of the slice's 4 fill credits.

The first duty is the design review's row 19, covered by ``+test=reset`` (two
resets in a row with reads outstanding), which passed in bench-2 and again in
bench-4.

What the SM scheduler may rely on
---------------------------------

The scheduler may count on two figures, for every bank alike. Both are cycle
counts measured on the RTL, and the bench also passes on the final netlists in
gate-level simulation (22 of 22 runs, top-signoff-2), so they do not rest on
the memory models' timing. Running at 943 ps does, and is not met yet (see
`Clock`_).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
   * - Read-hit latency, request pin to response pin, no contention, banks 0
       to 3
     - at most 12 cycles, all banks equal
     - 11, 11, 11, 11 cycles
     - bench-3, ``+test=latency``
   * - Requests accepted, hits spread over the banks and in stretches to one
       bank
     - one a cycle
     - 1,000 in 1,000 cycles
     - bench-3, ``+test=workload``

Both hold while the partners grant the credits of *Brant-L2S interface*
("Credits and link-up"): 16 response credits for one response a cycle. Two
streams fall short of one a cycle. Partial stores to one bank run at one
every two cycles, since each uses its bank twice, and a stream to one bank
that mixes loads and full-sector stores took 1,247 cycles for 1,000 requests
with a quarter stores and 1,382 with half (design review row 26, bench-9).
Misses add the memory round trip, and a release on a fully dirty slice takes
4,241 cycles (bench-3, ``+test=drain``, limit 4,300).

Configuration packets
---------------------

Configuration accesses are ordinary packets on the request link. They pass
the tag pipeline in order with the other requests and are answered on the
response link like any other request.

.. list-table::
   :header-rows: 1

   * - Field
     - Configuration read
     - Configuration write
   * - ``req_opcode``
     - 0x05
     - 0x06
   * - ``req_addr[9:5]``
     - register index
     - register index
   * - ``req_addr[39:10]``, ``req_addr[4:0]``
     - zero
     - zero
   * - ``req_data[63:0]``
     -
     - value written
   * - ``req_id``
     - returned in ``rsp_id``
     - returned in ``rsp_id``
   * - Response
     - status 0 and the value in ``rsp_data[63:0]``
     - status 0 and zero data, after the register is written

.. list-table::
   :header-rows: 1

   * - Index
     - Register
     - Access
   * - 0
     - ``ID``, constant ``0x4252414E544C3253``
     - read
   * - 1
     - ``EPOCH``: epochs C, F, R, A and the walk and sweep flags
     - read
   * - 2
     - ``ERR_CORRECTED``
     - read, write
   * - 3
     - ``ERR_UNCORRECTABLE``
     - read, write
   * - 4
     - ``ERR_ADDRESS``
     - read, write (any write clears it)
   * - 5
     - ``ECC_INJECT``
     - read, write

A write to a read-only or missing register, a read of a missing one, or an
address with a nonzero bit outside the index gets status 3 (request error)
and changes nothing. The fields of each register are in *Brant-L2S
interface*, "Configuration registers". For example, a read of ``EPOCH`` is
``req_opcode`` 0x05 with ``req_addr`` 0x20, and its answer carries the current
epoch in ``rsp_data[7:0]``.

Scan
----

The slice has full muxed scan on 54 chains, with ``scan_en`` held at 1 to
shift (``clk`` at 5.0 ns) and at 0 in function and capture. The chain order
and the flops are those of the hand-off netlist. The memories are not on
chains, and the slice has no memory self-test.

.. list-table::
   :header-rows: 1

   * - Chains
     - Of
     - Longest (flops)
     - ``scan_out`` after shifting
     - Run
   * - 0 to 15
     - the top
     - 948
     - as shifted in
     - release-2
   * - 16 to 21
     - ``u_tag``
     - 621
     - inverted (16 to 20), as shifted in (21)
     - release-2
   * - 22 to 53
     - ``u_bank0`` to ``u_bank3``, eight chains each
     - 1,073
     - inverted
     - release-2

A full load therefore takes 1,073 shift cycles (5.4 us). Our scan shift in
release-2 shifted 53,203 flops through all 54 chains of the final netlists and
passed.

Hand-off views
--------------

``make views`` writes the views of every level under ``build/views/``, and
the project's front page lists them under "Hand-off views". For the slice
these are its GDS (with the partitions' streams merged), its abstract,
netlist, SPEF, constraints of both modes, and reports of its clock arrival
and its pins, from which the tables above are taken. The partitions add
their abstracts and Liberty at SS, TT and FF. The memories are the kit's
abstracts and have no layout, so the streams leave their cells empty, and
chip DRC and LVS see them as black boxes. The flow's merge reads the kit's
cells and both partitions' copies of them into one cell each, which left
26,639 standard-cell shapes repeated in the slice's stream of views-1. The
GDS step now drops exact repeats, and the view check rejects a stream that
still holds one (gds-repeats-1, on top-pass4's stream: 26,639 dropped, none
left).

Estimates
---------

These figures rest on the kit's memory models, whose Liberty is typical only
and whose power is assumed, and stay estimates even after sign-off passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Why it is an estimate
     - Run
   * - Setup and hold slack of every path into or out of a memory, at every
       level
     - the memories have a typical view only, timed with a 10% derate at
       every corner
     - flat-3, release-2
   * - Earliest clock sink
     - a memory clock pin, timed on its typical view
     - views-4
   * - Power and static drop
     - memory power is assumed (3 mW and 1 mW a memory)
     - release-2
   * - Partition port budgets through a memory, chiefly the tag's read
       address (``iss_addr[8:2]``, ``iss_source``)
     - the memories' setup is typical only
     - budgets-1
