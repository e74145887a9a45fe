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

![Routed top level](runs/alloa_rtt_routed.png)

Both levels are routed to GDS, and the design is not signed off yet. The
tile signs off (SIGNOFF PASS, run S2). The top's whole run (S5) passed every
check but two: `ir`, whose figure is a fault of the sign-off command (see
below), and `drc`, whose markers on the M8 via pads the current layout (R8)
answers with narrower M8 straps. On R8 (run S6) the top's own drop is 2.38%
against its 2% share. `signoff/pending` lists what is open. The RTL is frozen as
of commit 4d6cc5d (specification, "RTL freeze"), with the strip outline
861.03 x 198.18 um.

## Targets and results

S-runs are whole or partial runs of the sign-off command, R-runs the flow's
own reports (`runs/runs.rst`, with records in `runs/`).

| target | limit | measured | run |
|---|---|---|---|
| throughput, sustained workload | 15.8 tests per cycle | 15.964 | S5 goals check |
| results against the reference model | bit for bit | every bench run passes on the RTL and on the synthesized and routed netlists of both levels, from three random starts and all ones | S2, S5 gatesim |
| line and branch coverage | 90% | tile 100% and 100%, top 99.8% and 99.6% | S2, S5 |
| mutants caught | 26 of 30, and 14 of 20 in control | tile 28 and 19, top 26 and 17 | S2, S5 |
| setup slack, every mode and corner | not negative | tile +14.1 ps, top +15.4 ps (func, SS) | S2, S5 |
| hold slack, every mode and corner | not negative | tile +7.8 ps, top +8.0 ps (func, FF) | S2, S5 |
| setup and hold, current top layout | not negative | +12.4 ps and +8.0 ps in the flow | R8 |
| flat timing across the hierarchy | not negative | +9.7 ps setup at SS, +8.0 ps hold at FF | R8, `make flat-timing` |
| clock skew at the registers | 10% of the period | tile 20.2 ps, top 30.1 ps at SS | S2, R8 `make clock-report` |
| port registers against the mean clock arrival | 5% or 30 ps | tile 6.4 ps, top 9.1 ps | S2, S5 clocks check |
| axi_clk against clk at the bridge | within 30 ps | -6.2 ps at SS, -24.8 ps at FF | R8, `make clock-report` |
| static IR drop | 1% tile, 2% top | tile 0.40%; top without the tiles' nodes 1.55% VDD and 1.73% VSS on S5, 2.10% and 2.38% on R8; 4.91% at a tile's node (a fault of the command) | S2, S5, S6, `make check-ir` |
| power on the workload | | tile 47.3 mW, top 474.4 mW | S2, S5 |
| DRC | clean | tile clean; top clean on R8, after 1,454 markers of M6.W.2 on S5's layout | S2, S5, S6 |
| LVS, router DRC, routing | clean | both levels clean | S2, S5 |
| tile utilization | 68% routed | 68.6% | S2 |
| strip aspect | at least 4:1 | 4.34 to 1 | R8 |
| channels between tiles | at most 12 um | 10.8 um | R8 |
| SLVT and RVT shares, tile | at most 25%, at least 35% | 5.0%, 71.1% | R8 |
| SLVT and RVT shares, top | at most 25%, at least 35% | 4.3%, 64.0% | R8 |
| routed netlists equal to the RTL | proved | both levels equivalent | R8, `make equivalence` |
| scan chains shift, four-state reset | every chain, no unknown control output | 4 tile and 37 top chains, both levels | R8, `make scan-shift reset-x` |
| tile cells | about 38,000 (estimate); at most 76,000 | 52,234 synthesized | S2 |
| top cells, own logic | about 28,000 (estimate); at most 56,000 | 19,286 synthesized, 37,832 placed | S5 |
| `TESTERS_PER_TILE` | 1 to 2, planned 2 | 2 | `runs/first-synthesis.rst` |

## Open items

- The top's `ir` check puts each tile's whole 47.26 mW on one node at the
  tile's centre and reads 4.49% there. That node stayed at 30 mV through
  three top grids and fell to zero with the tiles' power at zero, so it
  measures the tile's pin model, not the top's grid. It stands in
  `signoff/pending` as a fault of the command, and `make check-ir` stands in
  for it: it reads the same run's node voltages without the tiles' nodes and
  holds them to the top's 2% (1.55% on VDD and 1.73% on VSS in S5).
