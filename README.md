# Brant-L2S

Brant-L2S is one slice of a data-center GPU's L2 cache: 128 KB in 8 ways and 128
sets of 128-byte lines, each split into four 32-byte sectors with an 8-bit
logical timestamp for releases and acquires. It is built in ASAP7 at 1.06 GHz
(943 ps) as a top level `brant_l2s` that holds one tag partition `l2s_tag`, four
placements of one bank partition `l2s_bank`, and 57 memory macros. Requests
enter on the west edge, responses leave on the east edge and the memory link is
on the north edge.

![The routed slice as drawn in its GDS, M2 to M9 (top-pass4)](runs/brant_l2s_layout.png)

## Status

No level is signed off, and release 1.0 has not been declared. The first
release run (release-1, `make -j2 signoff THREADS=7` in a clean clone of
commit d2e12cf with an empty `build/`) rebuilt both partitions, whose sign-off
reports came out item for item as bank-signoff-9's and tag-signoff-10's. Its
top went into the detailed route with a global-route overflow of 138, stood at
11,304 violations in the third pass and was stopped, so it gave no verdict for
the top and ran none of our own checks (runs/release_runs.rst). The RTL is
frozen (see the specification's *RTL freeze*), with one change since: S2
registers its choice a cycle ahead (below).

The partitions' layouts are those of the seventh pass (bank-pass7,
tag-pass7, runs/seventh_pass_partitions.rst). The tag ends `SIGNOFF OPEN`
with 26 checks passed and only hold open (-0.4 ps at FF on one endpoint,
tag-signoff-11). In the bank the clock leaves are now cut to 20 um, and clock
slew passes (40.0 ps, from 249.5 ps on 478 pins), but setup fell to -55.8 ps
and the port-register skew (48.6 ps) and four DRC markers are new misses;
bank-signoff-10 ends `SIGNOFF OPEN` with 21 passed and routing, DRC, LVS,
slack, clocks and the slew limit open. tag-pass7's placement and tree stages
were taken over from tag-pass6, and make's rebuild of them has not been run.

The top was worked on at global route, on the sixth pass's partition views
(runs/seventh_pass_top.rst). Removing the rows of the channels north of the
spine, holding the response output registers 150 um in from the east edge,
registering S2's choice a cycle ahead and mending the tree's balancing took
the global route from an overflow of 138 and setup -142.6 ps at SS
(top-grt-6i) to no overflow and -95.4 ps (top-grt-7e). That layout routed with
no violation in nine passes and 63 minutes (top-route-7e), and a partial
sign-off of it (top-signoff-4p) passes routing, clock slew, capacitance and
the constraints, with setup -166.4 ps at SS (265 endpoints), hold -29.3 ps on
9 endpoints, 13 slew pins, port-register skew 94.3 ps on 5 registers and one
LVS short. This commit's scripts give no overflow, setup -86.5 ps at SS, hold
-6.1 ps at FF and port registers within 39.6 ps of the mean at global route
(top-grt-7h); its detailed route was stopped in its second pass. The slice's
figures in the table below that name top-pass4 are still those of the layout
signed off in top-signoff-3; the top has not been rebuilt on the seventh
pass's partitions.

