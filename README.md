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

The picture is the routed top of the twenty-seventh pass before its routed ECO,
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

* `xattn_tile` (`runs/tile_score_bounds.rst`, `runs/xattn_top_pass27_rebuild.rst`): routed to GDS with its views,
  whole sign-off SIGNOFF PASS (28 checks), setup +20.3 ps at SS and hold
  +10.1 ps at FF, die 148.66 x 100.17 um.
* `xattn_top`: built by `make top-gds` and `make top-eco-gds` with the
  flow of `44a3915`. The global route stage ends with 0 overflow, the
  detailed route leaves 128 router markers, and the routed ECO's route 97.
  The whole sign-off run of the routed ECO's database (at `1b04173`) ends
  SIGNOFF FAIL: 22 checks pass, `ir` stopped on bump points written from
  an earlier floorplan (run again alone with this pass's points, it reads
  2.58% on VSS against 2.5%), and `routing`, `drc`, `lvs`, `slack`,
  `clocks` and `electrical` are open. Each failing item has its row and
  figure in `signoff/pending`.
  The worst miss is setup, -144.4 ps at SS on 67 endpoints: the routed
  ECO's repair timed the nets that it made without wire parasitics, so
  its estimate (+4.5 ps) did not hold once the result was routed and
  extracted. Hold misses by 2.1 ps on one endpoint, and port skew passes.
* The routed ECO's script now gives every net that its repair creates or
  changes a placement estimate beside the extraction of the rest, and
  stops where such a net has no parasitics (`19db1b1`, `4c6c2f0`; seen to
  stop the script as it stood). The ECO runs again on the same routed
  database (`runs/xattn_top_pass27_eco2.rst`): its repair reads setup
  +4.9 ps and hold +14.3 ps at SS on that estimate, its route leaves 96
  router markers, and the flow's final report on its extraction reads
  setup -12.1 ps (TNS -17.0 ps) and hold -15.0 ps, where the first ECO's
  read -136.2 ps and -9.7 ps. That database was lost with the build
  cache before its GDS, own checks and sign-off had run, so the figures
  above and in `signoff/pending` remain those of the first ECO.
* Both levels are built again from the checkout, a second time on a
  second machine, since the build cache of the first rebuild was lost
  before its routed ECO ended (`runs/xattn_top_pass27_rebuild.rst`). The
  tile and every top stage through the flow's final stage (128 router
  markers, setup -14.1 ps and hold -68.0 ps) repeat the twenty-seventh
  pass's figures exactly, and the tile's whole sign-off on the first
  rebuild ends SIGNOFF PASS, 28 checks. The routed ECO with the mended
  script repeats its earlier repair exactly (setup +4.9 ps and hold
  +14.3 ps at SS on its estimate), and its route was running at this
  commit. The top's sign-off has not run on it.

