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

![Routed top level of release 1.1, run R10](runs/alloa_rtt_routed.png)

The routed top of release 1.1 (R10, as rebuilt in S18), drawn by cell kind
with wires and fill left out: the eight tiles in yellow, the ten SRAMs in
cyan, the hub's standard cells in green, and in gray the two placement
regions of the AXI slave (the column at the left edge and its read-out
block in the hub).

The design is released as 1.1 and is not signed off. Release 1.1 is release
1.0 (commit bef3308) with one functional change, the result arbiter's
strict round robin, made as an ECO on the routed top (`runs/eco.rst`,
`doc/release.rst`). The tile signs off (SIGNOFF PASS, S17, on the same GDS
as in 1.0). The top's whole run S18 ends SIGNOFF OPEN on one check, `ir`,
whose figure is a fault of the sign-off command and stands in
`signoff/pending` (see below); every other check of the top passes, and so
do the top's own scripts. Under the release bars, where an open item fails,
the top fails on that check alone (S19). The RTL was frozen as of commit
4d6cc5d and changed once since, for release 1.1 (specification, "RTL
freeze"), with the strip outline 861.03 x 198.18 um.

## Targets and results

S-runs are whole or partial runs of the sign-off command, R-runs the flow's
own reports (`runs/runs.rst`, with records in `runs/`). S17 and S18 are the
tile's and the top's whole runs of `make signoff` from a clean checkout of
commit 83d09a8, release 1.1 (`runs/signoff.rst`, "Release 1.1"). That build
rebuilt the tile of S2 and the 1.0 base of the top (R9) bit for bit, then
the ECO'd top of R10 (same MD5 sums), so the R10 rows below hold for the
release; the own checks named beside them ran in the same build.

| target | limit | measured | run |
|---|---|---|---|
| throughput, sustained workload | 15.8 tests per cycle | 15.964 (1.0: 15.964) | S18 goals check |
| results against the reference model | bit for bit | every bench run passes on the RTL and on the synthesized and routed netlists of both levels | S17, S18 gatesim |
| result arbiter, strict round robin | no tile served twice while another head waits | holds: unit bench `strict` (longest wait 7 turns), the arbiter's assertion in every top bench run on the RTL | `make units`, S18 bench |
| line and branch coverage | 90% | tile 100% and 100%, top 99.8% and 99.6% | S17, S18 |
| mutants caught | 85%, and 70% in control | tile 29 of 30 and 19 of 20, top 27 of 30 and 18 of 20 | S17, S18 |
| setup slack, every mode and corner | not negative | tile +14.1 ps, top +18.8 ps (func, SS; 1.0: +18.1) | S17, S18 |
| hold slack, every mode and corner | not negative | tile +7.8 ps, top +7.6 ps (func, FF; 1.0: +7.6) | S17, S18 |
| flat timing across the hierarchy | not negative | +3.1 ps setup at SS, +8.0 ps hold at FF (as in 1.0) | R10, `make flat-timing` |
| clock skew at the registers | 10% of the period | tile 20.2 ps, top 34.4 ps | S17, S18 clocks check |
| port registers against the mean clock arrival | 5% or 30 ps | tile 6.4 ps, top 12.2 ps (func) | S17, S18 clocks check |
| axi_clk against clk at the bridge | within 30 ps | +14.9 ps at SS, -6.4 ps at FF | R10, `make clock-report` |
| static IR drop, tile | 1% | 0.40% | S17 |
| static IR drop, top's own grid | 2% | 1.04% on VSS and 0.77% on VDD at its cells; 1.00% and 1.49% where it lands on the tiles' pins | S18, `make check-ir` |
| static IR drop, both levels | 3% per rail | 1.40% on VSS and 1.88% on VDD at worst | S17, S18 |
| static IR drop, the command's tile node | 2% | 2.64% on VSS, 2.45% on VDD: open, a fault of the command | S18 |
| power on the workload | | tile 47.3 mW, top 474.0 mW (TT) | S17, S18 |
| DRC | no class beyond a stock block's | both levels clean; the top's draw covers every window that the ECO touched (23 of 23); three draws on 1.0 covered 674 of 1,740 windows | S17, S18, S14, S15 |
| LVS, router DRC, routing | clean | both levels clean | S17, S18 |
| layout kept from 1.0 | ports, pins, pin order, outline, clock tree, placement | unchanged; 49 cells added, 10 removed (listed), 0 resized, 0 moved, 105 nets rerouted | S18 frozen check |
| tile utilization | 68% routed | 68.6% | S17 |
| strip aspect, outline | at least 4:1, frozen | 4.34 to 1, 170,639 um2 | S18 goals check |
| channels between tiles | at most 12 um | 10.8 um | `make check-floorplan` |
| SLVT and RVT shares, tile | at most 25%, at least 35% | 5.0%, 71.1% | `make vt-mix`, layout of S17 |
| SLVT and RVT shares, top | at most 25%, at least 35% | 6.5%, 64.8% after recovery | `make vt-mix`, R10 |
| routed netlists equal to the RTL | proved | both levels equivalent | R10, `make equivalence`, S18 equiv |
| scan chains shift, four-state reset | every chain, no unknown control output | 4 tile and 37 top chains, both levels | R10, `make scan-shift reset-x` |
| tile cells | about 38,000 (estimate); at most 76,000 | 52,234 synthesized | S17 |
| top cells, own logic | about 28,000 (estimate); at most 56,000 | 19,206 synthesized, 36,917 placed | S18 |
| `TESTERS_PER_TILE` | 1 to 2, planned 2 | 2 | `runs/first-synthesis.rst` |

The SRAMs have typical views only, so every timing and power figure whose
paths pass through them is an estimate.

## Closed and open

Closed in release 1.1: `alloa_rtt.round_robin`. The result arbiter now
serves the waiting tiles in strict turn after the last winner (specification,
"Hit table" and "The arbiter of release 1.0"); `make -C tests/unit/results
strict` runs in `make units` and CI and passes, and the row has left
`signoff/pending`. The change went in as an ECO on the routed 1.0 top
(`make eco`, `runs/eco.rst`).

Closed before: the top's own static drop (2.38% on R8, 1.04% on R9,
`runs/power-grid.rst`), the M6 width markers of the top's DRC, and the six
surviving mutants that had no test: four now have one, the divider's shift
count is shown equivalent, and a part gate's inverted clock cannot be told
apart by a simulation without delays (specification, "Surviving mutants").

