Second pass: chains along the clock tree, and the top's route
=============================================================

pass-2 follows the first pass (`First full pass <first_pass.rst>`_). Its aim
was the cause that the first pass named for the top's 26,616 hold buffers: scan
chains stitched by location before the clock tree exists. The top's clock tree
was rebuilt from the same placed database (42,558 cells) against the
partitions' pass-1 views, and then both partitions were rebuilt from their
clock trees with the chains restitched and taken through sign-off again. The
top's figures are the flow's own, at SS and FF with placement or global-route
parasitics; the partitions' are sign-off's.

Where top-grt-1's hold buffers went
-----------------------------------

Each of top-grt-1's 26,581 hold buffers was traced to the pin it finally
drives: 10,070 scan inputs (SI), 5,821 data inputs (D) and 1,708 other logic
inputs. The top has 15,162 flops behind 72 clock gates. Its registers' clock
arrivals at FF, grouped by gate, had group means from 334 to 397 ps and spreads
of 40 to 70 ps inside a group, whose flops lie along as much as 275 um of the
spine. Port registers at the die's east edge sat on long clock wires and saw
the clock up to 516 ps at FF. The chains, stitched by location before the tree
existed, changed leaf net at 13,728 of their 15,162 links.

top-cts-2
---------

Two changes in the top's clock-tree stage:

- Each clock gate whose registers' mean arrival lies more than 12 ps before
  the ungated registers' mean gets delay buffers on its clock pin
  (``flow/scripts/cts_top.tcl``). 156 buffers
  went in; the spread of the 73 group means at SS went from 131.7 to 107.4 ps
  (the ungated mean is 572.8 ps).
- ``flow/scripts/scan_restitch.tcl`` keeps each chain's flops, its first flop
  and its last, and reorders the middle leaf by leaf, nearest leaf first. Leaf
  changes along the 16 chains fell from 13,728 to 2,616.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-grt-1
     - top-cts-2
   * - Hold endpoints before repair (first round)
     - 16,631
     - 8,250
   * - Hold buffers (three rounds)
     - 26,616
     - 14,591
   * - Cells after the tree
     - 70,879
     - 58,881
   * - Setup at SS / hold at FF after repair (ps)
     - -33.8 / -11.3
     - -43.4 / -5.2
   * - Register insertion delay at SS (ps)
     - 490 to 763
     - 510 to 763

The worst setup path after top-cts-2 is a scan input (``scan_in[23]`` into
``u_bank0``) in the ``func`` mode, where the port budget of 470 ps and 119 ps
of wire to the bank's pin leave -43.4 ps. The scan shift simulation
(``tests/scan_shift``) passes through the restitched netlist written from the
tree's database with the partitions' final netlists: 54 chains, 53,203 flops.

top-cts-2 was made with the restitch called from the top's tree script (commit
ae46a7a). It now runs in the clock-tree stage of every level, between the
tree and hold repair, which for the top is the same point.

top-grt-2
---------

Global route of top-cts-2 with twenty congestion iterations, and M6 and M7
(which run over the partitions, with no pins there) keeping a tenth of their
tracks back instead of a quarter. Overflow rose to 263,154 (M6 137,364, M3
42,397, M2 33,545, M4 19,929, M7 18,086, M5 11,833) from top-grt-1's 162,650,
and the total wirelength to 2,277,620 um; the congestion iterations moved wire
onto M7 (639 k um, against 253 k um) without clearing M6. Timing on the
global-route parasitics collapsed (setup -1,072 ps at SS, hold -789 ps), as
the detours show. Both changes to the router's settings came at once, so the
run does not say which of them raised the overflow.

Why M6 overflows
----------------

M6 is the only horizontal layer over the partitions. In top-grt-2 it is 90 to
120% used over the whole area of all four banks, north and south of the
spine. A vertical cut at x = 250 um over the south banks (y below 115 um) is
crossed by 1,607 M6 route guides, where M6 has about 1,800 tracks. The
demand is the top's own logic: of the 695,900 um of horizontal extent of all
signal and clock nets at placement, 485,978 um (70%) belongs to nets that touch
no partition pin, and 3,303 of those nets span 50 um or more (320 k um
between them). The top's storage lies along the spine: the ingress entries'
flops span x = 1 to 275 um, the write-back entries' 63 to 350 um, and the
response skids' 67 to 426 um, because the spine (20 um high) and the ingress
region (70 by 121 um) were sized for the 13,000 cells planned, and synthesis
gave 28,660 with 15,162 flops. Fewer hold buffers do not change this, so the
top's detailed route was not started on top-grt-2.

