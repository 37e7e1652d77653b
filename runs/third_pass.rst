Third pass: a taller spine for the top's route
=============================================

The second pass (`Second pass <second_pass.rst>`_) left the top unroutable:
top-grt-2 overflowed by 263,154, most of it on M6 over the banks. Its cause
was the number of nets that cross the bank columns west to east, and pass-3
changes the floorplan to give them tracks. The partitions are pass-2's
(bank-signoff-4 and tag-signoff-5), and the top was rebuilt from synthesis's
netlist on their final views. Figures below are the flow's own, at SS and FF,
with placement, global-route or extracted parasitics as named.

The demand
----------

A vertical cut at nine tenths of the west bank column is crossed by the same
number of nets, whatever the spine, at placement:

.. list-table::
   :header-rows: 1

   * - Placement
     - Die (um)
     - Nets across the cut
     - Of these, top logic only
   * - pass-2 (20 um spine)
     - 480.7 x 264.3
     - 1,925
     - 1,286
   * - top-fp-30 (30 um spine, 40 um west strip)
     - 520.7 x 274.3
     - 1,886
     - 1,248
   * - top-fp-40 (40 um spine, 60 um west strip)
     - 540.6 x 284.3
     - 1,929
     - 1,222
   * - top-fp-56 (56 um spine, 90 um west strip)
     - 570.7 x 300.2
     - 2,019
     - 1,246

Most of the "top logic only" nets are repair buffers' segments of the same
buses: each bank's ``out_data`` on its way to station S2 in the east or the
memory port in the west, the command bus, and the memory link's fill data.
These nets belong to the architecture, so the route needs horizontal tracks
for them. Over a bank only M6 runs west to east (about 9 tracks in each 0.57
um gcell, a tenth held back), and the spine adds M2, M4 and M6.

Trials
------

Three scratch checkouts of commit ca607a1 took the top through the clock tree
and a global route with three congestion iterations, each with its own spine
and a strip of top logic west of the tag that keeps the outline near 2:1.
The memory pins still stood above the tag and bank 0.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline
     - Overflow (M2 / M4 / M6)
     - Setup at SS after the tree (ps)
     - Cells after the tree
   * - top-fp-30
     - 1.90:1
     - 97,333 (- / 19,561 / 58,302)
     - -110.7
     - 62,841
   * - top-fp-40
     - 1.90:1
     - 42,144 (10,564 / 10,275 / 17,204)
     - -94.2
     - 59,050
   * - top-fp-56
     - 1.90:1
     - 21,658 (7,176 / 6,110 / 5,498)
     - -145.5
     - 60,606

With 40 um the spine itself still overflowed at the channel between the bank
columns. With 56 um the overflow that was left lay above the tag: the memory
pins' registers stand beside their pins, and no layer runs west to east over
the tag, so the routes from pins above the tag to registers beside it had no
tracks. The congestion picture colours each gcell by its fullest layer, and
the layers that a partition blocks count as full, so the banks show red in
every picture whatever M6 carries.

top-pass3
---------

The flow's floorplan now has a 56 um spine and a 90 um strip west of the tag,
and the memory pins stand over that strip only (commit 630aa15). The whole top
was rebuilt with ``make -f flow/flow.mk LEVEL=brant_l2s THREADS=8 grt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-grt-2
     - top-pass3
   * - Global-route overflow (20 iterations)
     - 263,154
     - 1,548 (M2 1,052, M4 245, M6 229)
   * - Wirelength (um)
     - 2,277,620
     - 1,350,477
   * - Global-route runtime
     - 1 h 10 min
     - 40 min
   * - Cells after the tree
     - 58,881
     - 61,000
   * - Setup at SS / hold at FF after the tree (ps)
     - -43.4 / -5.2
     - -114.0 / +4.0
   * - Setup at SS / hold at FF on global-route parasitics (ps)
     - -1,072 / -725.5
     - -714.5 / -425.4

Eight nets account for about 1,000 of the remaining M2 overflow.
``repair_design`` buffered eight nets from the memory port's logic in the spine
(x = 170 um) up the channel between the tag and bank 0 to its north end, and
from there west to registers beside the memory pins (x = 13 um), which crosses
the tag. The router found no track and left them on M2 over the tag. A
placement blockage over that channel north of the spine, which carries no
other net, would send the buffers along the spine and up the west strip. It has not been run.

