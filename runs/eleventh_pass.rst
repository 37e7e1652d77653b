Eleventh pass: the bank's input gate, the top's ECO in place, and the top routed on its partitions' views
==========================================================================================================

This pass takes the bank's last miss to its cause, gives the top an ECO that
routes nothing again, and routes the top on this pass's scripts twice: once on
release-3's routed top taken over to new partition views, and once built from
the floorplan on those views. Figures are the flow's own at SS and FF unless a
sign-off run is named. Trial builds ran from worktrees of the commits named,
with their folders outside the repository.

The bank's input gate
---------------------

bank-signoff-14 left setup open on one path only, at the gating check of the
input clock gate:

.. code-block:: text

    cmd_valid (in)                                0.9950
    input1857/Y (BUFx6f_ASAP7_75t_SL)              1.0114
    u_input_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)     1.0116   data arrival
    clkbuf_input_gate2916/Y (BUFx4_ASAP7_75t_L)    1.0716
    u_input_gate.u_icg/CLK                         1.0717
    library setup time                            -0.0591
    slack (VIOLATED)                              -0.0271

The port's data arrives 665 ps after the budgets' reference register (clocked
at 325 ps at SS), and the gate is clocked at 129 ps, behind one BUFx4 that
the tree stage puts on its clock pin. The regular-threshold ICGx1 needs 58 ps
of setup at this slew; the low-threshold one 42 ps and the super-low one 34 ps
(the kit's SS Liberty). probe-11 read the check as sign-off reads it, on
bank-pass10's final layout, one corner to a session, with the gate and its
buffer swapped in place:

.. list-table::
   :header-rows: 1

   * - Gate, buffer on its clock pin
     - Enable setup, SS
     - Worst setup, SS
     - Worst hold, FF
   * - ICGx1 R, BUFx4 L (as built)
     - -27.1 ps
     - -27.1 ps
     - +0.6 ps
   * - ICGx1 SL, BUFx4 L
     - -2.9 ps
     - -14.2 ps
     - -0.1 ps
   * - ICGx1 SL, BUFx4 R
     - +3.4 ps
     - -7.3 ps
     - +0.6 ps
   * - ICGx1 SL, BUFx8 R
     - +0.9 ps
     - -10.4 ps
     - +0.6 ps
   * - ICGx1 SL, BUFx2 L
     - -7.4 ps
     - -18.6 ps
     - -3.2 ps

The fast gate's clock-to-output is some 11 ps shorter, so the input
registers behind it moved that much earlier and their own port paths, already
3.4 ps short, lost it. The tree stage now swaps the gate to the fastest
flavour and puts two BUFx2 on its clock pin, some 36 ps at SS against the
BUFx4's 24 ps, which keeps the registers within a few ps of where they were
and gives the gate about 35 ps more than before (``flow/scripts/cts.tcl``).
Parasitics are estimated again after the swap: ``insert_buffer`` stopped on
``EST-0104`` without it.

The remaining 3.4 ps at ``cmd_inject[28]`` is a port path through a hold
buffer: sign-off launches port paths 4 to 6 ps later than the ECO reads them
(the reference's offset at SS, ``reference_offset``), and the ECO eased hold
buffers only on paths that it read short of setup. It now adds the offset to
the setup of paths from the ports before it eases their hold buffers.

bank-11 is the bank rebuilt with both changes by ``make`` from the
floorplan, since every stage's stamp from the floorplan on had changed (main's
scripts at ``e33ae6b`` with the estimate fix, four threads): the
ECO's routed step placed one delay cell and took 33 hold buffers down a step,
its route ended with no violation, and the flow's own timing reads:

.. code-block:: text

    func SS: setup 0.4 (tns 0.0), hold 12.8 (tns 0.0)
    func TT: setup 57.9 (tns 0.0), hold 5.7 (tns 0.0)
    func FF: setup 84.4 (tns 0.0), hold 2.1 (tns 0.0)

Its views' clock-tree paths are 375.9, 295.3 and 252.3 ps at SS, TT and FF,
some 20 ps longer than bank-pass10's.

bank-signoff-15 judged bank-11 with the bank's pending row still in place:
every slack item passed, and the run failed only on that row ("nothing fails
under the pending row") and on the recorded setup, which had moved from
-32.6 ps to +0.6 ps. The row was removed, ``signoff run --only slack --record``
renewed the recorded setup and hold (record-bank-11: setup +0.6 ps, hold
+2.1 ps), and the whole sign-off ran again:

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS l2s_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

(bank-signoff-16). The setup margin is 0.6 ps, at SS.

The tag on main's scripts
-------------------------

tag-11 is the tag rebuilt by ``make`` from the floorplan with the same
commit. Its ECO report, final timing, netlist and DEF are identical to
tag-eco-10d's, which tag-signoff-20 signed off.

The top's ECO: threshold swaps in place
---------------------------------------

The top had no ECO: the partitions' ECO routes every signal net again, which
at the top took about three hours in top-9a. In this kit a cell's three
threshold flavours share their outline and pins, so a swap changes no wire.
The top's ECO (``flow/scripts/eco_vt.tcl``) reads the routed database with
its parasitics ahead of the constraints, then in up to three rounds takes
each cell on a path that misses setup at SS one flavour faster, and each cell
on a path that misses hold at FF one flavour slower, nearest the endpoint
first. A swap is kept only where it improves its endpoint and leaves the other
check at the cell's output within its margin (5 ps of setup, 3 ps of hold),
and paths from the ports are read with the reference's offset taken off.

Two faults were found on its first runs on top-9a's routed database: a swap
updates the timing and frees the paths found before it, so reading a later
path crashed in ``sta::Path::vertex``; the paths are now read whole first.
And after the swaps ``sta::worst_slack_scene`` read -1,118.3 ps of setup at SS
where the worst path read -17.7 ps, so the ECO now reports the worst path's
own slack.

On top-9a's routed database (eco-vt-9a) the worst setup went from -74.4 to
-17.7 ps at SS, with 296 swaps to faster flavours and 59 to slower ones in the first
round and 3 and 2 in the second. The worst path left is ``scan_in[50]`` to
bank 3's ``scan_in[4]``, whose repeaters are all of the fastest flavour.

A probe of sizing on the global route's parasitics instead (probe-11s, on
top-10b's database, ``repair_timing -setup -match_cell_footprint`` without buffering)
took setup from -55.2 to -54.6 ps and its total from -6,713.1 to -943.8 ps
with 353 swaps, but 73 of them changed a cell's width, since the kit's
Liberty gives no footprints. It would need a legal placement and a new global
route, so it is not in the flow.

The top routed: top-11a
-----------------------

top-11a routes top-10b's global route (this pass's scripts before the ECO,
release-3's partitions) at eight threads. The router took 70 minutes, where
top-9a's took 3 hours 18 minutes on a machine shared with other runs, and
stopped after its 40 iterations with one marker left:

.. code-block:: text

    42899 13928 11886 1947 635 282 179 111 73 44 26 20 20 16 3 3 6 6 2 1 1 ... 1
    violation type: Metal Spacing
        srcs: inst:u_tag net:corner_net19056
        bbox = (90.5630, 183.7440) - (90.5760, 183.7620) on Layer M2

The net is one of those that placement buffers at the tag's south-west
corner. The partitions were then taken over to the views that this pass
signs off or builds on, bank-pass10's and tag-eco-10d's; their abstracts are
byte for byte release-3's, so no wire changes. The ECO and the final stage
ran on those views:

.. code-block:: text

    before eco SS: setup -98.1 hold -32.6
    before eco FF: setup 152.2 hold -26.7
    eco: round 1, 437 swaps to faster flavours, 199 to slower ones
    eco round 1 SS: setup -32.1 hold -26.2
    eco: round 2, 7 swaps to faster flavours, 1 to slower ones
    eco: round 3, 2 swaps to faster flavours, 0 to slower ones
    func SS: setup -30.7 (tns -472.4), hold -26.2 (tns -1046.9)
    func FF: setup 153.4 (tns 0.0), hold -26.6 (tns -4156.0)

The hold misses are bank outputs taken straight into top registers, with no
cell between to swap. The tree had balanced the banks' pins against
release-3's bank views, whose clock-tree paths are 20 ps longer at FF than
bank-pass10's, so the banks' outputs now come 20 ps earlier. top-signoff-11a
judged it whole:

.. code-block:: text

    FAIL  electrical   nothing fails under the pending row brant_l2s:electrical: remove the row
    OPEN  slack        setup/func/SS: -32.3 ps, scan_in[25] to u_bank0/scan_in[3], 30 endpoints;
                       hold/func/FF: -26.6 ps, u_bank0/out_addr[28] to _42960_/D, 614 endpoints
    OPEN  clocks       port_skew/func/SS/clk: 57.1 ps (at most 47.15), _53222_/CLK at 550.2 ps, mean 607.3 ps;
                       255 of 1221 port registers over
    OPEN  ir           drop/VSS 2.54 %, drop/VDD 2.79 % (at most 2), at u_bank2 and u_bank0
    OPEN  routing      rules/Metal_Spacing/M2: 1, corner_net19056 and inst:u_tag
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        13 of 13 items passed
    OPEN  levels       l2s_bank: report.json says OPEN (bank-signoff-14)
    FAIL  record       setup_slack_ns: -0.032308, recorded as -0.14336
    SIGNOFF FAIL brant_l2s: 22 passed; failed: electrical, record; open: routing, ir, slack, clocks, levels

DRC passes on the top's new grid for the first time, and so does the slew
limit. The scan paths miss because the sign-off's reference register,
``_41521_`` in S1, is clocked at 649.4 ps while bank 0's registers stand at
594 ps (pin 237.6 ps, view 356.2 ps). The early port registers are all the
ingress capture groups' (256 of them behind ``u_ingress.u_capture_gate``'s
seven gates), which the tree aims ``settings(input_register_lead)``, 30 ps,
ahead of the rest. On top-10b's global route the port registers stood -37.4
to +16.2 ps from the mean at SS, and on these routed wires the earliest
stands 57.1 ps ahead of it.

The top built on its partitions' views: top-11b and top-11d
-----------------------------------------------------------

top-11b builds the top with ``make`` from the floorplan (the synthesized
netlist taken over, its stamp unchanged) on bank-pass10's and tag-eco-10d's
views, at eight threads, from commit ``69aee7e`` (the ECO script as committed next, with its count of flavours leaving fill out). The tree balanced the banks'
pins against views 20 ps shorter at FF than release-3's:

.. code-block:: text

    cts: u_bank0 registers at 636.3 ps after balancing (pin 280.1, view 356.2), top registers at 637.9 ps
    SS: setup -60.9 (tns -6012.7), hold -0.5 (tns -0.5)        (global route, SS and FF in one session)
    FF: setup 127.7 (tns 0.0), hold -7.0 (tns -261.8)
    SS: top registers 623.0 to 683.7 ps, mean 658.0; 593 port registers -34.9 to +25.7 ps from the mean
    hold buffers: 6748, cells: 65858
    global route: overflow 0

The worst setup path on the global route runs from ``scan_in[28]`` to bank
0's ``scan_in``; read so, with both corners in one session, a port path starts
at a reference register some 40 ps later than sign-off's. The detailed route
ended with no violation after 11 iterations in 50 minutes:

.. code-block:: text

    42258 12871 12072 1679 405 147 55 29 24 13 0

The ECO took setup from -76.4 to -26.5 ps at SS and hold at FF from -4.6 to
+0.7 ps, with 435 swaps to faster flavours and 12 to slower ones, and left
hold at SS at -16.3 ps, since it mended hold at FF only. It now mends hold at
SS as well, and takes the driver of each pin over the slew limit one flavour
faster. top-signoff-11b, on the first ECO, was stopped by hand in its DRC to
give its cores to top-11d; by then clocks (port-register skew inside the
bar), routing (no marker), LVS and every check but slack, the slew limit and
static drop had passed.

top-11d runs that ECO on top-11b's route: one swap for slew (``place17384``,
a BUFx5 of the regular flavour driving 32 loads), 434 to faster flavours and
12 to slower ones. No hold path at SS had a cell that could take a slower
flavour. The flow's own timing on the final parasitics:

.. code-block:: text

    func SS: setup -26.5 (tns -328.3), hold -16.3 (tns -16.3)
    func TT: setup 88.8 (tns 0.0), hold -0.9 (tns -0.9)
    func FF: setup 150.7 (tns 0.0), hold 0.7 (tns 0.0)
    shift FF: setup 2671.2 (tns 0.0), hold 3.1 (tns 0.0)

top-signoff-11d judged top-11d whole, with the pending rows as they stood
before this pass:

.. code-block:: text

    OPEN  slack        setup/func/SS: -24.6 ps, scan_in[49] to u_bank3/scan_in[3]; 24 of 32484 endpoints miss
                       hold/func/SS: -16.3 ps, _53180_/QN to _53597_/SI; 1 endpoint (TT -0.9 ps, FF passes)
    FAIL  clocks       nothing fails under the pending row brant_l2s:clocks: remove the row
    FAIL  electrical   nothing fails under the pending row brant_l2s:electrical: remove the row
    FAIL  routing      nothing fails under the pending row brant_l2s:routing: remove the row
    OPEN  ir           drop/VSS 2.54 %, drop/VDD 2.79 % (at most 2)
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed (342 of 1,710 windows)
    OPEN  levels       l2s_bank: report.json says OPEN (bank-signoff-14)
    PASS  goals        13 of 13 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF FAIL brant_l2s: 23 passed; failed: routing, clocks, electrical; open: ir, slack, levels