Counted at the same cut (x = 250 um, whole die height) on top-grt-2's route
guides, 2,215 nets cross on M2, M4 and M6 with 4,471 guides (M6 3,404, M2 607,
M4 460): 800 nets cross more than once, typically once over the north banks
and once over the south ones, so the route asks for about twice the crossings
that the nets need. At placement 1,890 nets cross it. Of these, 845 join
only top logic, and the rest are mostly the command bus to the east banks
(199 data bits to banks 1 and 3 alone, 48 to all four), the memory link's read
data from the west edge to the fill buffers (162), and the west banks' read
data on its way east to the response skids (194), besides write-back entries
and skid entries spread along the spine. Two placements of the same netlist
tried in scratch runs crossed as often: with the west column 60 um wider (a
541 um die) 1,775 nets crossed the middle of the banks, and with a placement
density of 0.85 instead of 0.6, 1,937.

The top's route therefore needs either fewer horizontal nets through the
middle of the die or fewer crossings for each (both bank rows' nets taking one
trunk along the spine), and that is a change to the floorplan, the banks'
pin order or the top's RTL, to be judged at global route first.

The bank's clock slew miss was read once more on its pass-2 layout at TT: the
leaf ``clknet_leaf_8_u_write_gate.gated_clk`` (BUFx12, 42.5 fF) has 14 flops
between x = 128 and 133 um and two at x = 170 um, and those two see 358 ps of
slew and 108 ps of wire delay. The cause (a detour or a thin layer on that
branch) has not been found yet.

.. image:: brant_l2s_grt2_congestion.png
   :width: 600

The picture is top-grt-2's global route: each gcell shows its most used layer
against capacity (yellow low, red full, magenta over).

Partitions with restitched chains
---------------------------------

