Tenth pass: the bank's congestion and router markers
=====================================================

The bank's standard cells live in a strip 33.5 um high under the twelve memories, and every net between the ports,
the queues and the memories' channels runs west to east along it on M2 and M4, the only horizontal layers below the
bank's top routing layer. bank-pass9 ended its global route with an overflow of 494, its route with 8 markers after
15 iterations and its ECO's second route with 42. This pass traces both to their causes in bank-pass9's databases
and fixes them before the route. The outline, every signal pin's layer and rectangle (736 pins, compared against
release-2's abstract) and the utilization target of 52% are unchanged.

The trials were built from the floorplan on with this branch's scripts, on a copy of bank-pass9's netlist.
bank-grt-10a had the grid's change and the padding alone, and was stopped in the tree stage once its placement
showed logic in the channels. bank-grt-10b blocked the channels in the floorplan and stopped at legal placement,
where the blockages put the channels' end caps and taps out of their rows. bank-grt-10c blocked them in global
placement only, but left the read gates' column open, and was stopped in the tree stage too. bank-grt-10d is the
trial below, and its folder went on through the route, the ECO and the views as bank-pass10.

Where bank-pass9's overflow lay
-------------------------------

Nearly all of the overflow is horizontal, on M4::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              231374         97717           42.23%             2 /  0 / 31
    M3              351857        206116           58.58%             1 /  1 / 11
    M4              272122        130656           48.01%             5 /  0 / 444
    M5              258367         80444           31.14%             1 /  1 / 27

Counted gcell by gcell, 215 of M4's 444 lie in the lowest row of gcells (0 to 0.57 um), the band between the pins
and the first row of cells. That row holds 2,343 um of M4 guides, 1,878 um of them on 557 port nets that drop from
their M5 pins and run sideways to their port registers, and most of the rest on clock nets, which may use only M4 and
M5. The row above it is at 76% of its capacity, and the router has no trouble there: no marker of bank-pass9 lies
below 4 um.

The other 218 lie in the strip's rows, and 175 of them in the 54 columns of gcells that hold a strap pair of the
grid, a sixth of all columns. The column at 36.48 to 37.05 um, between channels 1 and 2, holds 57 alone, and there
the congestion report lists overflowing gcells one above the other from the bottom of the strip to its top.

Markers on the strap pairs
--------------------------

Of the 42 markers that bank-pass9's ECO left, 26 lie in the strip, and 25 of those stand on a strap pair or within
0.44 um of one, at 36.67 to 37.41 um, 53.48 to 53.77 um and 86.81 um (the pairs stand at 58.948 um plus multiples
of 5.572 um, and are 0.312 um wide). The other 16 are at ``u_low``'s corner on channel 2, beside the pair at
58.948 um. The route's own 8 were two at that corner and six rechecks of one net within 0.25 um of the pair at
136.96 um. For example::

    Short            M4  net:_08712_ net:VSS                 36.668 8.087
    Short            M4  net:u_array.write_data[53] net:VSS  36.668 9.168
    Metal Spacing    M4  net:net2086 net:VDD                 53.576 5.112
    Metal Spacing    M3  net:net1771 net:VSS                 86.814 6.463

In the strip, each strap joins every rail of its net through a stack of ``VIA23``, an M3 patch, ``VIA34`` and
``VIA45``. The ``VIA45`` leaves an M4 pad of 0.12 by 0.046 um on the rail::

    VDD VIA45_1_2_58_58  36.852 5.107 36.972 5.153
    VSS VIA45_1_2_58_58  36.660 5.377 36.780 5.423
    VDD VIA45_1_2_58_58  36.852 5.647 36.972 5.693

With M4 tracks 0.048 um apart and 0.024 um of spacing, each pad closes three tracks, and since the two straps of a
pair take alternate rails, a wire crossing the pair on M4 finds 3 of every 5.6 tracks closed, or 53%. Every wire
that runs west to east along the strip on M4 crosses a pair every 5.572 um, so the pairs are the strip's narrowest
places, and where the strip is busiest the detailed router runs out of iterations there.

Rows after the tree stage
-------------------------

The strip was also fullest where the markers were. Global placement left the strip at 68% (target density 0.75),
but the tree stage added 2,676 cells, 1,705 of them hold buffers (``HB4xp67``, 832 on scan inputs) and 926 clock
buffers, and the rows between 5 and 10 um came out at 87% to 101% of their area in 10 um bins (x from 10 to
190 um). Meanwhile the strip's upper corners beside the outer memories (x below 10 um and above 180 um, y above
15 um) stayed empty.

