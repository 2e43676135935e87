Top sign-off on the second pass
===============================

The whole top configuration ran on the second pass's GDS (flow of
``48a5f01`` on the frozen RTL of ``2733857``, five router iterations, 263
router markers), in both modes at every corner, with
``signoff run signoff/xattn_top.toml --out build/signoff/xattn_top.full -j 12``.
This time every check reported, ``drc`` and ``lvs`` included, in 3 h 7 min.
The own checks ran on the same database. The verdict::

  SIGNOFF FAIL xattn_top (not signed off): 21 passed; failed: gatesim, routing,
  ir, drc, clocks, record; open: lvs, slack, electrical; not applicable: frozen,
  antenna, rebuilt, faults

OPEN marks a check whose every miss stands under a row of
``signoff/pending``.

Results
-------

================ ====== ==================================================
check            result figure
================ ====== ==================================================
lock             PASS   2 of 2
size             PASS   2 of 2
structure        PASS   7 of 7
design           PASS   14 of 14
equiv            PASS   6 of 6
bench            PASS   15 of 15
crossings        PASS   9 of 9
coverage         PASS   3 of 3
placement        PASS   4 of 4
gatesim          FAIL   22 of 23: all 22 runs pass, and the item that
                        fails is the stale pending row, now removed
rtl              PASS   6 of 6
mutants          PASS   2 of 2, survivors as before
parasitics       PASS   3 of 3
slack            OPEN   31 of 45, every miss under the pending row
corners          PASS   11 of 11
grid             PASS   7 of 7
clocks           FAIL   11 of 16: port skew 81.7 ps at SS against 55.6 ps,
                        clock slew 156.1 ps at TT against 60 ps
constrained      PASS   19 of 19
exceptions       PASS   3 of 3
sdc              PASS   21 of 21
drc              FAIL   3 of 13: V6 spacing 14,381 markers in the SRAM
                        grids' via stacks, and 39 more in 9 rules beside
                        the router's markers
power            PASS   4 of 4
ir               FAIL   0 of 2: 3.29% on VDD, 3.23% on VSS, against 2.5%
macros           PASS   15 of 15
lvs              OPEN   6 of 7: 35 shorts (first pass 717)
electrical       OPEN   6 of 13: 71 pins over the 0.32 ns slew limit at
                        SS, 3 scan ports with no port buffer
routing          FAIL   4 of 28: 255 markers in 22 rules, 55 shorts, no
                        open net
levels           PASS   1 of 1
goals            PASS   1 of 1
faults           N/A    no [[fault]] is listed
record           ERROR  the top has no row in runs/signoff.csv yet
================ ====== ==================================================

The tool's lines for the main misses::

  OPEN  slack        31 of 45 items passed, 3187 s
        fail setup/func/SS: -0.25951 ns (at least 0), u_row_path.u_crossbar.g_bank[2].bank_register[222]$_DFF_P_/QN
             to g_tile[7].u_tile/row_data[222]; 2814 of 31623 endpoints miss, by 145.3 ns in all
        fail hold/func/FF: -0.073858 ns (at least 0), u_row_path.insert_second[222]$_DFF_P_/QN
             to u_row_path.insert_first[508]$_SDFF_PP0_/SI; 3172 of 31637 endpoints miss, by 63.62 ns in all
        fail output_setup/shift/SS: -0.62239 ns (at least 0), rst_core_n to kv_ready; 3 of 316 endpoints miss
        fail removal/shift/SS: -0.13893 ns (at least 0), rst_core_n to u_core_reset.first_stage$_DFF_PN0_/RESETN
  FAIL  ir           0 of 2 items passed, 7486 s
        fail drop/VSS: 3.2271 % (at most 2.5), 22.6 mV at place72847 (276.534, 322.92)
        fail drop/VDD: 3.2921 % (at most 2.5), 23 mV at place72865 (276.75, 323.19)
  FAIL  drc          3 of 13 items passed, 5848 s
        fail rule/V6.S.1-2-3: 14381 of 'Min. spacing between V6 : 45nm' at (579.21, 176.50) in xattn_top, ...

Causes
------

* ``slack``: setup is DR-14 again, now -259.5 ps against -492.6 ps on the
  first pass, with 2,814 endpoints missing instead of 5,127. The bank
  register is an SDFHx1 driving 24.9 fF, and nine repeaters carry the bus
  to tile 7 (``xattn_top_pass2.rst``). Hold misses are scan inputs between
  registers of different gated branches and the ``scan_in`` ports, which
  the global route stage left to the tree's repair. In shift, the ready
  outputs follow ``rst_core_n`` through the reset bypass, a port-to-port
  path that the 5 ns input and output budgets leave no time for. Removal at
  the reset synchronizer misses by 139 ps.
