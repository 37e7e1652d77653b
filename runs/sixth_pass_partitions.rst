Sixth pass: the partitions
==========================

The sixth pass rebuilds ``l2s_bank`` and ``l2s_tag`` from their synthesized
netlists, inside the fifth pass's outlines (193.43 x 119.34 um and
69.98 x 117.45 um) and with every signal pin where it was in bank-pass5's and
tag-pass5's abstracts, so that the new views drop into the top that is being
built on those. It goes after the misses of bank-signoff-7 and tag-signoff-8
at their causes, and gives the bank an ECO that finishes. Figures are the
flow's own at SS and FF, on global-route or extracted parasitics, unless a
sign-off run is named.

The bank's pin edge
-------------------

Every signal pin of the bank stands on its south edge on M5, 0.384 um tall.
The grid's M5 straps ran to the die's edge (``-extend_to_boundary``) and ended
0.072 um above the pins' tops. The narrower channels of the fifth pass moved
the pins, and 81 of the 736 now stand under a strap or within 0.072 um of one
in x. Such a pin can't leave north on M5, and the band below the rows gave the
router only the die margin to step aside in. bank-pass5's route kept 113 of
its 194 markers there::

    violation type: Metal Spacing
        srcs: net:VSS net:cmd_row[8]
        bbox = (98.0640, 0.4190) - (98.0880, 0.4560) on Layer M5

No choice of strap offset keeps a 0.31 um strap pair clear of pins that stand
0.14 to 0.31 um apart, so the pins stay and the straps stop short of them. The
rows now start two rows higher (``settings(pin_edge_rows)``), the straps end
at the rows, and a pin under a strap steps aside on M4 in the 0.67 um band
between. The bottom rail keeps its via to the straps. The die, the macros and
the strip's top do not move.

.. list-table::
   :header-rows: 1

   * - Bank
     - Straps start (um)
     - Nearest strap to a pin (um)
     - Route markers at the south edge
   * - bank-pass5
     - 0.456
     - 0.072
     - 113 of 194 (10 iterations)
   * - bank-pass6
     - 1.057
     - 0.673
     - 0 of 22 after the route (15 iterations), 0 of 13 after the ECO

The straps are also the bank's supply pins. In the top's grid as built on
bank-pass5's views, the first M8 strap over banks 0 and 1 lies 0.52 to
2.12 um from their pin edge and now overlaps the bank's straps over 1.07 um,
which holds the eight-cut stacks. Over banks 2 and 3 the first lies 1.18 to
2.78 um in and overlaps them whole. The far ends of the straps stop 0.53 um
short of the die's edge and still cross the nearest M8 strap on that side.
Every M5-M8 connection of the top should therefore still land, but the top was
not rebuilt on the new views in this pass.

Two rows fewer in the strip pushed the placer's spill into the channels from
758 to 1,791 movable cells at the fifth pass's density of 0.70 (bank-grt-7a), and
the global route overflowed 24,892, mostly on M2 and M3 across the macros.
At 0.75, a density that bank-grt-6h, -6i and -6k had already routed, 678
cells stay in the channels (bank-grt-7b), fewer than in bank-pass5.

The spared channel nets
-----------------------

The placement's repeaters spare every net with a pin above the strip, and the
route ran those nets far longer than their estimates. On bank-pass5's route,
a read gate's output down its channel (``AO22x1``) went from 10.8 fF estimated
to 53 fF extracted, and the write data net behind an ``INVx1`` from 8.0 to
59.5 fF. The slew at ``channel_buffer_487/A`` reached 1,219 ps and the
joining gates' inputs 780 to 1,144 ps, and the worst path ran through a
channel buffer with 128 loads into a read gate::

     Cap   Slew  Delay   Time   Description
    61.4  262.2   81.0  605.6 ^ channel_buffer_445/Y (BUFx4_ASAP7_75t_R)
    53.0  712.2  189.7  962.9 ^ _18516_/Y (AO22x1_ASAP7_75t_L)
         1144.0  335.6 1298.4 ^ _18803_/B (OR2x2_ASAP7_75t_L)
                        -260.8   slack (VIOLATED)

