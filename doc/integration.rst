Marengo-XATTN integration notes
===============================

``xattn_top`` is placed on the chip as a hard macro, eight times, one per
engine. It holds its 16 ``xattn_tile`` instances and 12 SRAM macros, so the
chip sees only the top's ports, its two supply nets and its outline.

The top is not signed off. Unless it names another pass, every top
figure below comes from the second pass
(the flow of ``48a5f01`` on the frozen RTL of ``2733857``): its routed
database, the run record "Top, second pass" and its whole sign-off run,
recorded in "Top sign-off on the second pass". The tile figures come from the
tile's whole sign-off run, which ends SIGNOFF PASS ("Tile sign-off, first full
run", section Second pass with a slew margin). ``make handoff`` writes both
levels' views into ``build/handoff/`` (run record "Hand-off views for chip
integration"). The top's views exist so far only from the second pass's
database, which is not signed off, and read back in a fresh session with
the same setup slack as its sign-off. They count the clock ports' driving
cell into every arc, which a later release removes.

Outline and pins
----------------

The die is 1,270.566 x 424.710 um (539,622 um2, 2.99:1), origin at the lower
left, and the core starts 0.54 um above the south edge. The width is eight
tiles and seven channels of 11.61 um, and the height follows from the
specification's 52% utilization (Specification, Top outline).

Every signal pin is on the south edge, on M5. The groups sit under the
channels of the south tile row, as the pin table of the Top floorplan note
(section Pins) gives them. The spans below are measured on the second pass's
routed database (x from the west edge):

===================================================== ======= =====================
pins                                                  count   x (um)
===================================================== ======= =====================
encoder stream (``kv_``)                              259     310.19 to 334.96
query stream (``qry_``)                               263     471.18 to 496.33
resets and test pins (``rst_core_n``, ``scan_*``,     37      621.80 to 637.64
``test_mode``)
``clk_core``                                          1       638.604, die centre
APB, ``pclk``, ``presetn``, ``irq``                   84      639.47 to 675.66
result stream (``out_``)                              263     780.88 to 806.03
===================================================== ======= =====================

The passes after the sixteenth move the encoder stream's handshake pins
(``kv_valid``, ``kv_ready`` and ``kv_last``) from the stream's group to the
centre channel, about 18 um west of ``clk_core`` and beside the test pins
(Top floorplan note, section Pins). The table gives the second pass, which
is the routed database that these notes describe.

Within a stream group the pins lie on a 0.096 um pitch, placed by the pin
placer in its window and not in bit order. The top routes signals on M2 to
M7, and its supply mesh on M7 to M9 covers the whole die, so chip signals
cannot cross the macro.

The tile is 148.662 x 100.170 um. Its 636 signal pins are on its north edge,
on M5, in the order of the tile pin table of the top flow: row data of lanes
0 to 31 in the west half, ``clk_core`` at the centre with the control, reset,
scan, request and result pins beside it, and lanes 32 to 63 in the east half
(Specification, Tile outline).

Clocks
------

Each port budget counts from the mean clock arrival at the top's port
registers, not from the ``clk_core`` pin. The chip tree should therefore reach
the top's clock pins earlier than the chip's own registers at the other end
of a port path, by the insertion below at each corner.

=================== ============= ======== ======== ======== ==============================
clock               period, func  SS       TT       FF       source
                    and shift
=================== ============= ======== ======== ======== ==============================
top ``clk_core``    1.111 / 10 ns 813.4 ps 645.4 ps 560.0 ps second pass, sign-off
                                                             ``clocks``
top ``pclk``        10 / 10 ns    70.7 ps  56.5 ps  49.9 ps  second pass, sign-off
                                                             ``clocks``
top ``clk_core``    1.111 / 10 ns 823.8 ps 667.6 ps 587.5 ps eighteenth pass, sign-off
                                                             ``clocks``
top ``pclk``        10 / 10 ns    188.7 ps 148.9 ps 129.4 ps eighteenth pass, sign-off
                                                             ``clocks``
top ``clk_core``    1.111 / 10 ns 848.2 ps 678.1 ps 588.1 ps twenty-sixth pass, no ECO,
                                                             sign-off ``clocks``
top ``pclk``        10 / 10 ns    195.6 ps 156.1 ps 137.1 ps twenty-sixth pass, no ECO,
                                                             sign-off ``clocks``
tile ``clk_core``   1.111 / 10 ns 222.1 ps 167.0 ps 138.3 ps tile sign-off ``clocks``
=================== ============= ======== ======== ======== ==============================

