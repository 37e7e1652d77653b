Partition port budgets
======================

The slice is built in two levels, so every signal between the top and a
partition crosses a pin that each level times on its own. We give each such pin
a budget: the input or output delay that the partition's constraints state, and
that the top must honour in its own timing. This page derives the budgets from
the read-hit pipeline stations. The constraint files are
``flow/sdc/LEVEL.MODE.sdc`` for the levels ``brant_l2s``, ``l2s_tag`` and
``l2s_bank`` and the modes ``func`` and ``shift``.

Cycle and shares
----------------

The clock is ``clk`` at 943 ps with 28 ps of setup uncertainty, so a path from
register to register has 915 ps at SS. Port delays count from the mean clock
arrival at the registers (``at_mean_arrival clk``), both before and after the
clock tree, so the budgets need no correction for insertion delay.

Every partition output is driven by a register, and every partition input goes
straight into a register on the partition side, with the one exception below.
A registered boundary therefore leaves the partition only a short path: from the
pin through an input buffer and a few fanout buffers to the flop's D pin, or
from the flop's clock through QN, an inverter and an output buffer that drives
the pin. We give that path 250 ps, which covers a DFFHQN or SDFH clock-to-QN of
about 100 ps at SS with a short net, the output buffer into 10 fF (about 60 ps),
the 5% derate and room to place the register a few tens of microns from its pin.
The top keeps the rest of the cycle for the register in its station and the wire
across the slice:

    delay = 943 ps - 28 ps - 250 ps = 665 ps

For example, a bank's ``cmd_data[17]`` leaves station S1 in the spine in cycle
5. The top must bring it to the bank's pin within 665 ps of the clock, and the
bank must capture it in its input register within the remaining 250 ps.

Scan ports are the exception among the registered ones. A partition's
``scan_in`` and ``scan_out`` are wired straight to the slice's test pins, with no
register at the top, so the specification's 470 ps for those pins must cover
both the partition's path and the top's wire. The partition's side is short,
because each chain begins and ends at the flop nearest its port (see the scan
chains in the floorplan). From the clock, the last flop's QN, an inverter and the
output buffer take about 150 ps at SS, and we give the partition 195 ps:

    delay = 943 ps - 28 ps - 195 ps = 720 ps

That leaves the top 250 ps. The longest wire is the tag's. Its scan pins sit at
the east end of its south edge, about 350 um from the test pins at the middle
of the slice's south edge (215 um east along the spine and 140 um down the
channel between the bank columns). At placement the tag's ``scan_out`` arc was
188 ps and the top's buffered wire took 311 ps, so those ports miss at the top
by up to 54 ps with placement estimates. The banks' test pins stand on the
south edge below their scan pins, and their nets wire up over the south bank
(see the floorplan). Beyond the end of each column they had run up to 286 um,
and bank 1's ``scan_in[4]`` missed by 27.3 ps at SS on the routed top (top-11e).

The far end of the top's share is the write-back path from bank 1 to the memory
port at the west end of the spine, about 400 um of wire. It fits in 665 ps only
with buffering along the spine, so the top's floorplan keeps the spine free for
those repeaters.

Tag read address
----------------

The ingress issue mux drives the set (``iss_addr[8:2]``) and ``iss_source``
straight into the read address of the nine register files, so the memories read
in cycle 1. Inside the tag the path runs from the pin through the mux that
chooses between the issue and the tag's own walker address, then a buffer tree
to nine macros across the tag, to the macros' 50 ps setup (55 ps with the 10%
derate). We estimate about 200 ps for it. At the top the path starts at the
ingress capture register (about 100 ps to QN), passes the issue mux with its
priority select (about 150 ps) and crosses from the ingress region to the tag's
south edge (about 60 ps). The 915 ps less both estimates leaves about 400 ps,
which we split evenly:

    delay = 100 ps + 150 ps + 60 ps + 200 ps = 510 ps, rounded to 500 ps

so the tag keeps 415 ps for its side.

The tag's ``claim``, ``claim_urgent`` and ``stall`` are registered in the tag,
but they select the issue mux in the same cycle, and the mux's output returns to
the tag as ``iss_source`` with its 500 ps budget. The tag must therefore present
them early: we give it 200 ps from the clock (an output delay of 715 ps), which
leaves the top 300 ps for the select logic and both wires.

