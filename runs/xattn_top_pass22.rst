Top, twenty-second pass: port inputs off the clock gates
=======================================================

The twenty-first pass missed setup at global route only on port inputs into
head state and clock gate enables (run record "Top, twenty-first pass: grid
and port nets"):

.. code-block:: text

   Startpoint: out_ready (input port clocked by clk_core)
   Endpoint: u_heads.scanning_any$_SDFF_PN0_
                                -33.6   slack (VIOLATED)
   Endpoint: u_heads.irq$_SDFF_PN0_
                                -31.0   slack (VIOLATED)
   Startpoint: qry_valid (input port clocked by clk_core)
   Endpoint: u_query_ingress.u_low_gate.u_icg
                                -23.0   slack (VIOLATED)
   Endpoint: u_query_ingress.u_high_gate.u_icg
                                -10.2   slack (VIOLATED)

A scratch timing session on that pass's tree database (placement estimate)
listed every endpoint of the two ports. Next after these four came
``out_ready`` into the output register's gate at +26.8 ps, and then the head
state registers at +59.8 ps and more.

Cause
-----

* The query buffer's two gates were enabled by the accepted beat
  (``qry_valid & qry_ready``), and each gate is clocked about 270 ps ahead
  of its 256 registers (641.1 ps against 910.3 ps at the port's launch),
  with 58.7 ps of gate setup on top.
* The scan done flag and ``irq`` were decoded from the next head state, in
  which a head leaves result pending on the last output beat taken
  (``out_valid & out_ready & out_last``). That branch can never make a head
  scanning, but synthesis kept it in the logic of ``scanning_any`` and
  ``irq``, eleven cells deep after the port.
* The output register's gate was enabled by ``load``, which holds
  ``out_ready``.

Change
------

This is a change to the frozen RTL, with the reports above as its reason.
Nothing at the ports changes, in any cycle.

* ``top_query_ingress``: the low half's gate is open while the buffer is
  ready and waits for a first beat, the high half's while it waits for a
  second beat. A half loads whatever is on ``qry_data`` then, and holds
  from its beat until the query is taken, so only accepted beats are ever
  sent. ``qry_valid`` now reaches only the framing and buffer state flops.
* ``top_heads``: each head's scanning flag is written as
  ``start_accept & start_mask[h] | scanning & ~result``, apart from the state
  decode, with an assertion in the RTL that it equals the decode.
* ``top_collector``: the output gate opens while any group holds a beat, and
  ``load`` selects the new beat at the register.

The top synthesizes to 53,874 cells against 53,472, most of the difference
being the 256 selects at the output register.

The tree stage's pads are also changed on this pass, for the IR drop: a
pad drives only the next pad or its root, so it is now a ``BUFx2`` rather
than a ``BUFx12f``. In a ten-cell chain at SS a ``BUFx2`` stage takes
16.3 ps against 14.5 ps, at a fifth of the power (scratch STA of the
library cells at 30 ps input slew). The eighteenth pass had 246 pads within
20 um among the central clock gates.

Checks on the changed RTL
-------------------------

``signoff run signoff/xattn_top.toml --only lock,design,bench,coverage,mutants``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        16 of 16 items passed, 126 s
   PASS  coverage     3 of 3 items passed, 180 s
   PASS  mutants      2 of 2 items passed, 646 s

The bench figures are unchanged (scan 1,040 cycles, step period 1,216, out
of phase 2,241), and so are the surviving mutants (10, 11, 25 and 26 of 30,
control 92, 94 and 105 of 20). ``make x-check`` passes at both levels.

Placement, tree and global route
--------------------------------

``make top-groute TOP_VARIANT=p22`` ran the flow of ``3476acc`` from
synthesis, the placement beside the twenty-first pass's detailed route and
the tree and global route beside its final stage, on 12 threads.

=============================  ==================  ==================
figure                         twenty-first pass   twenty-second pass
=============================  ==================  ==================
placement, setup at SS         -1.6 ps             +6.4 ps
tree, setup at SS              -48.7 ps            -17.4 ps
tree, TNS                      -232.2 ps           -17.4 ps
tree, hold                     +9.5 ps             +9.1 ps
hold buffers at the tree       3,318               3,677
clock pads at the tree         1,448               1,236
clock pins over 60 ps at SS    81                  100
global route, setup at SS      -33.6 ps            +2.9 ps
global route, TNS              -97.9 ps            0
global route, hold at FF       -31.9 ps            -41.4 ps
overflow                       0                   0
track use                      14.64%              14.68%
pad delay on the route         14.1 ps             16.5 ps
branches on the route          870 to 928 ps       878 to 949 ps
=============================  ==================  ==================

No endpoint misses setup at global route, the first pass of the top to get
there, and no port path is among the ten worst (the worst is a K/V write
data register, +2.9 ps). The clock pins over 60 ps are, as before, the
leaves of the gated subtrees (collector lane 3's hold register at 181 ps,
the first buffers after the K/V data and write gates at 213 ps). Hold
misses at FF between clock branches (the query buffer's beat flag into its
head register, -41.4 ps, a crossbar row register into an insert register's
scan input, -30.0 ps) and is left to the routed ECO.

Detailed route and final stage
------------------------------

``make top-gds TOP_VARIANT=p22`` went on from the global route on 12
threads. The router's five passes took 1 h 15 min at 32.2 GB peak
(43,393, 10,738, 8,784, 745 and 72 markers). The final stage's report, on
the flow's own extraction:

=========================  ==================  ==================
figure                     twenty-first pass   twenty-second pass
=========================  ==================  ==================
router markers             90                  72
setup at SS                -58.8 ps            -28.5 ps
TNS                        -893.9 ps           -420.7 ps
hold                       -57.2 ps            -57.4 ps
flow's IR report, VDD      40.1 mV (6.36%)     38.6 mV (6.13%)
flow's IR report, VSS      40.6 mV (6.45%)     37.9 mV (6.02%)
=========================  ==================  ==================

No port path is among the worst. The setup misses start at the insert
registers of ``u_heads`` (``ins_tiles``, ``ins_valid``) and end in the
arbiter, and the clock causes them, not the logic: the launch register is
clocked at 944.9 ps and the arbiter's ``group_address[14]`` at 786.9 ps.
The clock leaves spread from 510.9 to 1,007.4 ps over both corners, where
the global route's branches lay between 878 and 949 ps at SS. The worst
hold paths are the query buffer's beat flag into its head register
(-57.4 ps) and an insert register into a HEAD_CONFIG register's scan input
(-44.5 ps). The flow's IR figures use its own power and supply points, not
sign-off's.

Sign-off without the ECO
------------------------

At ``666c7db``, on this pass's routed database (``-D top_run=p22 -D
top_eco=p22``), with nothing else of size running beside it:
``signoff run signoff/xattn_top.toml --only slack,clocks,electrical,ir -j 8``
and ``--only lvs -j 2``.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 1268 s
     fail slew/func/SS: 881 pins over; worst place78408/A 0.5557 ns (at most 0.32)
   OPEN  slack        32 of 39 items passed, 1268 s
     fail setup/func/SS: -0.20084 ns (at least 0), g_tile[8].u_tile/scan_out[3] to
       u_collector.g_lane[2].pack_q[167]$_DFFE_PP_/SI; 52 of 31575 endpoints miss, by 0.9005 ns in all
     fail hold/func/FF: -0.057388 ns (at least 0), u_row_path.u_crossbar.g_group[0].row_register[511]$_DFF_P_/QN
       to u_row_path.insert_second[285]$_DFF_P_/SI; 555 of 31589 endpoints miss, by 4.186 ns in all
   OPEN  clocks       13 of 16 items passed, 3699 s
     fail port_skew/func/SS/clk_core: 0.056799 ns (at most 0.05555), u_kv_ingress.kv_wdata[97]$_DFF_P_/CLK
       at 0.7873, mean 0.8441; 18 of 1122 port registers over
     fail slew/func/TT: 177.17 ps (at most 60), u_collector.g_lane[3].hold_data_q[152]$_SDFF_PP0_/CLK;
       61 of 10210 pins over
   OPEN  ir           0 of 2 items passed, 4556 s
     fail drop/VSS: 2.5174 % (at most 2.5), 17.6 mV at clock_branch_68_1 (720.414, 142.02)
     fail drop/VDD: 2.5653 % (at most 2.5), 18 mV at clock_branch_73_1 (719.118, 145.53)
   OPEN  lvs          6 of 7 items passed, 889 s
     fail shorts: 13 shorts: VDD to net78328, _24256_ to net80115, ...

Every setup miss at SS is a tile's scan output into a scan input of the top
(collector pack and hold registers, a crossbar row register), timed in func
mode. The flow's placement and tree stages had cut setup into scan inputs,
on the belief that sign-off times them in shift only, so no repair ever saw
these paths. The flow of ``666c7db`` keeps them (twenty-third pass). The
hold misses lie between clock branches and are left to the routed ECO, as
are the slew pins. The port skew misses the 55.6 ps window by 1.2 ps on 18
registers, the K/V write data registers' gated branch being the earliest,
and the clock pins over 60 ps at TT are the gated subtrees' leaves, as at
the tree stage.

The IR drop at the sustained workload fell from 5.74% (VDD) and 3.00%
(VSS) on the eighteenth pass to 2.57% and 2.52%, with the SRAM grid fed on
every row and the clock pads five times smaller. What is left is one spot:
16 clock branches leave the same distribution node westward along the same
line, and each places a ``BUFx16f`` repeater at the same two points, at the
node and 80 um west of it, where the placer stacks them. The next pass
should share those repeaters between branches or spread them.

The own checks on this database:

* ``make flat-timing-ss`` (top netlist and extraction of this pass): setup
  -184.1 ps on 49 endpoints, hold -36.1 ps on 13, clock skew over both
  levels 190.4 ps for setup and -288.2 ps for hold against 100 ps, tile
  flops 818.5 to 958.0 ps, top flops 839.9 to 1,007.4 ps, DR-14 +191.1 ps,
  DR-15 +129.6 ps, 649 s and 15.3 GB.
* ``make flat-timing-ff``: setup +183.3 ps, hold -57.4 ps on 564
  endpoints, clock skew 153.7 ps for setup and -202.5 ps for hold, tile
  flops 566.6 to 682.6 ps, top flops 583.6 to 710.1 ps.
* ``make top-scan-shift``: PASS, 17 chains, 6,338 cycles.
* ``make check-targets``: PASS, utilization 51.5%, channels 11.88 um, SLVT
  9.9%.
