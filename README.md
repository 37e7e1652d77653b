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
through the whole sign-off command. The partitions' last runs (bank-signoff-7 and
tag-signoff-8, on the fifth pass's layouts) ended `SIGNOFF FAIL` on misses that
were new to them, and those misses now stand in `signoff/pending` with the
rest, so the same layouts would end `SIGNOFF OPEN`. The slice's layout figures
are those of top-pass4 (commit 3a3c3c4, signed off in top-signoff-3), which
was built on the earlier partition views of bank-signoff-4 and tag-signoff-5
(runs/second_pass.rst); the top has not yet been rebuilt on the fifth pass's
partitions. The tag that tag-signoff-8 judged was built with the scripts of commit
cc84f0f, before two later changes to the tree and the ECO (07d397e,
95d7106). A fresh build from this commit gives a worse tag (setup -99.4 ps,
271 ECO route markers, not signed off), as runs/fifth_pass_partitions.rst
records.

Closed: the bench, coverage, mutants and gate-level simulation at every level;
equivalence and crossings at every level; DRC, LVS and routing in the tag;
static drop in both partitions and at the top; setup in the tag; scan-out
timing and port-register skew in the bank; the partitions' die-area goals;
scan shift through every chain of every level; the reset simulation; the SLVT
share, the channels and the outline's shape.

Open, each with its figure below and its row in `signoff/pending`: setup in
the bank and the top, hold at every level, clock slew in the bank and the top,
port-register skew at the top, the slew limit at every level, the bank's
router, DRC and LVS markers (its strip is too crowded at the goal's size and
its routed layout took no ECO), the top's markers at the tag's south edge,
global-route overflow in the bank and the top, the bank's utilization (49.9%,
layout-targets-3), the slice's die-area goal, and flat timing of the slice.