The worst setup path after the tree is ``scan_in[32]`` into ``u_bank1``'s
scan input in the ``func`` mode. The port budget counts 470 ps from the port
registers' mean clock arrival (677 ps at SS), the bank's clock pin sees the
clock at 232 ps, and 159 ps of wire run from the south edge to bank 1's pin,
so the slack is -114.0 ps. With the taller die this wire is 40 ps longer than
in pass-2. On global-route parasitics a few clock leaves (one BUFx12 at 313 ps
at SS) drive gates spread along the spine, which accounts for much of the
collapse there.

.. image:: brant_l2s_grt3_congestion.png
   :width: 600

Detailed route and GDS
----------------------

``make -f flow/flow.mk LEVEL=brant_l2s THREADS=12 gds`` routed top-pass3's
global route in 1 h 15 min (peak 22.9 GB), took no ECO and wrote the final
database and the slice's GDS with the partitions' streams. The router's
violations fell from 34,628 after its first iteration to 103 after the
twelfth and 54 after the fortieth, its cap at the top.

.. code-block:: text

       1 violation type: Lef58CutSpacingTable
      53 violation type: Short
      14 net:net13734
      12 net:net13678
      10 net:net13768
       6 net:net13878
       6 net:net13752

Every short lies on the eight nets that cross the tag, against the tag's
obstructions and the supply straps. The rest of the top routed clean.

