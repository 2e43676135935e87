# Marengo-XATTN

Marengo-XATTN is the cross-attention engine of a speech and translation
inference accelerator, on ASAP7 at 900 MHz (1.111 ns at SS, 0.63 V, 100 C).
Sixteen decoder query heads scan one shared, grouped K/V head of up to 1,024
encoder rows. The design has two levels: `xattn_tile`, a logic-only head tile
(64 lanes of INT8 by block-scaled FP4 scores, a running max, a 10-bit
exponent table and 64 rescaling value accumulators) hardened once and placed
16 times, and `xattn_top`, which holds the K/V buffer in four banks of three
SRAM macros (`fakeram7_256x256` x 8, `fakeram7_256x32` x 4), the group-first
bank arbiter with broadcast reads, the 4x4 row crossbar, the result
collector, the valid/ready streams and the APB registers.

![Routed top, signal wires on M4 to M7](runs/xattn_top_routed.png)

The picture is the routed top of the twenty-seventh pass before its ECO,
signal wires on M4 to M7 without the supply grid
(`runs/xattn_top_pass27.rst`, drawn by `make top-picture-routed`): two rows
of eight tiles (south row R0, north row MX) facing the spine, the 12 SRAM
macros in its centre, and each group bus in a band along its tile row. The
placement density is in `runs/xattn_top_placed.png` and the routed tile in
`runs/xattn_tile_routed.png`.

## Status

**Not signed off.** Figures below name their run. The RTL is that of
`71ff9ae`, which mends two faults found after the last layout: a negative
score below the range saturated to +32,767 in the tile (`1b061c1`), and the
pclk half acted on a stale view of the core reset after overlapping resets,
which could hang the APB bus or answer an executed access with
`apb_pslverr` (`71ff9ae`). Both levels are laid out again from that RTL
(the twenty-seventh pass, `runs/xattn_top_pass27.rst`):

* `xattn_tile` (`runs/tile_score_bounds.rst`): routed to GDS with its views,
  whole sign-off SIGNOFF PASS (27 checks), setup +20.3 ps at SS and hold
  +10.1 ps at FF, die 148.66 x 100.17 um.
* `xattn_top`: built by `make top-gds` with the flow of `44a3915`. The
  tree reads setup +0.1 ps and hold +9.8 ps at SS on the placement
  estimate, and the floorplan and scan check on the legalized placement
  passes every item but the aspect ratio (2.99:1, listed). The global
  route stage ends with 0 overflow. The detailed route leaves 128 router
  markers (18 shorts), and its extraction reads setup -14.1 ps and hold
  -68.0 ps. The routed ECO's repair reads setup +4.5 ps at SS and hold
  +2.0 ps at FF on its estimate, with 19 pins over the slew limit at SS;
  its route was running at this commit. Sign-off, flat timing and scan
  shift have not run on this pass, so no top sign-off figure below comes
  from it.