Clocks, the slew limit and routing now pass, and their three rows are
removed; ``record`` passed against the figures that record-top-11 renewed
(setup -24.6 ps, hold -16.3 ps). With the rows removed, the same run would
leave slack, static drop and the bank's level open. It was not run again.
Of the 24 setup misses, 23 are scan feeds into the banks and one is
``_52867_/QN`` to ``_41957_/D`` at -10.8 ps. The hold miss is a scan hop from
a register under tap 9, clocked at 520.3 ps, into the output stage's gate
group at 647.3 ps, with no cell between that could take a slower flavour.

The banks' clock pins on the routed wires
-----------------------------------------

The scan paths miss because the banks' clock pins arrive earlier on the
routed wires than the tree stage and the global route estimate. Bank 3's pin
stands at 285.0 ps on top-11b's global-route parasitics and at 233.7 ps on
its routed wires at SS. The two root edges of the trunk read 42.7 and 50.8 ps
on the estimates and 31.9 and 40.4 ps routed, and the column feeds 65.9 ps
(bank 0's, estimated) and 54.8 ps (bank 3's, routed), while the budgets'
reference register stands at 636.3 ps routed against the top's mean of
658.0 ps on the estimates. These nets run up to 110 um between buffers at
double spacing (``clock_spaced``); whether the estimates see that spacing was
not checked. This is not yet corrected: the next build of the top needs the
feeds' routed delay in its balancing, or estimates that match it.

