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

![Routed top level of release 1.3, run R43](runs/alloa_rtt_routed.png)

The routed top of release 1.3 (R43, as rebuilt in S60), drawn by cell kind
with wires and fill left out: the eight tiles in yellow, the ten SRAMs in
cyan, the hub's standard cells in green, and in gray the placement regions
of the AXI slave (the column at the left edge with its bridge band at
mid-height, and its read-out block in the hub).

The design is released as 1.3, the 1.6 GHz speed grade: `clk` at 625 ps
and `axi_clk` at 1,250 ps at SS, 0.63 V, 100 C, with the function of
release 1.2 cycle for cycle at every port. SIGNOFF PASS in the tile's and the top's whole runs (S59, S60) from a clean checkout of commit 2ac42bf, and `signoff/pending` is empty. The top's release bars, run with DRC seed 4 (S61), failed one check: that seed also drew other mutants, and 25 of 30 were caught (83.3%, bar 85%). The tile's release bars, run with DRC seed 5 (S62), passed. Release 1.2 (commit
9207efd) ran at 680 ps; the 1.3 layouts were also timed at its clocks
(S63, S64). What limited the clock and how each cause was fixed is in
`runs/speed.rst`, and the release note in `doc/release.rst`. The RTL was
frozen as of commit 4d6cc5d and changed since for releases 1.1, 1.2 and 1.3
(specification, "RTL freeze"), with the strip outline 861.03 x 198.18 um.

## Targets and results

