Top, second pass
================

The second pass takes the frozen RTL through the top flow with the changes
that the first pass's sign-off and flat timing called for. Figures are at SS
in the flow's own mode unless a line says otherwise.

Changes
-------

* Placed tile views without clock insertion. The first pass's placed view
  carried a clock tree path of 1.62 ns (the delay of the tile's unbuffered
  clock net), which the top's ideal-clock timing took off every tile output
  arc, so tile outputs were untimed at placement. With that path at zero,
  the first pass's placement read -498.0 ps on the collector's ``ready_q``
  instead of +1,124 ps.
* Collector: ``res_valid`` no longer reaches the ready decision or the pack
  enables (specification, Results). The lanes hold the tile number instead
  of the head number.
* Spine 162 -> 214 um, so that the core is what 52% asks for.
* Tree builder: BUFx16f and BUFx12f, 100 um spacing, clusters of 30 in 60 um.
* ``cts_balance.tcl``: each tile clock pin gets a chain of clock buffers,
  sized so that pin arrival plus the tile's insertion (224 ps) meets the
  median arrival of the top's registers.
* SRAM clock pins on buffers of their own, fed from the register tree.
* Global route repairs slew and capacitance (``test_mode`` released for
  that step), setup with a bounded number of moves, and hold.

Placement
---------

================================ ============== ==============
figure                           first pass     second pass
================================ ============== ==============
die                              1,277.21 x     1,277.21 x
                                 373.68 um      425.79 um
WNS, clk_core (ideal clocks)     -3.7 ps [1]_   -32.1 ps
TNS                              -15.8 ps       -157.5 ps
worst path                       --             collector tile select
                                                into pack_q, lane 2
================================ ============== ==============

.. [1] With the tile outputs untimed.

Clock tree
----------

The balance ran in two rounds: 37 stages on 12 tile pins, then 4 more after
legalization. The tile pins moved from 548-631 ps to within one stage of the
646 ps target, against a register median of 870 ps.

============================================ ============= =============
figure                                       before repair after repair
============================================ ============= =============
WNS                                          -285.3 ps     -163.3 ps
TNS                                          -152.0 ns     -126.1 ns
hold WNS                                     -228.0 ps     -151.5 ps
============================================ ============= =============

The worst setup paths before repair are the port-to-clock-gate enables:
``qry_valid`` into the query gates and ``out_ready`` into the output gate
(-285 and -228 ps). A clock gate sits upstream of its registers, so it is
clocked about 230 ps ahead of the mean arrival that the port budget counts
from, and the 500 ps budget then leaves too little for the enable logic.
After them come the crossbar's select copies into the far tiles' row inputs
(DR-14, -145 ps). Hold repair inserted 714 buffers and left 7,488 endpoints,
most of them scan inputs between flops of different gated branches (for
example ``u_collector.out_data`` into ``pack_q`` SI, -119.5 ps).

Global route
------------

Before repair, the route left 570 overflow (first pass: 829), 530 of it on
M3 over and beside tile 2, where the query stream's port wires climb
through channel 2 to the spine. The first pass's overflow beside bank 1 is
gone.

The first try of the stage's repair was stopped after 1 h 40 min:

* ``repair_design`` took 55 minutes over 97,000 nets. It found 1,016 slew
  and 13 capacitance violations and inserted 1,363 buffers in 972 nets.
* The setup repair started at -430.3 ps (``g_tile[15]/row_data[433]``, the
  group bus of DR-14) and ended at -801.6 ps, TNS -340.5 ns, after it
  removed 333 buffers::

      [INFO RSZ-0059] Removed 333 buffers.
      [WARNING RSZ-0062] Unable to repair all setup violations.
          final | 333 | 1897 | 43 | 8 | 28 | -0.0% | -801.633 | -340490.4 | ...

* The hold repair then found 3,044 endpoints and placed about 20 buffers a
  minute, with the worst at -68.7 ps after ten minutes.

The stage now repairs setup with ``-skip_buffer_removal`` and leaves hold to
the tree's repair and a routed ECO. Started again from the tree's database
with that change, it took 1 h 46 min and ended as follows (its own reports,
``5_1_grt_timing.rpt`` and ``5_1_grt_boundary.rpt``):

=============================================== ============= =============
figure                                          first try     second try
=============================================== ============= =============
setup WNS after repair                          -801.6 ps     -376.1 ps
setup TNS after repair                          -340.5 ns     -238.9 ns
hold WNS                                        -68.7 ps [2]_ -114.5 ps
DR-14, bank register to tile row input          --            -329.7 ps
DR-15, tile request to queue                    --            -33.9 ps
=============================================== ============= =============

.. [2] While its hold repair was still running.

The worst setup path is the group bus into ``g_tile[0]/row_data[78]``. The
global route had 570 overflow before repair, and the stage's report counts
1,475 congested cells after it. Detailed routing was not started: its first
iteration took 86 minutes on the first pass, so the second pass could not
reach GDS and sign-off in this session.