Closed: the bench, coverage, mutants and gate-level simulation at every level;
equivalence and crossings at every level; DRC, LVS, routing, setup, clock
slew, port-register skew, the slew limit and capacitance in the tag; clock
slew, capacitance, scan-out timing and the die-area goal in the bank; static
drop at every level; scan shift through every chain of every level
(scan-bank-7, scan-tag-7 on the seventh pass's netlists); the reset
simulation; utilization, the SLVT share, the channels and the outline's shape
(layout-targets-5).

Open, each with its figure below and its row in `signoff/pending`: setup in
the bank and the top, hold at every level, port-register skew in the bank and
the top, the slew limit in the bank and the top, the bank's 12 router
markers, 4 DRC markers and 3 LVS shorts at quarter 2's channels, the top's
LVS short and its DRC (top-pass4's markers; the deck has not been run on
top-route-7e), global-route overflow in the bank (559), the slice's die-area
goal, and flat timing of the slice.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit throughput | 1000 requests per 1000 cycles | 1000 | bench-3, `+test=workload` |
| Read-hit latency, banks 0 to 3 | at most 12 cycles, all equal | 11, 11, 11, 11 | bench-6, `+test=latency` (bench-3 the same) |
| Release on a fully dirty slice | at most 4,300 cycles | 4,241 | bench-3, `+test=drain` |
| One-bank stream of loads and full-sector stores (design review row 26) | no target of its own; listed as an open review finding | 1,000 requests took 1,247 cycles with a quarter stores and 1,382 with half, longest load 29 cycles; open, no fix yet | bench-6, `+test=review` |
| Bench runs | all pass | 12 runs, all pass (15 of 15 items) | function-s2 on the slice with S2's change (bench-8 before it); bank-signoff-10, tag-signoff-11 (15 of 15 each) |
| Coverage | 90% of lines and branches | 99.72% lines, 99.19% branches on the slice; bank 100%, 100%; tag 99.76%, 98.90% | function-s2; bank-signoff-10, tag-signoff-11 |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 on the slice (S1's row bit 5 survives); bank 30 of 30, 20 of 20; tag 26 of 30, 18 of 20 | function-s2; bank-signoff-10, tag-signoff-11 |
| Gate-level simulation | passes | bank and tag 24 of 24 on their seventh-pass netlists; slice 24 of 24 with S2's change, on top-route-7e's synthesized and final netlists | bank-signoff-10, tag-signoff-11, gatesim-s2 |
| Setup at every corner and mode | no negative slack | bank -55.8 ps at SS from `cmd_data` (29 endpoints); tag passes; top -166.4 ps at SS `func` (265 endpoints) on top-route-7e | bank-signoff-10, tag-signoff-11, top-signoff-4p |
| Hold at every corner and mode | no negative slack | bank -14.6 ps at FF (121 endpoints), -5.4 ps at TT, -2.5 ps at SS; tag -0.4 ps at FF (1 endpoint); top -29.3 ps at SS, -20.4 ps at FF (9 endpoints) on top-route-7e | bank-signoff-10, tag-signoff-11, top-signoff-4p |
| Clock slew | at most 60 ps (sign-off) | bank 40.0 ps, tag 55.8 ps, top 33.8 ps on top-route-7e, all pass | bank-signoff-10, tag-signoff-11, top-signoff-4p |
| DRC, LVS | clean | tag clean; bank 4 DRC markers (48 of 240 windows), 12 router markers and 3 LVS shorts at quarter 2's channels; top-route-7e router check clean, LVS 1 short, DRC not run (top-pass4: 10 markers at the tag's south edge) | bank-signoff-10, tag-signoff-11, top-signoff-4p, top-signoff-2 |
| Static drop | 1% in each partition, 2% at the top | bank 0.53% (VDD), 0.47% (VSS); tag 0.82%, 0.85%; top 1.27%, 1.96%; all pass | bank-signoff-10, tag-signoff-11, top-signoff-2 |
| Cells, bank (planned 21,000) | at most 63,000 synthesized | 20,037 synthesized, 29,451 final | bank-pass7 (bank-signoff-10) |
| Cells, tag (planned 20,000) | at most 60,000 synthesized | 14,805 synthesized, 20,162 final | tag-pass7 (tag-signoff-11) |
| Cells, top (planned 13,000, locked 26,000) | at most 39,000 synthesized | 29,522 synthesized with S2's change (28,685 before), 65,460 routed | top-grt-7e, top-route-7e |
| Utilization | bank 52%, tag 54% on the final layout | bank 53.2%, tag 54.1%, both within 2 points | layout-targets-5 on bank-pass7 and tag-pass7 |
| SLVT share | at most 35% | bank 1.7%, tag 1.6%, top 1.4%, slice 1.6% | layout-targets-5 (bank-pass7, tag-pass7, top-pass4) |
| Die area (the limits' goal) | bank at most 23,100 um2, tag 8,250, slice 169,000 | bank 193.43 x 119.34 um (23,084 um2), tag 69.98 x 117.45 um (8,219), both pass; slice 570.7 x 300.2 um (171,324), over, not yet rebuilt on the smaller partitions (567.97 x 295.92 um, 168,074 um2, on the fifth pass's partitions at global route) | bank-signoff-9, tag-signoff-10, top-pass4; top-grt-6a |
| Outline | about 2:1 | 570.7 x 300.2 um (1.90:1) | layout-targets-2 |
| Plain channels | at most 12 um | 5.95 and 6.04 um | layout-targets-2 |
| Bank global route | no overflow | 559 (bank-pass6: 519) | bank-pass7 |
| Top global route | no overflow | none, setup -86.5 ps at SS on the sixth pass's partition views (top-grt-6i: 138, -142.6 ps; top-pass4: 1,434) | top-grt-7h |
| Flat timing of the slice | no negative slack | setup -799.9 ps at SS `func` (1,669 endpoints), hold -478.8 ps at SS, -429.7 ps at FF | flat-2 (top-pass4 with bank-signoff-4 and tag-signoff-5) |

`QUEUE_DEPTH` is 10 (run synthesis-first). The cell counts are those of the
project's synthesis script; the final counts include repair and hold buffers,
taps and tie cells but no fill. Every figure that passes through a memory rests
on the kit's typical-only abstract and is an estimate. The runs are recorded in
[runs/index.rst](runs/index.rst), the first full pass in
[runs/first_pass.rst](runs/first_pass.rst), the second in
[runs/second_pass.rst](runs/second_pass.rst), the third, with the top's
route and first sign-off, in [runs/third_pass.rst](runs/third_pass.rst), the
fourth in [runs/fourth_pass.rst](runs/fourth_pass.rst), the fifth in
[runs/fifth_pass_top_clock.rst](runs/fifth_pass_top_clock.rst),
[runs/fifth_pass_top_wires.rst](runs/fifth_pass_top_wires.rst) and
[runs/fifth_pass_partitions.rst](runs/fifth_pass_partitions.rst), and the
sixth in [runs/sixth_pass_partitions.rst](runs/sixth_pass_partitions.rst),
[runs/sixth_pass_top.rst](runs/sixth_pass_top.rst) and
[runs/sixth_pass_hand_off.rst](runs/sixth_pass_hand_off.rst), the seventh in
[runs/seventh_pass_partitions.rst](runs/seventh_pass_partitions.rst) and
[runs/seventh_pass_top.rst](runs/seventh_pass_top.rst), and the release runs in
[runs/release_runs.rst](runs/release_runs.rst). The bench,
mutant and model runs are in [runs/bench_closure.rst](runs/bench_closure.rst).

## Tests

The test command is

    make ci

which `.ci/run` calls after installing what it needs. It runs the sign-off
command's `lock`, `design`, `bench`, `coverage` and `mutants` checks on the
slice, the bank through global placement with the flow's own checks
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies), `signoff run --early` on every level, the floorplan and
scan target check (`tests/floorplan_check`), a scan shift through every chain
of the bank's netlist (`tests/scan_shift`), the four-state reset simulation
(`tests/reset_xcheck`) and a random co-simulation of the response station S2
against its form before its choice was registered a cycle ahead
(`tests/rsp_station_equiv`).

