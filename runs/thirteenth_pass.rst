Thirteenth pass: the partitions' views against flat timing
==========================================================

This pass takes flat timing's misses (flat-12c) to their cause in the
partitions' timing views, writes the views again with honest input checks, and
builds the top on them. Figures are the flow's own at SS and FF unless a
sign-off run is named. Trial builds ran from worktrees of the commits named,
with their folders outside the repository.

Why the views read better than flat timing: probe-13
----------------------------------------------------

probe-13 read top-12c's routed layout in three ways, each one corner to a
session: flat timing of the slice (``tests/flat_timing/flat.tcl`` with the
paths listed), the top through the views it was built on, and the top through
views written again by trial scripts. It found three causes.

**The input checks are single values at a sharp slew.** OpenROAD's
``write_timing_model`` takes each input's setup and hold check at the slew that
the partition's constraints give the pin, behind a ``BUFx4``. Written at input
transitions of 5 to 160 ps, the bank's checks at SS move by about 0.3 ps for
each ps of slew:

.. code-block:: text

    setup, against the BUFx4 view   5 ps: -6.2   40 ps: +3.6   80 ps: +15.7   120 ps: +28.0   160 ps: +40.3 (mean)
    hold                             5 ps: +6.1   40 ps: -5.2   80 ps: -18.6   120 ps: -30.8   160 ps: -42.2
    (the tag's: setup +5.4 at 40 ps, +44.4 at 160 ps)

and the top drove partition pins at up to 395.6 ps, with no limit on them,
since the views carried no ``max_transition``.

**The views are at nominal delays.** The same model written with the
constraints' derates, without them, and with 10% derates gave the same file
byte for byte: ``write_timing_model`` sets the derates aside. The top derates
a view's clock-to-output arcs as its own cells (0.95 and 1.05), but a check is
not derated, so the partition's OCV on its capture clock and on the data path
behind each input is lost. In flat timing a bank's input register is clocked
about 290 ps after the bank's clock pin and its data pass an ``HB4xp67`` hold
buffer of 98 to 126 ps, so 5% of each is some 20 ps.

**The budgets' reference.** Flat timing takes the reference register among all
the slice's registers, the top's own among its own. On top-12c's wires at SS
the mean clock arrival at the registers is:

.. code-block:: text

    top 598.2 ps (15,165 registers)   u_bank0 565.7   u_bank1 555.9   u_bank2 563.6   u_bank3 556.1   (8,592 each)
    u_tag 620.5 ps (3,730)            slice 575.3 ps: the reference stands 22.9 ps before the top's mean
    FF: top 364.9, banks 340.5 to 348.3, tag 387.5, slice 353.1

So the response pins, which the top closes with +5.6 ps against its own mean,
miss by up to 13.9 ps in flat timing, and the banks, clocked 33 to 42 ps before
the top's registers although the tree stage aimed them 30 ps after on its
estimates, lose setup at their inputs and hold at their outputs.

The hold misses at FF (-3.9 ps, three endpoints) come from a bank's output
register through its output buffer straight into a top register. The view has
one clock-to-output arc for both checks, taken from the latest path, and the
top reads 240.2 ps for it where flat timing reads 229.4 ps from the bank's
clock pin to the same output.

Views with honest input checks
------------------------------

``flow/scripts/abstract.tcl`` now writes the model at input transitions of 5,
20, 40, 80, 120 and 160 ps, with neither the inputs' driving cell nor the
ports' delays, and turns each input's setup and hold check into a table on the
pin's transition. Every input but ``clk`` gets a ``max_transition`` of 160 ps.
After the models are written it launches every input at the clock's edge and
raises each check by the slack that input loses to the partition's own
derates:

.. code-block:: text

    l2s_bank SS: setup raised 18.7 ps on average (22.2 at most), hold 19.4 (23.0)
    l2s_bank TT: setup 13.6 (16.1), hold 14.1 (16.7)     FF: setup 10.8 (12.7), hold 11.2 (13.2)
    l2s_tag  SS: setup 18.5 (26.5), hold 17.9 (19.3)
    l2s_tag  TT: setup 13.8 (20.8), hold 13.4 (17.0)     FF: setup 11.2 (17.5), hold 10.9 (14.3)

Apart from the input checks, their template and the limits, the new views are
the earlier ones character for character at every corner (bank-11's and
tag-eco-10d's final databases). A first version launched the inputs before it
wrote the models, and that moved every clock-to-output arc of the bank's view
20.4 ps later (``out_valid`` 408.9 ps against 388.5 ps at the smallest load);
commit a6f55e6 measures the raise after the models instead. The top run and
the release run started on the first version were stopped within minutes.

Read through the new views, top-12c's routed layout gives at SS:

.. code-block:: text

    u_tag/iss_addr[23]   -57.7 ps   (flat timing: -41.6 ps at the register behind it; tables alone: -40.6 ps)
    u_bank1/cmd_data[40] -18.3 ps   (flat timing: -12.9 ps at worst at the banks' input registers; tables alone: +2.7 ps)
    rsp_data[12]          -9.4 ps   with the flow's 15 ps output margin (flat timing: -13.9 ps)
    24 partition pins over the 160 ps limit, the worst 395.6 ps (u_bank1/cmd_addr[0])

So the top's own timing now reads at least as badly as flat timing on the
pins where they differed, and its repair sees the slews.

The top's side
--------------

Two settings of the top (``flow/settings/brant_l2s.tcl``) go with the views:

- ``settings(output_margin)`` 15 ps: every stage of the flow reads the outputs'
  budgets 15 ps tighter (``read_constraints`` in ``common.tcl``), and the
  hand-off constraints, the sign-off and flat timing read them as specified.
- ``settings(partition_lag)`` 45 ps (was 30 ps): the partitions' registers are
  aimed 45 ps after the top's on the tree stage's estimates, since at 30 ps
  they stood 33 to 42 ps before them on the extracted wires. Each ps moves a
  bank's inputs' setup and its outputs' hold up and its outputs' setup down,
  and moves the slice's mean toward the top's.

top-13a: the global route on the new views
------------------------------------------

top-13a built the top by ``make`` from the floorplan on commit a6f55e6's
scripts, on bank-11's and tag-eco-10d's final databases with their views
written again by that commit's ``abstract.tcl`` (five threads). It was stopped
when its detailed route began, for the two fixes below. At the global route:

.. code-block:: text

    overflow 0
    SS: setup -49.1 ps (TNS -5250.5), hold 13.7 ps      FF: hold -0.6 ps (TNS -1.2)
    (top-12c at the same stage: setup -47.6 ps (TNS -2875.5), hold 10.6 ps; FF hold -0.2 ps)
    hold buffers 6,960 (top-12c: 7,603), cells 66,854
    partitions' registers (pin plus the view's insertion) 41.4 to 45.9 ps after the top's mean at SS
    7 pins over the slew limit: u_bank1/cmd_addr[1] 376.3 ps, u_bank1/cmd_wb_entry[3] 375.1,
      u_bank3/cmd_wb_entry[2] 367.4, u_bank1/cmd_addr[0] 341.0, u_bank3/cmd_wb_entry[3] 336.2,
      u_bank3/cmd_addr[1:0] 334.1

The worst setup path runs from S1's register ``_41684_`` through ten repeaters
to ``u_bank3/cmd_data[182]``, whose check now holds the bank's derates
(66.2 ps at the pin's slew).

**Constant inputs.** The seven pins over the limit are the banks' bank-number
bits, ``cmd_addr[1:0]`` and ``cmd_wb_entry[3:2]``, held at a constant.
Synthesis gives the top one tie cell of each value; a ``TIELOx1`` drove eight
bank pins through 64.0 fF of wire and a ``TIEHIx1`` five through 60.8 fF, and
repair buffers no tie net. The tree stage now gives each partition input held
at a constant a tie cell of its own beside the pin (``partition_ties`` in
``cts_top.tcl``, commit c12f56d): 13 pins, and the two shared cells removed.

**Hold behind the banks' outputs.** A view has one clock-to-output arc for
both checks, taken from the latest path, so hold into a top register straight
behind a bank's output reads better at the top than flat timing reads it: on
top-12c at FF the top read 240.2 ps from bank 3's clock pin to its
``out_data[234]`` and flat timing 229.4 ps. The arc's nominal value there is
255.9 ps, so the top's early derate would have to be 0.896 to read as early
as flat timing. The tree stage's hold repair now reads the partitions' arcs
with an early derate of 0.89 (``settings(partition_early_derate)``, commit
2406b5d); later stages and the sign-off read them as specified. The later
partition lag alone did not help: the tree stage repaired hold to the same
margin on the views, with 643 fewer buffers.

top-13b: the top on the new views
---------------------------------

top-13b built the top by ``make`` from the floorplan on commit 2406b5d's
scripts (both fixes above), in top-13a's worktree and folder, on the same
partitions (five threads; its log is ``top13b``).

.. code-block:: text

    tree stage: 13 constant partition inputs given tie cells of their own, 2 shared tie cells removed
                early derate 0.89 on the 5 partition instances; 7,597 hold buffers (top-13a: 6,946)
    global route: overflow 0; SS setup -58.4 ps (TNS -4773.1), hold 19.7 ps; FF hold +4.0 ps; no pin over a limit
                  worst path S1's _41695_ through 13 repeaters to u_bank1/cmd_data[193]
    detailed route: 40 iterations (the cap), 45,252 violations after the first, 26 after the twelfth,
                    one left at the end: M4 spacing between net22708 and the tag's obstruction at (90.52, 204.24)
    ECO: before it SS setup -100.1 ps, hold -19.8 ps; FF hold -3.0 ps
         506 + 7 swaps to faster flavours, 3 to slower, 2 for slew
    final (the flow's own, outputs read 15 ps inside their budgets):
         func SS setup +3.7 ps, hold +7.0 ps; TT +109.6 / +10.2; FF +168.6 / +3.4; shift passes at every corner

flat-13b: flat timing on top-13b
--------------------------------

``tests/flat_timing/run.sh`` on top-13b with bank-11's and tag-eco-10d's final
netlists and parasitics, every driver annotated:

.. code-block:: text

    SS func:  setup -2.1 ps (TNS -7.8, 7 violating), hold 7.0 ps     FAIL
    SS shift: setup 2500.3 ps, hold 7.0 ps                           PASS
    TT func:  setup 117.7 ps, hold 7.8 ps                            PASS
    TT shift: setup 2619.7 ps, hold 7.8 ps                           PASS
    FF func:  setup 174.0 ps, hold -1.3 ps (1 violating)             FAIL
    FF shift: setup 2678.6 ps, hold 2.1 ps                           PASS
    (flat-12c: setup -41.6 ps at SS on 47 endpoints, hold -3.9 ps at FF on 3)

The tag's inputs, the banks' inputs and the response pins no longer miss. A
probe session (flat-probe-13b) listed the seven setup misses: two top
registers behind bank 3's outputs (``_52513_`` -2.1 ps, ``_52514_`` -1.5 ps,
from ``u_bank3/_31883_`` through the bank's output buffer and eight top
stages) and five top registers (``_41585_`` -1.4 ps, ``_41676_``,
``_41754_``, ``_41730_`` and ``_53018_``, -0.8 to -0.5 ps), whose paths were
not read. The hold miss runs from ``rst_n`` to the top's reset register
``_53217_``: flat timing takes the budgets' reference at a bank register
clocked at 339.7 ps, where the top register is clocked at 403.4 ps, and the
input's six delay cells give 69.6 ps. The mean clock arrival at the registers:

.. code-block:: text

    SS: top 611.2 ps, banks 580.7 to 591.8, tag 642.3, slice 596.7 (14.5 ps before the top's; 22.9 ps on top-12c)
    FF: top 375.2 ps, banks 355.3 to 363.7, tag 398.8, slice 366.4 (8.8 ps before the top's)

So an input's hold reads up to 9 ps worse at FF in flat timing than at the top,
as an output's setup reads up to 15 ps worse at SS; the flow's margin covers the
second and not the first. The bank outputs' setup misses are a few ps more
than the top reads through the views, and their cause is not yet traced. One
candidate: the views are written with an ideal clock at ``clk``, and the top
drives the banks' clock pins through its pad buffers, at slews of some 25 ps.

top-signoff-13b: the top's sign-off on top-13b
----------------------------------------------

The whole sign-off of top-13b, with bank-signoff-16 and tag-signoff-20 as the
partitions' verdicts, was stopped by hand during its DRC check, after 59
minutes, to give its cores to release-4's top. Every other check had ended:

.. code-block:: text

    PASS  slack        30 of 30 items passed
    PASS  electrical   13 of 13 items passed     (the partitions' inputs now carry their 160 ps limit)
    PASS  lvs, grid, ir, parasitics, corners, macros, equiv, sdc, constrained, exceptions, power, bench,
          gatesim, coverage, rtl, design, structure, placement, crossings, size
    FAIL  clocks       9 of 10 items passed
            fail port_skew/func/SS/clk: 0.059553 ns (at most 0.04715), _53400_/CLK at 0.5516, mean 0.6112;
                 308 of 1221 port registers over
    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/M4: 1 ... inst:u_tag and net22708 at 90.546 204.252 um

**The route's last marker.** A scripted mend in the top's ECO was tried on
top-13b's routed database: the nets named in the route's report lose their
wires and ``detailed_route`` runs again. In a session of its own the router
stopped on ``_44242_/SE`` having no access point (DRT-1231), both after the
threshold swaps and before them, so the mend needs the ECO's retry over such
pins (``route_signals`` in ``eco.tcl``). It was not committed. release-4's route
ended with no marker.