* ``clocks``: 310 of the 1,123 port registers lie more than 55.6 ps from
  the mean arrival at SS, the worst the K/V write data at 731.7 ps against
  813.4 ps. 124 clock pins exceed the 60 ps slew limit at TT.
* ``drc``: the SRAM grids join the macros' M4 straps to M7 by stacked vias
  with the default cut pitch, so their V6 cuts stand 34 nm apart where the
  rule asks for 45 nm. The core grid already gives its M6 to M7 vias a
  pitch of 0.078 um. The other 39 markers (M4, M5, V3 to V5 spacing near
  x = 324 um in the south strip, one M7 bend and two M7 spacings) lie where
  the router left its markers.
* ``ir``: the worst drop is at the spine's north edge near x = 277 um,
  under the group bus of tiles 9 and 10, away from the bump points over
  the spine's centre line.
* ``routing`` and ``lvs``: the router's markers. ``routing`` counts 255 in
  22 rules, 55 of them shorts, and no open net. ``lvs`` finds 35 shorts,
  and the five that it names are K/V stream port nets (``kv_data``) in the
  south strip between x = 313 and 454 um, where 231 of the router's 263
  markers lie.
* ``electrical``: 71 pins over the slew limit at SS, the worst 0.48 ns at
  a repeater of the global route repair, and three scan ports
  (``scan_in[16]``, ``scan_out[4]``, ``scan_out[12]``) that meet logic with
  no buffer between.
* ``record``: the top has no row in ``runs/signoff.csv``. This run was not
  made with ``--record``, and the next whole run will record it.
* ``gatesim``: every run passed on both netlists from every start. The row
  that listed the first pass's failure had become stale, and sign-off fails
  a row under which nothing fails. With the row removed, a run of
  ``gatesim`` alone passed 22 of 22 (``--out build/signoff/xattn_top.gatesim``).

Own checks
----------

* ``make top-scan-shift``: PASS, 17 chains, 6,340 cycles at 10 ns.
* ``make check-targets``: PASS. Top utilization 51.2% (cells 13,565 um2,
  SRAMs 23,748 um2, tiles 240,505 um2 over a core of 543,133 um2), 14
  channels of 11.88 um, SLVT share 13.4% at the top and 15.8% in the tile.
  Its pending row has been removed.
* ``make flat-timing``: FAIL at both corners.

  ============================================ ============ ============
  figure                                       SS           FF
  ============================================ ============ ============
  setup, worst slack                           -241.6 ps    +106.8 ps
  setup, failing endpoints                     1,982        0
  hold, worst slack                            -94.9 ps     -74.1 ps
  hold, failing endpoints                      914          3,144
  DR-14 bank register to tile row, setup       -199.3 ps    +150.1 ps
  DR-14 clock skew on that path                102.4 ps     83.9 ps
  DR-15 tile request to queue, setup           +68.2 ps     +386.4 ps
  DR-15 hold                                   +57.1 ps     +21.4 ps
  clk_core latency, top registers              775.9 to     536.8 to
                                               953.5 ps     670.5 ps
  clk_core latency, tile registers             811.1 to     559.5 to
                                               927.5 ps     669.3 ps
  clk_core skew over both levels, setup        179.1 ps     160.0 ps
  clk_core skew over both levels, hold         -274.4 ps    -201.3 ps
  ============================================ ============ ============

  Against the first pass, the skew fell from 520.5 to 179.1 ps at SS, DR-14
  from -419.7 to -199.3 ps, and DR-15 from -113.5 to +68.2 ps.

What follows
------------

* The third pass sets the cells' 320 ps slew limit on every pin in the SDC,
  so that repair buffers the group-bus nets into the tiles (see the
  global route section of ``xattn_top_pass2.rst``), and gives the SRAM
  grids' stacked vias a cut pitch of 0.078 um. The grid change was tried
  at floorplan only: a scratch count of the V6 cuts found 56,351 pairs
  closer than 45 nm on the second pass's grid and none with the pitch.
* Hold needs a routed ECO stage, and the router's markers in the south
  strip more iterations or wider pin spacing there.
* The reset-to-ready path in shift and the port skew need a decision in
  the constraints, which has not been made.