S-runs are whole or partial runs of the sign-off command, R-runs the flow's
own reports (`runs/runs.rst`, with records in `runs/`). S59 and S60 are the
tile's and the top's whole runs of `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of commit 2ac42bf, release 1.3 (`runs/signoff.rst`,
"Release 1.3"). That build laid out the tile (R27) and the top (R43) and
rebuilt release 1.2 with its MD5 sums; the own checks named beside them ran
in the same build. Release 1.2's figures are those of S31 and S32.

| target | limit | release 1.3 (625 ps) | release 1.2 (680 ps) | run |
|---|---|---|---|---|
| clock period, both levels | at most 0.625 ns (goal); `axi_clk` at most 1.25 ns at the top (goal) | 0.625 ns; `axi_clk` 1.25 ns | 0.680 ns; 1.36 ns | S59, S60 goals |
| setup slack, every mode and corner | not negative | tile +5.4 ps, top +7.4 ps | +17.2 ps, +14.5 ps | S59, S60 |
| hold slack, every mode and corner | not negative | tile +4.9 ps, top +7.9 ps | +6.0 ps, +3.5 ps | S59, S60 |
| flat timing across the hierarchy | not negative | +5.2 ps at SS (inside a tile; +5.4 ps from the top's inputs, +11.7 ps to its outputs), +6.5 ps at FF | +9.3 ps at SS, +4.3 ps at FF | `make flat-timing` in the S60 build |
| 1.3 layouts at release 1.2's clocks | not negative | tile +60.4 ps setup, +4.9 ps hold; top +62.4 ps, +7.9 ps; both pass slack and clocks | | S63, S64 |
| power on the workload, tile | at most 33.9 mW (goal) | 33.03 mW | 29.63 mW | S59 (1.2: S31) |
| power on the workload, top | at most 377.7 mW (goal) | 368.2 mW | 333.3 mW | S60 (1.2: S32) |
| energy per test | | top 14.42 pJ; one tile 10.35 pJ | top 14.19 pJ; one tile 10.09 pJ | power over tests per second |
| tile power by group | | clock 4.72, registers 13.80, logic 14.41, leakage 0.09 mW | clock 4.34, registers 12.12, logic 13.11, leakage 0.06 mW | `make power-report` |
| top's own power by group | | its own cells and memories 104.0 mW: clock 5.55, registers 9.94, logic 12.71, memories 74.39, leakage 1.38; the eight tiles 264.2 | its own cells and memories 96.2 mW; the eight tiles 237.1 | `make power-report` |
| throughput, sustained workload | 15.8 tests per cycle | 15.964 a cycle, 25.54 G tests per second | 15.964, 23.48 G | S59, S60 goals check |
| SLVT and RVT shares, tile | at most 25%, at least 35% | 8.8%, 59.7% (no recovery) | 5.2%, 68.4% | `make vt-mix` (`runs/vt-mix.rst`) |
| SLVT and RVT shares, top | at most 25%, at least 35% | 8.7%, 59.7% after recovery (29.2% SLVT before) | 6.5%, 62.8% | `make vt-mix` (`runs/vt-mix.rst`) |
| results against the reference model | bit for bit | every bench run passes on the RTL and on the synthesized and routed netlists of both levels | same | S59, S60 gatesim |
| verdict latency and hit-table update | 16 cycles, one cycle | unchanged: no stage was added or moved; the stream's assertions `verdict_follows_input` and `testers_in_step` hold in every bench run | same | S59, S60 bench |
| result arbiter, strict round robin | no tile served twice while another head waits | holds: unit bench `strict`, the arbiter's assertion in every top bench run | same | `make units`, S60 bench |
| line and branch coverage | 90% | tile 100% and 100%, top 99.8% and 99.6% | tile 100%, top 99.8% and 99.6% | S59, S60 |
| mutants caught | 85%, and 70% in control | tile 96.7% and 90% (29 of 30, 18 of 20), top 86.7% and 85% (26 of 30, 17 of 20) | tile 29 of 30 and 19 of 20, top 27 of 30 and 17 of 20 | S59, S60 |
| clock gates' closed states and their mutants | every mutant caught | unit-bench gate checks, with mutants for the survivors of the release bars' draws; tester 18 of 18, exact unit 31 of 31, tile 37 of 37, stream 8 of 8, result side 19 of 19 in `make unit-mutants` on commit 939745d | tester 6, exact unit 11, tile 27 | `make units`, `make unit-mutants` |
| clock skew at the registers | 10% of the period | tile 21.4 ps, top 49.9 ps | tile 26 ps, top 36.4 ps | S59, S60 clocks check |
| port registers against the mean clock arrival | 5% or 30 ps | tile 9.5 ps, top 18.4 ps (func; the hit output's head, on its RVT leaf) | tile 11.8 ps, top 18.6 ps | S59, S60 clocks check |
| axi_clk against clk at the bridge | within 30 ps | +8.6 ps at SS, +0.9 ps at FF | +12.4 ps at SS, -7.9 ps at FF | `make clock-report` |
| static IR drop, tile | 1% | 0.45% | 0.40% | S59 |
| static IR drop, top, at the command's tile node | 2% | 1.85% on VSS, 1.71% on VDD | 1.66% on VSS, 1.53% on VDD | S60 |
| static IR drop, top's own grid | 2% | 1.46% on VSS and 1.07% on VDD at its cells; 0.70% and 1.04% where it lands on the tiles' pins | 1.20% and 0.99% | `make check-ir` |
| DRC | no class beyond a stock block's | clean in every draw; top 1,055 of 1,740 windows in seven draws (S60, S61, S69 to S73), tile 152 of 160 in 14 (S59, S62, S65 to S68, S74 to S81) | both clean; tile 156 of 160 windows in 16 draws, top 348 of 1,740 | S59, S60, `make drc-seeds-LEVEL` |
| LVS, router DRC, routing | clean | both levels clean | same | S59, S60 |
| kept from 1.2 | ports, pins, pin order, outline | unchanged at both levels | | S59, S60 frozen check |
| tile utilization | 68% routed | 69.2% | 69.1% | S59 |
| strip aspect, outline | at least 4:1, frozen | 4.34 to 1, 170,639 um2 | same | S60 goals check |
| routed netlists equal to the RTL | proved | both levels equivalent | same | `make equivalence`, S59, S60 equiv |
| scan chains shift, four-state reset | every chain, no unknown control output | 4 tile and 37 top chains shift; both levels come out of reset known | same | `make scan-shift reset-x` |
| tile cells | about 38,000 (estimate); at most 76,000 | 52,616 synthesized | 52,829 | S59 |
| top cells, own logic | about 28,000 (estimate); at most 56,000 | 19,228 synthesized, 39,166 placed | 19,206 synthesized | S60 |
| release 1.2 rebuilt | its MD5 sums | tile and top match | | `make check-base` |

Energy per test is the level's power on the workload over its tests per
second: 15.964 tests per cycle for the top, an eighth of it for one tile.
The SRAMs have typical views only, so every timing and power figure whose
paths pass through them is an estimate.

## Closed and open

Closed in release 1.3:

- The 1.6 GHz grade: `clk` at 625 ps and `axi_clk` at 1,250 ps close at
  both levels in every mode and corner, in flat timing, and in the clock,
  skew and bridge checks (`[[goal]]` on `period_ns` and `period_axi_clk_ns`).
  What limited the clock, by class, and each fix with its gain are in
  `runs/speed.rst`.
- The power goals of 1.3 (33.9 mW for the tile, 377.7 mW for the top), with
  the tile below the 35.7 mW at which the command's lumped tile node would
  reach the top's 2%.
- The Vt mix has a record for the release's layouts (`runs/vt-mix.rst`,
  written by `make vt-mix` with its inputs' sums), which the table above
  quotes.
- The clock gates are tested: each unit bench holds its gates' enables to
  their specified closed states, the four edits of the exact unit that hold
  a gate open are back in its mutant list and caught, and so are the top's
  survivor 91 (the product gate stuck open) and the new survivors of the 1.3
  draws (`make unit-mutants`). One edit stays out, the accumulator gate
  without `run`, which gives the same enable on every cycle and so changes
  neither an output nor a gate's activity (`tests/unit/exact/mutants.py`).
- The five findings on the plan of release 1.3 are rows 18 to 22 of the
  design review table, each with its test or run.

`signoff/pending` is empty.

Further limits of what was checked:

- DRC covers part of each 1.3 layout: the top's seven draws (the whole
  run's and six further seeds: 4 in the release run, 5, 2, 3, 6 and 7)
  reached 1,055 of its 1,740 windows, which leaves 685 unchecked: 27 in the
  AXI column, 37 in the hub and 621 over the tiles (323 over tiles 0 to 3,
  298 over tiles 4 to 7). A draw takes about three hours of the machine, and
  the last still added 67 windows; no more were run in the time left. The
  tile's 14 draws reached 152 of its 160 windows, the last three adding one
  between them; the 8 unchecked windows are listed in `runs/signoff.rst`,
  "DRC windows of release 1.3".
- The top's release bars with DRC seed 4 (S61) failed `mutants`: the seed
  also drew another set of mutants, of which 25 of 30 were caught (83.3%,
  bar 85%) and 17 of 20 in control. The failure stands as run; the top bench
  is locked, so a rerun of that draw would fail the same way. Of its eight
  survivors, seven are now caught by unit-bench mutants, each run alone: 4
  `residual_bit7_stuck`, 93 `divide_on_run` and 104 `stall_on_out_valid` in
  the exact unit, 12 `load_tester_inverted` in the tile, 9 `done_group_bit3`
  in the result side, 25 `part4_null_lost` and 109 `window16_null_lost` in
  the stream, the last by the stream bench's new run `null_rewind`. 24 is of
  the kind of row 22, a read whose data nothing takes (specification,
  "Surviving mutants"). The flag of 109 is read only by a rewind of the
  full 17 entries to a null entry, which no stream run reached before
  `null_rewind`; why the top bench misses 4 and 25 was not analysed.
- The tile's release bars with DRC seed 5 (S62) passed (29 checks), with
  one control survivor in that draw (19 of 20), which the tile unit bench
  now catches (`space_next_kept_stuck`).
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
  "Surviving mutants", "Release 1.3"): at the tile the divider's shift count
  (t8), shown equivalent; at the top `edge_v[8]` (1), shown equivalent, the
  part gate on the inverted clock (20), a timing fault, the hit table's read
  enable (22) and the rewound null entry's read (102), which change no
  output. The others are caught by unit benches: t99, t105, 18, 91 and 92.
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
- The ECO stage is no longer in any level's build; `make eco-stage` and
  `make arbiter-paths` run in the rebuilt release 1.2 tree.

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