The top rows of the table below come from the first ECO's sign-off run
unless they name another. The figures are those of commit `3c1d8dd` and
the documents' commits after it, the bench figures that name `768fa84`
come from that commit, and the rebuilds' figures come from the trees of
`07ff22c` and `b5859a2`; the top's database is that of `make top-eco-gds`
with the flow of `44a3915`.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| 16 heads over 1,024 rows, START to irq | at most 1,060 cycles | 1,040 cycles | sign-off `bench`, top (`workload`, seed 1), in CI at `5e68ee4` |
| back-to-back decoder step | (recorded, DR-4) | 1,216 cycles START to START | sign-off `bench`, top (`workload`), in CI at `5e68ee4` |
| out of phase, 16 heads 64 cycles apart | irq within 4,411 cycles of head 12's START | 2,241 cycles in the bench; 4,032 in seven of eight pclk phases of a scratch sweep | top bench `phase`, `runs/top_mutants.rst` |
| late head (shortest APB lag, 45 cycles) | 1,060 for the late head, 1,060 + lag for its group | 1,049 and 1,102 | top bench `late`, `runs/top_late_head.rst` |
| tile whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | rebuild at `07ff22c`, `runs/xattn_top_pass27_rebuild.rst` (27 checks at `44a3915`, `runs/tile_score_bounds.rst`) |
| tile routed timing, extracted | slack not negative at SS and FF | setup +20.3 ps at SS, hold +10.1 ps at FF | sign-off `slack`, tile, same run |
| tile placed timing at SS | WNS no worse than -55 ps | +9.8 ps | `3_place_timing.rpt` of the same build |
| tile clock insertion | about 150 ps | 219.4 ps at SS, 136.2 ps at FF; skew 43.3 ps | sign-off `clocks`, tile, same run |
| tile utilization | 58% | 57.4% routed, die 148.66 x 100.17 um | sign-off, tile, same run |
| tile slew | 0.32 ns | 0.295 ns worst, at FF | sign-off `electrical`, tile, same run |
| top timing, extracted (sign-off `slack`) | slack not negative | twenty-seventh pass (routed ECO): setup -144.4 ps at SS (67 endpoints, 4.075 ns in all), hold -2.1 ps at SS and -1.5 ps at FF (1 endpoint each), TT hold met | `runs/xattn_top_pass27.rst`, sign-off at `1b04173` |
| top slew (sign-off `electrical`) | 0.32 ns | twenty-seventh pass (routed ECO): 116 pins over at SS, 47 at TT, 34 at FF, worst 0.669 ns | `runs/xattn_top_pass27.rst` |
| top port skew and clock slew (sign-off `clocks`) | 55.6 ps; 60 ps | twenty-seventh pass (routed ECO): port skew met at every corner; clock slew 171.8 ps at TT on 21 of 10,226 pins | `runs/xattn_top_pass27.rst` |
| clk_core skew over both levels | 100 ps | twenty-seventh pass (routed ECO): 129.4 ps at SS and 123.7 ps at FF for setup; flat setup -134.1 ps at SS, hold -8.1 ps at SS and -10.4 ps at FF | `make flat-timing`, `runs/xattn_top_pass27.rst` |
| static IR drop | 0.5% tile, 2.5% top | tile 0.18% at its own sign-off load; top at the workload's load, twenty-seventh pass (routed ECO) 2.06% VDD and 2.58% VSS | `signoff run --only ir`, `runs/xattn_top_pass27.rst`, `doc/integration.rst` |
| top global route | 0 overflow | twenty-seventh pass 0, setup +5.0 ps and hold -42.3 ps at SS on the stage's estimate | `runs/xattn_top_pass27.rst` |
| top routed | no router violation | twenty-seventh pass: 128 markers (18 shorts) after the detailed route, 97 (17 shorts) after the routed ECO | `runs/xattn_top_pass27.rst` |
| top whole sign-off | SIGNOFF PASS | twenty-seventh pass (routed ECO): SIGNOFF FAIL, 22 checks pass; `ir` stopped (bump points of an earlier floorplan; rerun alone with new points: VSS 2.58% over 2.5%); `routing` (97 markers, 17 shorts), `drc` (14 markers in 4 rules), `lvs` (16 shorts), `slack`, `clocks` and `electrical` open | `runs/xattn_top_pass27.rst` |
| top utilization | 52% | twenty-seventh pass 51.6% (routed ECO) | `make top-check-floorplan-final`, `make check-targets`, `runs/xattn_top_pass27.rst` |
| top aspect ratio | about 3.5:1 | twenty-seventh pass 2.99:1 (die 1,270.57 x 424.71 um), a listed miss | `make top-check-floorplan-final` on the routed ECO's database |
| channels between tiles | at most 12 um | twenty-seventh pass 11.61 um | `make top-check-floorplan-final` |
| SLVT share | at most 32% per level | tile 15.8%; top 10.4% (twenty-seventh pass, routed ECO) | `make check-targets` |
| power in the sustained workload | (recorded) | top 1,185.6 mW at TT, 1,694 mA per rail, of which 16 tiles 1,056.8 mW and SRAMs 54 mW | `make power` at `56684e6`, `runs/workload_power.rst` |
| layers | tile M1-M6, top M1-M7, M8-M9 power | tile M1-M6, pins on M6; top routed on M2-M7 with an M7-M9 grid | sign-off `routing` |
| bench coverage | 90% lines and branches | tile 99.2% and 99.1%; top 99.3% and 98.7% | sign-off `coverage` in CI at `5e68ee4`; top the same with the bench of `768fa84` (`make ci-signoff-top`) |
| mutants caught | 85% of 30, 70% of 20 control | tile 29 of 30 and 16 of 20; top 26 of 30 and 17 of 20; the top's two listed port faults, 2 of 2 | sign-off `mutants` in CI at `5e68ee4`, top the same with the bench of `768fa84` (`make ci-signoff-top`), `runs/top_mutants.rst`; `make top-mutant-probe`, `runs/top_port_mutants.rst` |
| top scan shift | every chain shifts | twenty-seventh pass (routed ECO) PASS, 17 chains, 6,339 cycles | `make top-scan-shift` |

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
  The top bench also checks the wait states of each APB access against the
  table under Interface, APB, and that `out_head`, `out_last` and `irq` are
  zero while `rst_core_n` is low (Interface, Reset).
* `make top-mutant-probe` (in CI) runs the whole top bench on copies of the
  RTL with two one-line faults that the sign-off draw does not hold, an
  inverted acknowledge test in the APB slave and a wrong reset value of
  `out_head`, and every run fails on each (`runs/top_port_mutants.rst`).
  `make top-mutant-probe-broken` runs the same list with the bench of
  `658b6f1` and fails with both faults surviving.
* The tile routed to GDS from the present RTL, its views written one corner
  a session, and its whole sign-off run ends SIGNOFF PASS, 28 checks
  (`runs/xattn_top_pass27_rebuild.rst`).
