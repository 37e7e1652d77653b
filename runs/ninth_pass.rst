Ninth pass: the top's grid at the pin edges, a tie cell for each constant output, and a link-up register for each link
======================================================================================================================

This pass takes three of release-2's open items at the top to their causes:
the static drop in the rows along the partitions' pin edges, the LVS short
across four of the tag's constant outputs, and the ``rsp_link_up`` output.
The bank's items were worked in a pass of their own
(`Ninth pass: the bank <ninth_pass_bank.rst>`_). Figures are the flow's own
at SS and FF unless a sign-off run is named.

The grid at the pin edges
-------------------------

release-2's top failed static drop at 37.3% on VSS and 33.8% on VDD against
2%. The core grid's M5 straps stopped short of every partition's pin edge, by a
halo that ended them in the gap between two M8 straps at least 0.4 um away
(fifth pass). That left the rows between the strap ends and the edge, 2.7 um
below the north banks, 2.1 um above the south banks and 1.9 um below the tag,
fed only through their M1 and M2 rails, from the ends of the spine and the
channels. Of the 8,984 instances over 2%, 8,550 stand in those rows.

The M8 straps that cross a pin edge, or stand within 2 um of it outside the
partition, are now cut along the partition and 10 um past each end, and the M5
straps run on to 0.4 um from the edge with their stacks down to every rail. No
M5-M8 stack stands nearer a pin edge than 2 um, so the stacks stay as far from
the pins as the fifth pass wanted, and five M8 straps are cut instead of three.

ir-9b judges the change alone: release-2's routed top with its grid removed
and built again by this commit's grid script, then the sign-off's ``power`` and
``ir`` checks, with each partition's power from its own release-2 run
(350.8 mW in all, as in release-2). The signal wires were left as they were, so
this says nothing about routing, which top-9a checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Worst drop, VSS
     - Worst drop, VDD
     - Worst of the top's own cells
   * - release-2
     - M5 straps end in an M8 gap
     - 37.27% (``wire24923``, 467.9, 121.0 um)
     - 33.75% (``FILLER_447_8502``)
     - as the worst
   * - ir-9b
     - M5 straps to 0.4 um from each pin edge
     - 2.54% (``u_bank2``, 264.5, 60.0 um)
     - 2.79% (``u_bank0``, 261.9, 236.0 um)
     - 0.38% VSS, 0.49% VDD

The worst node is now one of the banks' own. The check connects each bank at
a single node of its M5 pin straps near the bank's middle, and its current
there comes in along one 0.12 um strap between M8 stacks 1.4 and 3.7 um
away. release-2 read exactly the same 17.8 mV at that node, hidden under the
spine's 37%. The top's own cells are now far inside the limit, and the tag's
node reads 0.70%. top-signoff-9a, on top-9a's routed layout with the new
grid, reads the same 2.54% and 2.79% at the same two nodes. Whether a bank's
current belongs at one node is not settled here, so ``brant_l2s:ir`` stays
pending with the new figures.

A tie cell for each constant output
-----------------------------------

release-2's top LVS found one short: the tag's ``dec_wb_entry`` bits 2, 3, 7 and
14 are constant, synthesis drives them from one TIELO cell, and the top leaves
those outputs unread, so four separate nets of the top's netlist meet inside
the tag. Every constant output port now gets a tie cell of its own.

The first version added them at the floorplan. Rebuilt from there (tag-9), the
tag's placement moved enough to lose the margins that tag-signoff-14 had
passed with. tag-signoff-15 ends ``SIGNOFF OPEN``:

.. code-block:: text

    fail setup/func/SS: -0.00481 ns, wb_sent_valid to _25135_/D; 1 of 8788 endpoints
    fail hold/func/FF: -0.000103 ns, rst_n to _26503_/D; 1 of 8788 endpoints
    fail drop/VSS: 1.0339 % (at most 1), 7.24 mV at clkbuf_memory_2_5 (55.701, 46.98)

The setup miss runs through an HB4xp67 that the ECO's hold repair put on the
port path. The ECO's routed timing saw -3.0 ps there, but its routed step
mends only hold.

