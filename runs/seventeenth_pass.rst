Seventeenth pass: the top built by make, its clock step run, flat timing closed
==========================================================================

The sixteenth pass signed off a layout that ``make`` does not build (eco-10,
release-5's route with replayed clock swaps) and left flat timing 4.7 ps short
of setup on bank outputs into top registers. This pass runs the top's ECO stage,
clock step included, on top-16's route (the top that ``make`` rebuilt from its
synthesis on tag-16's and bank-14's views), reads why flat timing sees the
banks' outputs slower than the top does, and signs the result off. Figures are
the flow's own unless a sign-off run is named.

eco-16c: the clock step of ``7af776f`` on top-16
------------------------------------------------

In top-16's clone, moved to ``6c0b626``, ``make layout-brant_l2s THREADS=8``
redid only the top's ECO stage (the partitions and the route up to date). The
threshold swaps ended as top-16's had (setup +5.1 ps at SS, hold +3.5 ps at
FF). The clock step found 1,221 port registers and 24 roots, all port-skew
roots, the first the ingress capture group under
``clkbuf_2_0__f_u_ingress.capture_clk`` (11 registers, -52.3 ps from the
mean). Its first trial swap (``clkbuf_0_u_ingress.capture_clk`` to the
regular flavour: -44.8 ps) was logged 25 minutes after the root. It was stopped
there: 24 roots at that rate would not end within the session.

probe-17: where the clock step's time went
------------------------------------------

A copy of the step with timers, on the same database (``7_eco_vt.odb``):

.. code-block:: text

    port-register arrivals against the mean (1,221)   372.3 s a pass
      the mean of all registers (mean_clock_arrival)    7.2 s
      20 timing updates (sta::worst_slack_cmd)          5.8 s, 0.29 s each
      20 pin lookups, 20 arrivals                       under 0.01 s

``pin_arrival`` (``clock_report.tcl``) asks for a timing update at every pin.
In a session that has already searched the paths to and from the ports, each
such call took 0.29 s with nothing to update, so one pass over the port
registers took six minutes, and a trial swap makes three passes. Commit
``0a1f909`` finds the port registers' clock pins once, updates the timing once
a pass, reads a trial swap against the mean before it and keeps or undoes a
swap on the mean after it (the mean of 15,169 registers moves by well under
0.1 ps for a swap above some 130 of them). ``clock_report.tcl`` is left as it
is, since the tree stage reads it.

probe-17f: the banks' outputs in flat timing and in the top's timing
--------------------------------------------------------------------

Flat timing of eco-10 (flat-eco10) and the top's own timing with the views,
on the same path at SS, stage by stage (``u_bank1/_31867_`` to ``_53025_``,
through ``out_status[0]``):

.. code-block:: text

                                            flat      top with views
    clock at the bank's first clock buffer
      (flat) or its clock pin (views)       309.6     308.4
    arrival at output2180/Y (flat) or
      at the pin out_status[0] (views)      766.7     763.1    (3.6 ps later flat, 1.2 ps of it at the clock)
    wire from there to wire30083/A           27.3      21.3    (6.0 ps more)
    wire30083/A slew                        100.2      86.6
    wire30083 (BUFx6f)                       45.8      43.8    (2.0 ps more)
    the rest of the path                    equal within 0.1 ps
    slack                                   -4.7      +7.0

The bank's output buffer (``output2180``, BUFx4) stands about 7 um from its
pin, so its own wire is short. The difference lies in how the view drives the
top's wire: from a table of the arc's delay and slew against a lumped load,
where flat timing drives the whole net from the buffer through its resistance.
On top-16's route before the clock step, flat timing read -2.8 ps at SS, also
bank 3's register ``_31868_`` into top registers, and -1.2 ps on a tag output
(``u_tag/_26162_`` into ``_41607_``).