Budgets
-------

All minimum delays are 0 ps, so hold at every partition input is fixed inside
the partition. Drivers are ``BUFx4_ASAP7_75t_R`` and loads 10 fF, as at the
slice's own pins, and the clock port has the same driver except in the timing
views (see below).

.. list-table:: ``l2s_bank``, functional mode
   :header-rows: 1

   * - Ports
     - Direction
     - Other end
     - Delay (ps)
     - Partition's share (ps)
   * - ``cmd_*``
     - in
     - station S1 in the spine
     - 665
     - 250
   * - ``out_credit``
     - in
     - station S2
     - 665
     - 250
   * - ``rst_n``, ``scan_en``
     - in
     - the top's reset register and test pins
     - 665
     - 250
   * - ``scan_in``
     - in
     - the slice's test pins
     - 720
     - 195
   * - ``out_*``, ``cmd_slot_free``
     - out
     - station S2 and the memory port
     - 665
     - 250
   * - ``scan_out``
     - out
     - the slice's test pins
     - 720
     - 195

.. list-table:: ``l2s_tag``, functional mode
   :header-rows: 1

   * - Ports
     - Direction
     - Other end
     - Delay (ps)
     - Partition's share (ps)
   * - ``iss_addr[8:2]``, ``iss_source``
     - in
     - ingress issue mux
     - 500
     - 415
   * - other ``iss_*``, ``wb_sent_*``
     - in
     - ingress issue register, memory port
     - 665
     - 250
   * - ``rst_n``, ``scan_en``
     - in
     - the top's reset register and test pins
     - 665
     - 250
   * - ``scan_in``
     - in
     - the slice's test pins
     - 720
     - 195
   * - ``claim``, ``claim_urgent``, ``stall``
     - out
     - ingress issue mux
     - 715
     - 200
   * - ``dec_*``, ``rel_ack_*``, ``ready``, ``epoch_*``, ``walk_active``, ``sweep_active``
     - out
     - station S1, the ingress, the memory port and the configuration decoder
     - 665
     - 250
   * - ``scan_out``
     - out
     - the slice's test pins
     - 720
     - 195

In the shift mode (``clk`` at 5.0 ns) every partition port has 2.5 ns in both
directions. The slice's own test pins have the specification's 2.0 ns, and the
top adds only wire between its scan pins and a partition's.

The top's own pins carry the specification's budgets: 425 ps on the request
link, 470 ps on the response link, 380 ps on the memory link and 470 ps on
reset and test pins in the functional mode, and 2.0 ns on every pin in shift.

Modes and exceptions
--------------------

The two modes differ only in the period and in ``scan_en``, which is held at 0
by case analysis in ``func`` and at 1 in ``shift``. There are no other
exceptions. The memories have a typical view only, so they carry a 10% derate
each way on top of the 5% on every cell and net. At the top they are seen in
flat timing, and in the partitions' views through the raise of their input
checks (below).

The placement flow lifts the case analysis on ``scan_en`` while it repairs the
design, because repair leaves a constant net unbuffered and ``scan_en`` reaches
every scan flop. It is set again before the placed timing is reported.

Timing views of a partition are written with ``::timing_view`` set to 1, which
drops the driving cell on ``clk``. The model would otherwise add the driver's
delay to every clock-to-output arc: 19.5 ps in the bank and 46.0 ps in the tag
at SS, as a model written from the sign-off constraints shows (views-2). The
views are written in one session for each corner, so that the fast view does
not get the slow clock-to-output. ``make views`` writes them again from the
final databases and holds every clock-to-output arc of the SS view to be
shorter than that of the model with the driver. In views-2 the views written
again were byte for byte those that top-pass4 was built on.

The inputs' driving cells and the ports' delays are left out of the views'
session too, and each input's setup and hold check is a table on the pin's own
transition (``flow/scripts/abstract.tcl``). The model gives single values,
taken at the slew that the constraints give the pin, and the top drove some
partition pins at up to 389.6 ps (pin-slew-12), where a bank's input hold buffer
is about 0.3 ps slower for each ps of slew than behind the ``BUFx4`` of the
partition's constraints. So the model is written at input transitions of 5, 20,
40, 80, 120 and 160 ps, and every input but ``clk`` carries a
``max_transition`` of 160 ps, which the top's repair and its sign-off's
electrical check then hold the pin to.