The figures are the mean insertion from the clock pin to the registers.
No pass is signed off. On the twenty-sixth pass without the routed ECO the
top's registers spread from 719.0 to 946.5 ps at SS (run record "Top,
twenty-sixth pass: sign-off reading and the routed ECO on the route's
guides"), the K/V data gate's port registers earliest. The eighteenth pass (run record "Top, eighteenth
pass: routed ECO and sign-off") is the latest with a sign-off run. Over all
its top registers the latency spreads from 831.9 to 967.2 ps at SS, and
over the tiles' registers from 821.1 to 898.3 ps (``make flat-timing``),
while the second pass spread from 775.9 to 953.5 ps and from 811.1 to
927.5 ps at SS ("Top sign-off on the second pass"). Each tile clock pin is
delayed so that the pin arrival plus the tile's own insertion meets the
median of the top's registers ("Top, second pass", Clock tree). The
eighteenth pass's port registers meet the port skew limit (48.6 ps at SS
against 55.6 ps), where the second pass's missed it (81.7 ps). ``clk_core``
and ``pclk`` are asynchronous to each other.

Resets
------

Both resets are active low. Each asserts asynchronously into its own
domain's reset synchronizer and is released through it on the second edge of
that domain's clock. What the ports do during and after a reset is given in
the Interface specification, section Resets.

============== ======== ========================= ============================
port           domain   minimum low time          constraint in func
============== ======== ========================= ============================
``rst_core_n`` clk_core 40 ns, 4 ``pclk`` periods at most 1.111 ns, no hold
``presetn``    pclk     40 ns, 4 ``pclk`` periods at most 1.111 ns, no hold
============== ======== ========================= ============================

The func constraint runs from the port to both domains' synchronizers.
The 40 ns come from the APB handshake and include one ``pclk`` period of
margin (Specification, Resets, Minimum lengths). The order of the two resets
is free.

Modes and scan
--------------

========= =========== ============= ================== ============= =========
mode      ``scan_en`` ``test_mode`` both resets        clocks        timed
========= =========== ============= ================== ============= =========
func      0           0             as needed          1.111 / 10 ns yes
shift     1           1             held high          10 / 10 ns    yes
capture   0           1             held high          10 / 10 ns    no
========= =========== ============= ================== ============= =========

In shift both resets must be held inactive for the whole shift. ``test_mode``
hands each reset straight to the flops that its synchronizer normally
drives, and the synchronizer flops keep their asynchronous clears, so a reset
pulse during shift corrupts the chains. Capture is not a mode of the
constraints, so its timing has not been checked.

There are 17 chains, each from ``scan_in[h]`` to ``scan_out[h]``:

========== ============ ============== ======================================
chains     clock        flops          contents
========== ============ ============== ======================================
0 to 15    clk_core     6,275 or 6,276 a share of the top's flops, tile h's
                                       four chains (5,641 flops), the rest
                                       of the share
16         pclk         80             the pclk flops
========== ============ ============== ======================================

The lengths were traced on the second pass's routed database by the script
of ``make top-scan-shift``. The shift simulation of that database passes in
6,340 cycles at 10 ns ("Top sign-off on the second pass", Own checks). The
four flops of the two reset synchronizers are in no chain.

Port budgets
------------

============================================== ======== ================= ===================
ports                                          mode     input and output  from
============================================== ======== ================= ===================
streams, ``irq``, ``scan_en``, ``test_mode``,  func     500 ps            mean clk_core arrival
``scan_in[15:0]``, ``scan_out[15:0]``
APB, ``scan_in[16]``, ``scan_out[16]``         func     5 ns              mean pclk arrival
every port                                     shift    5 ns              mean arrival
============================================== ======== ================= ===================

Minimum delays are 0 on every port. In func ``scan_in[15:0]`` are not timed
for setup, since the first flop of each chain ignores SI while ``scan_en`` is
low. The top's constraints and sign-off assume a ``BUFx4_ASAP7_75t_R``
driving every input and 4 fF on every output. Inside the top, the tile ports
are budgeted at 722 ps each way against the tile's mean arrival, with the same
driver and 10 fF (Specification, Row bus budget).

Supplies
--------

There is one supply pair, VDD and VSS, with no other domain. The top's
supply pins are its M9 straps, and the tile's are its M6 straps.

===== =========== ================== =================================================
level layer       width, pitch       role
===== =========== ================== =================================================
top   M1, M2      rails, 0.54 um     standard-cell rails
top   M5          0.12 um, 10.8 um   rails to M6
top   M6          0.288 um, 21.6 um  sparse, M6 carries the spine buses
top   M7          0.544 um, 7.67 um  onto the tile M6 straps and the SRAM M4 straps, and
                                     a pair along every tile column's centre line
top   M8          1.8 um, 10 um      mesh
top   M9          1.8 um, 8.06 um    mesh, supply pins
tile  M1, M2      rails, 0.54 um     standard-cell rails
tile  M5          0.12 um, 5.4 um    rails to M6
tile  M6          0.288 um, 5.4 um   supply pins, across the whole core width
===== =========== ================== =================================================

