# Alloa-RTT

Alloa-RTT is the ray-triangle intersection unit of a mobile GPU's ray-tracing
block, one per shader core. The traversal unit on its north edge sends leaves
of triangles and groups of up to sixteen rays; the unit broadcasts one
triangle per cycle to eight tester tiles of two testers each, so it runs
sixteen tests per cycle, and returns each ray's closest hit south to the
load-store unit. A tester filters on 12-bit coordinates; every possible hit
goes to its tile's exact unit, which decides in full-width integers and rounds
the distance once to FP32. The block is hardened on ASAP7 at 1.47 GHz as two
levels: the tile `rtt_tile`, placed eight times, and the top `alloa_rtt` with
ten SRAMs.

![Routed top level of release 1.2, run R19](runs/alloa_rtt_routed.png)

The routed top of release 1.2 (R19, as rebuilt in S29), drawn by cell kind
with wires and fill left out: the eight tiles in yellow, the ten SRAMs in
cyan, the hub's standard cells in green, and in gray the two placement
regions of the AXI slave (the column at the left edge and its read-out
block in the hub).

The design is released as 1.2. The tile and the top both sign off
(SIGNOFF PASS, runs S31 and S32, from a clean checkout of commit 2f5f5ba),
and both pass under the release bars (S33, S34); `signoff/pending` is empty. Release 1.2 is release 1.1 (commit
6f2e101) with its power recovered: three RTL changes in the tile gate
registers that loaded with nothing to read them, and both levels were laid
out again on the frozen floorplan (`runs/power.rst`, `doc/release.rst`).
The tile draws 29.63 mW on the workload instead of 47.26, and the top
333.3 mW instead of 474.0. The RTL was frozen as of commit 4d6cc5d and
changed since for release 1.1 and release 1.2 (specification, "RTL
freeze"), with the strip outline 861.03 x 198.18 um.

## Targets and results

S-runs are whole or partial runs of the sign-off command, R-runs the flow's
own reports (`runs/runs.rst`, with records in `runs/`). S31 and S32 are the
tile's and the top's whole runs of `make signoff` from a clean checkout of
commit 2f5f5ba, release 1.2 (`runs/signoff.rst`, "Release 1.2"). That
build laid out the tile (R20) and the top (R22) and rebuilt release 1.1 with
its MD5 sums; the own checks named beside them ran in the same build.
Release 1.1's figures are those of S17 and S18 (and S21, S22 on its
rebuild).

