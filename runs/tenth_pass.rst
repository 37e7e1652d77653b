Tenth pass: port paths' hold as sign-off reads it, routed ECO rounds, and the top's slew and chain heads
========================================================================================================

This pass takes the tag's last miss and two of the top's to their causes, and
starts release-3. The bank's congestion was worked in a pass of its own
(`Tenth pass: the bank <tenth_pass_bank.rst>`_). Figures are the flow's own at
SS and FF unless a sign-off run is named.

Port paths' hold in the ECO
---------------------------

tag-signoff-17 missed hold by 1.1 ps at FF on two of the stamp register
file's read address pins, from ``iss_source[1]``. The ECO had mended every
endpoint that it read under 5 ps on its routed wires, and these two were not
among them. The port budgets count from a reference register that the
constraints pick, when they are read, as the one nearest the clock's mean
arrival (``at_mean_arrival``). With several corners in the session it is the
one nearest the mean at all of them at once, and the ECO reads its constraints
before its parasitics, so the register is picked on the parasitics of that
moment. Sign-off reads the parasitics first, and one corner at a time.

We read the same pin on tag-9d's final layout in four sessions (probe-10):

.. list-table::
   :header-rows: 1

   * - Corners in the session
     - Constraints read
     - Reference register at FF
     - Hold at ``raddr_in[5]``, FF
   * - FF
     - after the parasitics, as in sign-off
     - ``_27565_``, 146.0 ps
     - -1.1 ps
   * - SS and FF
     - after the parasitics
     - 
     - -0.3 ps
   * - SS and FF
     - before the parasitics, as in the ECO
     - ``_24890_``, 151.1 ps
     - +4.0 ps
   * - FF
     - before the parasitics
     - ``_24891_``, 142.2 ps
     - -4.9 ps

The ECO now measures its reference's offset from each corner's mean on the
parasitics as they stand (``reference_offset`` in ``common.tcl``), and takes
it off every path that starts at a port before it compares hold with its bar.
On tag-9c's route, where the offset read 3.7 ps at SS and 4.4 ps at FF before
the route and 4.0 and 4.5 ps on the routed wires, the first repair placed 16
delay cells at endpoints where it had placed 11 (tag-eco-10a), and the second
route ended with no violation.

.. code-block:: text

    eco: budgets' reference 3.7 ps from the mean at SS
    eco: budgets' reference 4.4 ps from the mean at FF
    eco: 16 delay cells at endpoints that hold repair left
    routed eco FF: setup 103.7 (tns 0.0), hold -3.6 (tns -3.6)
    eco: 13 delay cells at endpoints under 5.0 ps on the routed wires

tag-signoff-18 judged tag-eco-10a whole: ``SIGNOFF OPEN``, 27 passed, and
slack open on one endpoint, ``raddr_in[1]`` of the same register file, at
-0.2 ps. Its net had lost its wires in the second route, beside a cell placed
on another of its loads, and came out faster than the extraction before it.

Routed ECO rounds
-----------------

The routed step can now run in rounds (``settings(routed_rounds)``): extract,
mend, route again, and stop at a round that places no cell. The tag takes
three. tag-eco-10b placed 13 cells in the first round and 1 in the second, and
both routes ended with no violation, but the third round's slew repair stopped
on a net whose global route no longer reached its pins:

.. code-block:: text

    routed eco 3 FF: setup 103.2 (tns 0.0), hold 5.0 (tns 0.0)
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place2198/Y' and net 'net2197'

Only the first round now repairs slew. tag-eco-10c ran the ECO again with
that change: 13 cells in the first round, 1 in the second, none in the third,
and no violation after either route.

.. code-block:: text

    routed eco 1 FF: setup 103.7 (tns 0.0), hold -3.6 (tns -3.6)
    eco: 13 delay cells at endpoints under 5.0 ps on the routed wires
    routed eco 2 FF: setup 103.2 (tns 0.0), hold 4.4 (tns 0.0)
    eco: 1 delay cells at endpoints under 5.0 ps on the routed wires
    routed eco 3 FF: setup 103.2 (tns 0.0), hold 5.0 (tns 0.0)
    eco: 0 delay cells at endpoints under 5.0 ps on the routed wires