Commit ``9f16046`` has ``eco_vt.tcl`` mend setup of every path launched at a
partition's output to the margin plus 15 ps at the top (the views read the
worst path 11.7 ps faster). A partition's run of the same script has no
partition below it and does not change: the tag's ECO stage, restamped by the
script's change, was run again in a copy of tag-16's folder at ``9f16046``
(tag-16r, five threads) and wrote the same ECO database, and so the same final
database, DEF, netlist, parasitics, GDS, LEF and views, byte for byte
(SHA-256 compared), so no later stage of the tag or the top was redone.

top-17: the top's ECO stage of ``0a1f909`` on top-16's route
-------------------------------------------------------------

In a clone of ``0a1f909`` whose ``build`` held copies of bank-14's folder,
tag-16r's folder and top-16's folder up to its route,
``make -f flow/flow.mk LEVEL=brant_l2s THREADS=8 gds`` ran the ECO stage, the
final stage and the GDS. ``make layout-brant_l2s THREADS=8`` afterwards found
every level up to date.

.. code-block:: text

    threshold swaps, round 1   769 to faster flavours (top-16: 762), 5 to slower, 2 for slew
                     round 2   17 faster (top-16: 13), 1 for slew
                     round 3   2 faster
                               setup +5.1 ps at SS, hold +3.5 ps at FF; R 16,563, L 39,267, SL 2,440
    clock step (12 minutes)    1,221 port registers, 24 roots, 8 swaps to the regular flavour:
      clkbuf_0_u_ingress.capture_clk and _1 to _5 (43 or 44 registers below each)
      clkbuf_1_0__f_clknet_tap_0 (131), clkbuf_1_1__f_clknet_tap_0 (132)
                               port registers -38.2 to +22.3 ps from the mean at SS (top-16: -54.0 to +22.6)
                               setup +5.1 ps at SS, hold +3.5 ps at FF after the swaps

Final timing, every corner and mode:

.. code-block:: text

    func SS: setup 5.1 (tns 0.0), hold 10.3 (tns 0.0)
    func TT: setup 105.7 (tns 0.0), hold 7.8 (tns 0.0)
    func FF: setup 162.9 (tns 0.0), hold 3.5 (tns 0.0)
    shift SS: setup 2494.8 (tns 0.0), hold 29.6 (tns 0.0)
    shift TT: setup 2634.6 (tns 0.0), hold 17.0 (tns 0.0)
    shift FF: setup 2713.4 (tns 0.0), hold 11.5 (tns 0.0)

67,390 cells, 3.6% of them super-low.

Own checks on top-17
--------------------

- flat-17 (``tests/flat_timing/run.sh --jobs 3``): ``FLAT TIMING PASS``. Setup
  +0.6 ps at SS ``func``, inside bank 0 (``u_bank0/_33748_`` to
  ``u_bank0/_32889_``, the path that the bank's own sign-off reads at +0.6 ps);
  hold +1.4 ps at FF, bank 3's ``_31820_`` into the top's ``_46104_``; every
  corner and mode passes with every driver annotated, and both bad cases are
  rejected as required.
- scan-17: all 54 chains shift, 53,230 flops: ``SCAN SHIFT PASS``; its four bad
  cases fail as they must.
- layout-17: layout targets PASS (utilization 54.0% bank, 53.8% tag; channels
  6.05, 6.05 and 5.95 um; outline 1.92:1; super-low share 4.2% top, 2.9% slice).
- reset-17: ``RESET XCHECK PASS``.

top-signoff-17
--------------

``signoff run signoff/brant_l2s.toml -j 8 --out build/signoff/brant_l2s``, as
the Makefile runs it, on top-17 with tag-16's sign-off (tag-signoff-25) and
bank-14's (bank-signoff-18), with ``signoff/pending`` empty, from 23:53 to
01:19 beside the flat timing, scan shift and top-17r runs:

.. code-block:: text

    SIGNOFF PASS brant_l2s: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

    slack        setup +5.07 ps at SS (_52867_ to _42025_), hold +3.45 ps at FF (_55492_ to _54062_/SI),
                 outputs' setup +23.2 ps, outputs' hold +37.8 ps; 30 of 30 in both modes
    clocks       port skew 38.2 ps at SS (_53238_, at most 47.15), 23.9 ps at TT, 16.2 ps at FF;
                 0 of 1,221 port registers over; clock slew 31.7 ps at TT (at most 60)
    electrical   slew 315.8 ps at worst (at most 320), capacitance 10.3 fF at worst
    ir           1.69% on VDD (at u_bank0), 1.56% on VSS (at u_bank2), at most 2%
    drc          clean on 342 of the die's 1,710 windows (the deck's own sampling)
    lvs, routing no short, no open, no router violation, no net above M7
    mutants      pass; survivor 24, u_req_station.row_q[5] inverted
    levels       l2s_tag PASS, l2s_bank PASS
    figures      29,534 cells synthesized, power 351.16 mW (TT, workload), die 1.6807e+05 um2

