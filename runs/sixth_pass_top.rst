Sixth pass: the top on the fifth pass's partitions
==================================================

This pass takes the top ``brant_l2s`` through the tree and the global route on
the partition views of bank-pass5 and tag-pass5, which are smaller than the
views the fifth pass used (bank-signoff-4 and tag-signoff-5), with a shallower
tree in each partition (``max_clock_tree_path`` at SS: 342.4 ps in the bank and
326.4 ps in the tag, against 408.6 and 270.9). The slice comes out at
567.97 x 295.92 um. The synthesized netlist is main's, copied from the main
build. Figures are the flow's own at SS and FF, on placement estimates after
the tree or on global-route parasitics, unless a sign-off run is named.

Main's scripts on the new views
-------------------------------

top-grt-6a ran main's scripts from the floorplan to the global route. The
global route ended with no overflow and no net routed across the tag, so the
two targets that the fifth pass missed were met on the new views before any
change:

.. code-block:: text

    global route: overflow 0
    nets across the tag: 0
    overflow M2: over the tag 0, middle 0, elsewhere 0
    (and the same on M3 to M7)

The spine is still full. In the congestion picture of top-grt-6a below nearly
every gcell of the spine has one layer at its capacity, and the overflow of
later trials on other placements (below) lies in the same place. Setup read
-252.0 ps at SS on its report, with two causes that were not the route's.

A corner buffer on a clock net
------------------------------

The place stage buffers a net at the tag's south-west corner when its driver
lies east of the tag and some of its loads lie north-west of it. Before the
tree, the gated clocks are plain signal nets, and one gate of the memory
port's stage registers met the rule. Two corner buffers went in between the
gate and nine of its registers, the tree then built its local tree in front of
them, and repair put another buffer behind one. Those registers saw the clock
up to 150 ps after the tree's mean:

.. code-block:: text

    SS: top registers 663.0 to 855.6 ps, mean 704.0   (top-grt-6a)
    _40544_ 882.4 ps: load_slew29925 corner18346 clkbuf_1_0__f_u_mem_port.stage_clk_3 u_mem_port.u_stage_gate.u_icg_3 ...

Nets that reach a clock pin are now left to the tree. In top-grt-6d the top's
registers lie between 669.4 and 748.6 ps at SS.

The port reference in the report
--------------------------------

The port delays count from the register nearest the mean arrival when the
constraints are read. ``grt_report.tcl`` read them before the parasitics, so
the reference was chosen on an unrouted clock, and it was one of the nine late
registers (893.5 ps on the routed clock). Every input port then lost 190 ps, and
the worst path of top-grt-6a was ``scan_in[0]`` into the first flop of a
chain. Sign-off reads the constraints after the parasitics, and the report now
does the same. top-grt-6a, timed again on the same database:

.. list-table::
   :header-rows: 1

   * - top-grt-6a, global route
     - Constraints before parasitics
     - Constraints after parasitics
   * - Setup at SS (TNS) (ps)
     - -252.0 (-12,466.7)
     - -128.7 (-5,881.8)
   * - Hold at SS, FF (ps)
     - -27.5, -43.2
     - -6.4, -4.8

The tag's corner after legal placement
--------------------------------------

The corner is now looked for once more after the last legal placement, for
drivers on either side of the tag. A net with pins west and east of the tag
and none below its south edge gets a buffer at the corner for the pins on the
far side from its driver. None was found in top-grt-6c or -6d. The first
version (top-grt-6b) also ran the old rule again after each legal placement.
It kept finding 21 to 47 more nets, some of whose corner buffers were then
buffered again at the corner, and one path passed the corner three times (placed setup
-110.1 ps against -54.3). The old rule now skips the corner buffers' own nets
and loads within 2 um above the tag's south edge, which reach the corner along
the spine, and it is not run after the last legal placement. In top-grt-6c it
still found 28, 16 and 10 more nets there, whose buffers went unrepaired
(placed setup -56.4 ps).

The west chains' pins
---------------------

The top's 16 chains are cut from its scan flops in column order from the west
edge, so the first six lie in the west strip, while all their pins stood at
the channel between the bank columns. At top-grt-6a's placement:

.. code-block:: text

    scan_out[0] pin x 349.2 flop _52286_ at 0.6 1.6 dist 350.2
    scan_out[4] pin x 356.1 flop _54313_ at 77.6 165.0 dist 443.5

Eleven of the 15 placed setup misses were these ports (-54.3 ps at worst). The
pins of chains 0 to 5 now stand below the west strip, from x = 1 to 98 um of
the south edge (``settings(west_chains)``), and the ends of those chains lie 6
to 162 um from their pins. Placed setup went to +1.0 ps (top-grt-6d).

Setup on global-route parasitics
--------------------------------