The copies are now added at the global route, beside their ports, with every
other cell locked while they are legalized. A partition then keeps its
placement and tree, and only the route and the ECO see the new cells. On
release-2's tag that is 11 cells (tag-9c).

A link-up register for each link
--------------------------------

In release-2 one register drove ``req_link_up`` on the west edge,
``rsp_link_up`` on the east edge and ``mem_link_up`` at the north-west corner,
and ``rsp_link_up`` missed its output budget by 103.7 ps at SS. Each link now
has its own link-up register, and the slice's own use keeps one. All four load
``ready`` in the same cycle and carry ``keep``, since synthesis would otherwise
merge them: with ``keep`` on the three output registers only, the fourth was
merged into one of them (15,164 flops against 15,165 with all four marked).
The change is design review row 28. function-9 (the sign-off's ``lock``,
``design``, ``bench``, ``coverage`` and ``mutants`` checks on the slice) passes
with the bench's figures unchanged: 1,000 requests in 1,000 cycles, read-hit
latency 11 cycles at every bank, a drain of 4,241 cycles, and the same single
surviving mutant.

Found, not yet fixed
--------------------

Two of release-2's top misses were read further on its routed database and
extracted parasitics.

**The output stage's early clock is mostly derating.** On the worst setup
path, from S2's state register ``_52481_`` to the response output register
``_53679_``, the two clock pins arrive 12.6 ps apart without derating (622.7
and 610.1 ps at SS). Their paths part at ``clkbuf_top_1``, 210 ps from the
root, so some 400 ps of each side is not shared. With the sign-off's 5%
derates on that much tree, and 25.1 ps given back for the shared part, the
launch arrives 662.2 ps and the capture 570.3 ps, and the path loses about
54 ps to derating alone. The tree's pads for balancing (four or more BUFx4 on
each group) all sit in the unshared part. The fix is a tree that shares more
of its depth between taps, with less padding below them, not another pad.

**Tap 9 drifts early once routed.** Tap 9 serves one port register,
``_53163_``, at the east edge. At the tree it stood 37 ps ahead of the mean
(603.3 against 640.6 ps, the 30 ps lead that input registers get, and a
little more). Routed, it stood 60 ps ahead (545.5 against 605.1 ps), which
is release-2's port-skew miss, and the same register's scan path to
``_53596_`` is release-2's hold miss at SS. Its feed runs through the long
straight edges of the trunk, whose wires the tree stage estimates at M5's
capacitance per um: the edges on the way to tap 9 were estimated at 12.5 fF
each and extracted at 6.1 to 7.3 fF (double spacing, few neighbours), while
shorter clock nets came out at 77 to 89% of their estimate. The longer a tap's
feed, the earlier it lands after routing.

**Chain hops miss the slew limit.** The top's slew misses are SI pins and the
QN pins that drive them, where the chains were restitched along the tree's
leaves after placement (``_53219_``'s QN reaches ``_42058_``/SI across the
west strip at 0.604 ns in release-2). The tree stage repairs setup and hold
after the restitch but not slew. top-9a's global route lists 30 such pins.

The top on release-2's partitions
---------------------------------