Timing on the extracted parasitics is far from the tree's figures: setup
-653.2 ps at SS and hold -404.9 ps at FF (flow's final report). The clock
reaches some of the top's registers far later than the tree's own estimate
said. One leaf buffer (``clkbuf_leaf_10_clk``, at x = 433 um) drives the
padding buffer of the response output register's clock gate in the east
strip, 135 um away, and took 313 ps at SS on the global-route parasitics.
In that report the skid entries' gated clocks, behind the same leaf, reached
their flops at 868 ps at FF, while a bank's read data, launched from the
bank's clock pin at 140 ps, arrived at 455 ps. That gap is the hold miss at
the skid entries, and the worst setup path ends at the response output
register behind the same leaf. The top has no ECO yet.

Our own checks
--------------

``tests/scan_shift/run.sh brant_l2s`` shifted a pattern through all 54 chains
of the top's final netlist with the partitions' final netlists (53,203 flops)
and passed.

``tests/layout_targets`` (layout-targets-1) read the three final layouts:

.. code-block:: text

    FAIL l2s_bank utilization 49.0%, target 52% +/- 2 points (utilization_tolerance)
    FAIL l2s_tag utilization 50.7%, target 54% +/- 2 points (utilization_tolerance)
    PASS brant_l2s channel u_bank0 to u_bank1 6.04 um, at most 12 um
    PASS brant_l2s channel u_bank2 to u_bank3 6.04 um, at most 12 um
    PASS brant_l2s channel u_tag to u_bank0 5.95 um, at most 12 um
    PASS brant_l2s outline 1.90:1 (570.7 x 300.2 um), between 1.8:1 and 2.4:1
    PASS slice slvt 0.6% (1125 of 175924 cells, top with 1 tag and 4 banks), at most 35%

Flat timing (flat-1, ``tests/flat_timing/run.sh --jobs 3``) read the top's
final netlist and SPEF with each partition's final netlist and SPEF for every
instance, one sta session a corner and mode:

.. code-block:: text

    SS func: setup -653.2 ps (TNS -203659.0, 1901 violating), hold -390.0 ps (TNS -584787.4, 5931 violating), 0 check_setup items, 44 unannotated, 134 s: FAIL
    TT func: setup -355.5 ps (TNS -18190.1, 240 violating), hold -407.2 ps (TNS -692974.5, 6903 violating), 0 check_setup items, 44 unannotated, 135 s: FAIL
    FF func: setup -207.0 ps (TNS -2757.7, 40 violating), hold -412.1 ps (TNS -789309.9, 8153 violating), 0 check_setup items, 44 unannotated, 139 s: FAIL
    SS shift: setup 2232.1 ps (TNS 0.0, 0 violating), hold -390.0 ps (TNS -583907.8, 5930 violating), 0 check_setup items, 44 unannotated, 116 s: FAIL

The worst setup path is the same as sign-off's (-653.2 ps). Flat timing counts
more violating endpoints (1,901 against sign-off's 1,115 at SS). It also
times the paths inside the partitions, and the count was not broken down by
level. It lists 44 drivers without
parasitics, among them five ``channel_buffer`` outputs in each bank; why the
banks' SPEF lacks them was not looked into.

Sign-off of the slice
---------------------

``signoff run signoff/brant_l2s.toml -j 10 --record`` (top-signoff-1) judged
top-pass3's GDS in 45 minutes, most of them in DRC, which drew 360 of the
die's 1,798 windows. 19 checks pass: lock, size, placement, structure,
design, grid, equiv, parasitics, corners, bench (14 of 14), macros, coverage,
rtl, power, gatesim (22 of 22), exceptions, sdc, mutants and goals. These
fail:

.. code-block:: text

    FAIL  crossings    53 crossings with no [[crossing]] entry: u_tag.dec_wb_entry[15] (asynchronous) to cmd_wb_entry[15] (clk), ...
    FAIL  routing      rules/Short/M6: 89 ... VDD and net13678 at 104.120 210.576 um ...
    FAIL  ir           drop/VDD: 3.6221 % (at most 2), 25.4 mV at u_bank3; drop/VSS: 3.8033 % (at most 2), 26.6 mV at u_bank0
    FAIL  drc          rule/V6.S.1-2-3: 56197; rule/M6.W.2: 890; rule/M7.W.3: 1070; rule/M4.W.3: 686; rule/M6.AUX.3: 30
    FAIL  lvs          2 shorts: VDD to VSS to net13678 to net13734, dec_wb_entry[14] to dec_wb_entry[2] to dec_wb_entry[3] to dec_wb_entry[7]
    FAIL  slack        setup/func/SS: -0.65324 ns, 1115 of 32108 endpoints miss; hold/func/FF: -0.40492 ns, 7291 of 32108 endpoints miss
    FAIL  clocks       port_skew/func/SS/clk: 0.32541 ns (at most 0.04715); slew/func/TT: 229.96 ps (at most 60), 41 of 15162 pins over
    FAIL  electrical   slew/func/SS: 1942 pins over; capacitance/func/SS: 22 pins over
    FAIL  constrained  5 endpoints are unconstrained: _39876_/D, _39877_/D, _39881_/D, _39888_/D, _39889_/D
    FAIL  levels       build/signoff/l2s_tag/report.json says FAIL, build/signoff/l2s_bank/report.json says FAIL

Read against the layout, the misses have these causes:

- Routing, the M6 bends and one of the two LVS shorts are the eight nets
  across the tag.
- The other short, the unconstrained registers and the crossings come from
  the tag. Its netlist drives several ``dec_wb_entry`` and ``epoch_floor``
  outputs from one tie cell. At the top these are separate nets joined inside
  the tag's GDS, and its timing view has no arc to them.
- The V6 spacing and the 640 nm M6 pads are the grid's via stacks from M8
  down to the banks' M5 straps, built with pdngen's default cut pitch and
  under 1.6 um M8 straps. The M4 and M7 width markers are the slice's pins,
  drawn at twice the layer's minimum width (0.048 um on M4, 0.064 um on M7).
- The drop is read from ideal supplies on the 108 M9 pin shapes, and its
  worst points lie in bank 3 and bank 0. The top's limit is 2%.
- Slack, port skew and clock slew follow from the top's clock tree as
  described above. The top has taken no ECO.

A trial of the placement blockage over the channel north of the spine (a
scratch checkout of commit 630aa15 with ``odb::dbBlockage_create`` in the
floorplan) stopped in legal placement (DPL-0036): 38 repair buffers
(``wire*``) found no site within the placer's displacement limit of 100 by
60 um. Where ``repair_design`` had put them was not looked into.

The top's clock nets on the final layout were measured afterwards by the
half-perimeter of their pins: of 2,214 clock nets, 154 span more than 60 um.
Some are leaves, such as ``clknet_leaf_13_u_ingress.capture_clk`` (26 sinks
over 175 um), and others the tree's upper levels (``clknet_3_3_1_clk_regs``,
180 um). The tree builder's sink clustering left these leaves wide, since the
flops behind one clock gate lie along the spine.

A trial (top-cts-3, a scratch checkout of commit dd0cb56) rebuilt the tree
from top-pass3's placement with ``-sink_clustering_size 12
-sink_clustering_max_diameter 25 -distance_between_buffers 60`` and routed it
globally. It did not help:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-pass3
     - top-cts-3
   * - Clock nets, and those over 60 um
     - 2,214, 154
     - 1,714, 154
   * - Widest clock nets (um)
     - 180.3 (upper level), 174.7 (a leaf)
     - 191.0 (upper level), 184.1 (``clknet_leaf_10_clk``)
   * - Global-route overflow
     - 1,548
     - 1,439
   * - Setup at SS / hold at FF on global-route parasitics (ps)
     - -714.5 / -425.4
     - -744.4 / -441.5

The wide nets that remain are the tree's upper levels, the feeds that
``cts_top.tcl`` adds, and the leaf that reaches the east strip, so the next
pass needs the top's tree itself changed (where its gated groups' flops and
gates stand, and buffers along its long branches), not the clustering.