Why the ECO's second route ends worse
-------------------------------------

The ECO's first route is in effect a new route: after 1,117 new cells and 1,383 changed ones, 26,784 nets lose their
wires, and the router came down from 29,338 violations to 16 in its 15 iterations. The repair on the routed wires
then changed 62 cells, and the second route started from 5,704 violations among the first route's wires in the same
full rows. It was still falling when the cap stopped it (57, 56, 48 and 42 in its last four iterations), and the 42
it left are on the same strap pairs and at the same corner.

Fixes
-----

The grid. In the strip, each strap now has an M3 strap of 0.09 um under it along its ``VIA23`` column, so that every
rail still joins the grid at every pair, and keeps its ``VIA34`` and ``VIA45`` only on every fourth rail of its net.
The kept stacks are at the same heights in every pair, 2.16 um apart, so the M4 tracks they close are the same all
along the strip, and a pair now closes 6 of every 45 tracks (13%) instead of 53%. This took 6,230 vias off and added
69 M3 straps. The M5 straps, and so the supply pins, are as they were. The rails now reach the M5 straps through at
most 1.1 um of M3, at 7 ohm a micron against the 28 ohm a micron of the M1 and M2 rails together, and the static
drop did not change (below).

Placement. Global placement now pads every cell by one site on each side. Padded, bank-grt-10a put 148 um2 of
logic up the channels' mouths, and bank-grt-10c 118 um2 of flops, inverters and XNOR gates among the read gates, so
the channels are now blocked whole for global placement only. The blockages are removed before legal placement,
which would otherwise find the channels' end caps and taps out of their rows (bank-grt-10b), and the held read
gates keep their places. The strip now fills its upper corners, and after the tree stage the rows between 5 and
10 um are at 78% to 94%.

Results
-------

The global route came down from 494 to 203, and its M4 overflow in the strip's rows from 218 to 82, of which 15 are
now in the strap pairs' columns (175 before). The lowest row of gcells still holds 116::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              231605         96391           41.62%             1 /  0 /  2
    M3              351857        196453           55.83%             0 /  0 /  0
    M4              275363        133555           48.50%             5 /  0 / 198
    M5              258367         77435           29.97%             1 /  1 /  4

.. figure:: l2s_bank_grt10_congestion.png

   bank-grt-10d's global route, highest usage over capacity among M2 to M5 (made with
   ``flow/scripts/congestion.py``)

The route then ended clean after 7 of its 15 iterations (16,411, 2,978, 2,586, 122, 49, 32, 32, 0), and the
detailed router took 33 minutes against bank-pass9's 50. Both of the ECO's routes ended clean after 6 iterations,
the first from 20,373 and the second from 1,039 violations, and the whole ECO took about 64 minutes against
1 hour 48.

The worst setup path on the global route's parasitics is internal and 85 ps worse than bank-pass9's worst
(``_32041_`` to the output register ``_31867_``, -168.9 ps, with an ``AO21x1`` of 116.0 ps driving 31 um to
``_20025_``). The cells of that path stand where they stood in bank-pass9 (94 um of Manhattan distance along the path
against 86 um), so the loss lies in its wires or its sizes, and it was not traced further. The ECO's repair on the
routed wires took it off, and the setup TNS on the global route was better than bank-pass9's. The final database,
on its own extraction, reads::

    func SS: setup -25.8 (tns -32.2), hold 7.0 (tns 0.0)
    func FF: setup 84.5 (tns 0.0), hold 0.6 (tns 0.0)
    shift FF: setup 2331.6 (tns 0.0), hold 9.5 (tns 0.0)
    cells 30102  cell_area_um2 5395.4  utilization_pct 53.9

The worst setup path is again ``cmd_valid`` to the input gate's enable.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup SS, WNS / TNS (ps)
     - Hold FF (ps)
     - Overflow
     - Router markers
     - Cells
   * - bank-pass9
     - views, GDS
     - grt -84.3 / -2,436; route -93.3 / -2,740; final -32.0 / -508.1
     - grt -50.3; route -38.8; final +0.7 (shift -4.1)
     - 494
     - 8 after the route, 16 and 42 after the ECO's two routes
     - 30,030
   * - bank-grt-10d, bank-pass10
     - views, GDS
     - grt -168.9 / -1,522; route -167.8 / -1,803; final -25.8 / -32.2
     - grt -48.4; route -40.0; final +0.6 (shift +9.5)
     - 203
     - 0 after the route, 0 and 0 after the ECO's two routes
     - 29,025 after the tree stage, 30,102 final