* Own checks, each seen to fail on a bad input: scan shift at both levels
  (`make tile-scan-shift`, `make top-scan-shift`), four-state reset
  (`make x-check`, passes in CI at `5e68ee4`), flat timing of both levels
  (`make flat-timing`), utilization, channels and SLVT share
  (`make check-targets`), and the floorplan and scan targets
  (`make tile-check-floorplan` in CI on the tile's global placement,
  `make top-check-floorplan` on the top's legalized placement and
  `make top-check-floorplan-final` in `make signoff` on the routed ECO's
  database, which on the twenty-seventh pass fails only the listed aspect
  ratio).
* `make signoff` builds both levels from the checkout to GDS, runs the
  top's routed ECO, builds the hand-off views and runs both sign-off runs
  and every own check.
* Top sign-off's function checks: lock, design, bench, coverage and
  mutants pass, in CI at `5e68ee4` and in the twenty-seventh pass's whole
  run, with size, equiv, structure, placement, rtl, gatesim, power,
  crossings, parasitics, corners, grid, constrained, exceptions, sdc and
  macros.
* Hand-off views (`make handoff`, `runs/handoff_views.rst`): the tile's are
  rebuilt from the present tile; the top's were last built on the second
  pass's database. Workload power (`make power`, last run at `56684e6`, on
  the RTL before the mends) and integration notes (`doc/integration.rst`).

Open:

* The top is not signed off. The sign-off run of the twenty-seventh
  pass's routed ECO (`runs/xattn_top_pass27.rst`) leaves `routing`, `drc`,
  `lvs`, `slack`, `clocks` and `electrical` open, and `signoff/pending`
  holds one row for each failing item with its figure from that run. The
  largest miss is setup at SS (-144.4 ps): that ECO's repair timed the
  nets it created without wire parasitics (EST-0027 in its log), so its
  hold and slew buffers cost more once routed than it allowed for. The
  script is mended, and the layout from it is not yet routed to the end
  or signed off.
  The markers, shorts and DRC markers lie at x = 555 and 715 um in the
  spine's centre.
* Static IR drop on VSS is 2.58% against 2.5% at a clock distribution
  buffer (VDD 2.06%), read by `signoff run --only ir` with bump points
  written from this pass's floorplan (listed).
* Flat timing of both levels fails at SS on the twenty-seventh pass:
  setup -134.1 ps, hold -8.1 ps, and `clk_core` skew over both levels
  129.4 ps for setup against 100 ps (listed under `flat-timing`).
  At FF hold misses by 10.4 ps on 12 endpoints and the skew is 123.7 ps.
* A build of both levels from an empty build folder takes about 14 hours
  here (second rebuild): the tile 1 hour, the top 3.7 hours to the end of
  its final stage, the routed ECO with its report and GDS 4 to 5.5 hours
  and the top's sign-off about 5 hours at `-j 8`. That is more than one
  session, so the top can be signed off only where the build folder is
  kept from one session to the next.
* The other clock-domain crossings of the APB handshake are argued free of
  the stale-reset pattern (commit `71ff9ae`), not proved.
* At the workload load the two levels would drop about 3.4% (the top's
  2.58% on VSS and the tile's scaled 0.85%), over the specification's 3%,
  an estimate that no run has measured (`doc/integration.rst`, Supplies).
* The top's aspect ratio is 2.99:1 against 3.5:1 (Specification, Top
  outline), listed in `signoff/pending` under `top-check-floorplan:aspect`.
* The top bench does not judge the wait states of an access while the pclk
  half sees the core in reset (the fourth case of the table under Interface,
  APB), because no run holds `rst_core_n` low for 5 `pclk` edges before an
  access (`runs/top_port_mutants.rst`).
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
lanes, the four-state reset check, the top's mutant probe
(`make top-mutant-probe`), the tile flow through global placement
with its constraint, macro, supply, floorplan and scan checks, and
`signoff run --early` on the placed tile and the synthesized top. CI does
not place the top, so the top's floorplan check runs in `make signoff`.
CI passed on clean clones of `5e68ee4` in 21 minutes, `3c1d8dd` in 22,
`4c6c2f0` in 26 minutes (beside the routed ECO's global route) and
`5c318ba`, with the mutant probe, in 18 minutes on an otherwise idle
machine.

| target | what it does |
|---|---|
| `make ci` | every CI check |
| `make model-test`, `make tile-bench`, `make tile-lanes32`, `make topbench` | model tests and benches |
| `make top-mutant-probe`, `make top-mutant-probe-broken` | the top bench on each listed one-line fault, and the same with the bench of `658b6f1`, which must fail |
| `make model` | Murphi models (rumur, outside CI) |
| `make tile-place`, `make tile-abstract` | tile flow through placement, placed tile LEF and Liberty |
| `make tile-gds`, `make tile-views` | tile clock tree, routing, GDS, routed LEF and Liberty per corner |
| `make top-place`, `make top-cts`, `make top-groute`, `make top-route`, `make top-gds` | top flow by stage, to GDS |
| `make top-check-floorplan` | the top's floorplan and scan targets on its legalized placement |
| `make signoff` | both levels from the checkout to GDS, the routed ECO, the hand-off views, both whole sign-off runs and every own check (about 14 hours here) |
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
