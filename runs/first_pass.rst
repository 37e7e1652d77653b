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
     - Sign-off (tag-signoff-1)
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

In tag-signoff-1 DRC, LVS, routing, equivalence, crossings, clocks, electrical,
constraints, exceptions, parasitics and corners passed. Its bench-based checks
could not build, because the tag's sign-off configuration named only the tag's
memory and the slice's bench also holds the banks'. With the banks' memories
and all eleven bench runs named (tag-function-2), bench (14 of 14), coverage
and mutants pass; gatesim and power passed in tag-function-1. The constant
outputs (write-back entry bits that never change, the low six bits of the
epoch floor) are listed with their reason.