The global-route and route figures are before any repair on those wires. The abstract's signal pins and outline
equal release-2's pin for pin (736 pins, 193.428 x 119.34 um). The views' clock-tree paths came down by about
10 ps from bank-pass9's:

.. list-table::
   :header-rows: 1

   * - ``max_clock_tree_path`` (ps)
     - release-2
     - bank-pass9
     - bank-pass10
   * - SS
     - 341.1
     - 366.6
     - 356.2
   * - TT
     - 268.7
     - 287.1
     - 276.9
   * - FF
     - 230.7
     - 244.4
     - 233.7

Sign-off
--------

bank-signoff-13 ran the placement, grid, static drop, routing, LVS, DRC, slack, clocks and electrical checks on
bank-pass10 (``--only``, verdict FAIL). Routing, LVS, DRC, clocks and electrical passed every item of their own, and
fail only because their rows in ``signoff/pending`` now have nothing under them:

.. list-table::
   :header-rows: 1

   * - Check
     - bank-signoff-11 or -12 (bank-eco-8b, bank-pass9)
     - bank-signoff-13 (bank-pass10)
   * - Routing
     - 5 markers, 4 shorts (bank-signoff-11)
     - 0 violations, 0 shorts, 0 of 27,850 nets open
   * - LVS
     - 2 shorts at quarter 2's channels (bank-signoff-11)
     - 0 shorts, 0 of 27,852 nets open
   * - DRC (48 of 240 windows)
     - 4 markers of M4.AUX.3 at quarter 2's lower mouth (bank-signoff-11)
     - passes
   * - Setup at SS
     - -32.3 ps from ``cmd_valid`` (80 endpoints, 528.8 ps in all)
     - -27.1 ps from ``cmd_valid`` to the input gate's enable (14 endpoints, 45.3 ps in all)
   * - Hold
     - passes (+0.7 ps at FF)
     - passes at every corner and mode (+0.6 ps)
   * - Port-register skew
     - 59.4 ps at SS on 2 of 719
     - passes, 33.2 ps at SS (``_34045_``)
   * - Clock slew at TT
     - 69.3 ps on one pin
     - passes, 32.3 ps
   * - Slew limit at SS
     - 3 pins, worst 0.349 ns
     - passes, worst 0.259 ns
   * - Static drop
     - 0.53% on VDD, 0.47% on VSS (release-2)
     - 0.52% on VDD, 0.46% on VSS

The layout-target check reads 53.9% utilization on bank-pass10's final database against the target of 52% (within
its two points), and the floorplan check passes on its global placement.

What failed or went unchecked
-----------------------------

- The pending rows for the bank's routing, LVS, DRC, clocks and electrical checks must go, and the slack row's figure
  must change to bank-signoff-13's, before the next whole run. This pass leaves ``signoff/pending`` as it was.
- bank-signoff-13 was no whole run. The function, logic, antenna, power, timing-setup and project checks were not
  run on bank-pass10, and DRC ran on 48 of the die's 240 windows.
- Setup still misses by 27.1 ps at SS, from ``cmd_valid`` to the input gate's enable, as in bank-pass9.
- The global route still overflows by 116 in its lowest row of gcells, under the cells, on port and clock nets. The
  route leaves no marker there, and it was not changed.
- The internal path from ``_32041_`` to ``_31867_`` read 85 ps worse on the global route than bank-pass9's worst,
  with its cells where they were. Its wires were not traced, and only the ECO's repair took it off.
- The tree stage's hold repair still adds about 1,800 hold buffers, 832 of them on scan inputs in bank-pass9, which
  is most of the strip's growth after placement. They were counted, not reduced.
- Only one placement and one grid were tried, so the share of each fix in the result is not known. The top has not
  been rebuilt on bank-pass10's views.

The whole sign-off
------------------

bank-signoff-14 ran every check on bank-pass10 with the pending rows as they
now stand. Only setup is open:

.. code-block:: text

    OPEN  slack        fail setup/func/SS: -0.027089 ns (at least 0), cmd_valid to u_input_gate.u_icg/ENA; 14 of 18459 endpoints miss
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       20 of 20 items passed
    figures: ... setup_slack_ns=-0.027089 hold_slack_ns=0.000566 ...
    SIGNOFF OPEN l2s_bank (not signed off): 27 passed; open: slack