The fifth pass (runs/fifth_pass_top_clock.rst, runs/fifth_pass_top_wires.rst,
runs/fifth_pass_partitions.rst) rebuilt the top's clock as a trunk, hub and
taps with local clock gates, routed ahead of the signal nets. On the old
partition views and global-route parasitics it brings the partitions' registers
to within 3.2 ps of the top's at SS, halves the top's hold buffers (13,819 to
7,605) and takes hold at FF from -392.0 to -23.2 ps, while setup at SS is
still -517.3 ps from long data nets (top-clk-5i). The grid now stands clear of
every partition's pin edge and unread partition outputs are left open
(top-wire-5a). None of this has yet been through the top's detailed route.
The partitions were resized inside their die goals and rebuilt (bank-pass5,
tag-pass5), with the memories clocked from the register tree and the scan
chains ending at their pins. The bank's ECO, which now keeps its neighbours'
clock wires, was stopped after its first route pass (35,238 markers), so the
bank's final layout is its routed database.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit throughput | 1000 requests per 1000 cycles | 1000 | bench-3, `+test=workload` |
| Read-hit latency, banks 0 to 3 | at most 12 cycles, all equal | 11, 11, 11, 11 | bench-6, `+test=latency` (bench-3 the same) |
| Release on a fully dirty slice | at most 4,300 cycles | 4,241 | bench-3, `+test=drain` |
| One-bank stream of loads and full-sector stores (design review row 26) | no target of its own; listed as an open review finding | 1,000 requests took 1,247 cycles with a quarter stores and 1,382 with half, longest load 29 cycles; open, no fix yet | bench-6, `+test=review` |
| Bench runs | all pass | 12 runs, all pass (15 of 15 items) | bench-8 on the slice, bench-bank-5, bench-tag-5; 11 runs in bank-signoff-4, tag-signoff-5, top-signoff-2 |
| Coverage | 90% of lines and branches | 99.72% lines, 99.20% branches on the slice; passes on the bank and the tag | bench-6; bank-signoff-4, tag-signoff-5 |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 on the slice (top-signoff-3: 26, 19); passes on the bank and the tag | mutants-5, mg-1; bank-signoff-4, tag-signoff-5 |
| Gate-level simulation | passes | bank and tag 22 of 22, slice 24 of 24 (top-pass4's netlists) | bank-signoff-4, tag-signoff-5, mg-1 |
| Setup at every corner and mode | no negative slack | bank -260.8 ps, tag passes, top -799.9 ps at SS `func` | bank-signoff-7, tag-signoff-8, top-signoff-2 |
| Hold at every corner and mode | no negative slack | bank -81.4 ps at FF (840 endpoints); tag -22.5 ps at SS (scan_in to 6 to 8 chain heads); top -465.7 ps at SS, -422.9 ps at FF (8,416 endpoints) | bank-signoff-7, tag-signoff-8, top-signoff-2 |
| Clock slew | at most 60 ps (sign-off) | bank 235 ps on 624 pins at TT; tag passes; top 232 ps on 19 pins | bank-signoff-7, tag-signoff-8, top-signoff-2 |
| DRC, LVS | clean | tag clean; bank 64 deck markers (48 of 240 windows), 194 router markers and 10 LVS shorts (bank-signoff-4 was clean but for 2 router markers); top DRC 10 markers and router check 19, all at the tag's south edge (360 of 1,798 windows drawn), LVS 2 shorts | bank-signoff-7, tag-signoff-8, top-signoff-2 |
| Static drop | 1% in each partition, 2% at the top | bank 0.48%; tag 0.82% (VDD), 0.85% (VSS); top 1.27% (VDD), 1.96% (VSS); all pass | bank-signoff-7, tag-signoff-8, top-signoff-2 |
| Cells, bank (planned 21,000) | at most 63,000 synthesized | 20,037 synthesized, 27,827 final (no ECO) | bank-pass5 (bank-signoff-7) |
| Cells, tag (planned 20,000) | at most 60,000 synthesized | 14,805 synthesized, 20,135 final | tag-pass5 (tag-signoff-8) |
| Cells, top (planned 13,000, locked 26,000) | at most 39,000 synthesized | 28,685 synthesized, 67,037 final | top-pass4 |
| Utilization | bank 52%, tag 54% on the final layout | bank 49.9% (fails, 2.1 points short), tag 53.9% (passes) | layout-targets-3 on bank-pass5 and tag-pass5 |
| SLVT share | at most 35% | bank 1.1%, tag 1.6%, top 1.4%, slice 1.3% | layout-targets-3 (bank-pass5, tag-pass5, top-pass4) |
| Die area (the limits' goal) | bank at most 23,100 um2, tag 8,250, slice 169,000 | bank 193.43 x 119.34 um (23,084 um2), tag 69.98 x 117.45 um (8,219), both pass; slice 570.7 x 300.2 um (171,324), over, not yet rebuilt on the smaller partitions | bank-signoff-7, tag-signoff-8, top-pass4 |
| Outline | about 2:1 | 570.7 x 300.2 um (1.90:1) | layout-targets-2 |
| Plain channels | at most 12 um | 5.95 and 6.04 um | layout-targets-2 |
| Bank global route | no overflow | 629 (bank-signoff-4's build: 169) | bank-pass5 |
| Top global route | no overflow | 1,434 (top-pass4); 1,447 in the best fifth-pass trial on the old partition views | top-pass4; top-clk-5i |
| Flat timing of the slice | no negative slack | setup -799.9 ps at SS `func` (1,669 endpoints), hold -478.8 ps at SS, -429.7 ps at FF | flat-2 (top-pass4 with bank-signoff-4 and tag-signoff-5) |

`QUEUE_DEPTH` is 10 (run synthesis-first). The cell counts are those of the
project's synthesis script; the final counts include repair and hold buffers,
taps and tie cells but no fill. Every figure that passes through a memory rests
on the kit's typical-only abstract and is an estimate. The runs are recorded in
[runs/index.rst](runs/index.rst), the first full pass in
[runs/first_pass.rst](runs/first_pass.rst), the second in
[runs/second_pass.rst](runs/second_pass.rst), the third, with the top's
route and first sign-off, in [runs/third_pass.rst](runs/third_pass.rst), the
fourth in [runs/fourth_pass.rst](runs/fourth_pass.rst) and the fifth in
[runs/fifth_pass_top_clock.rst](runs/fifth_pass_top_clock.rst),
[runs/fifth_pass_top_wires.rst](runs/fifth_pass_top_wires.rst) and
[runs/fifth_pass_partitions.rst](runs/fifth_pass_partitions.rst). The bench,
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
of the bank's netlist (`tests/scan_shift`) and the four-state reset simulation
(`tests/reset_xcheck`).

`make layout` takes every level to GDS, the partitions first with their views
for the top, and `make signoff` then runs `signoff run` on each level and our
own checks. With `make -j3 signoff THREADS=5` the two partitions build side by
side, each is signed off as soon as its layout stands, and the top follows.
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
| `tests/` | our own checks (floorplan, layout targets, scan shift, flat timing, reset simulation) and their test inputs |
| `runs/` | the run table, run records and layout pictures |
