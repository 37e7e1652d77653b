# Brant-L2S

Brant-L2S is one slice of a data-center GPU's L2 cache: 128 KB in 8 ways and 128
sets of 128-byte lines, each split into four 32-byte sectors with an 8-bit
logical timestamp for releases and acquires. It is built in ASAP7 at 1.06 GHz
(943 ps) as a top level `brant_l2s` that holds one tag partition `l2s_tag`, four
placements of one bank partition `l2s_bank`, and 57 memory macros. Requests
enter on the west edge, responses leave on the east edge and the memory link is
on the north edge.

![The slice placed on its floorplan (run place-3)](runs/brant_l2s_place.png)

The design is not signed off. Every level is synthesized at full size and
placed on its designed floorplan. Only the bank has a clock tree and a global
route, which overflows; no level has detailed routing or GDS yet, so sign-off beyond the function and early constraint checks has not run.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit throughput | 1000 requests per 1000 cycles | 1000 | bench-3, `+test=workload` |
| Read-hit latency, banks 0 to 3 | at most 12 cycles, all equal | 11, 11, 11, 11 | bench-3, `+test=latency` |
| Release on a fully dirty slice | at most 4,300 cycles | 4,241 | bench-3, `+test=drain` |
| Bench runs | all pass | 11 runs, all pass | bench-3 |
| Coverage | 90% of lines and branches | 99.37% lines, 98.88% branches | mutants-2 |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 | mutants-2 |
| Placed setup slack at SS, `func` | within 47 ps (5%) at this stage | bank +8.3, tag +2.9, top -45.0 ps | place-2, place-3 |
| Cells, bank (planned 21,000) | at most 63,000 | 19,826 synthesized, 25,294 placed | place-2 |
| Cells, tag (planned 20,000) | at most 60,000 | 14,909 synthesized, 19,165 placed | place-2 |
| Cells, top (planned 13,000, locked 26,000) | at most 39,000 | 28,660 synthesized, 42,775 placed | place-3 |
| SLVT share | at most 35% | bank 0.0%, tag 0.4%, top 0.7% | place-2, place-3 |
| Utilization | bank 52%, tag 54% on the final layout | bank 43.8%, tag 47.6% at placement | place-2 |
| Outline | about 2:1 | 480.7 x 255.7 um (1.88:1) | place-3 |
| Bank global route | no overflow | 29,600 overflow on M2 to M5 (fails) | grt-1 |
| Setup and hold with parasitics, flat timing, IR drop, DRC, LVS | per the limits | not run | |

`QUEUE_DEPTH` is 10 (run synthesis-first). The cell counts are those of the
project's synthesis script; the placed counts include repair buffers, taps and
tie cells. Every figure that passes through a memory rests on the kit's
typical-only abstract and is an estimate. The runs are recorded in
[runs/index.rst](runs/index.rst), the open items in `signoff/pending`.

## Tests

The test command is

    make ci

which `.ci/run` calls after installing what it needs. It runs the sign-off
command's `lock`, `design`, `bench` and `mutants` checks on the slice, the bank
through global placement with the flow's own checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies),
`signoff run --early` on every level, the floorplan and scan target check
(`tests/floorplan_check`) and the four-state reset simulation
(`tests/reset_xcheck`). `make model` runs the two Murphi protocol models outside
CI; `make place` places every level.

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
| `tests/` | the floorplan check, the reset simulation and their test inputs |
| `runs/` | the run table, run records and layout pictures |