A lead of 10 ps for the ingress registers: top-grt-11c
------------------------------------------------------

top-signoff-11a found the ingress capture groups 57.1 ps ahead of the mean,
against a bar of 47.15 ps. top-grt-11c runs top-11b's placement through the
tree and global route with ``settings(input_register_lead)`` at 10 ps
instead of 30, and with bank-11's views, as the next top will have them:

.. code-block:: text

    SS: setup -66.5 (tns -6938.0), hold 2.9 (tns 0.0)
    FF: setup 134.3 (tns 0.0), hold -9.4 (tns -262.1)
    SS: top registers 640.2 to 683.7 ps, mean 658.0; 592 port registers -11.4 to +25.7 ps from the mean
    SS: u_bank0 registers at 639.8 ps (pin 264.0, view 375.9), -18.2 ps from the top's mean
    hold buffers: 7587, cells: 66698
    global route: overflow 0

The port registers' spread falls from -34.9 to -11.4 ps at the early end, for
839 more hold buffers. top-11b itself, with the lead at 30 ps and views that
match its tree, passed the port-register skew in top-signoff-11b, so the
setting is left at 30 ps and top-grt-11c was not routed.


Our own checks
--------------

Scan shift on bank-11 first failed to build: the test's own model of the
clock gate, which the kit's Liberty leaves without a function, covered the
regular flavour only (``Cannot find file containing module:
'ICGx1_ASAP7_75t_SL'``). The model now covers all three flavours
(``tests/scan_shift/clock_gate.v``), and scan shift passes on bank-11 (8
chains, 8,580 flops) and on the slice of top-11d with bank-pass10 and
tag-eco-10d (54 chains, 53,206 flops), with its cut-chain, skipped-flop and
skew cases rejected as before (scan-11).