The drivers of the spared nets are now sized at placement for the route
rather than the estimate: one step up from 20 um of pin span and two from
50 um (``AO22x2``, ``INVx3``/``INVx4``, ``BUFx4``, ``SDFHx2``/``SDFHx3``), and a
channel buffer of more than 32 loads is a ``BUFx12f``. No repeater goes into a
channel. bank-grt-7b sized 571 drivers in the first round of repair and 2 in
the second.

.. list-table::
   :header-rows: 1

   * - Bank (global route)
     - Change
     - Setup SS (ps)
     - Hold FF (ps)
     - Overflow
   * - bank-pass5
     - fifth pass
     - -379.9 (TNS -2,789)
     - -101.0
     - 629
   * - bank-grt-7a
     - rows two higher, straps short of the pins, spared drivers sized
     - -624.8
     - -693.0
     - 24,892
   * - bank-grt-7b
     - as 7a, density 0.75 (taken, and continued as bank-pass6)
     - -119.7 (TNS -1,339)
     - -78.2
     - 519

The overflow left in bank-grt-7b is 440 on M4, 55 on M2, 27 on M5 and 13 on M3.
It lies in single gcells of the strip crossed by the grid's M5 straps, whose
M2-M5 via stacks at every rail take M3 and M4 tracks (the congestion report
gives those gcells 10 to 15 tracks, at x = 43.9, 54.7, 135.7, 146.5 and
151.6 um, every one a strap's position), and at the check stack's channel
mouth. It was not taken further. bank-pass6's detailed route ended with 22
markers, none at the south edge, at the macro edges in quarter 2's channels
and the check stack's.

The bank's utilization is 50.3% after the tree (5,033 um2 of cells over
22,643 um2 of core less 12,640 um2 of macros) and 51.1% on the final layout
(5,113 um2), against 49.9% in bank-pass5. The two rows took 104 um2 off the
core, and the ECO's hold buffers added the rest.

The bank's ECO
--------------

bank-pass5's ECO added 1,065 cells. On a copy of its routed database
(bank-eco-7a) they were 812 hold buffers for 1,203 endpoints, 40 repair
buffers for 91 slew misses, and 7 delay cells at the chains' first SI pins.
The hold misses at FF are real on the routed clock: over 77 of the worst
endpoints, the routed capture clock came 35.2 ps later than its placement
estimate and the launch clock 25.9 ps later, so slack fell by 13.1 ps on
average and by up to 44 ps where the capture leaf took more of the route's
delay. The leaves' wires are not detoured overall (8,365 fF extracted against
7,332 fF estimated, 15 of 297 leaves over 1.5 times). The clock is estimated
as M5 and routed on M4 and M5 in the strip, and the difference falls unevenly
on the leaves.

The old ECO took the wires off every net of a changed cell's row neighbours,
8,271 nets, and had 35,238 markers after its first iteration. With only the
changed cells' nets (2,592), bank-eco-7a still had 30,180, then 13,921 and
12,324 after the third iteration, when it was stopped. This router routes the
whole block again in its first iteration either way, in as much time as the
block's own route. So the ECO now takes the wires off every signal net and
routes the block from its guides, new ones for the changed nets, much as the
block's own route starts (25,076, 5,817 and 5,146 markers in bank-pass5's
first three iterations). Clock nets keep their wires. The wires have to go after the incremental global route:
taken off before it, in bank-pass6's first ECO, it routed every net again and
had not ended after 27 minutes.

bank-pass6's ECO started from setup -82.6 ps at SS and hold -66.4 ps at FF
(bank-pass5: -260.8 and -81.4 ps). It added 780 cells, 591 of them hold
buffers for 1,311 endpoints, 22 repair buffers and 8 delay cells, and its
route went from 28,103 markers to 4,388 after the second iteration and to 13
after the fifteenth. The whole ECO took 41 minutes at five threads, 36 of
them in the route. Hold repair stopped short (RSZ-0064), and a second pass
after the slew repair found 397 endpoints and added nothing::

    final |       0 |     591 |            0 |    +0.4% | -45.124 | -4984.475 | _31876_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The final report reads setup -20.4 ps at SS (TNS -188.4 ps) and hold -17.9 ps