`make layout` takes every level to GDS, the partitions first with their views
for the top, and `make signoff` then runs `signoff run` on each level and our
own checks. With `make -j2 signoff THREADS=7` the two partitions build side by
side, each is signed off as soon as its layout stands, and the top follows.
From an empty `build/` the partitions take about 1.5 hours to their sign-off
(release-1).
Our own checks are scan shift through every chain of each level's final netlist,
flat timing of the slice at SS, TT and FF in both modes (`tests/flat_timing`),
the final-layout targets (`tests/layout_targets`: utilization, SLVT share,
channels, outline) and the reset simulation. Each of our own checks has a bad
input under `tests/cases/` that it is seen to reject. `make model` runs the
two Murphi protocol models.

## Hand-off views

    make views THREADS=2

writes the hand-off views of every level into `build/views/<level>/`, from the
level's final files (`build/<level>/final.*`) that `make layout` builds. The
target never runs the flow itself, so a changed stage script cannot rebuild a
level behind it. One view can be made alone, for example
`make -f flow/views.mk build/views/l2s_bank/l2s_bank.ss.lib`. All of them take
about 15 minutes on two threads (views-1).

| View | `l2s_bank`, `l2s_tag` | `brant_l2s` |
|---|---|---|
| GDS | `<level>.gds` | `brant_l2s.gds`, which holds the partitions' streams |
| LEF | `<level>.lef` | `brant_l2s.lef` |
| Liberty | `<level>.ss.lib`, `<level>.tt.lib`, `<level>.ff.lib` | none |
| Netlist | `<level>.v` | `brant_l2s.v`, the top's netlist followed by the partitions' |
| SPEF | `<level>.spef` | `brant_l2s.spef`, the top's own nets |
| SDC | `<level>.func.sdc`, `<level>.shift.sdc` | `brant_l2s.func.sdc`, `brant_l2s.shift.sdc` |
| Reports | `<level>.clock.rpt`, `<level>.liberty.rpt` | `brant_l2s.clock.rpt`, `brant_l2s.pins.rpt` |

Each stream is checked before it is copied. The slice's stream must hold the
partitions' own streams cell for cell, with four placements of the bank and
one of the tag. The partitions' LEF and Liberty are written by the flow's own
`abstract.tcl`, one corner a session, from the `func` constraints with no
driver on `clk`. A model written with the driver is compared with each SS
view, whose every clock-to-output arc must be the shorter. The kit's
extraction rules hold one corner, so one extraction serves SS, TT and FF, and
`<level>.ss.spef`, `.tt.spef` and `.ff.spef` link to it. The partitions'
parasitics are read into the slice with `-path u_bank0` and so on. The SDC
files are the sign-off constraints as OpenSTA writes them, with each delay's
reference register named. The slice's are written with the partitions as their
Liberty, as its sign-off reads them, so they count from the mean clock arrival
at the top's own registers and carry no derate on the memories. The clock
reports give the earliest, latest and mean clock arrival at each corner, the
slice's from flat timing of its hand-off views, and `make -f flow/views.mk
budgets` writes `build/views/budgets.rst`, the tables of the budgets page.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: a
level is signed off only by `SIGNOFF PASS`. It also uses Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and rumur (Debian
package) for the protocol models.

## Layout

| Folder | Holds |
|---|---|
| `rtl/` | the RTL: `common` (memory, clock-gate and reset wrappers), `tag`, `bank`, `top` |
| `models/` | simulation models of the three kit memories |
| `tb/` | the top-level testbench and the reference model |
| `model/` | the Murphi models and `make model` |
| `flow/` | constraints by level and mode, and the Yosys and OpenROAD scripts, one a stage |
| `signoff/`, `designs/` | the sign-off configurations, locked limits and design descriptions |
| `doc/` | the specification, interface, partition notes, floorplan, budgets, review table and integration notes |
| `tests/` | our own checks (floorplan, layout targets, scan shift, flat timing, reset simulation, S2 co-simulation) and their test inputs |
| `runs/` | the run table, run records and layout pictures |