The routed top of the RTL before the mends, the twenty-sixth pass, is the
latest with sign-off figures (`runs/xattn_top_pass26_eco.rst`), and the top
rows of the table below come from it. The routed ECO (`make top-eco`) is
part of the flow and of `make signoff`, and runs on the new pass.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| 16 heads over 1,024 rows, START to irq | at most 1,060 cycles | 1,040 cycles | sign-off `bench`, top (`workload`, seed 1), in CI at `5e68ee4` |
| back-to-back decoder step | (recorded, DR-4) | 1,216 cycles START to START | sign-off `bench`, top (`workload`), in CI at `5e68ee4` |
| out of phase, 16 heads 64 cycles apart | irq within 4,411 cycles of head 12's START | 2,241 cycles in the bench; 4,032 in seven of eight pclk phases of a scratch sweep | top bench `phase`, `runs/top_mutants.rst` |
| late head (shortest APB lag, 45 cycles) | 1,060 for the late head, 1,060 + lag for its group | 1,049 and 1,102 | top bench `late`, `runs/top_late_head.rst` |
| tile whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `runs/tile_score_bounds.rst`, at `44a3915` (RTL of `1b061c1`) |
| tile routed timing, extracted | slack not negative at SS and FF | setup +20.3 ps at SS, hold +10.1 ps at FF | sign-off `slack`, tile, same run |
| tile placed timing at SS | WNS no worse than -55 ps | +9.8 ps | `3_place_timing.rpt` of the same build |
| tile clock insertion | about 150 ps | 219.4 ps at SS, 136.2 ps at FF; skew 43.3 ps | sign-off `clocks`, tile, same run |
| tile utilization | 58% | 57.4% routed, die 148.66 x 100.17 um | sign-off, tile, same run |
| tile slew | 0.32 ns | 0.295 ns worst, at FF | sign-off `electrical`, tile, same run |
| top timing, extracted (sign-off `slack`) | slack not negative | twenty-sixth pass (routed, no ECO): setup -23.3 ps at SS (145 endpoints), hold -79.7 ps at SS (35), -69.8 ps at TT (117), -75.4 ps at FF (485) | `runs/xattn_top_pass26_eco.rst` |
| top slew (sign-off `electrical`) | 0.32 ns | twenty-sixth pass (routed, no ECO): 153 pins over at SS, 60 at TT, 45 at FF | `runs/xattn_top_pass26_eco.rst` |
| top port skew and clock slew (sign-off `clocks`) | 55.6 ps; 60 ps | twenty-sixth pass (routed, no ECO): port skew 129.3 ps at SS, 102.1 ps at TT, 86.6 ps at FF; clock slew 118.2 ps at TT on 77 of 10,226 pins | `runs/xattn_top_pass26_eco.rst` |
| clk_core skew over both levels | 100 ps | twenty-sixth pass (routed, no ECO): 162.2 ps at SS, 150.4 ps at FF | `make flat-timing`, `runs/xattn_top_pass25.rst`, `runs/xattn_top_pass26_eco.rst` |
| static IR drop | 0.5% tile, 2.5% top | tile 0.18% at its own sign-off load; top at the workload's load, twenty-sixth pass (routed, no ECO) 2.24% VDD and 2.02% VSS | sign-off `ir`, `runs/xattn_top_pass26_eco.rst`, `doc/integration.rst` |
| top global route | 0 overflow | twenty-seventh pass 0, setup +5.0 ps and hold -42.3 ps at SS on the stage's estimate | `runs/xattn_top_pass27.rst` |
| top routed | no router violation | twenty-seventh pass (no ECO) 128 markers (18 shorts); extraction setup -14.1 ps, hold -68.0 ps | `runs/xattn_top_pass27.rst` |
| top whole sign-off | SIGNOFF PASS | eighteenth pass (RTL of `2733857`): 22 checks pass; `routing`, `slack`, `clocks`, `electrical`, `lvs`, `ir` and `drc` open | `runs/xattn_top_pass18_signoff.rst` |
| top utilization | 52% | twenty-seventh pass 50.8% placed; twenty-sixth pass 51.5% routed | `make top-check-floorplan`, `make check-targets` |
| top aspect ratio | about 3.5:1 | twenty-seventh pass 2.99:1 (die 1,270.57 x 424.71 um), a listed miss | `make top-check-floorplan` on the legalized placement |
| channels between tiles | at most 12 um | twenty-seventh pass 11.61 um | `make top-check-floorplan` |
| SLVT share | at most 32% per level | tile 15.8%; top 10.1% (twenty-sixth pass, routed) | `make check-targets` |
| power in the sustained workload | (recorded) | top 1,185.6 mW at TT, 1,694 mA per rail, of which 16 tiles 1,056.8 mW and SRAMs 54 mW | `make power` at `56684e6`, `runs/workload_power.rst` |
| layers | tile M1-M6, top M1-M7, M8-M9 power | tile M1-M6, pins on M6; top routed on M2-M7 with an M7-M9 grid | sign-off `routing` |
| bench coverage | 90% lines and branches | tile 99.2% and 99.1%; top 99.3% and 98.7% | sign-off `coverage` in CI at `5e68ee4` |
| mutants caught | 85% of 30, 70% of 20 control | tile 29 of 30 and 16 of 20; top 26 of 30 and 17 of 20 | sign-off `mutants` in CI at `5e68ee4`, `runs/top_mutants.rst` |
| top scan shift | every chain shifts | twenty-sixth pass PASS, 17 chains, 6,339 cycles | `make top-scan-shift` |

## What is closed and what is open

Closed at this commit:

* Specification, interface and review table (`doc/`), protocol models
  (`make model`), bit-exact model and vector generators.
* Full RTL of both levels, the tile bench (8 runs, also at 32 lanes) and the
  top bench (12 runs), all passing, also from random initial register
  values. The tile bench's `sat` run holds 61 scans at the score range's
  bounds, and the top bench's `reset_both` run sweeps overlapping resets
  across the first accesses after them (360 points, with both resets 40 ns
  long or the core reset longer); each failed on the RTL before its mend.
* The tile routed to GDS from the present RTL, its views written one corner
  a session, and its whole sign-off run ends SIGNOFF PASS, 27 checks
  (`runs/tile_score_bounds.rst`).
