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
1,475 congested cells after it.

Slew at the tile inputs
~~~~~~~~~~~~~~~~~~~~~~~

A scratch session on the stage's database read the slew at every tile
input with global-route parasitics. 1,649 tile input pins are over 320 ps,
the worst at 1.88 ns (``test_mode``) and 1.70 ns (``row_data``). The net of
the -329.7 ps DR-14 path, from one repeater to ``row_data[199]`` of tiles 8
and 9, has 287 um of its guides on M2 and 46 um on M3, carries 81.3 fF and
takes 505 ps to the far pin. The tile's timing view gives its input pins no
slew limit, so ``repair_design`` saw only the repeater's own output and
left the net alone. The next pass sets the cells' 320 ps limit on every pin
in the SDC.

Detailed route
--------------

The router ran five iterations on 12 threads, as ``TOP_ROUTE_PASSES = 4``
asks, in 87.5 minutes with a peak of 31 GB::

    [INFO DRT-0199]   Number of violations = 39038.
    [INFO DRT-0199]   Number of violations = 8674.
    [INFO DRT-0199]   Number of violations = 7240.
    [INFO DRT-0199]   Number of violations = 636.
    [INFO DRT-0199]   Number of violations = 263.

The first pass stopped after one iteration with 10,864 markers. Of the 263
left now, 231 lie in the south strip between x = 313 and 454 um, among the
stream ports' pins and their first repeaters, on M2 to M5. The rest are
24 on M2 in the spine and a few elsewhere. By type there are 118
end-of-line keep-outs, 57 shorts, 27 metal spacings, 26 end-of-line
spacings, 22 cut spacings, 12 rechecks and one cut short. A longer route or
an ECO pass of the router on the routed database is the obvious next step.
The pins of the south strip are packed too densely for the router's access
in that span.

Final
-----

Fill, extraction and the final report took 29 minutes, and the GDS one.
The stage's own report (each corner reading the SPEF on its own) gives:

=============================================== ============= =============
figure                                          global route  final
=============================================== ============= =============
setup WNS at SS                                 -376.1 ps     -259.5 ps
setup TNS                                       -238.9 ns     -147.4 ns
hold WNS at FF                                  -114.5 ps     -73.9 ps
clk_core latency, rise, min to max              --            467.8 to
                                                              953.5 ps
=============================================== ============= =============

The worst path is DR-14, ``g_bank[2].bank_register[222]`` to
``g_tile[7]/row_data[222]``. The register is an SDFHx1 that drives 24.9 fF
at 318 ps of slew (190.8 ps from clock to QN), the crossbar's AO221 adds
193 ps, and nine BUFx6f repeaters add 700 ps. The register is clocked at
884.6 ps and the tile's pin at 579.4 ps, which with the tile's 224 ps of
insertion puts the tile's flops 81 ps ahead of the bank register.

The routed layout, M4 to M7 signal wires without the supply grid
(``make top-picture-routed``):

.. image:: xattn_top_routed.png

Each group bus runs in a narrow band along its tile row, on the spine's
outer edges, and the centre around the macros carries the crossbar and the
bank reads.