- The top's `drc` on S5 failed on the M8-to-M5 via pads; the current layout
  (R8) has narrower M8 straps, which raised the top's own drop to 2.38% on
  VSS at the hit table (S6, listed as `alloa_rtt.top_ir`). Denser M8 or
  wider SRAM straps are the next step. The top has not had a whole run on
  R8.
- The IR drop is fed at each level's pins as ideal supplies (the tile's M5
  pins, the top's M9 mesh), since no bump map is given. The SRAM views are
  typical only, so their paths and power are estimates.
- The DRC deck runs on a fifth of the die's windows, as the sign-off
  command chooses. ASAP7 has no antenna rules.
- Surviving mutants, within the bars at both levels. An exact unit's
  edge-function bit 8 is always zero, because U, V and W are multiples of
  2^14, so that mutant changes nothing, though the check did not prove it. A
  rewound null entry read again only adds an unused SRAM read, and the exact
  unit's wake enable and the hit table's read enable only cost power. The
  divider's shift count, the commit pipeline's forwarding valid with no write
  pending, a part gate's clock, the arbiter's round-robin state, a part's
  group-end record and a tile's refusal output without a reset have no test
  that reaches them yet.
- The tile's `refuse_seq` outputs feed only an assertion at the top, since the
  hub finds a refused entry by the age of its read.
- The tester is about 15,000 cells, twice the plan's share, so the tile is
  about 52,000 cells against the 38,000 estimate.
- The four-state reset run of the top's RTL runs without the tiles'
  assertions, which an unknown reset does not disable. The model's two
  counterexamples are directed cases of the tile unit bench, with stand-in
  testers only.
- The `rtl` check pairs the retire queue's first two rows by random runs, not
  by proof (`[[retimed]]` in `signoff/alloa_rtt.toml`), since synthesis
  joins them under one name; the flow's equivalence proof covers them.

## Using it

The tools the project needs are the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD (for pictures and
the floorplan check), ImageMagick and Python 3. `make model` also needs
Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run`) |
| `make signoff` | every level to GDS, the whole sign-off of each, then the own checks |
| `make model-check` | reference model self-check |
| `make units` | unit benches of the tester, exact unit, tile, stream and result side |
| `make function-LEVEL` | design, bench, coverage and mutants by the sign-off command |
| `make route-LEVEL` | synthesis and layout to the final database, GDS and SPEF |
| `make views-rtt_tile` | the tile's LEF and Liberty views at SS, TT and FF |
| `make check-floorplan`, `make check-routed` | floorplan, scan and threshold targets, and routed slack and router DRC |
| `make check-ir` | the top's own drop, from the node voltages of its last whole sign-off run |
| `make scan-shift`, `make reset-x` | scan shift through every chain and the four-state reset run |
| `make flat-timing`, `make clock-report` | flat timing of the top, clock latency, skew and bridge balance |
| `make early` | constraints and taps of the placed levels |
| `make equivalence` | routed netlists against the RTL |
| `make model` | the Murphi models of the protocol (outside CI) |
| `make cases` | regenerate the bench's case files from the reference model |

`build/` holds every result and is not committed. The hand-off views of
each level are in `build/LEVEL/`: `final.gds`, `final.def`, `final.v`,
`final.spef`, and for the tile `views/rtt_tile.lef` and
`views/rtt_tile_{SS,TT,FF}.lib`; the constraints are in `sdc/`.

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification, interfaces, design review record |
| `rtl/` | the RTL, one module per file, `alloa_pkg.sv` first |
| `tb/`, `tests/` | the top bench, its case files and generator, unit benches, gate-level checks, memory models |
| `model/` | the bit-exact reference model |
| `murphi/` | the protocol models |
| `sdc/`, `flow/` | constraints, layout stages and the layout checks |
| `tools/` | everything that names the tools |
| `signoff/`, `design.json`, `designs/` | sign-off configuration and limits |
| `runs/` | run table, run records and pictures |
