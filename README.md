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
| throughput, sustained workload | 15.8 tests per cycle | 15.964 | bench `workload`, commit c1fa560 |
| results against the reference model | bit for bit | 10 of 10 bench runs pass on RTL | bench, see runs/ |
| tile cells | about 38,000 (estimate) | 51,434 synthesized | runs/first-synthesis.rst |
| top cells, own logic | about 28,000 (estimate) | 19,316 synthesized | runs/first-synthesis.rst |
| `TESTERS_PER_TILE` | 1 to 2, planned 2 | 2 | runs/first-synthesis.rst |
| placed setup slack, tile (slow corner) | at least -34 ps | +1.4 ps | runs/placement.rst |
| placed setup slack, top (slow corner) | at least -34 ps | see runs/placement.rst | runs/placement.rst |
| tile utilization | 68% routed | 65.1% placed | runs/placement.rst |
| strip aspect | at least 4:1 | 4.37:1 | runs/placement.rst |
| channels between tiles | at most 12 um | 10.8 um | runs/placement.rst |
| SLVT share, RVT share | at most 25%, at least 35% | tile 4.5%, 70.1%; top see runs/placement.rst | runs/placement.rst |
| static IR drop | 1% tile, 2% top | not run yet | |
| setup and hold at every corner, routed | no negative slack | not run yet | |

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