Open, with its entry in `signoff/pending`:

- `alloa_rtt:ir`, a fault of the command, run again in S18 with the same
  figures. Its `ir` check joins each tile's whole 47.26 mW to one row of
  nodes across the middle of the tile, on the tile's 0.12 um M5 pins, and
  reads 2.64% on VSS and 2.45% on VDD there. About 11 mV of the 18.5 mV lies
  along the tile's own pin between that row and the top's via stacks.
  `make check-ir` stands in for it: it judges the top's own cells and the
  junctions where the top lands on the tiles' pins against the top's 2%, and
  with the tile's own 0.40% the worst sum is 1.88% of the 3% per rail.

Further limits of what was checked:

- The drop is fed at each level's pins as ideal supplies (the tile's M5
  straps, the top's M9 straps), since no bump map is given.
- The DRC deck runs on a fifth of the die's windows per draw. The 1.0 top
  was checked on three draws (S13, S14, S15), 674 distinct windows of 1,740;
  the 1.1 top on one draw (S18, again in S19), which covers all 23 windows
  that the ECO's cells and wires touch (`flow/drc_windows.py --eco`).
  ASAP7 has no antenna rules and no LVS deck: LVS traces metal and vias to
  the cells' pins.
- Surviving mutants: five at the top and two at the tile, listed with their
  tests or reasons in the specification. Two of them are killed by unit
  benches that the sign-off check does not run. One of these is the top's
  control survivor 91 (`|pop` inverted ahead of `last_winner`), which
  breaks the strict order: the top bench sees the order only through the
  arbiter's assertion, which the command's mutant runs of the synthesized
  design do not carry, and the unit bench's `last_winner_held` catches it.
- The tile's `refuse_seq` outputs feed only an assertion at the top, since the
  hub finds a refused entry by the age of its read.
- The tester is about 15,000 cells, twice the plan's share, so the tile is
  about 52,000 cells against the 38,000 estimate.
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
the floorplan check), ImageMagick and Python 3. `make model` also needs
Debian's `rumur`.

## Building and hand-off

| command | what it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run`), about 20 minutes |
| `make signoff` | every level to GDS, the whole sign-off of each, the own checks, the hand-off views and the Vt mix |
| `make release-LEVEL` | one level under the release bars, where an open item fails |
| `make views` | the hand-off views of both levels in `build/handoff/LEVEL/` |
| `make vt-mix` | threshold flavours of both levels, before and after recovery |
| `make model-check` | reference model self-check |
| `make units` | unit benches of the tester, exact unit, tile, stream and result side |
| `make function-LEVEL` | design, bench, coverage and mutants by the sign-off command |
| `make route-LEVEL` | synthesis and layout to the final database, GDS and SPEF; for the top, the 1.0 base and then the ECO |
| `make eco` | the top's ECO stage alone: the patch from the new netlist (`flow/eco_patch.py`) applied to the base's routed database (`flow/eco.tcl`) |
| `make check-base` | the base's DEF and GDS against release 1.0's MD5 sums |
| `make arbiter-paths` | setup paths from the result arbiter's registers at SS, on the base and on the ECO'd top |
| `make check-floorplan`, `make check-routed` | floorplan, scan and threshold targets, and routed slack and router DRC |
| `make check-ir` | the top's own drop, from the node voltages of its last whole sign-off run |
| `make scan-shift`, `make reset-x` | scan shift through every chain and the four-state reset run |
| `make flat-timing`, `make clock-report` | flat timing of the top, clock latency, skew and bridge balance |
| `make early` | constraints and taps of the placed levels |
| `make equivalence` | routed netlists against the RTL |
| `make model` | the Murphi models of the protocol (outside CI) |
| `make cases` | regenerate the bench's case files from the reference model |

`build/` holds every result and is not committed. The top is built in two
steps from this checkout alone: `build/alloa_rtt_base` is release 1.0's top,
from a copy of the RTL with the arbiter change (`flow/release_1_1.patch`)
taken back, and `build/alloa_rtt` is that layout with the ECO. Release 1.0
itself still builds from its own commit. Chip integration receives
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
