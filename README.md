# Brant-L2S

Brant-L2S is one slice of a data-center GPU's L2 cache: 128 KB in 8 ways and 128
sets of 128-byte lines, each split into four 32-byte sectors with an 8-bit
logical timestamp for releases and acquires. It is built in ASAP7 at 1.06 GHz
(943 ps) as a top level `brant_l2s` that holds one tag partition `l2s_tag`, four
placements of one bank partition `l2s_bank`, and 57 memory macros. Requests
enter on the west edge, responses leave on the east edge and the memory link is
on the north edge.

![The routed slice as drawn in its top-level GDS (top-17, made by flow/scripts/layout_png.py)](runs/seventeenth_pass_top17_layout.png)

## Status

Commit `3ba5a52` changed the tag and the top after two hangs under legal
traffic (runs/fourteenth_pass.rst): a miss behind two write-backs of one
sector, and 64 or more response or memory request credits. The testbench
checks both (bench-9: all 12 runs pass). Commit `42cc5ae` ends the tag's ECO
stage with the top's threshold swaps on the tag's own routed wires
(runs/fifteenth_pass.rst). On that RTL and those scripts:

| Level | Verdict | Run |
|---|---|---|
| `l2s_tag` | `SIGNOFF PASS`, 28 passed; setup +7.1 ps, hold +2.9 ps at FF, port skew 18.3 ps, static drop 0.85% | tag-15 and tag-signoff-24 (the swaps on tag-14's ECO database); tag-16 (`make` from an empty folder at `42cc5ae`) gives the same DEF, netlist, LEF and views, and a GDS that differs only in its date records; its sign-off tag-signoff-25 passes with the same figures |
| `l2s_bank` | `SIGNOFF PASS`, 28 passed; setup +0.6 ps, hold +2.1 ps at FF, port skew 30.1 ps, static drop 0.52% | bank-signoff-18 in release-5 (bank-14, the same layout as bank-signoff-17's) |
| `brant_l2s` | `SIGNOFF PASS`, 29 passed; setup +5.07 ps at SS, hold +3.45 ps at FF, port skew 38.2 ps, clock slew 31.7 ps, static drop 1.69% (VDD) and 1.56% (VSS), both partitions' verdicts read PASS | top-signoff-17 on top-17: `make` at `0a1f909` (the top's ECO stage, clock step included, on top-16's route; top-16 is `make` from the top's synthesis on tag-16's and bank-14's views) (runs/seventeenth_pass.rst) |

Our own checks on top-17 all pass: flat timing of the slice (flat-17: setup
+0.6 ps at SS `func`, inside bank 0; hold +1.4 ps at FF; every corner and
mode, every driver annotated), scan shift through all 54 chains (53,230
flops), the layout targets and the reset simulation. The top's ECO now holds
paths launched at a partition's output to 15 ps more setup margin than the
rest, since the views read the worst of them 11.7 ps faster than flat timing
(eco-10's -4.7 ps); and its clock step reads the port registers' arrivals
with one timing update a pass (a trial swap took 25 minutes before, the whole
step 12 minutes after). The commit after `0a1f909` changes only a comment in
`eco_vt.tcl`; top-17r, the top's ECO stage made again at that commit, gives
the same ECO and final databases, DEF and netlist, and a SPEF and GDS that
differ only in their dates. No release run has been made of this state.
`flow/eco/top_release5_swaps.tcl`, outside the build and CI, replays the
eleven clock swaps of eco-10 (the sixteenth pass's layout, release-5's route)
and runs at commit `9b70741`; top-17 does not need it. The figures below are release-4's, of the RTL before `3ba5a52`,
unless a row names a later run.

Since the sign-off runs in the table above, the bench also writes back sectors
with address bit 39 set, and its review run checks that a miss to a sector
that differs from a waiting write-back in bit 39 alone does not wait
(runs/bench_closure.rst). With
that bench the `lock`, `design`, `bench`, `coverage` and `mutants` checks pass
at every level (bench-10, bench-10t, bench-10b), and the review run fails on a
write-back table that compares 34 of its 35 address bits (badinput-4). No
sign-off run and no gate-level simulation has used that bench yet.

The latest release run, release-5 (runs/release_runs.rst, commit `fe70852`),
ended with the bank `SIGNOFF PASS`, the tag `SIGNOFF OPEN` (setup -0.03 ps
under its pending row) and the top `SIGNOFF FAIL` (top-signoff-r5: setup
-60.65 ps at SS, port skew 54.78 ps); the passes since mended the tag and the top. The
release run before it, release-4, was `make -j2
signoff THREADS=5` from an empty `build/`, in a clone of commit `a6f55e6` that
was moved to `2406b5d` before the top's first stage (the two differ only in
the top's tree stage and its settings, which no partition stage reads). It is
the first release run in which both partitions sign off:

| Level | release-4's verdict | Open in release-4 |
|---|---|---|
| `l2s_tag` | `SIGNOFF PASS`, 28 passed | none |
| `l2s_bank` | `SIGNOFF PASS`, 28 passed | none (its global route still overflows by 169, which the command does not check) |
| `brant_l2s` | `SIGNOFF FAIL`, 26 passed (DRC, LVS, routing, static drop 1.69%, levels and record among them) | slack: setup -2.9 ps at SS on one endpoint (`_52862_` to `_41958_`); slew limit: 18 pins at FF, worst 331.4 ps, the loads of one 44-load select net; port-register skew 58.3 ps against 47.15 ps (295 of 1,221 port registers over) |

Our own checks in release-4: scan shift passes through every chain of every
level, the reset simulation and the layout targets pass, and flat timing of
the slice fails on setup alone: -3.0 ps at SS `func` on 6 endpoints, with
hold met at every corner (+2.1 ps at FF) and every driver annotated (flat-12c
read -41.6 ps and -3.9 ps).

The thirteenth pass (runs/thirteenth_pass.rst) found why flat timing read
worse than the top's own timing and wrote the partitions' views again:
each input's setup and hold check is now a table on the pin's transition, raised
by the partition's own derates, which `write_timing_model` sets aside, and
every input carries a `max_transition` of 160 ps. The top gives each constant
partition input a tie cell of its own, closes its outputs 15 ps inside their
budgets in the flow, aims the partitions' registers 45 ps after its own, and
repairs hold at its tree stage with an early derate of 0.89 on the partitions'
arcs. On top-13b, a trial build of those scripts on bank-11's and
tag-eco-10d's views, flat timing went from setup -41.6 ps and hold -3.9 ps
(flat-12c) to setup -2.1 ps at SS on 7 endpoints and hold -1.3 ps at FF on one
(flat-13b); its sign-off (top-signoff-13b) read setup, hold and the slew limit
clean and failed on the port-register skew (59.6 ps) and one route marker.

Release 1.0 is declared on commit `9f0842d`, the commit of release-2: `make
-j2 signoff THREADS=7` in a clean clone with an empty `build/`, which rebuilt
every level from the RTL, signed each off and ran our own checks
(runs/release_runs.rst). No level of that commit is signed off:

| Level | release-2's verdict | Open in release-2 |
|---|---|---|
| `l2s_tag` | `SIGNOFF OPEN`, 27 passed | slack: hold -0.4 ps at FF on one endpoint |
| `l2s_bank` | `SIGNOFF OPEN`, 22 passed | routing, DRC, LVS, slack, clocks, slew limit |
| `brant_l2s` | `SIGNOFF FAIL`, 20 passed | static drop (failed), slack, clocks, slew limit, LVS, the partitions' verdicts; DRC and the die-area goal passed under stale pending rows, and four recorded figures had moved (failed) |

Our own checks in release-2: scan shift passes through every chain of every
level (bank 8,580 flops, tag 3,721, slice 53,203), the reset simulation and
the layout targets pass, and flat timing of the slice fails with setup
-143.4 ps at SS and hold -47.9 ps at SS in `shift` (flat-3; flat-2 read
-799.9 and -478.8 ps).

The items open in release 1.0, each with its figure in release-2 and its
cause:

| Item | Figure | Cause |
|---|---|---|
| `l2s_tag` hold | -0.4 ps at FF, one register file's write address | the ECO's own route made a net faster after its hold repair; mended since (tag-signoff-14) |
| `l2s_bank` setup | -55.8 ps at SS from `cmd_data` (29 endpoints) | hold buffers on the input paths, timed by the ECO without their new wires |
| `l2s_bank` hold | -14.6 ps at FF (121 endpoints), -5.4 ps at TT, -2.5 ps at SS | input registers clocked after the mean; one chain head |
| `l2s_bank` port-register skew | 48.6 ps against 47.15 ps | 5 of 720 port registers early on their leaves |
| `l2s_bank` slew limit | 26 pins at SS, worst 0.358 ns | channel buffers' inputs and the strip inverters that drive them |
| `l2s_bank` routing, DRC, LVS | 12 router markers, 4 DRC markers, 3 LVS shorts | quarter 2's lower channel mouth, where a strap pair crosses the memory's edge |
| `brant_l2s` static drop | 37.3% on `VSS`, 33.8% on `VDD` | rows at the spine's edges crossed by no strap |
| `brant_l2s` setup | -143.4 ps at SS (308 endpoints); -103.7 ps at `rsp_link_up` | S2 into response output registers clocked 92 ps early; one link-up register for three edges |
| `brant_l2s` hold | -15.0 ps at SS (3 endpoints), -3.1 ps at TT, -1.7 ps at FF | scan paths; the top has no timing ECO |
| `brant_l2s` port-register skew | 59.5 ps at SS on 45 of 1,219 | the worst stands at the east edge under tap 9's padded feed; not traced further |
| `brant_l2s` slew limit | 10 pins at SS, worst 0.604 ns | chain heads |
| `brant_l2s` LVS | 1 short | four unread tag outputs on one tie cell inside the tag |
| Flat timing | setup -143.4 ps at SS, hold -47.9 ps at SS `shift` | setup as at the top; the hold paths not yet read |
| `l2s_bank` global route | overflow 559 | the strip's congestion at its supply stacks and full rows; 203 in bank-pass10 |

In the eighth pass the ECO learned to extract its own routed wires and mend
the hold they leave, and release-2's tag with it ended `SIGNOFF PASS` with 28
checks passed (tag-eco-8b, tag-signoff-14, commit `cc8d479`;
runs/eighth_pass.rst). The tag's constant outputs then still shared one tie
cell. The tag rebuilt without that fault passes again in the tenth pass (below). The
same ECO on the bank left 5 router markers and 2 LVS shorts (bank-signoff-11).
The top's global route now weighs the layer resistance of its critical nets
(top-grt-8c).

The ninth pass (runs/ninth_pass.rst, runs/ninth_pass_bank.rst) gave the top
a grid that reaches every row, a link-up register for each link and a tie
cell for each constant output, and the bank its hold. The tenth pass
(runs/tenth_pass.rst, runs/tenth_pass_bank.rst, trial builds) worked on the
misses that were left:

- The ECO had read the ports' hold against a budget reference picked before
  its parasitics and across both corners, up to 5 ps better than sign-off
  reads it. It now takes that offset off, runs its routed repair in rounds,
  and writes its database before each round's extraction. The tag built so
  ends `SIGNOFF PASS` (tag-eco-10d, tag-signoff-20).
- The bank's strip straps now carry an M3 strap and a stack on every fourth
  rail only, the strip's cells are padded and its channels are blocked in
  global placement. Its global-route overflow fell from 494 to 203, its route
  and ECO end with no router marker, and routing, DRC, LVS, clocks, the slew
  limit and static drop pass. Its whole sign-off ends `SIGNOFF OPEN` with 27
  checks passed and only setup open, 27.1 ps at the input gate (bank-pass10,
  bank-signoff-14).
- The top repairs slew after the restitch and places its chain heads' delay
  cells before its global route. On release-3's partitions its global route
  has no pin over the slew limit (30 in top-9a) and setup -55.2 ps at SS
  (top-10b). No top has been routed on these scripts yet.

release-3, `make -j2 signoff` of commit `0229fc6` from an empty `build/`,
rebuilt the tag as tag-9d figure for figure and signed off both partitions;
its top was stopped in placement to free the machine for top-10b
(runs/release_runs.rst).

The eleventh pass (runs/eleventh_pass.rst, trial builds from worktrees of
main's commits, not a release run):

- The bank's input clock gate takes the fastest flavour behind two BUFx2,
  and the ECO eases hold buffers on port paths with the budget reference's
  offset, as sign-off reads them. The bank rebuilt so by `make` from the
  floorplan (bank-11) ends `SIGNOFF PASS` with 28 checks passed, setup +0.6 ps
  and hold +2.1 ps (bank-signoff-16, record-bank-11).
- The tag rebuilt by `make` from the floorplan on the same scripts (tag-11)
  has the same netlist and DEF as tag-eco-10d, which tag-signoff-20 signed
  off.
- The top has an ECO that swaps threshold flavours in place and routes
  nothing again (`flow/scripts/eco_vt.tcl`). The top built by `make` on
  bank-pass10's and tag-eco-10d's views routes with no violation in 50
  minutes at eight threads (top-11b). Its sign-off after the ECO (top-11d,
  top-signoff-11d) ends `SIGNOFF FAIL` with 23 checks passed, failing only
  on three pending rows with nothing left under them (clocks, the slew limit
  and routing), which are now removed; slack, static drop and the bank's level
  stay open: setup -24.6 ps at SS on 24 endpoints, 23 of them scan feeds into
  the banks, and hold -16.3 ps at SS on one scan hop. LVS and DRC pass. Flat timing reads setup -32.1 ps at SS and hold -15.3 ps at FF
  with every driver annotated (flat-11d).
- The scan feeds' setup at the top and the flat timing's hold at FF come
  from the banks' clock pins arriving some 50 ps earlier on the routed wires
  than on the estimates that the tree was balanced on; the scan hop's hold
  comes from a register under tap 9 clocked 127 ps before the output stage's
  register that it feeds. The tree stage now aims the partitions' registers
  30 ps after the top's on its estimates (`settings(partition_lag)`); on
  bank-11's views that put them 16 to 21 ps after the top's mean on the
  global route. Routed with no violation, top-11e's ECO still reads a scan
  feed 27.3 ps short at SS; it has no sign-off yet.

The twelfth pass (runs/twelfth_pass.rst, trial builds from worktrees of
main's commits, not a release run):

- The banks' test pins stand on the south edge below their scan pins, and
  their nets wire up over the south banks on M7 with their port buffers in the
  spine. Bank 1's worst scan feed went from -27.8 ps to +62.3 ps at SS, and
  the banks' `scan_out` paths from +31.4 ps to +216.2 ps at worst (probe-12 on
  top-11e and top-12a).
- The drop analysis feeds a partition through the middle of each of its
  supply pin shapes. The top's grid now adds a stack at the middle of each of
  the banks' M5 straps and an M7 ladder from there to M8
  (`flow/scripts/bank_ladders.tcl`): static drop 1.69% on VDD and 1.56% on
  VSS (2.79% and 2.54% in top-signoff-11d).
- The tree stage repairs the top's hold to 12 ps: the banks' outputs at FF went
  from -5.2 ps to +6.0 ps (probe-12).
- top-12a, `make` from the floorplan on bank-11's and tag-eco-10d's views:
  global route with no overflow, route with no violation in 62 minutes, and
  after its ECO the flow's own final timing meets setup (+5.3 ps) and hold
  (+4.0 ps) at every corner in both modes. Its sign-off found the ladders of
  each VDD and VSS strap pair overlapping (an LVS short); then, on top-12b
  (top-12a's route with the ladders redrawn by `bank_ladders redraw`), the
  deck refused the bends of the ladder stacks' crossing M6 enclosures. With
  an M6 cover on each, **top-signoff-12b2 ends `SIGNOFF PASS` with 28 checks
  passed**: setup +5.3 ps and hold +4.0 ps, the slew limit, clocks, routing,
  DRC (342 of 1,710 windows), LVS, static drop and both partitions' levels
  (bank-signoff-16, tag-signoff-20).
- Flat timing still fails: setup -49.7 ps at SS and hold -2.1 ps at FF
  (flat-12b). The partitions' views hold their input arcs as single values
  taken at the slew of their own BUFx4 drivers, and the top drives some
  partition pins much more slowly (260 ps into the tag's `iss_addr[23]`). The
  views carry no `max_transition` on their input pins, so neither the top's
  repair nor the sign-off's electrical check limits those slews: seven bank
  pins stand over the kit's 320 ps (pin-slew-12). That is the next fix.
- top-12c builds the top by `make` from the grid stage on commit 722e312's
  scripts, ladders and all: **top-signoff-12c ends `SIGNOFF PASS` with 29
  checks passed**, its record check among them against the figures recorded
  from top-signoff-12b2 (setup +5.2 ps, hold +4.2 ps at FF, drop
  1.69%/1.56%).
  Scan shift passes through all 54 chains (scan-12c); flat timing reads setup
  -41.6 ps at SS and hold -3.9 ps at FF (flat-12c).

The RTL is frozen (see the specification's *RTL freeze*), with two changes
since: S2 registers its choice a cycle ahead (runs/seventh_pass_top.rst), and
each link has a link-up register of its own (runs/ninth_pass.rst).

Closed: both partitions' sign-off from an empty `build/` in release-4 (the
tag and the bank, each `SIGNOFF PASS` with 28 checks passed, figure for figure
as tag-signoff-20 and bank-signoff-16 on their trial builds); the top's
sign-off on a trial build of the twelfth pass's scripts and views
(top-signoff-12c on top-12c); the bench, coverage, mutants and gate-level
simulation at every level; equivalence and crossings at every level; scan
shift through every chain of every level, the reset simulation and the layout
targets (layout-targets-12b, scan-12b, scan-12c).

Open: the top on the thirteenth pass's views and scripts. In release-4 it
misses setup by 2.9 ps on one endpoint, the slew limit on the 18 loads of one
select net, and the port-register skew (58.3 ps against 47.15 ps); top-13b
passed the first two and missed the skew (59.6 ps) and kept one route marker.
Flat timing of the slice, with its row in `signoff/pending` (flat-r4: setup
-3.0 ps at SS on 6 endpoints; flat-13b: -2.1 ps, and hold -1.3 ps at FF). The bank's global-route overflow (169) has
no row, because the sign-off command does not check it. Neither the top's
misses in release-4 nor top-13b's have a pending row: they are new with this
pass's scripts and not yet taken to their causes.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit throughput | 1000 requests per 1000 cycles | 1000 | bench-3, `+test=workload` |
| Read-hit latency, banks 0 to 3 | at most 12 cycles, all equal | 11, 11, 11, 11 | bench-6, `+test=latency` (bench-3 the same) |
| Release on a fully dirty slice | at most 4,300 cycles | 4,241 | bench-3, `+test=drain` |
| One-bank stream of loads and full-sector stores (design review row 26) | no target of its own; listed as an open review finding | 1,000 requests took 1,247 cycles with a quarter stores and 1,382 with half, longest load 29 cycles; open, no fix yet | bench-9, `+test=review` |
| Bench runs | all pass | 12 runs, all pass (15 of 15 items) at every level | bench-10, bench-10b, bench-10t (`lock`, `design`, `bench`, `coverage` and `mutants` alone) |
| Coverage | 90% of lines and branches | 99.72% lines, 99.20% branches on the slice; bank 100%, 100%; tag 99.76%, 98.90% | bench-10, bench-10b, bench-10t |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 on the slice (S1's row bit 5 survives); bank 30 of 30, 20 of 20; tag 27 of 30, 18 of 20 | bench-10, bench-10b, bench-10t |
| Gate-level simulation | passes | 24 of 24 at every level, on each level's synthesized and final netlists | release-2; tag-signoff-14 |
| Setup at every corner and mode | no negative slack | tag passes (+7.1 ps); bank passes (+0.6 ps); top passes (+5.07 ps at SS, `_52867_` to `_42025_`) | tag-signoff-24; bank-signoff-18 (release-5); top-signoff-17 |
| Hold at every corner and mode | no negative slack | tag passes (+2.9 ps at FF); bank passes (+2.1 ps); top passes (+3.45 ps at FF) | tag-signoff-24; bank-signoff-18; top-signoff-17 |
| Clock slew | at most 60 ps (sign-off) | bank 32.2 ps; tag 45.1 ps; top 31.7 ps | bank-signoff-18; tag-signoff-24; top-signoff-17 |
| DRC, LVS | clean | tag clean (36 of 84 windows); bank clean with no router marker (48 of 240 windows); top clean with no router marker (342 of 1,710 windows) | tag-signoff-24; bank-signoff-18; top-signoff-17 |
| Static drop | 1% in each partition, 2% at the top | bank 0.52%; tag 0.85%; top 1.69% (VDD) and 1.56% (VSS), both at the banks' nodes (top-signoff-11d: 2.79% and 2.54%) | bank-signoff-18; tag-signoff-24; top-signoff-17 |
| Cells, bank (planned 21,000) | at most 63,000 synthesized | 20,037 synthesized, 30,102 final | bank-pass10 |
| Cells, tag (planned 20,000) | at most 60,000 synthesized | 14,921 synthesized, 20,122 final | tag-15 |
| Cells, top (planned 13,000, locked 26,000) | at most 39,000 synthesized | 29,534 synthesized (29,539 by the flow's count), 67,390 final | top-signoff-17; top-17 |
| Utilization | bank 52%, tag 54% on the final layout | bank 54.0%, tag 53.8%, both within 2 points | layout-17 (bank-14, tag-16r) |
| SLVT share | at most 35% | bank 2.4%, tag 1.4%, top 4.2%, slice 2.9% | layout-17 |
| Die area (the limits' goal) | bank at most 23,100 um2, tag 8,250, slice 169,000 | bank 193.43 x 119.34 um (23,084 um2), tag 69.98 x 117.45 um (8,220), slice 567.97 x 295.92 um (168,074), all pass | release-2 |
| Outline | about 2:1 | 568.0 x 295.9 um (1.92:1) | layout-targets-6 (release-2) |
| Plain channels | at most 12 um | 5.95 to 6.05 um | layout-targets-6 (release-2) |
| Bank global route | no overflow | 169 (bank-pass10: 203, release-2: 559) | release-4 (bank-11 the same) |
| Top global route | no overflow | none; setup -58.1 ps at SS on its estimates (release-4: none, -48.6 ps) | release-5 (top-14a the same; top-13b: none, -58.4 ps) |
| Flat timing of the slice | no negative slack | setup +0.6 ps at SS `func` (inside bank 0); hold +1.4 ps at FF; every corner and mode, every driver annotated (flat-eco10: -4.7 ps; release-4's flat-r4: -3.0 ps) | flat-17 |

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
[runs/seventh_pass_top.rst](runs/seventh_pass_top.rst), the eighth in
[runs/eighth_pass.rst](runs/eighth_pass.rst), the ninth in
[runs/ninth_pass.rst](runs/ninth_pass.rst) and
[runs/ninth_pass_bank.rst](runs/ninth_pass_bank.rst), the tenth in
[runs/tenth_pass.rst](runs/tenth_pass.rst) and
[runs/tenth_pass_bank.rst](runs/tenth_pass_bank.rst), the eleventh in
[runs/eleventh_pass.rst](runs/eleventh_pass.rst), the twelfth in
[runs/twelfth_pass.rst](runs/twelfth_pass.rst), the thirteenth in
[runs/thirteenth_pass.rst](runs/thirteenth_pass.rst), the fourteenth in
[runs/fourteenth_pass.rst](runs/fourteenth_pass.rst), the fifteenth in
[runs/fifteenth_pass.rst](runs/fifteenth_pass.rst), the sixteenth in
[runs/sixteenth_pass.rst](runs/sixteenth_pass.rst), the seventeenth in
[runs/seventeenth_pass.rst](runs/seventeenth_pass.rst), and the release runs in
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
(`tests/rsp_station_equiv`), and the sign-off verdict gate
(`flow/scripts/signoff_verdict.sh`) on a passing, an open and a missing report.

`make layout` takes every level to GDS, the partitions first with their views
for the top, and `make signoff` then runs `signoff run` on each level and our
own checks; a level counts as signed off only where its report's verdict is
`PASS` (`SIGNOFF OPEN` also exits 0). With `make -j2 signoff THREADS=7` the two partitions build side by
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
about 15 minutes on two threads (views-1); views-4, from release-2's build,
took 22.5 minutes at four threads beside other runs.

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
