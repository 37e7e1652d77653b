Ninth pass: the bank's open items
=================================

This pass takes the bank's six open rows of bank-signoff-11 back to their causes: quarter 2's channel mouths
(router markers, LVS shorts and DRC), the slack from the command ports, port-register skew and the slew limit.
The bank keeps its outline and every signal pin's layer and rectangle, compared pin by pin against release-2's
abstract. Its supply pins are the grid's M5 straps, which did not move. Figures are the flow's own at SS and FF
unless a sign-off run is named.

bank-pass9 was built with this commit's scripts from the floorplan on, starting from a copy of release-2's bank
folder. bank-grt-9a to -9c were its trials to global route in the same folder, and bank-grt-9d is the global route
that bank-pass9 continued from.

Quarter 2's mouths
------------------

The lower mouth's markers stand where channel 2's read gates send their outputs west into the strip, towards the
joining gates midway between channels 1 and 2. The global route takes them out of the channel on M4 in the strip's
top rows and down on M3 in the gcell column at 58.7 to 59.3 um (``u_array.pair_23[2]``, guide
``M4 59.28 33.63 62.70 34.20``, then ``M3 58.71 31.35 59.28 32.49``). The strap pair at 58.948 to 59.260 um crosses
``u_low``'s pin edge right there, and its M2-M5 stacks (``VIA23``, an M3 patch, ``VIA34`` and ``VIA45`` at every
rail) fill that column's M3 and M4 in the top rows::

    VDD via VIA45_1_2_58_58 59.140 33.727 59.260 33.773
    VDD via VIA34_1_2_58_52 59.154 33.733 59.246 33.767
    VSS via VIA45_1_2_58_58 58.948 33.997 59.068 34.043

The grid's pitch of 5.572 um puts a strap pair across five pin edges at a mouth (25.6, 59.0, 92.4, 125.8 and
176.0 um). ``flow/pdn/l2s_bank.tcl`` now takes the stacks out of the strip's top eight rows within a micron of
every pin edge (160 shapes), and those rails reach the grid along M1 and M2 from the next pair, 5.6 um away. The
straps themselves, and so the supply pins, stay as they were.

The upper short is of a different kind. ``u_array.pair_23[242]`` runs from its read gate at (171.8, 67.6) um to a
joining gate at (149.3, 32.3) um, and its guide holds M5 in the gcell column at 167.58 to 168.15 um, which
straddles ``u_high``'s pin edge at 167.78 um. M5 is free over the macros, so the router ran the net down just
inside the macro and dropped through V4 at 167.68 um onto the macro's M4 pins and supply bar::

    Short/M4: VDD and u_array.pair_23[242] at 167.692 58.812 um
    Short/M4: u_array.g_quarter[2].u_high.read_data[84] and u_array.pair_23[242] at 167.808 58.812 um

A band of 0.48 um along every macro's pin edge, inside the macro, is now kept free of M5, so that a net can leave
M5 only outside the macro. The band is set in the grid's script after the straps are drawn, so that it does not
cut them.

The command ports
-----------------

In bank-signoff-11 the input registers sat 15.9 ps after the registers' mean at SS on average and 10.2 ps at FF,
and the latest, ``cmd_addr[2]``'s among them, 44.4 ps and 35.5 ps after it. Each half of the input gate's tree
was one BUFx16f driving 17 leaves over 85 to 97 um of strip (``clkbuf_1_0_0_input_clk``, 66.4 ps at SS, and the
far leaf behind it 62.2 ps). Wire delay is the same at both corners, so the far registers lose more against the
mean at FF, where hold from the port is judged, than at SS. The sign-off paths show the trade::

    cmd_addr[2] -> _33857_  hold at FF -15.0 ps, setup at SS +55.6 ps
    cmd_data[75] -> _33979_ setup at SS -55.8 ps, hold at FF +60.2 ps

The hold misses had 20 to 55 ps of setup at SS, less than the 70 ps the ECO's mending asks for. The setup misses
had hold to spare, through hold buffers that the ECO sized on estimates. The ECO's step-down of such buffers did
nothing, because it looked only for LVT delay cells and repair had used ``HB4xp67_ASAP7_75t_R`` (``hold4379``).

``cts.tcl`` now cuts the nets above the input gate's leaves into runs of at most 50 um
(``settings(input_branch_span)``), each with a copy of its buffer. The first trial put each copy at its run's
middle, so that the net above them ran 142 um along the strip's bottom, where M4 is full, and the global router
took it up to the strip's top and back (bank-grt-9c: the branch buffer 142.2 ps at SS, input registers up to
94.5 ps after the mean). The copies now stay within the span of the branches they join. The ECO's step-down now
takes each delay cell's own threshold flavour, and after its first route the ECO repairs slew, mends hold and
steps hold buffers down again on its own extracted wires (``settings(routed_repair)``).

Port-register skew
------------------