| target | limit | measured | run |
|---|---|---|---|
| power on the workload, tile | at most 42.5 mW (goal) | 29.63 mW (1.1: 47.26) | S31 (1.1: S17) |
| power on the workload, top | at most 426.6 mW (goal) | 333.3 mW (1.1: 474.0) | S32 (1.1: S18) |
| tile power by group | | clock 4.34, registers 12.12, logic 13.11, leakage 0.06 mW (1.1: 7.18, 20.67, 19.35, 0.06) | S31, `make power-report` |
| top's own power by group | | its own cells and memories 96.2 mW: clock 4.94, registers 8.89, logic 10.83, memories 70.3, leakage 1.35 (1.1: 4.86, 8.66, 10.79, 70.3, 1.35); the eight tiles 237.1 (1.1: 378.1) | S32, `make power-report` |
| throughput, sustained workload | 15.8 tests per cycle | 15.964 (1.1: 15.964) | S31, S32 goals check |
| results against the reference model | bit for bit | every bench run passes on the RTL and on the synthesized and routed netlists of both levels | S31, S32 gatesim |
| verdict latency and hit-table update | 16 cycles, one cycle | unchanged: no stage was added or taken out (the stream's 10 stages, the testers' cycles 4 to 13), the stream's assertions `verdict_follows_input` and `testers_in_step` hold in every bench run, and the top's RTL is release 1.1's | S31, S32 bench |
| result arbiter, strict round robin | no tile served twice while another head waits | holds: unit bench `strict`, the arbiter's assertion in every top bench run | `make units`, S32 bench |
| line and branch coverage | 90% | tile 100% and 100%, top 99.8% and 99.6% | S31, S32 |
| mutants caught | 85%, and 70% in control | tile 29 of 30 and 19 of 20, top 27 of 30 and 17 of 20 (1.1: 27 and 18) | S31, S32 |
| mutants of the new gates and the tile's control | every one caught | tester 6 of 6, exact unit 11 of 11, tile 27 of 27 | `make unit-mutants` |
| setup slack, every mode and corner | not negative | tile +17.2 ps, top +14.5 ps (func, SS; 1.1: +14.1 and +18.8) | S31, S32 |
| hold slack, every mode and corner | not negative | tile +6.0 ps, top +3.5 ps (func, FF; 1.1: +7.8 and +7.6) | S31, S32 |
| flat timing across the hierarchy | not negative | +9.3 ps setup at SS, +4.3 ps hold at FF (1.1: +3.1 and +8.0) | R22, `make flat-timing` |
| clock skew at the registers | 10% of the period | tile 26 ps, top 36.4 ps | S31, S32 clocks check |
| port registers against the mean clock arrival | 5% or 30 ps | tile 11.8 ps, top 18.6 ps (func) | S31, S32 clocks check |
| axi_clk against clk at the bridge | within 30 ps | +12.4 ps at SS, -7.9 ps at FF (1.1: +14.9 and -6.4) | R22, `make clock-report` |
| static IR drop, tile | 1% | 0.40% | S31 |
| static IR drop, top, at the command's tile node | 2% | 1.66% on VSS, 1.53% on VDD (1.1: 2.64% and 2.45%, open) | S32 |
| static IR drop, top's own grid | 2% | 1.20% on VSS and 0.99% on VDD at its cells; 0.63% and 0.93% where it lands on the tiles' pins | S32, `make check-ir` |
| DRC | no class beyond a stock block's | both levels clean; the tile on 16 draws, 156 of its 160 windows | S31, S32, `make drc-seeds-rtt_tile` |
| LVS, router DRC, routing | clean | both levels clean | S31, S32 |
| kept from 1.1 | ports, pins, pin order, outline | unchanged at both levels; the tile's LEF is the same file | S31, S32 frozen check |
| tile utilization | 68% routed | 69.1% | S31 |
| strip aspect, outline | at least 4:1, frozen | 4.34 to 1, 170,639 um2 | S32 goals check |
| SLVT and RVT shares, tile | at most 25%, at least 35% | 5.2%, 68.4% (no recovery) | `make vt-mix`, R20 |
| SLVT and RVT shares, top | at most 25%, at least 35% | 6.5%, 62.8% after recovery | `make vt-mix`, R22 |
| routed netlists equal to the RTL | proved | both levels equivalent | `make equivalence`, S31, S32 equiv |
| scan chains shift, four-state reset | every chain, no unknown control output | 4 tile and 37 top chains shift; both levels come out of reset known | `make scan-shift reset-x` |
| tile cells | about 38,000 (estimate); at most 76,000 | 52,829 synthesized | S31 |
| top cells, own logic | about 28,000 (estimate); at most 56,000 | 19,206 synthesized, 37,892 placed | S32 |
| release 1.0 and 1.1 rebuilt | their MD5 sums | 1.0 base and 1.1 tile and top: all match | `make check-base` |

The SRAMs have typical views only, so every timing and power figure whose
paths pass through them is an estimate.

## Closed and open

Closed in release 1.2:

- The power goals of both levels (`[[goal]]` on `power_mw`), met with the
  tile's three RTL changes (`runs/power.rst`).
- `alloa_rtt:ir`. The command still joins each tile's whole current to one
  row of nodes across the tile, but with the tile at 29.6 mW that row reads
  1.66% on VSS and 1.53% on VDD (S32), under the 2%, so the row left `signoff/pending`. `make check-ir`
  still runs as an own check.