With the restitch in the clock-tree stage of every level, ``make gds
abstract`` rebuilt the bank and the tag from their placed databases (which are
pass-1's), and ``signoff run --record`` judged them (bank-signoff-3,
tag-signoff-4). The bank still takes its routed database without an ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank, pass-1 (bank-signoff-1)
     - Bank, pass-2 (bank-signoff-3)
     - Tag, pass-1 (tag-signoff-2)
     - Tag, pass-2 (tag-signoff-4)
   * - Leaf changes along the chains
     - 7,002
     - 1,273
     - 3,057
     - 585
   * - Cells added by the tree and its repair (flow)
     - 7,408
     - 2,470
     -
     - 503
   * - Global-route overflow, route violations left (flow)
     - 0, 3
     - 169, 2
     - 0, 0
     - 0, 0
   * - Final cells, utilization
     - 34,080, 51.2%
     - 29,142, 47.8%
     - 21,738, 52.5%
     - 20,268, 50.7%
   * - Setup, worst at SS (ps)
     - -127.9 (44 endpoints)
     - -327.8 (54 endpoints, 2,817 ps in all)
     - -31.9 (35 endpoints)
     - -16.8 (26 endpoints, 161 ps in all)
   * - Hold, worst (ps)
     - -64.1 at FF (1,521 endpoints)
     - -77.2 at FF (542 endpoints); -61.0 at SS (53)
     - passes
     - passes (+3.3 at FF)
   * - Clock slew at TT (limit 60 ps)
     - 311 ps, 98 pins
     - 363 ps, 90 pins
     - passes
     - passes
   * - Port register skew
     - 55 ps (limit 47)
     - passes
     - passes
     - passes
   * - Pins over the slew limit at SS
     - 168, worst 0.96 ns
     - 514, worst 1.03 ns
     - none
     - 3, worst 0.365 ns (a scan input)
   * - Router markers in sign-off's routing check
     - 3 (M4 spacing)
     - 2 (M4 spacing, at check memories' read data)
     - 0
     - 0
   * - Static drop, VDD / VSS (limit 1%)
     - passes
     - passes
     - 1.18% / 1.01%
     - 1.18% / 1.01%

Both pass-2 runs pass every other check: drc, lvs, equiv, rtl, gatesim (22 of
22), bench (14 of 14), coverage, mutants, power, sdc, constrained, crossings
and the rest (23 checks on the bank, 24 on the tag). Scan shift through the
final netlists passes (bank 8 chains and 8,580 flops, tag 6 chains and 3,721
flops).

The tag gained: its worst path (``iss_source[1]`` into a register file's read
address) is 15 ps nearer, and its hold still passes. One of its scan inputs
now has a slew of 365 ps: the restitch walks to the nearest unvisited leaf,
and the last leaves of a chain can lie far from the flop before them, so a few
links are long wires. That is a weakness of the restitch as written.

The bank lost on setup and kept its hold miss in another form. The chains no
longer cost hold (the scan-input misses of pass-1 are gone), but 542 data
inputs miss at FF by up to 77 ps, where the capturing flop hangs on a leaf
whose routed wire adds 60 to 70 ps (``clkbuf_leaf_4_encode_clk``); repair
after the tree saw placement estimates, and no ECO followed. The worst setup
path runs from a channel's read gate (AO22x1, 400 ps) through a joining OR
(391 ps) to the strip, on read-out nets whose slews reach 1.03 ns. Such nets
were over the limit in pass-1 too (168 pins); here 514 pins are, and why the
new route made them worse has not been traced. The clock slew miss stays on
the same leaf net as in pass-1 (``clknet_leaf_8_u_write_gate.gated_clk``, a
BUFx12 with 16 flops over 42 um), also not traced yet.

ECO with electrical repair
--------------------------

The ECO stage (``flow/scripts/eco.tcl``) now runs ``repair_design`` on the
extracted parasitics ahead of its setup and hold repair, and the bank takes
the ECO again (``ECO_SKIP_l2s_bank`` is gone). On the bank it buffered 93
nets (52 buffers), inserted 1,726 hold buffers for 995 endpoints and routed
10,542 nets again; the router came down from 27,575 violations to 2. On the
tag it fixed the one slew miss and added 42 cells. Both were judged again
(bank-signoff-4, tag-signoff-5):

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank, no ECO (bank-signoff-3)
     - Bank, ECO (bank-signoff-4)
     - Tag (tag-signoff-4)
     - Tag (tag-signoff-5)
   * - Setup, worst at SS (ps)
     - -327.8 (54 endpoints)
     - -205.3 (48 endpoints, 1,470 ps in all, into a check memory's
       ``wd_in``)
     - -16.8
     - -22.2 (34 endpoints, ``iss_addr[6]`` into a register file's read
       address)
   * - Hold, worst at FF (ps)
     - -77.2 (542 endpoints)
     - -82.8 (132 endpoints, a scan input at worst)
     - passes
     - passes
   * - Scan output setup at SS (ps)
     - -75.3
     - -80.8
     - passes
     - passes
   * - Clock slew at TT (limit 60 ps)
     - 363 ps, 90 pins
     - 372 ps, 111 pins
     - passes
     - passes
   * - Port register skew (limit 47 ps)
     - passes
     - 94 ps, 10 of 720 registers
     - passes
     - passes
   * - Pins over the slew limit at SS
     - 514, worst 1.03 ns
     - 110, worst 0.83 ns
     - 3
     - none
   * - Final cells, utilization (flow)
     - 29,142, 47.8%
     - 30,920, 49.0%
     - 20,268, 50.7%
     - 20,271, 50.7%

All other checks pass on both (23 on the bank, with drc, lvs, gatesim and ir;
25 on the tag, which now fails only slack and ir). The ECO's reroute takes
the nets of every changed cell's row neighbours, clock pins included, which
may be why the bank's port-register skew and clock slew grew; that has not
been checked. Most of the bank's remaining slew misses are read-out nets whose
extracted load ``repair_design`` did not act on (110 pins remain), and its
worst setup path is again the one into the check memories' write data that
pass-1 found. Scan shift through both ECO'd final netlists passes (bank 8
chains and 8,580 flops, tag 6 chains and 3,721 flops).

The top was not rebuilt against the pass-2 views, since its route is blocked
by the M6 demand above, which does not depend on them.