``write_timing_model`` sets the constraints' derates aside, so a view is at
nominal delays. The top derates the clock-to-output arcs as its own cells, but
a check is not derated, so the partition's own OCV on its capture clock and on
the data path behind each input would be lost. Each input is therefore launched
at the clock's edge after the models are written, and its worst slack with the
partition's derates and without them gives the amount by which each of its
checks is raised, for each edge. At SS the bank's setup checks rise by 18.7 ps
on average (22.2 ps at most) and its hold checks by 19.4 ps (23.0 ps); at FF by
10.8 ps and 11.2 ps. Read through these views, top-12c's routed layout gives
-57.7 ps at the tag's ``iss_addr[23]`` and -18.3 ps at worst at the banks'
command pins at SS, where flat timing of the same layout reads -41.6 ps at the
tag's register behind that pin and -12.9 ps at worst at the banks' input
registers (probe-13). With the tables alone, before the raise, they read
-40.6 ps and +2.7 ps; top-12c's own sign-off, through the views it was built
on, read +5.2 ps at worst at the banks' command pins.

Checking the budgets
--------------------

``signoff run --early`` holds each level's SDC to its ``[[timing.port]]``
entries, each of which gives the least delay that the SDC may state. The
partitions' entries follow the tables above, except that the scan ports' entries
still ask for the earlier 570 ps, which the 720 ps above meets. The entries for
the scan ports, and the tag's for ``iss_addr[8:2]`` and ``iss_source`` (500 ps)
and for ``claim``, ``claim_urgent`` and ``stall`` (715 ps), are listed before the
catch-all entry so that they bind first.
Whether the top meets its share is seen only in its own timing with the
partitions' views, and in flat timing across both levels.

Budgets against the final views
-------------------------------

The tables below set each port group's budget against two measured figures,
both on release-2's layouts, whose views are those of views-4. The top is
timed with the partitions' Liberty, not with the budgets, so a budget binds
only the partition's own sign-off. The flat figures show what the slice does
with both levels as built.

The partition's share is what its final Liberty at SS reports, counted from
the mean clock arrival at the partition's registers as the budgets count. For
an input it is the setup constraint plus that mean, and for an output the
clock-to-output delay into 10 fF less that mean, the worst of the group. The
means are those of a session that reads the constraints as the views do, with
no driver on ``clk``. The flat slack is the worst slack of any path through
the group's pins, in any instance, in flat timing of the slice's hand-off
views with the top's functional constraints. Setup is taken at SS and hold at
SS or FF, whichever is worse. This timing gives the same worst figures as
flat-3 (setup -143.4 ps and hold -35.1 ps at SS, hold -14.7 ps at FF).

The tables are generated by ``flow/scripts/view_budgets.tcl`` and
``flow/scripts/view_budget_table.tcl`` (``make -f flow/views.mk budgets``)
from the figures of run budgets-2, on the views of views-4. The last column
says which figure moves. Where the flat path meets setup and the partition is
over its share, the budget moves. Where the flat path fails, the partition
moves if its share is over the budget. The top moves if the flat slack less
the partition's own margin is still negative, since that bounds the top's
margin on the worst pin from above.

.. list-table:: ``l2s_bank``, functional mode
   :header-rows: 1

   * - Ports
     - Direction
     - Delay (ps)
     - Share (ps)
     - Share in the final Liberty, SS (ps)
     - Flat setup slack, SS (ps)
     - Flat hold slack (ps)
     - Moves
   * - ``cmd_*`` (402)
     - input
     - 665
     - 250
     - 252.4
     - -135.8 (``u_bank3/cmd_data[13]``)
     - 45.0 at FF (``u_bank2/cmd_inject[8]``)
     - partition and top
   * - ``out_credit`` (1)
     - input
     - 665
     - 250
     - 158.8
     - 435.1 (``u_bank1/out_credit``)
     - 129.5 at FF (``u_bank0/out_credit``)
     - none
   * - ``rst_n``, ``scan_en`` (2)
     - input
     - 665
     - 250
     - 139.8
     - 362.3 (``u_bank0/rst_n``)
     - 174.8 at FF (``u_bank2/rst_n``)
     - none
   * - ``scan_in`` (8)
     - input
     - 720
     - 195
     - 155.7
     - -12.7 (``u_bank0/scan_in[4]``)
     - 110.5 at FF (``u_bank3/scan_in[5]``)
     - top
   * - ``out_*``, ``cmd_slot_free`` (314)
     - output
     - 665
     - 250
     - 228.5
     - 16.2 (``u_bank1/out_status[1]``)
     - -13.8 at SS (``u_bank1/out_data[232]``)
     - none
   * - ``scan_out`` (8)
     - output
     - 720
     - 195
     - 165.0
     - -19.0 (``u_bank2/scan_out[2]``)
     - 160.8 at FF (``u_bank1/scan_out[5]``)
     - top