After the report's fix, top-grt-6a's misses on global-route parasitics fall
into a few groups (the worst path of each endpoint, 191 endpoints below zero
among the worst 1,500):

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Worst (ps)
     - TNS (ps)
   * - Response station's select state to the response output registers
     - 80
     - -128.7
     - -3,103
   * - Spine to the memory port's stage registers in the west strip
     - 20
     - -101.0
     - -1,004
   * - Scan ports (chain heads and tails of the top, the banks and the tag)
     - 33
     - -107.6
     - -766
   * - The banks' read data into the write-back entries
     - 9
     - -54.1
     - -236
   * - Command bus to banks 1 and 3, and the tag's inputs
     - 27
     - -50.7
     - -599
   * - Spine to the memory port's request registers
     - 17
     - -22.4
     - -219

The largest group runs from the select state in the spine (x = 290 to 345 um)
through a buffer tree of 17 to 23 loads per stage to the last mux at
x = 390 um and then 176 um east to the output registers beside the response
pins. In top-grt-6d the same paths read -298.3 ps, because its spine is more
congested (below) and the nets detour:

.. code-block:: text

    _51110_/CLK  ->  _52319_/D (u_rsp_output), SS, global-route parasitics
     134.4 1420.9 v _31507_/Y (NOR2x1_ASAP7_75t_L)
     111.4 1532.3 v place12156/Y (BUFx6f_ASAP7_75t_R)
     100.0 1670.0 v wire28771/Y (BUFx3_ASAP7_75t_SL)
     -298.3   slack (VIOLATED)

Repair after the tree could not see this. With 50 ps of setup in hand
(top-grt-6e) it added 14 cells and left setup at -49.3 ps after the tree, as
without (top-grt-6d), so the margin was not kept. Repair on the global route's
parasitics does see it. In a session of its own, on top-grt-6d's final guides,
it took setup from -298.3 to -77.1 ps (TNS -10,737.9 to -331.3) by resizing
620 cells and adding 22 buffers, in under three minutes, with hold unchanged.
Those nets were not routed again, so the figure holds only until they are.

top-grt-6f tried that repair inside the global-route stage, after the full
route, with the changed nets routed again incrementally. It failed on three
counts, and the change is not on this branch:

.. code-block:: text

    repair: -310.8 ps to -77.1 ps (TNS -11,010 to -345), 946 cells resized, 28 buffers, 15 minutes
    global route: overflow 534.0
    SS: setup -151.5 (tns -7019.8), hold 3.0 (tns 0.0)
    FF: setup 111.8 (tns 0.0), hold -25.0 (tns -417.4)
    SS: top registers 511.3 to 690.8 ps, mean 622.4; 590 port registers -97.1 to +56.0 ps from the mean

Inside the stage the repair took 15 minutes against under three in a fresh
session, which we take to be the global router updating each changed net
before it is timed. The nets that the repair and the legal placement after it
changed were routed again in a full spine and took the overflow from 165 to
534 (M4 204, M6 238, M2 81 and 11 on the vertical layers, all but 7 in the
middle). And the clock's arrivals fell by some 90 ps
(trunk stages of 57.6 ps read 40.8 ps), with the port registers spread past
the sign-off's 47.15 ps, although no clock cell was changed. The clock nets
keep the same masters and the guides of their own route. Why their parasitics
changed was not traced.

Routing the repaired netlist again from the start did not hold the gain
either. In top-grt-6g a session of its own repaired top-grt-6d's global route
with every clock net and clock driver held (the same -77.1 ps, 620 cells
resized, 25 buffers), and the flow's global-route script then routed the
result from the start. The route's demand rose by 6% and the overflow came
back at 644, 587 of it in the middle of the spine, and setup fell back to
-213.9 ps. The clock was as in top-grt-6d, so the shift of top-grt-6f came
from repairing inside the stage.

.. code-block:: text

    global route: overflow 644.0
    SS: setup -213.9 (tns -9184.6), hold -8.4 (tns -305.7)
    FF: setup 110.8 (tns 0.0), hold -5.3 (tns -97.8)
    SS: top registers 669.6 to 750.9 ps, mean 718.0; 590 port registers -48.4 to +24.2 ps from the mean

Overflow
--------

top-grt-6a had none. The placements of top-grt-6d and -6e overflowed by 165
and 157, all of it on the horizontal layers (M2 26, M4 61, M6 78 in
top-grt-6d) in two gcell columns that flank the channel between the bank
columns, from the south banks' edge to 40 um up the spine (x = 356.8 and
367.7 um):

.. code-block:: text

    overflow M2: over the tag 0, middle 26, elsewhere 0
    overflow M4: over the tag 0, middle 60, elsewhere 1
    overflow M6: over the tag 0, middle 73, elsewhere 5