The five port registers over the limit hang on the ungated registers' branch, below a chain of seven delay buffers
that the tree builder balanced before the leaves were cut. The cuts then made the gated branches later, and the
routed wires later still, which the chain does not share. Judged on the tree's own estimates these registers are
only about 16 ps early (``_32212_`` at -16.2 ps in release-2's tree, -57.4 ps on its global route, -48.7 ps in
bank-signoff-11). A port register more than 15 ps before the mean on those estimates now gets a BUFx12 in front
of its clock pin, one for each leaf, where its launched paths keep 50 ps of setup (``settings(port_lead)``). The
first trial found no output register, since an output register reaches its port through an inverter and the
port's buffer (bank-grt-9b, 6 registers padded). With both paths followed, 179 port registers got 18 pads.

The slew limit
--------------

The pins over the limit are channel buffers' inputs and the INVx1 that drive them. Such a net joins two channels'
buffers along the strip's top rows, for example ``u_array.write_data[172]`` from ``_17437_`` at 141.3 um to buffers
at 126.5 and 167.9 um. The placement's sizing for the route's length covered only nets with a pin above the strip,
and now also covers the nets into channel buffers (255 drivers sized up).

Global route
------------

.. list-table:: Port registers against the mean on global-route parasitics (our own count, ps)
   :header-rows: 1

   * - Run
     - Input registers at SS
     - Input registers at FF
     - Output registers at SS
     - Overflow
   * - release-2
     - -57.0 to +50.4 (average +18.6)
     - -41.5 to +40.5 (+11.8)
     - -57.4 to +14.8
     - 559
   * - bank-grt-9a
     - -63.7 to +8.0 (-9.9)
     - -46.9 to +0.8 (-15.0)
     - -65.8 to +21.0
     - 682
   * - bank-grt-9b
     - -41.2 to +18.0 (-4.4)
     - -34.5 to +9.0 (-11.1)
     - -69.0 to +9.4
     - 732
   * - bank-grt-9c
     - -42.5 to +94.5 (+37.3)
     - -35.7 to +76.8 (+26.7)
     - -46.1 to +37.9
     - 595
   * - bank-grt-9d
     - -37.8 to +14.2 (-17.4)
     - -35.5 to +12.3 (-18.3)
     - -41.3 to +29.6
     - 494

bank-grt-9a had every change but the pads (a limit of 30 ps on the estimates found none), bank-grt-9b the pads
without the output registers, and bank-grt-9c and -9d only rebuilt the tree on 9b's placement. The overflow moved
between 494 and 732 with changes that touched only the tree, so these runs do not show whether the grid's changes
in the mouths took overflow off or added to it. In every trial it stays in the strip's top rows between channels
1 and 2, on M4.

After the route and in the ECO
-----------------------------

bank-pass9's route ended with 8 markers after its 15 iterations (release-2's: 11). None stands at the lower
mouth's stacks or at ``u_high``'s pins. Two are M2 and M3 spacing from ``u_array.pair_23[77]`` to ``u_low`` itself,
at its lower corner on channel 2 (59.07, 34.56 to 34.72 um), and six are rechecks of one strip net (``net2263``,
137.5, 8.9 um). On the route's own extraction the port registers stood within the limit::

    inputs  at SS -30.2 to +8.6 ps from the mean (312.3 ps), at FF -29.6 to +7.4 ps
    outputs at SS -32.8 to +26.4 ps,                          at FF -25.7 to +21.3 ps

Hold from the ports at FF was down to 35 endpoints (-6.0 ps, ``cmd_data``), but setup from the ports now missed
by up to 75.9 ps at SS (``cmd_inject[2]``), through the HB4xp67_ASAP7_75t_R that the tree stage's hold repair had
put in while its estimates still had the input registers after the mean. Those cells had 46 ps of hold to spare at
FF. The ECO's first repair stepped six of them down. After its first route, on its own extracted wires, it read::

    routed eco SS: setup -28.6 (tns -372.1), hold 8.8 (tns 0.0)
    routed eco FF: setup 89.0 (tns 0.0), hold -7.4 (tns -182.6)
    eco: 35 delay cells at endpoints under 2 ps on the routed wires
    eco: 29 steps down on hold buffers of paths short of setup on the routed wires

