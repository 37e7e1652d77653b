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

No level is signed off, and release 1.0 has not been declared: its release
run, `make signoff` from a clean checkout, has not been made. The RTL is frozen
(see the specification's *RTL freeze*). Every level has been taken to GDS and
through the whole sign-off command.

The partitions' layouts are those of the sixth pass (bank-pass6, tag-pass6),
which this commit's scripts rebuild stage for stage. Their whole sign-off runs
end `SIGNOFF OPEN`: the tag with 27 checks passed and only hold open (-7.3 ps
at FF on three endpoints, tag-signoff-10), the bank with 23 passed and
routing, LVS, slack, clock slew and the slew limit open (bank-signoff-9). The
slice's layout figures are still those of top-pass4 (commit 3a3c3c4, signed
off in top-signoff-3), built on the second pass's partition views; the top
has not yet been rebuilt and routed on the new partitions.

Closed: the bench, coverage, mutants and gate-level simulation at every level;
equivalence and crossings at every level; DRC, LVS, routing, setup, clock
slew, port-register skew and the slew limit in the tag; DRC, scan-out timing,
port-register skew and the die-area goal in the bank; static drop at every
level; scan shift through every chain of every level; the reset simulation;
utilization, the SLVT share, the channels and the outline's shape
(layout-targets-4).

Open, each with its figure below and its row in `signoff/pending`: setup in
the bank (-20.5 ps) and the top, hold at every level, clock slew in the bank
and the top, port-register skew at the top, the slew limit in the bank and
the top, the bank's 14 router markers and 3 LVS shorts at the mouths of two
channels, the top's markers at the tag's south edge (top-pass4), global-route
overflow in the bank (519), the slice's die-area goal, and flat timing of the
slice.