Those columns hold the core grid's M5 straps nearest the channel (at 357.24
and 368.04 um), whose stacks down to the rails take horizontal tracks, and the
nets that leave the channel's south mouth turn there into the spine.
top-grt-6a has more of those nets (131 against 100) and no overflow, and no
net appears in more than three of the congested gcells, so no single bus or
clock net causes it. The spine is at capacity, and the overflow moves with
the placement. The
nets across the middle of the channel are as before (1,887 and 1,858 in
top-grt-6a and -6d, a third of them the banks' ``out_data``).

.. image:: brant_l2s_grt6_congestion.png
   :width: 600

The picture is top-grt-6a's global route, drawn by the flow's congestion script
and reduced to 1,000 pixels across. It has no magenta gcell, where the fifth
pass's had rows of them over the tag and at the channel's mouths.

The clock
---------

The clock keeps the fifth pass's structure. The bank's view is 66 ps
shallower than before and the tag's 56 ps deeper, so the banks' pins are now
padded to some 360 ps at SS (290 ps in top-clk-5i) and the tag's to some
375 ps (430 ps):

.. list-table::
   :header-rows: 1

   * - Global route, SS unless named
     - top-clk-5i
     - top-grt-6a
     - top-grt-6d
     - top-grt-6f
   * - Top's registers (ps)
     - 649.4 to 724.5, mean 701.1
     - 663.0 to 855.6, mean 704.0
     - 669.4 to 748.6, mean 715.0
     - 511.3 to 690.8, mean 622.4
   * - Partitions' registers from the top's mean (ps)
     - -3.2 to +0.3
     - -3.6 to +1.7
     - -12.4 to -5.6
     - -10.4 to +57.8
   * - Port registers from the mean, SS and FF (ps)
     - -33.8 to +20.3, -19.6 to +24.5
     - -35.6 to +16.2, -19.8 to +23.8
     - -45.6 to +26.0, -25.7 to +17.7
     - -97.1 to +56.0, -58.7 to +39.7
   * - Hold buffers
     - 7,605
     - 6,122
     - 6,429
     - 6,429
   * - Clock nets routed alone against their estimate
     - 1.27
     - 1.33 (4,044 nets)
     - 1.34 (4,209 nets)
     - as top-grt-6d

The port registers of top-grt-6d reach 45.6 ps before the mean at SS, inside
the sign-off's 47.15 ps (5% of the period) but close to it. They are our own
approximation of the sign-off's set.

The trials
----------

top-grt-6a is ``make -f flow/flow.mk LEVEL=brant_l2s grt THREADS=6`` from main's
scripts. The others ran the same command in a copy of this branch at 2 or 3
threads: 6b and 6c from 6a's global placement to the place stage, 6d and 6e
from the floorplan (6e's placement is the same as 6d's). top-grt-6f took 6d's
stages to its tree and ran the global route at 6 threads with the repair in
``global_route.tcl``, which was then taken out again. top-grt-6g repaired
6d's global route in a session of its own and ran this branch's
``global_route.tcl`` on the result in a copy of the branch, where the spacing
rule is created only if the database does not hold it yet. top-grt-6h ran
this branch's ``global_route.tcl`` on 6d's tree with 50 congestion iterations
instead of the flow's 20, set in the environment.
Setup and hold are on global-route parasitics with the constraints read after
them (top-grt-6a timed again), or at placement where named. Every run used the
synthesized netlist of the main build and the views of bank-pass5 and
tag-pass5.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - Setup at SS (TNS) (ps)
     - Hold at FF (ps)
     - Overflow
     - Nets across the tag
     - Hold buffers
     - Cells after the tree
   * - top-clk-5i
     - fifth pass, old views
     - global route
     - -517.3 (-44,610)
     - -23.2
     - 1,447 (732 over the tag)
     - 6
     - 7,605
     - 68,791
   * - top-grt-6a
     - main's scripts on the new views
     - global route
     - -128.7 (-5,882)
     - -4.8
     - 0
     - 0
     - 6,122
     - 66,621
   * - top-grt-6b
     - corner looked for after legal placement, both rules
     - placement
     - -110.1 (-1,022) placed
     - not run
     - not run
     - 0 at placement
     - not run
     - not run
   * - top-grt-6c
     - 6b with clock nets and corner buffers left out, loads 2 um clear
     - placement
     - -56.4 (-718) placed
     - not run
     - not run
     - 0 at placement
     - not run
     - not run
   * - top-grt-6d
     - 6c with only nets across the tag after legal placement, west chains' pins below the west strip
     - global route
     - -298.3 (-10,738); +1.0 placed
     - -2.0
     - 165 (M2, M4, M6 at the channel's mouth)
     - 0
     - 6,429
     - 66,615
   * - top-grt-6e
     - 6d with 50 ps of setup in hand after the tree
     - global route, not timed
     - -49.3 (-159) after the tree
     - +4.5 after the tree
     - 157
     - not counted
     - 6,422
     - 66,629
   * - top-grt-6f
     - 6d with setup repaired inside the global-route stage, changed nets routed again incrementally
     - global route
     - -151.5 (-7,020)
     - -25.0
     - 534 (M2, M4, M6 in the middle)
     - 0
     - 6,429
     - 66,643
   * - top-grt-6g
     - 6d's global route repaired in a session of its own, clock held, routed again from the start
     - global route
     - -213.9 (-9,185)
     - -5.3
     - 644 (587 in the middle)
     - not counted
     - 6,429
     - 66,641
   * - top-grt-6h
     - 6d's tree, 50 congestion iterations
     - global route
     - -483.9 (-32,716)
     - -4.2
     - 0
     - not counted
     - 6,429
     - 66,615

On the sixth pass's partition views
-----------------------------------

top-grt-6i ran this commit's scripts, as top-grt-6d, from the floorplan to the
global route on bank-pass6's and tag-pass6's views, copied into a build of its
own, at 6 threads. Their pins are those of the fifth pass's views, and the
bank's view is 30 ps shallower at SS (330.1 against 360.1 ps). The figures
come from the global-route report, with the constraints read after the
parasitics:

.. code-block:: text

    global route: overflow 138.0            (M2 15, M4 57, M6 66, M5 2, M7 2 in the congestion report)
    SS: setup -142.6 (tns -8881.4), hold -6.9 (tns -101.7)
    FF: setup 61.2 (tns 0.0), hold -1.7 (tns -11.2)
    SS: top registers 663.0 to 736.4 ps, mean 709.1; 589 port registers -39.3 to +17.6 ps from the mean
    SS: u_bank0 registers at 692.5 ps (pin 362.4, view 330.1), -16.6 ps from the top's mean
    SS: u_bank1 registers at 715.4 ps (pin 385.2, view 330.1), +6.2 ps from the top's mean
    SS: u_tag registers at 703.8 ps (pin 376.7, view 327.1), -5.3 ps from the top's mean
    hold buffers: 5848, cells: 66135
    46 pins over the slew limit, 2 over the capacitance limit, at SS or FF

The worst path is again the response select state into the response output
registers (``_51082_`` to ``_52332_``), through a chain of repeaters whose
longest stage takes 123.9 ps. One net across the tag was buffered at its
corner after legal placement. The overflow lies in the same two columns at the
channel's mouth as in top-grt-6d. The clock stays within the fifth pass's
bounds: the partitions' registers lie -18.6 to +6.2 ps from the top's mean,
and the port registers inside sign-off's 47.15 ps on our own set. The hold
buffers fall to 5,848.

top-grt-6j ran the same tree's global route with 50 congestion iterations, as
top-grt-6h had on the older views. Its iterations slowed from about 40 s to
over 4 minutes each, and it was stopped at iteration 42 after about an hour,
so it gave no figure.

What is open
------------

No run of this pass went past the global route. The gate for the detailed
route (no overflow and setup within some 50 ps at SS) was not met on this
branch's scripts before the time set for it. The top's layout figures are
still top-pass4's, and the rows of ``signoff/pending`` are unchanged.

- Overflow. This branch's placement (top-grt-6d) overflows by 165 at the
  channel's mouth after the 20 congestion iterations that the flow allows the
  top, main's (top-grt-6a) by none. With 50 iterations (top-grt-6h) the same
  placement routed with no overflow in 46 minutes, but the detours took setup
  to -483.9 ps (TNS -32,716) and the pins over the slew limit to 156. The
  spine's cut at the channel is at its capacity, and the cap was not changed.
- Setup at SS is -298.3 ps on top-grt-6d's global route, almost all of it on
  the response output registers and the memory port's stage registers. Repair
  on global-route parasitics reaches -77.1 ps before the nets are routed
  again, and -151.5 and -213.9 ps after, with the overflow at 534 and 644
  (top-grt-6f, -6g). A repair that routes again without new overflow is still
  to be found.
- The response output registers stand beside their pins in the east strip,
  176 um from the last mux, and the select state that drives the mux sits in
  the middle of the spine. No placement change here shortened that path.
- The port registers of top-grt-6d reach 45.6 ps before the mean at SS, and
  those of top-grt-6g 48.4 ps, against the sign-off's 47.15 ps, on our own
  approximation of its set.
- 26 and 27 pins exceed the slew limit on the global routes of top-grt-6a and
  -6d.
- The corner rule after legal placement found no net in top-grt-6c and -6d,
  so its effect at the route is not shown.
- Why the clock's parasitics changed in top-grt-6f was not traced.
- Nothing of this pass has been through detailed route, the ECO or sign-off.
