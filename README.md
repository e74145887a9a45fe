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

![Routed top level after the repairs of release 1.3's top RTL, run R45](runs/alloa_rtt_routed.png)

The routed top (R45, as built for S102), drawn by cell kind with wires and
fill left out: the eight tiles in yellow, the ten SRAMs in cyan, the hub's
standard cells in green, and in gray the placement regions of the AXI slave
(the column at the left edge with its bridge band at mid-height, and its
read-out block in the hub).

The design was released as 1.3, the 1.6 GHz speed grade: `clk` at 625 ps
and `axi_clk` at 1,250 ps at SS, 0.63 V, 100 C. Since then three faults of
the top's RTL have been mended (`runs/resets-and-rate.rst`): the readies
took a transfer at the second edge of a core reset and lost it, the leaf
buffer's write-age assertion fired after a core reset on legal input, and
one-triangle and long leaves ran below full rate. The top was laid out once
more on the same floorplan (R45); the tile is release 1.3's, bit for bit.
Both levels are SIGNOFF PASS in their whole runs, the tile in S101 (commit
510b58f) and the top in S103 (commit 3fc92ae, whose bench has two more
parts than S102's), and `signoff/pending` is empty. No release has been
cut from this state. Release 1.2 (commit 9207efd) ran at 680 ps. What
limited the clock and how each cause was fixed is in `runs/speed.rst`, and
the release notes are in `doc/release.rst`. The RTL was frozen as of commit
4d6cc5d and changed since for releases 1.1, 1.2 and 1.3 and for these
repairs (specification, "RTL freeze"), with the strip outline 861.03 x
198.18 um.

## Targets and results

S-runs are whole or partial runs of the sign-off command, R-runs the flow's
own reports (`runs/runs.rst`, with records in `runs/`). S101 and S102 are the
tile's and the top's whole runs of `make signoff SIGNOFF_FLAGS=--record` in
the working build at commit 510b58f, which laid out the top (R45), rebuilt
the tile with release 1.3's sums and release 1.2 with its own, and ran the
own checks named beside them. S103 is the top's whole run again at commit
3fc92ae, after the bench gained two parts (`runs/signoff.rst`, "The repaired
top (R45)"). Release 1.3's figures are those of S59 and S60.

| target | limit | now (625 ps) | release 1.3 | run |
|---|---|---|---|---|
| clock period, both levels | at most 0.625 ns (goal); `axi_clk` at most 1.25 ns at the top (goal) | 0.625 ns; `axi_clk` 1.25 ns | same | S101, S103 goals |
| setup slack, every mode and corner | not negative | tile +5.4 ps, top +2.1 ps (the broadcast into tile 0) | +5.4 ps, +7.4 ps | S101, S103 |
| hold slack, every mode and corner | not negative | tile +4.9 ps, top +8.3 ps | +4.9 ps, +7.9 ps | S101, S103 |
| flat timing across the hierarchy | not negative | +0.6 ps at SS (between the top's registers, in the `BROADCASTS` counter; +5.9 ps from the inputs, +9.9 ps to the outputs), +6.5 ps at FF | +5.2 ps at SS, +6.5 ps at FF | `make flat-timing` in the S102 build |
| layouts at release 1.2's clocks | not negative | not run on R45; the tile is release 1.3's (S63: +60.4 ps setup, +4.9 ps hold) | tile +60.4 ps, +4.9 ps; top +62.4 ps, +7.9 ps | S63, S64 |
| power on the workload, tile | at most 33.9 mW (goal) | 33.09 mW | 33.03 mW | S101 (1.3: S59) |
| power on the workload, top | at most 377.7 mW (goal) | 367.4 mW | 368.2 mW | S103 (1.3: S60) |
| energy per test | | top 14.35 pJ; one tile 10.34 pJ | top 14.42 pJ; one tile 10.35 pJ | power over tests per second |
| tile power by group | | clock 4.73, registers 13.82, logic 14.44, leakage 0.09 mW | clock 4.72, registers 13.80, logic 14.41, leakage 0.09 mW | `make power-report` |
| top's own power by group | | its own cells and memories 102.7 mW: clock 5.30, registers 9.55, logic 12.07, memories 74.42, leakage 1.37; the eight tiles 264.7 | its own cells and memories 104.0 mW; the eight tiles 264.2 | `make power-report` |
| throughput, sustained workload | 15.8 tests per cycle | 16.0 a cycle, 25.6 G tests per second | 15.964, 25.54 G | S101, S103 goals check |
| throughput on one-triangle leaves and on leaves of 1 to 256 | 15.8 tests per cycle | 16.000 and 16.000 in the bench's `directed` run; 16.000 in the stream unit bench | 14.58 and 15.49 (the same parts on release 1.3's RTL) | S103 bench, `make units` |
| SLVT and RVT shares, tile | at most 25%, at least 35% | 8.8%, 59.7% (no recovery) | same | `make vt-mix` (`runs/vt-mix.rst`) |
| SLVT and RVT shares, top | at most 25%, at least 35% | 9.4%, 60.6% after recovery (28.1% SLVT before) | 8.7%, 59.7% | `make vt-mix` (`runs/vt-mix.rst`) |
| results against the reference model | bit for bit | every bench run passes on the RTL and on the synthesized and routed netlists of both levels | same | S101, S103 gatesim |
| ports in a core reset | no transfer taken from the second reset edge through L+4 | the bench judges `leaf_ready`, `ray_ready` and `hit_valid` at every such edge and offers transfers across resets of 1 to 40 cycles | not judged before the fifth reset edge; release 1.3's top fails the restored check | S103 bench |
| verdict latency and hit-table update | 16 cycles, one cycle | unchanged: no stage was added or moved; the stream's assertions `verdict_follows_input` and `testers_in_step` hold in every bench run | same | S101, S103 bench |
| result arbiter, strict round robin | no tile served twice while another head waits | holds: unit bench `strict`, the arbiter's assertion in every top bench run | same | `make units`, S103 bench |
| line and branch coverage | 90% | tile 100% and 100%, top 99.8% and 99.6% | tile 100%, top 99.8% and 99.6% | S101, S103 |
| mutants caught | 85%, and 70% in control | tile 96.7% and 90% (29 of 30, 18 of 20), top 90% and 90% (27 of 30, 18 of 20; S102: 27 of 30, 17 of 20) | tile 29 of 30 and 18 of 20, top 26 of 30 and 17 of 20 | S101, S103 |
| clock gates' closed states and their mutants | every mutant caught | unit-bench gate checks, with mutants for the survivors of the sign-off's draws; stream 8 of 8 and result side 19 of 19 in the stream and result-side parts of `make unit-mutants` on this state; tester 18, exact unit 31 and tile 37, whose RTL and benches did not change, from commit 939745d | same | `make units`, `make unit-mutants` |
| clock skew at the registers | 10% of the period | tile 21.4 ps, top 38.0 ps | tile 21.4 ps, top 49.9 ps | S101, S103 clocks check |
| port registers against the mean clock arrival | 5% or 30 ps | tile 9.5 ps, top 16.4 ps (func; the hit output's head) | tile 9.5 ps, top 18.4 ps | S101, S103 clocks check |
| axi_clk against clk at the bridge | within 30 ps | +7.8 ps at SS, -9.5 ps at FF | +8.6 ps at SS, +0.9 ps at FF | `make clock-report` |
| static IR drop, tile | 1% | 0.45% | 0.45% | S101 |
| static IR drop, top, by the command | 2% | 1.98% on VSS at a repair buffer of the hub, 1.71% on VDD at the tile node | 1.85% on VSS, 1.71% on VDD, both at the tile node | S103 |
| static IR drop, top's own grid | 2% | 1.98% on VSS and 1.27% on VDD at its cells; 0.70% and 1.04% where it lands on the tiles' pins | 1.46% and 1.07%; 0.70% and 1.04% | `make check-ir` |
| DRC | no class beyond a stock block's | clean in every draw: the tile's are release 1.3's (152 of 160 windows in 14 draws); the top's R45 in the whole runs' draw of 348 of its 1,740 windows (S102, S103) | top 1,203 of 1,740 windows in nine draws | S101, S102, S103, `make drc-seeds-LEVEL` |
| LVS, router DRC, routing | clean | both levels clean | same | S101, S103 |
| kept from 1.2 | ports, pins, pin order, outline | unchanged at both levels | same | S101, S103 frozen check |
| tile utilization | 68% routed | 69.2% | same | S101 |
| strip aspect, outline | at least 4:1, frozen | 4.34 to 1, 170,639 um2 | same | S103 goals check |
| routed netlists equal to the RTL | proved | both levels equivalent | same | `make equivalence`, S101, S103 equiv |
| scan chains shift, four-state reset | every chain, no unknown control output | 4 tile and 37 top chains shift; both levels come out of reset known | same | `make scan-shift reset-x` |
| tile cells | about 38,000 (estimate); at most 76,000 | 52,616 synthesized | same | S101 |
| top cells, own logic | about 28,000 (estimate); at most 56,000 | 19,303 synthesized, 38,695 placed | 19,228 synthesized, 39,166 placed | S103 |
| release 1.2 rebuilt | its MD5 sums | tile and top match | same | `make check-base` |

Energy per test is the level's power on the workload over its tests per
second: 16.0 tests per cycle for the top, an eighth of it for one tile.
The SRAMs have typical views only, so every timing and power figure whose
paths pass through them is an estimate.

## Closed and open

Closed since release 1.3, in the top's RTL and bench:

- `leaf_ready` and `ray_ready` are cleared by `rst_n` itself as well as by
  the hub's registered reset, so no leaf or ray transfer is taken from the
  second edge of a core reset through edge L+4, at every reset length; the
  bench judges the three core outputs at every such edge and offers
  transfers across resets of one cycle and longer.
- The leaf buffer's `a_write_age` counts only reads since the latest reset;
  `reset_core` cuts a 300-triangle leaf with resets of one to four cycles
  and writes a new leaf at once behind them. Only that assertion sees the
  case: the results were right before the repair, and the gate-level runs,
  which have no assertions, cannot see it.
- A leaf-buffer part is a run of one group's entries, and a bank of 18 or
  more entries is ready whether or not it holds a leaf's end: one-triangle
  leaves and leaves of 1 to 256 reach 16.0 tests per cycle, checked against
  15.8 in the bench's `directed` run and in the stream unit bench.
- The whole runs' new survivor 104 (a part record taking the end flag of a
  waiting entry) is caught by two new parts of `directed`; the stream unit
  mutant `part4_null_lost`, which the part per group had let survive, is
  caught by its new run `null_parts`.
- The eleven places where the interfaces, the specification and the
  integration notes were silent or false now state the design as built.

`signoff/pending` is empty.

Further limits of what was checked:

- The top's setup slack is +2.1 ps at SS (release 1.3: +7.4 ps), on the
  broadcast into tile 0, and flat timing +0.6 ps; the worst VSS drop by the
  command is 1.98% against 2%, at a repair buffer of the hub. All pass, with
  little to spare. The top was laid out once for the repairs; no further run
  was made to win these margins back.
- The repaired top's DRC rests on the whole runs' draw of 348 of its 1,740
  windows. The further draws of release 1.3 (1,203 windows in nine draws,
  `runs/signoff.rst`) read the 1.3 top and count for R45 only where its
  wiring did not change, which was not measured. The tile's draws stand, its
  layout being the same files.
- The bench has no configuration with one tester per tile, so the 7.9 tests
  per cycle of such a unit is not checked.
- The layouts were not timed at release 1.2's clocks again; S64's +62.4 ps
  is release 1.3's top.
- Flat timing reads the top's port paths worse than the layout's own
  timing and the sign-off command's, which time each tile by its views: in
  flat timing the port budgets count from a tile's register. The flow does
  not time flat inside its loop; it repairs the port paths to 35 ps and
  gives the registers behind late inputs later leaves instead
  (`runs/speed.rst`), and `make flat-timing` checks the result.
- The flow's repair sessions load the slow and fast corner together, which
  read `hit_ready` 5 ps worse than a session of the slow corner alone on
  R40; the sign-off command times one corner a session.
- The drop is fed at each level's pins as ideal supplies (the tile's M5
  straps, the top's M9 straps), since no bump map is given. ASAP7 has no
  antenna rules and no LVS deck: LVS traces metal and vias to the cells'
  pins.
- Survivors of the sign-off's mutant draws that stay (specification,
  "Surviving mutants"): at the tile the divider's shift count (t8), shown
  equivalent, and t99 and t105, caught by unit benches; at the top
  `edge_v[8]` (1), shown equivalent, the part gate on the inverted clock
  (20), a timing fault, the hit table's read enable (22) and the rewound
  null entry's read (102), which change no output, and the arbiter's
  `last_winner` (92), caught by the result unit bench.
- One edit of the exact unit's gates stays out of its mutant list, the
  accumulator gate without `run`, which gives the same enable on every cycle
  after reset (`tests/unit/exact/mutants.py`).
- Every tester slot held a live ray throughout the workload, so the testers'
  gate on an empty slot is not exercised by the power run.
- The tile's `refuse_seq` outputs feed only an assertion at the top, since the
  hub finds a refused entry by the age of its read.
- The four-state reset run of the top's RTL runs without the tiles'
  assertions, which an unknown reset does not disable.
- The `rtl` check pairs the retire queue's first two rows by random runs, not
  by proof (`[[retimed]]` in `signoff/alloa_rtt.toml`), and at the tile 4 of
  its 34,600 compare points rest on random cycles; the flow's equivalence
  proof (`make equivalence`) covers both routed netlists.
- No ECO stage is in either level's build, the repaired top's included;
  `make eco-stage` and `make arbiter-paths` run in the rebuilt release 1.2
  tree.

## Tools

The project needs the sign-off command `signoff` (1.6d), which is its
sign-off: only SIGNOFF PASS is signed off. It also needs the synthesis,
layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD (for pictures and
the floorplan check), ImageMagick, Python 3, and tar and GNU patch for the rebuild of release 1.2. `make model` also needs
Debian's `rumur`.

## Building and hand-off

| command | what it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run`), 31 minutes on a loaded machine |
| `make signoff` | every level to GDS, release 1.2 rebuilt, the whole sign-off of each level, the own checks, the hand-off views, the Vt mix and the power report (7,868 s from a clean checkout) |
| `make release-LEVEL` | one level under the release bars, where an open item fails; `SEED=N` draws other DRC windows, and other mutants |
| `make at-680-LEVEL` | slack and clocks of a level's layout at release 1.2's clocks (`CLOCK_PERIOD=680`) |
| `make speed-report` | setup ends by class at the flow's stages (`runs/speed.rst`) |
| `make views` | the hand-off views of both levels in `build/handoff/LEVEL/` |
| `make vt-mix` | threshold flavours of both levels, before and after recovery |
| `make model-check` | reference model self-check |
| `make units` | unit benches of the tester, exact unit, tile, stream and result side |
| `make function-LEVEL` | design, bench, coverage and mutants by the sign-off command |
| `make route-LEVEL` | synthesis and layout to the final database, GDS and SPEF |
| `make release-1-2` | release 1.2 rebuilt in `build/release_1_2` from a copy of the tree with `flow/release_1_3.patch` taken back |
| `make release-history` | releases 1.0 and 1.1 rebuilt inside that copy by its own check-base, for the record (outside `make signoff`) |
| `make check-base` | the rebuilt release 1.2 tile and top against their MD5 sums |
| `make eco-stage` | the ECO stage in the rebuilt release 1.2 tree, on its 1.0 base |
| `make arbiter-paths` | setup paths from the result arbiter's registers at SS, on the 1.0 base and the 1.1 top |
| `make power-report` | power by group and unit from each level's last whole sign-off run |
| `make drc-seeds-LEVEL` | the DRC check on several draws of windows (`SEEDS`), and the windows covered |
| `make unit-mutants` | mutants of the clock gates and of the survivors of the sign-off's draws (tester, exact unit, tile, stream, result side), each against its unit bench |
| `make check-floorplan`, `make check-routed` | floorplan, scan and threshold targets, and routed slack and router DRC |
| `make check-ir` | the top's own drop, from the node voltages of its last whole sign-off run |
| `make scan-shift`, `make reset-x` | scan shift through every chain and the four-state reset run |
| `make flat-timing`, `make clock-report` | flat timing of the top, clock latency, skew and bridge balance |
| `make early` | constraints and taps of the placed levels |
| `make equivalence` | routed netlists against the RTL |
| `make model` | the Murphi models of the protocol (outside CI) |
| `make cases` | regenerate the bench's case files from the reference model |

`build/` holds every result and is not committed. Both levels are built
from this checkout alone; release 1.2 (commit 9207efd) is rebuilt beside them. Chip integration receives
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