Pitches are per net, and VDD and VSS alternate at half the pitch. The M7 and
M9 pitches divide the tile pitch (161.136 um) by 21 and 20, so that every
tile sees the same straps. The top's IR run feeds the M9 straps at bump
points, in columns on every fourth M9 strap (32.2 um apart, one column of
each net 2 um either side of every tile's centre line) and rows 40 um apart,
four points under each 16 um pad (``make top-power-sources``): 430 bumps for
VDD and 400 for VSS. The chip's bumps should stand over these columns.

=================== ===================== ============ ============================ ======== =========================
level               power at TT (0.70 V)  per rail     static drop                  budget   source
=================== ===================== ============ ============================ ======== =========================
tile, own workload  2.38 mW               3.4 mA       0.18% (1.29 mV)              0.5%     tile sign-off
tile, ``random``    25.7 mW               36.7 mA      0.33% (2.31 mV)              0.5%     tile ``ir``, run below
tile, top workload  64.2 mW               91.7 mA      about 0.85% (scaled)         0.5%     ``make power``
top, sign-off       173.6 mW              248 mA       3.29% VDD, 3.23% VSS         2.5%     second pass sign-off
top, top workload   1,185.6 mW            1,694 mA     2.06% VDD, 2.58% VSS         2.5%     see below
=================== ===================== ============ ============================ ======== =========================

The sign-off rows come from each level's own sign-off workload at TT, the
tile's (``dr3``) being nearly idle. The ``make power`` rows read the
activity of the top bench's sustained workload, in which every tile scans a
row each cycle, into the second pass's routed top and the routed tile (run
record "Workload power at both levels"). There each tile draws 63.6 to
68.3 mW, the 16 tiles 1,056.8 mW of the top's 1,185.6 mW, and the 12 SRAMs
their locked 54 mW. Glitches are left out. Power at the other corners:

====== ============ ============
corner tile         top
====== ============ ============
slow   54.6 mW      1,016.1 mW
fast   86.5 mW      1,574.4 mW
====== ============ ============

The chip grid must be planned for the workload's current, about 1.7 A per
rail for each engine. The top's sign-off judges its drop with each tile at
66.1 mW. On the second pass's grid that read 5.83% on VDD and 4.85% on VSS.
The present grid, on the twenty-seventh pass's routed ECO, reads 2.06% on
VDD and 2.58% on VSS in sign-off's ``ir``, worst on VSS at a buffer of the
clock distribution at (796.1, 143.1) um (run record "Top, twenty-seventh
pass: both levels laid out again from the mended RTL"). At the workload
load the two levels would drop about 3.4% (2.58% and about 0.85%, below),
over the specification's 3%, an estimate that no run has measured.
The SRAM power in it is the locked figure per macro, so the top's drop is an
estimate (below).

The tile's own drop is judged at its own sign-off load (2.38 mW, 1.29 mV).
With the tile bench's ``random`` run as the workload instead (a scratch copy
of the tile's sign-off configuration with ``[power] workload`` set to that
run, ``--only power,ir``, not part of ``make signoff``), the tile draws
25.7 mW and drops 0.33% (2.31 mV) on VSS. Scaled to the top workload's
66.1 mW that is about 0.85%, over the tile's 0.5% share. The scaled figure
is an estimate, and no run has judged the tile at 66 mW.

Estimates
---------

The SRAM macros have typical views only. Their timing carries a 10% derate
instead of 5%, and their power is what their Liberty and the sign-off's
figures per macro (6 mW per 256x256, 1.5 mW per 256x32) give. Every top
figure that involves an SRAM is therefore an estimate: timing of the K/V
write and read paths, the top's power, the current per rail and the top's
IR drop.

Known misses
------------

These stand in the sign-off's pending list and the README. The figures are
those of the sign-off run of the twenty-seventh pass's routed ECO (run
record "Top, twenty-seventh pass: both levels laid out again from the
mended RTL"), unless a line names another run:

* Setup misses by 144.4 ps at SS on 67 endpoints, the worst from
  ``qry_data`` and ``kv_valid`` into their ingress registers, where the
  routed ECO's hold and slew buffers were timed without wire parasitics.
  The ECO script now estimates those nets; the layout from it is not yet
  signed off. Hold misses by 2.1 ps at SS and 1.5 ps at FF, one endpoint each.
* Port skew is met at every corner. Clock slew is 171.8 ps at TT against
  60 ps on 21 of 10,226 clock pins.
* Flat skew of ``clk_core`` over both levels is 129.4 ps at SS against
  100 ps (tile flops 838.7 to 902.8 ps, top flops 850.3 to 949.9 ps), and
  flat setup -134.1 ps, hold -8.1 ps; at FF 123.7 ps, hold -10.4 ps.
* Static IR drop on VSS is 2.58% against 2.5% (VDD 2.06%) at the
  workload's load.
* 116 pins are over the 0.32 ns slew limit at SS, the worst (0.669 ns) on
  crossbar inputs of SRAM read data.
* The router left 97 markers (17 shorts), lvs finds 16 shorts and drc 14
  markers in four M5 and M6 rules in the deck's 1,101 of 5,504 windows, all
  but one short at x = 555 and 715 um in the spine's centre.
* The tile's own IR drop at the workload's load is not measured. Scaled
  from 0.33% at 25.7 mW it is about 0.85%, over the tile's 0.5% share.
* The ratio is 2.99:1 against the specification's 3.5:1.