- The ECO stage's timing against the sign-off's (`runs/eco.rst`, "The stage
  against the checks"): the 10 ps were two different sets of paths, and the
  6 ps left against the sign-off are the router's extraction, which the
  stage keeps.
- DRC of the tile over 16 draws (`make drc-seeds-rtt_tile`): every draw is clean, and 156 of its 160 windows were drawn.

`signoff/pending` is empty.

Further limits of what was checked:

- Four of the tile's 160 DRC windows were in none of the 16 draws and were
  not checked on release 1.2 (`runs/signoff.rst`, "DRC windows of the tile").
- The ECO stage still repairs on the router's extraction, which on the 1.1
  layout reads the patch's setup 6 ps lower and its hold 2 ps higher than
  the sign-off does. It is no longer in the top's build.
- The drop is fed at each level's pins as ideal supplies (the tile's M5
  straps, the top's M9 straps), since no bump map is given.
- The top's DRC draw covers a fifth of its windows (S32 drew 348 of 1,740). ASAP7 has
  no antenna rules and no LVS deck: LVS traces metal and vias to the cells'
  pins.
- Surviving mutants: two at the tile (the divider's shift count, shown equivalent, and the refusal's reset, caught by the tile bench's `refusal_without_reset`) and six at the top (S32). Top survivor 91 holds the exact unit's product gate open, which changes power and no output. The others are those of release 1.1 (specification, "Surviving mutants"); the top has one control mutant fewer caught than in 1.1 because that draw now holds the product gate. Control survivor 91 of the top (`|pop`
  inverted ahead of `last_winner`) breaks the strict order and survives the
  command's mutant runs, which do not carry the arbiter's assertion; the
  unit bench's `last_winner_held` catches it, and the top bench has no check
  of its own that does.
- Four edits of the exact unit's new enables change no output (listed in
  `tests/unit/exact/mutants.py`), so no bench can catch them; they are left
  out of the mutant list with the reason.
- Every tester slot held a live ray throughout the workload, so the testers'
  gate on an empty slot is not exercised by the power run.
- The tile's `refuse_seq` outputs feed only an assertion at the top, since the
  hub finds a refused entry by the age of its read.
- The four-state reset run of the top's RTL runs without the tiles'
  assertions, which an unknown reset does not disable.
- The `rtl` check pairs the retire queue's first two rows by random runs, not
  by proof (`[[retimed]]` in `signoff/alloa_rtt.toml`), since synthesis
  joins them under one name; the flow's equivalence proof covers them.

## Tools

The project needs the sign-off command `signoff` (1.6d), which is its
sign-off: only SIGNOFF PASS is signed off. It also needs the synthesis,
layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD (for pictures and
the floorplan check), ImageMagick, Python 3, and tar and GNU patch for the rebuild of release 1.1. `make model` also needs
Debian's `rumur`.

## Building and hand-off

| command | what it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run`), 31 minutes on a loaded machine |
| `make signoff` | every level to GDS, release 1.1 rebuilt, the whole sign-off of each level, the own checks, the hand-off views, the Vt mix and the power report |
| `make release-LEVEL` | one level under the release bars, where an open item fails |
| `make views` | the hand-off views of both levels in `build/handoff/LEVEL/` |
| `make vt-mix` | threshold flavours of both levels, before and after recovery |
| `make model-check` | reference model self-check |
| `make units` | unit benches of the tester, exact unit, tile, stream and result side |
| `make function-LEVEL` | design, bench, coverage and mutants by the sign-off command |
| `make route-LEVEL` | synthesis and layout to the final database, GDS and SPEF |
| `make release-1-1` | release 1.1 rebuilt in `build/release_1_1` from a copy of the tree with `flow/release_1_2.patch` taken back |
| `make check-base` | the rebuilt release 1.0 base and release 1.1 tile and top against their MD5 sums |
| `make eco-stage` | this tree's ECO stage on the rebuilt 1.0 base; its DEF must be release 1.1's |
| `make arbiter-paths` | setup paths from the result arbiter's registers at SS, on the 1.0 base and the 1.1 top |
| `make power-report` | power by group and unit from each level's last whole sign-off run |
| `make drc-seeds-LEVEL` | the DRC check on several draws of windows (`SEEDS`), and the windows covered |
| `make unit-mutants` | mutants of the tile's control and of the gates of release 1.2, each against its unit bench |
| `make check-floorplan`, `make check-routed` | floorplan, scan and threshold targets, and routed slack and router DRC |
| `make check-ir` | the top's own drop, from the node voltages of its last whole sign-off run |
| `make scan-shift`, `make reset-x` | scan shift through every chain and the four-state reset run |
| `make flat-timing`, `make clock-report` | flat timing of the top, clock latency, skew and bridge balance |
| `make early` | constraints and taps of the placed levels |
| `make equivalence` | routed netlists against the RTL |
| `make model` | the Murphi models of the protocol (outside CI) |
| `make cases` | regenerate the bench's case files from the reference model |

`build/` holds every result and is not committed. Both levels are built
from this checkout alone; release 1.1 is rebuilt beside them, and release
1.1 itself still builds from its own commit (6f2e101). Chip integration receives
the routed databases `build/rtt_tile/10_final.odb` and
`build/alloa_rtt/10_final.odb`, and from `make views`, for each level in
`build/handoff/LEVEL/`: `LEVEL.gds`, `LEVEL.lef`, `LEVEL_{SS,TT,FF}.lib`,
`LEVEL.v`, `LEVEL_power.v`, `LEVEL_{SS,TT,FF}.spef` (one extraction, since
the kit has one RC model), `LEVEL_func.sdc`, `LEVEL_shift.sdc` and a
`MANIFEST` with their sums. The integration notes are in
`doc/integration.rst`, and the release note in `doc/release.rst`.

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification, interfaces, integration notes, design review record, release note |
| `rtl/` | the RTL, one module per file, `alloa_pkg.sv` first |
| `tb/`, `tests/` | the top bench, its case files and generator, unit benches, gate-level checks, memory models |
| `model/` | the bit-exact reference model |
| `murphi/` | the protocol models |
| `sdc/`, `flow/` | constraints, layout stages and the layout checks |
| `tools/` | everything that names the tools |
| `signoff/`, `design.json`, `designs/` | sign-off configuration and limits |
| `runs/` | run table, run records and pictures |