at FF (TNS -1,597 ps), from ``cmd_data[254]`` into an input register whose
gated leaf comes 59 ps after the port's reference register. The flow's own
check lists no pin over the slew or capacitance limits, where sign-off finds
116 over the slew limit (below).

The tag
-------

tag-pass5's second build (commits 07d397e and 95d7106) came out worse than its
first (cc84f0f): setup -108.1 against -73.4 ps at global route, and -99.4 ps
on the layout. Only the tap buffers change anything before the ECO. The tag
has no tree net early enough for a tap buffer's 25 ps, so its register files
came later with the buffers (221.7 to 231.0 ps at SS, against 209.5 to
211.0 ps and a target of 202.4 ps). Their read address, fed from the issue
ports, then needed more hold, and the ECO repaired the ports' hold against a
minimum input delay 20 ps lower. The second build's worst path ran through
two such buffers::

    138.9 1088.9 ^ hold4655/Y (BUFx2_ASAP7_75t_R)
     99.0 1187.9 ^ place2424/Y (BUFx2_ASAP7_75t_R)
      0.4 1188.2 ^ u_arrays.g_pair[2].u_tag.u_macro/raddr_in[1] (fakeregfile_128x64)
            -99.4   slack (VIOLATED)

The tap buffers are now a level's choice (``settings(memory_tap_buffer)``),
taken by the bank and not by the tag, and the lower input delay is gone.
tag-pass6's tree and global route came out exactly as tag-grt-6e's (setup
-73.4 ps, registers' mean 251.1 ps at SS).

The ECO was then mended one step at a time on tag-pass6's routed database:

.. list-table::
   :header-rows: 1

   * - Tag ECO (final report)
     - Change
     - Setup SS (ps)
     - Hold FF (ps)
   * - tag-eco-7a
     - slew repaired again after hold, one ``HB4xp67`` at each chain head
     - -2.9 (scan_in[2] to its first SI)
     - -12.7 (a register file's ``wmask_in``)
   * - tag-eco-7b
     - as 7a, hold repaired again after the second slew repair
     - -2.8
     - -7.7 (read address from ``iss_source[1]``)
   * - tag-eco-7c
     - as 7b, a chain head's cell made smaller while it leaves under 25 ps of setup
     - +6.8
     - -6.5
   * - tag-pass6
     - as 7c, wires taken off after the incremental global route
     - +6.0
     - -7.0 (the same read address)

In tag-eco-7a the second slew repair had sized ``hold4470``, one of the five
slow hold buffers of tag-signoff-8, up to a ``BUFx3``, which took 13 ps of
hold from a register file's write mask, so hold is repaired once more after
it. The ``HB4xp67`` in front of scan_in[2]'s first flop took 84 ps at SS
against the 52 ps we had counted on. Four chain heads now take an
``HB3xp67``. What is left is the read address from ``iss_source[1]``, which
the setup repair sized up (``BUFx12f``) after hold was repaired.

Full runs
---------

bank-pass6 is bank-grt-7b's build carried on from its global route, with
``ROUTE_ITERATIONS=15`` on the command line for the route and the ECO. Its
first ECO, which took the wires off before the incremental global route, was
stopped after 27 minutes in that step. tag-pass6 ran from the floorplan to its
views, and its ECO was run four times on the same routed database (the
table above), the last with the committed script.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup SS, WNS / TNS (ps)
     - Hold FF (ps)
     - Overflow
     - Route markers
     - Die (um2), utilization
   * - bank-grt-7a
     - global route
     - -624.8 / -281,423
     - -693.0
     - 24,892
     - not run
     - 23,084
   * - bank-grt-7b
     - global route
     - -119.7 / -1,339
     - -78.2
     - 519
     - not run
     - 23,084, 50.3% after the tree
   * - bank-eco-7a (bank-pass5's route)
     - ECO, stopped in its route
     - not measured
     - not measured
     - not run
     - 12,324 after 3 iterations
     - 23,084
   * - bank-pass6
     - views
     - -20.4 / -188.4
     - -17.9
     - 519
     - 22 after the route, 13 after the ECO
     - 23,084, 51.1%
   * - tag-pass6
     - views
     - +6.0 / 0
     - -7.0
     - 0
     - 0 after the route and the ECO
     - 8,219, 54.0%

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - bank-signoff-7 (bank-pass5)
     - bank-signoff-8 (bank-pass6)
     - tag-signoff-8 (tag-pass5)
     - tag-signoff-9 (tag-pass6)
   * - Die (um2), utilization
     - 23,084, 49.9%
     - 23,084, 51.1%
     - 8,219, 53.9%
     - 8,219, 54.0%
   * - Setup at SS
     - -260.8 ps (34 endpoints)
     - -20.5 ps from ``cmd_data[252]`` (15 endpoints)
     - passes
     - passes (+6.0 ps)
   * - Hold
     - -81.4 ps at FF (840 endpoints)
     - -17.9 ps at FF (174 endpoints), -8.9 ps at TT (82)
     - -22.5 ps at SS, -18.8 ps at FF, at the chains' first SI pins
     - -7.3 ps at FF, read address from ``iss_source[1]`` (3 endpoints)
   * - Clock slew at TT
     - 235 ps on 624 pins
     - 249.5 ps on 478 pins
     - passes
     - passes
   * - Slew and capacitance at SS
     - 575 and 7 pins
     - 116 pins (worst 0.72 ns at joining gates), 1 pin
     - 5 slew pins (hold buffers, 0.384 ns)
     - passes
   * - Static drop
     - 0.48%
     - 0.48%
     - 0.85%
     - 0.85%
   * - Router markers, LVS
     - 194, 10 shorts
     - 14, 3 shorts (5 in the routing check)
     - 0, clean
     - 0, clean
   * - DRC (sampled windows)
     - 64 markers in 6 rules (48 of 240)
     - passes (48 of 240)
     - passes
     - passes
   * - Verdict
     - FAIL, 21 passed
     - FAIL, 21 passed (drc's pending row, electrical without its row, record), open: routing, lvs, slack, clocks
     - FAIL, 24 passed
     - OPEN, 27 passed, open: slack

bank-signoff-8 ran with pending rows written ahead of it from the flow's final
report. That report lists no slew misses where sign-off finds 116, so the
bank's electrical row had been taken out, and the drc row was left in though
nothing failed under it. The rows now follow bank-signoff-8. The drc, slack
and electrical checks were run again with them and with ``--record``
(SIGNOFF PARTIAL, drc passes, slack and electrical open), which renewed the
bank's setup and hold figures in ``runs/signoff.csv``. The fifth pass's
``l2s_bank:drc`` row is gone, and ``l2s_tag:electrical`` with it.

Whole runs from the committed scripts
-------------------------------------

Each stage's inputs were stamped again with the merged scripts, on copies of
bank-pass6's and tag-pass6's builds, with the flow's commands replaced by ones
that fail. Every stage through ``final`` matched, so this commit's scripts
give these layouts; only the GDS step ran again, since it now drops repeated
shapes (gds-repeats-2). The whole sign-off then ran on those streams:

.. code-block:: text

    SIGNOFF OPEN l2s_bank (not signed off): 23 passed; open: routing, lvs, slack, clocks, electrical     (bank-signoff-9)
    SIGNOFF OPEN l2s_tag (not signed off): 27 passed; open: slack                                        (tag-signoff-10)

Their figures are bank-signoff-8's and tag-signoff-9's, and the bank's record
check passes on the renewed figures. Our own scan shift passes through the
bank's 8 chains (8,580 flops, scan-bank-6) and the tag's 6 chains (3,721
flops, scan-tag-6) of these final netlists.

Cells by kind and the views' clock-tree paths
---------------------------------------------

From the final reports, fill left out:

.. list-table::
   :header-rows: 1

   * - Cells
     - bank-pass5
     - bank-pass6
     - tag-pass5
     - tag-pass6
   * - Synthesized
     - 20,037
     - 20,037
     - 14,805
     - 14,805
   * - Clock gates (from synthesis)
     - 27
     - 27
     - 92
     - 92
   * - Tie
     - 0
     - 0
     - 2
     - 2
   * - Taps
     - 3,829
     - 3,818
     - 2,430
     - 2,430
   * - Clock buffers
     - 441
     - 436
     - 457
     - 457
   * - Hold buffers
     - 1,164
     - 1,833
     - 547
     - 559
   * - Repair buffers (ports, channels, repeaters, slew, setup)
     - 2,329
     - 2,320
     - 1,802
     - 1,816
   * - Total
     - 27,827
     - 28,471
     - 20,135
     - 20,161

bank-pass5 had no ECO. The bank's taps are 11 fewer with the two rows.

The views give rising edges, in ps:

.. list-table::
   :header-rows: 1

   * - View
     - bank-pass5
     - bank-pass6
     - tag-pass5
     - tag-pass6
   * - ``max_clock_tree_path``, SS
     - 360.1
     - 330.1
     - 326.4
     - 327.1
   * - ``max_clock_tree_path``, TT
     - 290.7
     - 260.5
     - 256.3
     - 256.9
   * - ``max_clock_tree_path``, FF
     - 251.6
     - 225.2
     - 217.3
     - 217.7
   * - ``min_clock_tree_path``, SS
     - 192.3
     - 178.8
     - 190.6
     - 192.0

The bank's view is 30 ps shorter at SS, so the top, which pads its registers to
bank-pass5's 360.1 ps, will need its balance redone on these views. The tag's
is within a picosecond of tag-pass5's, since its tree is the same. Every signal
pin's layer and rectangle in both new abstracts is as in bank-pass5's and
tag-pass5's, and so are the outlines. Only the bank's supply pins changed:
they now run from 1.057 um to 118.809 um.

What failed or went unchecked
-----------------------------

- The bank's route and its ECO's route were capped at 15 iterations on
  make's command line (``ROUTE_ITERATIONS=15``). The flow's own cap for the
  bank stays at 64. The ECO's route ended with 13 markers (14 in sign-off)
  and 3 LVS shorts, at the mouths of quarter 2's two channels (x = 59.1 and
  167.8 um), where channel nets meet the macros' M4 pins, and at the check
  stack's read data. bank-signoff-7 had markers at the same mouth at 59.3 um.
  Their cause was not traced.
- The bank's global route still overflows 519, mostly on M4 in the gcells
  that the grid's via stacks narrow. The grid was not changed for it.
- The bank's hold repair stopped short (RSZ-0064): 174 endpoints at FF, the
  worst of them input registers behind the ``cmd_data`` ports, and 15 setup
  misses from the same ports at SS. The hold misses come from the routed clock, which is
  26 to 35 ps slower than its M5 estimate at FF and unevenly so. That was
  measured on bank-pass5's route and not mended.
- Slew at SS is over the limit on 116 of the bank's pins, at the joining
  gates fed by the read gates' channel nets, which the ECO's own repair saw
  as 59. Clock slew at TT is 249.5 ps on 478 pins.
- The tag misses hold by 7.3 ps at FF on 3 read-address endpoints from
  ``iss_source[1]``, which the ECO's setup repair sized up after hold repair.
- bank-eco-7a was stopped after three iterations of its route, and bank-pass6's
  first ECO in its incremental global route. tag-eco-7a to -7c ran earlier
  versions of the ECO script on tag-pass6's routed database. Only tag-pass6's
  last ECO ran the committed one.
- The top was not rebuilt on the new views. The bank's supply pins now start
  1.057 um from its pin edge. The landing of the top's M5-M8 stacks was worked
  out from the top's grid as built on bank-pass5's views, and not run on the
  new ones.
- DRC ran on 48 of the bank's 240 windows and 36 of the tag's 84, as sign-off
  draws them.
- ``tests/layout_targets`` (layout-targets-4) passed on bank-pass6's and
  tag-pass6's final databases, at 51.1% and 54.0%, with top-pass4's layout
  from the main build for the top's and the slice's figures.