The sixth pass (runs/sixth_pass_partitions.rst, runs/sixth_pass_top.rst)
kept the bank's grid clear of its pin edge, sized the drivers of its channel
nets at placement, and made its ECO converge (13 router markers in 41 minutes,
where the fifth pass's was stopped at 35,238). In the tag, the memory feeds'
tap buffers were found to cause the fifth pass's worse rebuild and were taken
out. On the fifth pass's partition views, the top's global route with the
fifth pass's clock and wires had no overflow and no net across the tag for
the first time (top-grt-6a, setup -128.7 ps at SS with the constraints read
after the parasitics, as sign-off reads them). This commit's placement changes
(the tag's corner looked for after legal placement, the west chains' pins
below the west strip) took placed setup to +1.0 ps, but their global route
overflowed by 165 at the channel's mouth, with setup -298.3 ps from the same
response select paths detouring (top-grt-6d), so the spine is at its
capacity. On the sixth pass's partition views the same scripts give an
overflow of 138 and setup -142.6 ps at SS, with the partitions' registers
within 18.6 ps of the top's and 5,848 hold buffers (top-grt-6i). None of
this has been through the top's detailed route.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit throughput | 1000 requests per 1000 cycles | 1000 | bench-3, `+test=workload` |
| Read-hit latency, banks 0 to 3 | at most 12 cycles, all equal | 11, 11, 11, 11 | bench-6, `+test=latency` (bench-3 the same) |
| Release on a fully dirty slice | at most 4,300 cycles | 4,241 | bench-3, `+test=drain` |
| One-bank stream of loads and full-sector stores (design review row 26) | no target of its own; listed as an open review finding | 1,000 requests took 1,247 cycles with a quarter stores and 1,382 with half, longest load 29 cycles; open, no fix yet | bench-6, `+test=review` |
| Bench runs | all pass | 12 runs, all pass (15 of 15 items) | bench-8 on the slice; bank-signoff-9, tag-signoff-10 (15 of 15 each); bench-bank-5, bench-tag-5 |
| Coverage | 90% of lines and branches | 99.72% lines, 99.20% branches on the slice; passes on the bank and the tag | bench-6; bank-signoff-9, tag-signoff-10 |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 on the slice (top-signoff-3: 26, 19); passes on the bank and the tag | mutants-5, mg-1; bank-signoff-9, tag-signoff-10 |
| Gate-level simulation | passes | bank and tag 24 of 24 on their sixth-pass netlists; slice 24 of 24 on top-pass4's | bank-signoff-9, tag-signoff-10, mg-1 |
| Setup at every corner and mode | no negative slack | bank -20.5 ps at SS from `cmd_data` (15 endpoints); tag passes; top -799.9 ps at SS `func` | bank-signoff-9, tag-signoff-10, top-signoff-2 |
| Hold at every corner and mode | no negative slack | bank -17.9 ps at FF (174 endpoints), -8.9 ps at TT; tag -7.3 ps at FF (3 endpoints); top -465.7 ps at SS, -422.9 ps at FF (8,416 endpoints) | bank-signoff-9, tag-signoff-10, top-signoff-2 |
| Clock slew | at most 60 ps (sign-off) | bank 249.5 ps on 478 pins at TT; tag passes (55.7 ps); top 232 ps on 19 pins | bank-signoff-9, tag-signoff-10, top-signoff-2 |
| DRC, LVS | clean | tag clean; bank deck passes (48 of 240 windows), 14 router markers and 3 LVS shorts at two channel mouths; top DRC 10 markers and router check 19, all at the tag's south edge (360 of 1,798 windows drawn), LVS 2 shorts | bank-signoff-9, tag-signoff-10, top-signoff-2 |
| Static drop | 1% in each partition, 2% at the top | bank 0.46% (VDD), 0.48% (VSS); tag 0.82%, 0.85%; top 1.27%, 1.96%; all pass | bank-signoff-9, tag-signoff-10, top-signoff-2 |
| Cells, bank (planned 21,000) | at most 63,000 synthesized | 20,037 synthesized, 28,471 final | bank-pass6 (bank-signoff-9) |
| Cells, tag (planned 20,000) | at most 60,000 synthesized | 14,805 synthesized, 20,161 final | tag-pass6 (tag-signoff-10) |
| Cells, top (planned 13,000, locked 26,000) | at most 39,000 synthesized | 28,685 synthesized, 67,037 final | top-pass4 |
| Utilization | bank 52%, tag 54% on the final layout | bank 51.1%, tag 54.0%, both within 2 points | layout-targets-4 on bank-pass6 and tag-pass6 |
| SLVT share | at most 35% | bank 1.4%, tag 1.6%, top 1.4%, slice 1.4% | layout-targets-4 (bank-pass6, tag-pass6, top-pass4) |
| Die area (the limits' goal) | bank at most 23,100 um2, tag 8,250, slice 169,000 | bank 193.43 x 119.34 um (23,084 um2), tag 69.98 x 117.45 um (8,219), both pass; slice 570.7 x 300.2 um (171,324), over, not yet rebuilt on the smaller partitions (567.97 x 295.92 um, 168,074 um2, on the fifth pass's partitions at global route) | bank-signoff-9, tag-signoff-10, top-pass4; top-grt-6a |
| Outline | about 2:1 | 570.7 x 300.2 um (1.90:1) | layout-targets-2 |
| Plain channels | at most 12 um | 5.95 and 6.04 um | layout-targets-2 |
| Bank global route | no overflow | 519, mostly M4 where the grid's via stacks narrow the gcells (bank-pass5: 629) | bank-pass6 |
| Top global route | no overflow | 1,434 (top-pass4); on the fifth pass's partition views none with the fifth pass's placement and 165 with this commit's; 138 with this commit's on the sixth pass's views, setup -142.6 ps at SS | top-pass4; top-grt-6a, top-grt-6d, top-grt-6i |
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
[runs/sixth_pass_hand_off.rst](runs/sixth_pass_hand_off.rst). The bench,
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