flat-11d runs ``tests/flat_timing`` on top-11d with bank-pass10's and
tag-eco-10d's netlists and parasitics:

.. code-block:: text

    SS func: setup -32.1 ps (TNS -719.3, 77 violating), hold -16.3 ps (TNS -16.6, 2 violating), 0 unannotated
    TT func: setup 100.0 ps (TNS 0.0, 0 violating), hold -4.6 ps (TNS -6.1, 4 violating), 0 unannotated
    FF func: setup 157.4 ps (TNS 0.0, 0 violating), hold -15.3 ps (TNS -223.1, 132 violating), 0 unannotated
    FF shift: setup 2669.0 ps (TNS 0.0, 0 violating), hold -5.4 ps (TNS -207.3, 130 violating), 0 unannotated
    FLAT TIMING FAIL

The worst hold at FF runs from ``rst_n`` into a top register, ``_53217_``,
clocked at 375.1 ps; flat, the budgets count from a register in bank 0
clocked at 318.2 ps. Every driver is annotated, where flat-3 left one
without parasitics.

layout-targets-11 runs ``tests/layout_targets`` on bank-11, tag-eco-10d and
top-11d: bank utilization 54.0% and tag 54.2% (targets 52% and 54%, 2 points
either way), SLVT 2.4%, 1.6%, 3.5% and 2.7% on the slice, channels 5.95 to
6.05 um, outline 1.92:1; all pass, and the broken targets add 10 failures.

The stages' report lines (``note``) and report files (``new_report``) now
come from ``common.tcl`` instead of a copy in each stage. verify-11v ran the
ECOs again after that change, in a folder of their own: the tag's ECO on
tag-11's route gave a report identical to tag-11's, and the top's on
top-11b's route one identical to top-11d's.

The partitions aimed later: top-11e
-----------------------------------

top-11e builds the top by ``make`` from the floorplan on bank-11's and
tag-eco-10d's views, with the partitions' registers aimed 30 ps after the
top's on the tree stage's estimates (``settings(partition_lag)`` in
``cts_top.tcl``), from the measurement above. On the global route the
partitions' registers stand 16 to 21 ps after the top's mean, where top-11b's
stood 13 to 17 ps before it:

.. code-block:: text

    cts: u_bank0 registers at 679.7 ps after balancing (pin 303.8, view 375.9), top registers at 648.6 ps
    SS: setup -56.4 (tns -4346.8), hold 1.0 (tns 0.0)        (global route, SS and FF in one session)
    FF: setup 132.9 (tns 0.0), hold -6.3 (tns -451.0)
    SS: top registers 630.7 to 698.1 ps, mean 667.6; 592 port registers -36.8 to +16.7 ps from the mean
    SS: u_bank0 registers at 686.1 ps (pin 310.2, view 375.9), +18.5 ps from the top's mean
    SS: u_tag registers at 688.3 ps (pin 424.5, view 263.8), +20.7 ps from the top's mean
    hold buffers: 5814, cells: 64845
    global route: overflow 0

The setting is committed on this global-route reading. top-11e's detailed
route then ended with no violation after 31 iterations, and its ECO read, on
its own two-corner session:

.. code-block:: text

    before eco SS: setup -122.8 hold -1.2
    before eco FF: setup 141.9 hold -6.5
    eco: round 1, 1 swaps for slew, 455 to faster flavours for setup, 16 to slower ones for hold
    eco round 3 SS: setup -27.3 hold 5.6
    eco round 3 FF: setup 141.9 hold -5.2

The worst setup path is again a scan feed, ``scan_in[34]`` to bank 1, whose
clock pin stands at 250.5 ps on the routed wires against 308.5 ps on the
global route's estimates; with bank-11's view (375.9 ps) its registers stand
about 20 ps before the budgets' reference register (646.8 ps), where top-11b's
stood about 46 ps before it. So the lag took back some 26 ps of the drift, and
the scan feeds still miss by about as much as before: bank-11's views differ
from bank-pass10's at the scan pins too, which was not read. The final stage
was still running when this pass landed, and top-11e has no sign-off.
