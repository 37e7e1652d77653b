First full pass
===============

pass-1 takes every level from its synthesized netlist to GDS with the flow in
``flow/`` (``make layout``): fill and detailed route, an ECO on the routed
database with OpenRCX parasitics, then the final database, netlist, SPEF, GDS
and, for a partition, its views for the top. The partitions went first, and
the top was built against their views. Every figure through a memory rests on
the kit's typical-only abstract and is an estimate.

Tag
---

The tag routed with no global-route overflow and no detailed-route violation.
Before the ECO it missed setup at SS by 55.5 ps and hold at FF by 13.1 ps. The
ECO sizes cells and swaps thresholds for setup and adds hold buffers, and 556
nets were routed again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, after the ECO
     - Sign-off (tag-signoff-2)
   * - Setup, ``func``, SS / TT / FF (ps)
     - -27.8 / +51.4 / +92.5
     - -31.9 at SS, 35 of 8,788 endpoints, 360 ps in all
   * - Hold, ``func``, SS / TT / FF (ps)
     - +12.9 / +9.2 / +3.3
     - passes
   * - Setup and hold, ``shift``
     - +2,031 / +4.1 at worst
     - passes
   * - Cells, utilization, SLVT
     - 21,738, 52.5%, 1.1%
     -
   * - Static drop, VDD / VSS (limit 1%)
     -
     - 1.18% / 1.01%, at the memories' clock buffers

The failing path runs from ``iss_source[1]``, which arrives 500 ps after the
clock by its port budget, through the read-address logic to a register file's
``raddr_in``. The register files are clocked from the root (165 ps of insertion
against 285 ps at the flops), which protects their 50 ps of hold but takes
120 ps from every path into them. The fix needs either a later memory clock on
the read side or a tighter ``iss_source`` budget, and both rebuild the tag from
its clock tree.

In tag-signoff-1 the bench-based checks could not build, because the tag's
sign-off configuration named only the tag's memory and the slice's bench also
holds the banks'. With the banks' memories and all eleven bench runs named, and
the constant outputs (write-back entry bits that never change, the low six
bits of the epoch floor) listed with their reason, the whole run was repeated
(tag-signoff-2): 25 checks pass, among them drc, lvs, equiv, rtl, routing,
gatesim (22 of 22), bench (14 of 14), coverage, mutants, clocks, electrical and
power. It fails slack (the -31.9 ps above), ir (1.18% on VDD, 1.01% on VSS,
at the memories' clock buffers) and record (no row in ``runs/signoff.csv``).
tag-signoff-3, the same run with ``--record``, gave the same results and wrote
the tag's figures to ``runs/signoff.csv``. Scan shift through all six chains
of the final netlist passes (3,721 flops, chains of 616 and 621).

Bank
----

The bank routed from its grt-4 global route (no overflow) to 3 violations
left after the router's 64 iterations. On the routed database it missed setup
at SS by 127.9 ps (TNS 1,613 ps) and hold at FF by 64.1 ps on 2,192 endpoints,
nearly all of them scan inputs whose neighbour in the chain hangs on another
branch of the gated clock tree. The ECO sized cells back to -26.4 ps and
inserted 1,705 hold buffers before it reached its buffer cap. With the cap
raised, and the nets of every changed cell and its row neighbours routed again
(16,849 nets), the ECO's route still had 9,414 violations after ten
iterations, and was stopped. This pass therefore takes the bank's routed
database without an ECO (``ECO_SKIP_l2s_bank`` in ``flow/flow.mk``).

.. image:: l2s_bank_grt4_congestion.png
   :width: 600

Sign-off of that layout (bank-signoff-1, ``signoff run
signoff/l2s_bank.toml``, 23 checks passed):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - drc, lvs, equiv, rtl, gatesim (22 of 22), bench, coverage, mutants,
       power, ir, macros, grid, placement, structure, crossings, sdc,
       constrained, exceptions, parasitics, corners
     - pass
   * - slack
     - setup -127.9 ps at SS (44 of 18,459 endpoints, into a check memory's
       write data); hold -64.1 ps at FF (1,521 endpoints), -47.9 ps at SS,
       the same in ``shift``; scan output setup -54.6 ps
   * - clocks
     - clock slew 311 ps at TT on 98 register pins (limit 60); port register
       skew 55 ps against 47 ps at SS
   * - electrical
     - 168 pins over the slew limit at SS, worst 0.96 ns; one pin 48.5 fF
       against 46.1 fF
   * - routing
     - 3 M4 spacing markers at memory read-data pins
   * - record
     - no row in ``runs/signoff.csv`` then; written by bank-signoff-2 below

bank-signoff-2, the same run with ``--record``, gave the same results and wrote
the bank's figures to ``runs/signoff.csv``. The bank has 34,080 cells at 51.2%
utilization and 0.1% SLVT. Scan shift
through all eight chains of the final netlist passes (8,580 flops, chains of
1,069 and 1,073).

Top
---

The top was placed and its clock tree built against the partitions' views
from their routed databases. ``flow/scripts/cts_top.tcl`` takes the five
partition clock pins off the tree builder, feeds each from the clock port
through repeaters every 60 um, and pads the earlier side. Before padding the
banks' registers saw the clock at 597 to 603 ps at SS (pin 209 to 216 ps plus
the view's 387 ps), the tag's at 566 ps and the top's own at 538 ps. After
it, all six groups lay between 590 and 599 ps.

The top's own registers, however, spread from 490 to 763 ps (skew 273 ps), and
hold repair after the tree added 26,616 buffers, so the top went from 42,558
placed cells to 70,879. Setup at SS was -33.8 ps and hold at FF -11.3 ps after
the tree. The global route then overflowed by 162,650 (M6 92,174, M2 19,659,
M4 19,349, M3 13,696, M7 11,233, M5 6,539) after ten congestion iterations:

.. image:: brant_l2s_grt_congestion.png
   :width: 600

The detailed route was capped at three iterations so that the first pass ends
with its violations counted. Its first iteration left 341,138 violations, and
it had not finished when this record was written, so the top has no GDS, no sign-off run and no flat timing yet. The hold
buffers are the first thing to remove: the scan chains are stitched by
location before the tree exists, and a chain that crosses gated branches needs
a buffer at nearly every link. Stitching again after the tree, along its
leaves, should remove most of them at every level.

Not run in this pass
--------------------

- The top's GDS and its sign-off, and therefore flat timing across the levels
  (``tests/flat_timing``) and the slice's layout targets
  (``tests/layout_targets``), which need the top's final database.