top-9a builds the top from the RTL with the new grid and link-up registers
(the ties then at the floorplan) on release-2's partition views, at six
threads, and top-signoff-9a runs the sign-off's ``power``, ``ir``, ``lvs``,
``routing``, ``slack``, ``clocks``, ``electrical``, ``levels`` and
``parasitics`` checks on it. DRC and the function checks were not run, for
time. The tag in it is release-2's, so its LVS short is expected.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2
     - top-9a
   * - Setup at SS, global route (ps)
     - -114.0
     - -53.2
   * - Setup at SS, sign-off (ps)
     - -143.4 (308 endpoints)
     - -74.4 (258 endpoints)
   * - Output setup at SS (ps)
     - -103.7 at ``rsp_link_up``
     - -1.1 at ``rsp_id[10]``
   * - Hold at SS, TT, FF, sign-off (ps)
     - -15.0, -3.1, -1.7
     - -15.8, -15.5, -12.7
   * - Port-register skew at SS (ps, limit 47.15)
     - 59.5 (45 of 1,219)
     - 59.1 (262 of 1,221)
   * - Pins over the slew limit at SS
     - 10
     - 22
   * - Static drop, VSS and VDD
     - 37.27%, 33.75%
     - 2.54%, 2.79% (the banks' nodes)
   * - Router markers
     - 0
     - 2
   * - Hold buffers, cells (global route)
     - 5,771, 64,756
     - 5,950, 65,089

The worst setup paths now run from S1's command registers to the ``cmd_data``
pins of banks 1 and 3, as at global route in the eighth pass. ``rsp_link_up``
meets its budget with its own register. The hold misses are all on chain heads
fed from ``scan_in`` ports, and the port-register skew has spread from 45 to
262 registers, with ``_53196_`` at 576.9 ps against a mean of 636.0 ps. The two
router markers are M6 spacing between VDD stack pads and signal nets in the
middle of the spine (303.4 um, 163.5 and 164.2 um), after the router's 40
iterations, and are not at any pin edge.

top-9b was the same build on tag-9's views. Its detailed route shared the
machine with top-9a's route, the bank's ECO and a tag ECO. A memory guard of
ours paused it in its 13th iteration, with 8 markers left, and the kernel then
killed it for want of memory. It gave no routed figure.

The LVS short at the top
------------------------

lvs-9e repeats top-signoff-9a's ``lvs`` check on top-9a's layout streamed
again with tag-9c's GDS in place of release-2's. The tag's pins and outline are
the same in both.
The check passes, and its only failure is the pending row that no longer
applies:

.. code-block:: text

    FAIL  lvs          7 of 8 items passed, 388 s
            fail pending/*: nothing fails under the pending row brant_l2s:lvs: remove the row

The row is removed.

The tag's ECO on its own routed wires
-------------------------------------

tag-signoff-16 (tag-9c, ties at the global route) ends ``SIGNOFF FAIL`` with
27 checks passed and slack the only failure: setup -0.8 ps at SS at
``u_wbtable.g_entry[11].u_gate.u_icg/ENA``, and hold -1.7 ps at FF on three
read-address endpoints from ``iss_source[1]``. Static drop passes at 0.85%.
The ECO's routed step had mended hold under 2 ps, and its second route then
took a few ps back.

The tag now takes the bank's new repair on the routed wires
(``settings(routed_repair)``, `Ninth pass: the bank <ninth_pass_bank.rst>`_),
sizes for setup there with 3 ps in hand, and gives every endpoint under 5 ps
of hold a delay cell. tag-9d runs that ECO on tag-9c's routed database, and
tag-signoff-17 signs it off whole:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Static drop
     - Verdict
   * - tag-signoff-14 (tag-eco-8b, release-2's placement, one shared tie)
     - +8.0
     - +1.7
     - passes
     - ``SIGNOFF PASS``, 28 passed
   * - tag-signoff-15 (tag-9, ties at the floorplan)
     - -4.8
     - -0.1
     - 1.03%, fails
     - ``SIGNOFF FAIL``, 25 passed
   * - tag-signoff-16 (tag-9c, ties at the global route)
     - -0.8
     - -1.7 (3 endpoints)
     - 0.85%
     - ``SIGNOFF FAIL``, 27 passed
   * - tag-signoff-17 (tag-9d, ECO on the routed wires)
     - passes
     - -1.1 (2 endpoints)
     - 0.85%
     - ``SIGNOFF FAIL``, 27 passed (slack only)

The two endpoints left are again read addresses from ``iss_source[1]``
(``u_arrays.g_pair[1].u_stamp.u_macro/raddr_in[5]``). The routed step gave 15
endpoints under 5 ps a delay cell, and the second route still left these two
under zero (-1.1 ps in the flow's own final timing too). A second routed round
is the next step. It has not been run.

.. figure:: ninth_pass_top9a_layout.png

   top-9a as streamed, M2 to M9 (made with ``flow/scripts/layout_png.py``)