tag-signoff-19 found its timing met (setup +3.3 ps, hold +4.4 ps at FF), but
failed routing, DRC and LVS: 2,176 corner-spacing markers on M2 to M5, 7,878
V1 enclosures and six wires of the database missing from the GDS. The third
round had extracted the second route's wires and then placed nothing, and
the database was written after that extraction, which drops the router's
patches (the sign-off's own help says so). The ECO now writes its database
before each round's extraction, and again only after a round's own route.
tag-eco-10d ran it so, on tag-9c's route as before (release-3 rebuilt that
route figure for figure from an empty folder). Its rounds placed the same
cells as tag-eco-10c's, and both routes ended with no violation. tag-signoff-20
judged it whole:

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           drop/VSS: 0.85129 % (at most 1), 5.96 mV at u_arrays.g_pair[1].u_stamp.u_macro
    PASS  clocks       slew/func/TT: 53.537 ps (at most 60); port skew 9.7 ps at most
    figures: ... setup_slack_ns=0.003264 hold_slack_ns=0.004359 ...
    SIGNOFF PASS l2s_tag: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. figure:: tenth_pass_tag_layout.png

   tag-eco-10d's stream, drawn by ``flow/scripts/layout_png.py`` at
   600 pixels wide

The tag's pending row is removed. The tag's timing views have not been
written from tag-eco-10d, and no top has been built on it.

The top's slew and chain heads
------------------------------

top-signoff-9a left 22 pins over the slew limit at SS and hold misses of up
to 15.8 ps, all at the first flops of chains behind ``scan_in``. The tree stage
restitches each flop's SI to a neighbour along the leaves, and a hop that runs
far loads that neighbour's QN, which also drives its logic (``_44745_/QN`` at
0.415 ns and the gates it drives). The stage repairs setup and hold after the
restitch but not slew, and the top has no ECO, where the partitions' chain
heads get their delay cells.

A level may now repair slew after the restitch and place the chain heads'
delay cells before its global route (``settings(restitch_repair)`` and
``settings(chain_heads_at_grt)``), and the top takes both. They run in the
global route's session: ``repair_design`` in the tree stage's own session,
after the restitch had deleted cells, crashed in
``RepairDesign::repairDriver`` (top-cts-10, not kept).

top-grt-10a runs the global route alone on top-9a's tree, with release-2's
partitions:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-9a
     - top-grt-10a
   * - Chain-head delay cells
     - none
     - 15 (one HB3xp67 or HB4xp67 each)
   * - Cells new or resized before the route
     - 
     - 49
   * - Pins over the slew limit, SS and FF
     - 30
     - 0
   * - Overflow
     - 0
     - 0
   * - Setup at SS
     - -53.2 ps (tns -4,169.0)
     - -68.7 ps (tns -4,987.7)
   * - Hold at SS, FF
     - -9.1, -5.3 ps
     - -9.1, -6.7 ps

The worst setup path is the same in both, from S1's ``_41523_`` through ten
repeaters to bank 3's ``cmd_data[21]``, with the same cells and clocks. Its
nets routed longer in top-grt-10a (``place13944`` drives 11.4 fF against
9.1 fF, and the last repeater's stage takes 53.8 ps against 39.7 ps), so
the global route's detours in the spine moved the figure, not the new cells.
The hold misses at the global route are bank outputs into top registers on
global-route parasitics, where top-signoff-9a read none. No detailed route
was run on top-grt-10a.

The top on release-3's partitions
---------------------------------

top-10b builds the top from the RTL with this pass's scripts on release-3's
partition views, to the global route, at four threads. The banks' views now
carry 366.0 ps of insertion delay at SS (release-2's 341.1 ps) and the tag's
263.5 ps (327.3 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-9a (release-2's partitions)
     - top-10b (release-3's partitions)
   * - Setup at SS
     - -53.2 ps (tns -4,169.0)
     - -55.2 ps (tns -6,713.1)
   * - Hold at SS, FF
     - -9.1, -5.3 ps
     - -7.8, -7.6 ps
   * - Pins over the slew limit
     - 30
     - 0
   * - Port registers from the mean at SS
     - -35.5 to +18.3 ps
     - -37.4 to +16.2 ps
   * - Chain-head delay cells
     - none
     - 14
   * - Overflow
     - 0
     - 0
   * - Cells
     - 65,084
     - 65,462

.. code-block:: text

    SS: u_bank0 registers at 656.3 ps (pin 290.3, view 366.0), -13.3 ps from the top's mean
    SS: u_tag registers at 664.4 ps (pin 400.8, view 263.5), -5.2 ps from the top's mean

top-10b's detailed route was started at six threads and stopped at the end of
the session in its third iteration. Its first two iterations read as top-9a's:

.. code-block:: text

    top-10b  [INFO DRT-0199]   Number of violations = 42899.
             [INFO DRT-0199]   Number of violations = 13928.
    top-9a   [INFO DRT-0199]   Number of violations = 42579.
             [INFO DRT-0199]   Number of violations = 13908.

No top is routed on this pass's scripts, so its hold at the chain heads, its
slew and its port-register skew have not been judged by sign-off. The tag's and
the bank's views have not been written from tag-eco-10d and bank-pass10.