* Own checks, each seen to fail on a bad input: scan shift at both levels
  (`make tile-scan-shift`, `make top-scan-shift`), four-state reset
  (`make x-check`, passes in CI at `5e68ee4`), flat timing of both levels
  (`make flat-timing`), utilization, channels and SLVT share
  (`make check-targets`), and the floorplan and scan targets
  (`make tile-check-floorplan` in CI on the tile's global placement,
  `make top-check-floorplan` on the top's legalized placement and, in
  `make signoff`, on the routed ECO's database).
* `make signoff` builds both levels from the checkout to GDS, runs the
  top's routed ECO, builds the hand-off views and runs both sign-off runs
  and every own check.
* Top sign-off's function checks: lock, design, bench, coverage and
  mutants pass, in CI at `5e68ee4`.
* Hand-off views (`make handoff`, `runs/handoff_views.rst`): the tile's are
  rebuilt from the present tile; the top's were last built on the second
  pass's database. Workload power (`make power`, last run at `56684e6`, on
  the RTL before the mends) and integration notes (`doc/integration.rst`).

Open:

* The top is not signed off, and no sign-off run has read a top laid out
  from the present RTL. On the twenty-sixth pass (RTL before the mends,
  routed, no ECO) `slack`, `electrical` and `clocks` fail as the table
  gives, `routing`, `drc` and `lvs` did not run, and `ir` passes; the
  causes read on it are in its run record. `signoff/pending` holds the
  open items with their figures, still by whole check and partly from
  earlier passes, until the new pass's sign-off run gives each failing
  item its own row.
* The routed ECO has not completed a run since it keeps the route's
  guides and stops its router at iteration 7; on the twenty-seventh pass
  its route was running at this commit.
* A build of the top from the checkout takes about 3 hours to the end of
  its global route stage here, then 3 hours of detailed route and final
  stage (twenty-seventh pass), about 3.5 hours of routed ECO and about
  3 hours of sign-off, more than one session on this machine.
* The other clock-domain crossings of the APB handshake are argued free of
  the stale-reset pattern (commit `71ff9ae`), not proved.
* At the workload load the two levels would drop about 3.1% (the top's
  2.24% and the tile's scaled 0.85%), over the specification's 3%, an
  estimate that no run has measured (`doc/integration.rst`, Supplies).
* The top's aspect ratio is 2.99:1 against 3.5:1 (Specification, Top
  outline), listed in `signoff/pending` under `top-check-floorplan:aspect`.
* Control mutants 92, 94 and 105 survive and are argued equivalent, not
  proved (`runs/top_mutants.rst`). The bench's out-of-phase figure is one
  sample, and the worst start phase found comes within 379 cycles of the
  bound.
* The protocol models cover 2 groups of 2 tiles and 2 banks, and differ from
  the RTL's arbiter in the rules listed in the specification.

## Building and testing

The test command is `.ci/run`, which installs what it uses and runs `make ci`
with three jobs: the model tests, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the tile bench at 32
lanes, the four-state reset check, the tile flow through global placement
with its constraint, macro, supply, floorplan and scan checks, and
`signoff run --early` on the placed tile and the synthesized top. CI does
not place the top, so the top's floorplan check runs in `make signoff`.
CI passed on clean clones of `b08caca` in 25 minutes and of `5e68ee4` in 21
minutes, beside the top's global route on 12 threads; the commits after
`5e68ee4` change only documents and run records.

| target | what it does |
|---|---|
| `make ci` | every CI check |
| `make model-test`, `make tile-bench`, `make tile-lanes32`, `make topbench` | model tests and benches |
| `make model` | Murphi models (rumur, outside CI) |
| `make tile-place`, `make tile-abstract` | tile flow through placement, placed tile LEF and Liberty |
| `make tile-gds`, `make tile-views` | tile clock tree, routing, GDS, routed LEF and Liberty per corner |
| `make top-place`, `make top-cts`, `make top-groute`, `make top-route`, `make top-gds` | top flow by stage, to GDS |
| `make top-check-floorplan` | the top's floorplan and scan targets on its legalized placement |
| `make signoff` | both levels from the checkout to GDS, the routed ECO, the hand-off views, both whole sign-off runs and every own check (about 13 hours here) |
| `make top-eco`, `make top-eco-gds` | routed ECO of the top, and its GDS |
| `make handoff`, `make tile-handoff`, `make top-handoff` | hand-off views of each level in `build/handoff/` |
| `make power`, `make topbench-activity` | workload power of both levels at each corner, and the activity it reads |
| `make tile-scan-shift`, `make top-scan-shift`, `make x-check` | scan shift simulation at each level, four-state reset check |
| `make flat-timing`, `make check-targets` | flat timing of both levels per corner; utilization, channels, SLVT share |
| `make top-picture-routed` | the routed top's picture in `runs/` (ImageMagick reduces it) |
| `make top-power-sources` | bump feed points for the top's IR run (`signoff/xattn_top.sources.toml`) |

Results go to `build/`, which is best made a link to a cache folder outside
the checkout.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (read in place), Verilator 5,
Icarus Verilog 13, Python 3.11 with pytest, rumur for `make model`, and
ImageMagick for the routed picture.
