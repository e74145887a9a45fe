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

![Placed top level](runs/alloa_rtt_placed.png)

The design is not signed off. It has been taken through placement at both
levels; clock trees, routing and the whole sign-off come next. Open items are
listed in `signoff/pending` and in the table below.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput, sustained workload | 15.8 tests per cycle | 15.964 | bench run `workload`, commit b0fdd7d |
| results against the reference model, RTL | bit for bit | 10 of 10 bench runs pass | sign-off bench check, commit b0fdd7d |
| results against the reference model, netlists | bit for bit | not run (gate-level runs come with the whole sign-off) | |
| mutants caught | 26 of 30, and 14 of 20 in control | tile 28 of 30 and 19 of 20, top 26 of 30 and 17 of 20 | sign-off mutants check, commit 08fa9f8 |
| tile cells | about 38,000 (estimate) | 51,708 synthesized | run S1 and P2, `runs/first-synthesis.rst` |
| top cells, own logic | about 28,000 (estimate) | 19,337 synthesized | run P2 |
| `TESTERS_PER_TILE` | 1 to 2, planned 2 | 2 | `runs/first-synthesis.rst` |
| placed setup slack, tile, slow corner | at least -34 ps at this step | +3.1 ps | run P2, `runs/placement.rst` |
| placed setup slack, top, slow corner | at least -34 ps at this step | +28.5 ps | run P2 |
| tile utilization | 68% routed | 65.1% placed | run P2 |
| strip aspect | at least 4:1 | 4.37 to 1 | run P2 |
| channels between tiles | at most 12 um | 10.8 um | run P2 |
| SLVT and RVT shares, tile | at most 25%, at least 35% | 4.8%, 68.1% (placed) | run P2 |
| SLVT and RVT shares, top | at most 25%, at least 35% | 28.4%, 50.4% (placed, before Vt recovery); listed in `signoff/pending` | run P2 |
| placed netlists equal to the RTL | proved | both levels equivalent | run P2 |
| setup and hold at every corner, routed | no negative slack | not run yet | |
| static IR drop | 1% tile, 2% top | not run yet | |
| DRC, LVS, antennas | clean | not run yet | |

## Open items

- Surviving mutants, within the bars at both levels. An exact unit's
  edge-function bit 8 is always zero, because U, V and W are multiples of
  2^14, so that mutant changes nothing, though the check did not prove it. A
  rewound null entry read again only adds an unused SRAM read, and the exact
  unit's wake enable and the hit table's read enable only cost power. The
  divider's shift count, the commit pipeline's forwarding valid with no write
  pending, a part gate's clock, the arbiter's round-robin state, a part's
  group-end record and a tile's refusal output without a reset have no test
  that reaches them yet.
- The top's SLVT share at placement is over the cap before any Vt recovery.
- Two counterexamples of the message model (the epoch wrap with four paused
  rewinds, and a ray register reused while replays wait) are fixed in the
  design but have no bench case: their refusals cannot be timed from the
  ports without a model of every tile's queue.
- The tile's `refuse_seq` outputs feed only an assertion at the top, since the
  hub finds a refused entry by the age of its read.
- The tester is about 15,000 cells, twice the plan's share, so the tile is
  about 51,700 cells against the 38,000 estimate.
- Clock trees, routing, the tile abstract from routed views, IR drop, DRC,
  LVS and the whole sign-off have not been run.

## Using it

The tools the project needs are the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD (for pictures and
the floorplan check), ImageMagick and Python 3. `make model` also needs
Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run`) |
| `make model-check` | reference model self-check |
| `make units` | unit benches of the tester, exact unit, tile, stream and result side |
| `make function-LEVEL` | design, bench and mutants by the sign-off command |
| `make place-LEVEL` | synthesis and layout through placement |
| `make early`, `make check-floorplan`, `make check-slack` | constraints, floorplan and scan, and placed slack |
| `make equivalence` | placed netlists against the RTL |
| `make model` | the Murphi models of the protocol (outside CI) |
| `make cases` | regenerate the bench's case files from the reference model |

`build/` holds every result and is not committed.

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification, interfaces, design review record |
| `rtl/` | the RTL, one module per file, `alloa_pkg.sv` first |
| `tb/`, `tests/` | the top bench, its case files and generator, unit benches, memory models |
| `model/` | the bit-exact reference model |
| `murphi/` | the protocol models |
| `sdc/`, `flow/` | constraints and layout stages |
| `tools/` | everything that names the tools |
| `signoff/`, `design.json`, `designs/` | sign-off configuration and limits |
| `runs/` | run table, run records and pictures |