.. list-table:: ``l2s_tag``, functional mode
   :header-rows: 1

   * - Ports
     - Direction
     - Delay (ps)
     - Share (ps)
     - Share in the final Liberty, SS (ps)
     - Flat setup slack, SS (ps)
     - Flat hold slack (ps)
     - Moves
   * - ``iss_addr[8:2]``, ``iss_source`` (9)
     - input
     - 500
     - 415
     - 356.9
     - -31.3 (``u_tag/iss_addr[7]``)
     - 83.0 at FF (``u_tag/iss_addr[6]``)
     - top
   * - other ``iss_*``, ``wb_sent_*`` (62)
     - input
     - 665
     - 250
     - 170.8
     - -58.3 (``u_tag/iss_addr[26]``)
     - 66.6 at FF (``u_tag/wb_sent_entry[2]``)
     - top
   * - ``rst_n``, ``scan_en`` (2)
     - input
     - 665
     - 250
     - 172.3
     - 138.1 (``u_tag/rst_n``)
     - 291.6 at FF (``u_tag/rst_n``)
     - none
   * - ``scan_in`` (6)
     - input
     - 720
     - 195
     - 137.2
     - 57.8 (``u_tag/scan_in[3]``)
     - 64.1 at FF (``u_tag/scan_in[5]``)
     - none
   * - ``claim``, ``claim_urgent``, ``stall`` (3)
     - output
     - 715
     - 200
     - 138.7
     - 171.9 (``u_tag/claim``)
     - 27.1 at FF (``u_tag/claim_urgent``)
     - none
   * - ``dec_*``, ``rel_ack_*``, ``ready``, ``epoch_*``, ``walk_active``, ``sweep_active`` (175)
     - output
     - 665
     - 250
     - 183.8
     - -39.7 (``u_tag/dec_slot[1]``)
     - 1.1 at FF (``u_tag/dec_bank_valid[0]``)
     - top
   * - ``scan_out`` (6)
     - output
     - 720
     - 195
     - 148.1
     - 99.3 (``u_tag/scan_out[1]``)
     - 139.5 at FF (``u_tag/scan_out[5]``)
     - none

No group has a partition over its share where the flat path meets setup, so
no budget moves. One group is over its share and fails in flat timing, and
there both levels move:

- The bank's ``cmd_*`` takes 252.4 ps against 250, through the hold buffers
  on its input paths, and the top is at least 133 ps short on the same group.
  These are the command bus from S1, whose registers are clocked late, to the
  far banks (see the run records, *Eighth pass*).

Every other setup miss lies on the top's side, with the partition inside its
share: the tag's read address (-31.3 ps, although the tag takes 356.9 of its
415 ps; that path ends at the memories' address setup, so its figures are
estimates) and its other issue inputs (-58.3 ps), the tag's decision outputs
into S1 (-39.7 ps), and the banks' scan ports (-12.7 ps in, -19.0 ps out).
Against budgets-1 (top-pass4), the worst group moved from -553.5 to
-135.8 ps, and the reset and scan-enable pins, the credits and the banks'
outputs now meet setup.

Minimum delays are 0 ps, so hold at a partition's inputs is the partition's
to fix, and flat timing holds there with 45.0 ps or more. The one hold miss on
a partition pin is on a bank output that the top captures, -13.8 ps at SS on
``out_data[232]`` of ``u_bank1``, and the top moves for it.