The verdict is the first ``SIGNOFF PASS`` of the top whose layout ``make``
builds from committed scripts on the partitions' final views since the RTL
changed at ``3ba5a52``. ``lock`` is not applicable because the clone stands
outside the project's own folder.

top-17r: the commit after 0a1f909
---------------------------------

Commit ``623c5f2`` changes a comment in ``eco_vt.tcl``, which the top's and
the tag's ECO stages stamp. In a clone of ``623c5f2`` with copies of top-17's
inputs up to its route, ``make -f flow/flow.mk LEVEL=brant_l2s THREADS=8 gds``
made the top's ECO stage, final stage and GDS again: the ECO database, the
final database, DEF and netlist equal top-17's (SHA-256); the SPEF differs
only in its ``*DATE`` line, and the GDS in its date records, as tag-16's did.
The tag's ECO stage at ``623c5f2``, run again in tag-16r's folder (five
threads), wrote the same ECO database once more, so its final stage, GDS and
views stood up to date, and they equal tag-16's byte for byte.

The sign-off gate of make signoff
---------------------------------

``make signoff`` took a level as signed off when the command exited 0, which
``SIGNOFF OPEN`` does too (release-5's tag was open and passed that test).
``flow/scripts/signoff_verdict.sh`` now reads the verdict from the level's
``report.json`` and passes only on ``PASS``; ``make signoff`` runs it for each
level. It passes on top-signoff-17's report and fails on release-5's tag
report (``OPEN``) and on a folder without a report; ``make verdict-check``,
part of ``make ci``, runs it on a passing, an open and a missing report under
``tests/cases/``.

CI
--

ci-run26 passed on ``de2686a`` in a clean clone with an empty HOME (17 min
19 s). A first run on ``37538c0`` was stopped when the verdict gate was added.
The landing commit after ``de2686a`` changes only run records.

Weaknesses found
----------------

- No release run has been made of ``623c5f2`` or later: the verdicts above
  come from stage-by-stage builds in clones whose folders held copies of
  earlier stages, each checked up to date by ``make``.
- The bank's global route still overflows by 169, which the sign-off command
  does not check.
- Flat timing passes by +0.6 ps at SS and +1.4 ps at FF hold. The 15 ps extra
  margin on paths from partitions was set from one path's reading (11.7 ps).
  survey-17 then read, on top-17 at SS ``func``, every top endpoint within
  60 ps of setup that a partition's output reaches in flat timing (136,
  ``scan_out`` ports among them) against the top's own timing with the views
  (the worst path from a partition to each): the views read 8.5 to 11.0 ps
  more slack at every one of them (median 9.8 ps), none more than 15 ps. The
  worst such endpoint reads +12.3 ps flat (``_41747_/D``) and +22.7 ps with
  the views. The gap is systematic, and the views themselves still carry it.