against bank-eco-8b's -45.5 ps (TNS -157.1) at SS and -21.5 ps (TNS -1,533.5) at FF. The slew repair on the
routed wires found nothing to do. The ECO's first route ended with 16 markers and its second with 42, many of them
in the strip near 37 and 54 um, beside the grid's stacks, and six again at ``u_low``'s corner on channel 2
(``u_array.pair_23[94]`` and ``[102]``, two channel nets, 58.99 to 59.24 um, 34.20 to 34.73 um). The ECO took
1 hour 48 minutes at four threads. The final database, on its own extraction, reads::

    func SS: setup -32.0 (tns -508.1), hold 8.8 (tns 0.0)
    func FF: setup 75.5 (tns 0.0), hold 0.7 (tns 0.0)
    shift FF: setup 2353.4 (tns 0.0), hold -4.1 (tns -4.1)
    cells 30030  cell_area_um2 5389.3  utilization_pct 53.9

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup SS, WNS / TNS (ps)
     - Hold FF (ps)
     - Overflow
     - Router markers
     - Cells
   * - bank-eco-8b (bank-signoff-11)
     - views, GDS
     - -55.8 / -296.7
     - -15.0 (132 endpoints)
     - 559
     - 5
     - 29,451 (release-2)
   * - bank-grt-9a
     - global route
     - -125.6 / -3,651
     - -70.4
     - 682
     - not run
     - not counted
   * - bank-grt-9b
     - global route
     - -108.0 / -3,043
     - -44.8
     - 732
     - not run
     - not counted
   * - bank-grt-9c
     - global route
     - -66.3 / -1,566
     - -78.6
     - 595
     - not run
     - not counted
   * - bank-grt-9d, bank-pass9
     - views, GDS
     - grt -84.3 / -2,436; route -93.3 / -2,740; final -32.0 / -508.1
     - grt -50.3; route -38.8; final +0.7 (shift -4.1, one endpoint)
     - 494
     - 8 after the route, 42 after the ECO
     - 30,030

The global-route and route figures are before any repair on those wires. In bank-grt-9d to the route, the
worst setup path is internal (``_32119_`` to ``_31867_``, behind a 99.5 ps leaf of ``raw_clk``), and so is
the worst hold.

The views' clock-tree paths
---------------------------

The abstract's signal pins and outline equal release-2's pin for pin (736 pins, 193.428 x 119.34 um). The
padded port registers and the branch copies made the block's latest registers later:

.. list-table::
   :header-rows: 1

   * - ``max_clock_tree_path`` (ps)
     - release-2 (bank-eco-8b the same)
     - bank-pass9
   * - SS
     - 341.1
     - 366.6
   * - TT
     - 268.7
     - 287.1
   * - FF
     - 230.7
     - 244.4

The top pads its partitions' clock pins to these, and has not been balanced to the new views.

Sign-off
--------

bank-signoff-12 ran only the slack, clocks and electrical checks on bank-pass9 (``--only``, verdict PARTIAL):

.. list-table::
   :header-rows: 1

   * - Check
     - bank-signoff-11 (bank-eco-8b)
     - bank-signoff-12 (bank-pass9)
   * - Setup at SS
     - -55.8 ps from ``cmd_data[75]`` (32 endpoints)
     - -32.3 ps from ``cmd_valid`` to the input gate's enable (80 endpoints)
   * - Hold
     - -15.0 ps at FF from ``cmd_addr[2]`` (132 endpoints)
     - passes at every corner and mode (+0.7 ps)
   * - Port-register skew
     - 48.7 ps at SS on 5 of 720
     - 59.4 ps at SS on 2 of 719, 47.3 ps at TT on 1
   * - Clock slew at TT
     - passes (40.0 ps)
     - 69.3 ps on one pin
   * - Slew limit at SS
     - 25 pins, worst 0.359 ns
     - 3 pins, worst 0.349 ns

What failed or went unchecked
-----------------------------

- bank-pass9 has had no whole sign-off run. bank-signoff-12 judged only slack, clocks and electrical, and
  routing, LVS, DRC and the rest were not run on it. The LVS and DRC rows in ``signoff/pending`` still give
  bank-signoff-11's figures, and the routing row the flow's own count.
- Port-register skew still fails: 59.4 ps at SS on 2 of 719 registers (``_32211_`` at 258.9 ps, mean 318.3 ps),
  47.3 ps at TT on one. ``_32211_`` is on the ungated chain beside the padded ``_32212_`` and was not found as a
  port register at the tree stage. One clock pin is over the clock-slew limit at TT (69.3 ps, ``_32161_/CLK``),
  which passed before. Neither was traced.
- The ECO's second route left 42 markers (bank-eco-8b: 5), so routing, LVS and DRC at the mouths are no better
  and likely worse. The stacks' removal cleared the short at 59.0 um from the route, but the corner of ``u_low``
  on channel 2 is still crowded.
- Setup misses by 32.3 ps at SS, now at the input gate's check from ``cmd_valid``, whose gate is clocked earlier
  with the input registers. The flow's own extraction also read a hold miss of 4.1 ps at FF in shift, which
  sign-off does not see.
- The lower mouth is not clear: the route left two spacing markers between a read gate's output and ``u_low``'s
  corner on channel 2, a place the stacks' removal does not reach.
- The overflow's spread between trials that changed only the tree (494 to 732) hides the grid's own effect on
  it. Its cause in the strip's top rows between channels 1 and 2, where 256 read outputs meet 128 joining gates
  in a block 16 um wide, was not taken further.
- The input gate's branch cut leaves the tree builder's estimates behind: on them the input registers still read
  15.6 ps after the mean, so the tree stage's hold repair put in delay that setup later had to give back.
- The padding's limit of 15 ps is set against the estimates' view of a spread that the route doubles; it was
  judged on one global route and one route.
