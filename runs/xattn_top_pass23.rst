Top, twenty-third pass: scan inputs timed in the flow
====================================================

The twenty-second pass's sign-off found every setup miss at SS on a tile's
scan output into a scan input of the top, timed in func mode (run record
"Top, twenty-second pass"). The flow had cut setup into scan inputs at
placement and after the tree, so its repairs never saw those paths. The
twenty-third pass (``p23``) runs the flow of ``666c7db``, which keeps them,
from synthesis with ``make top-groute TOP_VARIANT=p23`` on 12 threads,
beside the twenty-second pass's partial sign-off and a CI run.

After the tree
--------------

=========================  ==================  ==================
figure                     twenty-second pass  twenty-third pass
=========================  ==================  ==================
setup at SS                -17.4 ps            -417.5 ps
TNS                        -17.4 ps            -1,376.8 ps
hold                       +9.1 ps             +9.1 ps
=========================  ==================  ==================

Every failing endpoint is a scan hop from a tile into the top:

.. code-block:: text

   g_tile[15].u_tile  to u_collector.g_lane[3].hold_data_q[64]/SI   -417.5
   g_tile[8].u_tile   to u_collector.g_lane[2].pack_q[167]/SI       -309.9
   g_tile[7].u_tile   to u_collector.g_lane[1].pack_q[9]/SI         -226.8
   g_tile[14].u_tile  to u_collector.out_data[37]/SI                -189.4
   g_tile[9].u_tile   to u_collector.g_lane[2].ready_q[0]/SI        -154.1
   g_tile[13].u_tile  to u_row_path.u_crossbar.g_group[3].row_register[155]/SI  -70.3

The worst leaves tile 15's ``scan_out[3]`` 442.6 ps after the tile's clock
pin and runs through seven ``BUFx6f`` and four ``BUFx16f`` repeaters,
1,109 ps of buffered wire, to a collector hold register. The repair cannot
shorten such a wire, so the cause is the chain order, not the repair. The
stitch (``flow/xattn_top/scan_stitch.tcl``, after global placement) joins
each tile's last chain to the first flop of the second half of its strip's
share, ordered toward the port, and that flop can lie far across the spine
from the tile's pin. The next pass should start the second half at the
flop nearest the tile's ``scan_out`` pin, and end the first half at the
flop nearest its ``scan_in`` pin.

Global route
------------

=========================  ==================  ==================
figure                     twenty-second pass  twenty-third pass
=========================  ==================  ==================
setup at SS                +2.9 ps             -173.0 ps
TNS                        0                   -435.4 ps
hold at FF                 -41.4 ps            -44.6 ps
overflow                   0                   0
track use                  14.68%              14.70%
branches on the route      878 to 949 ps       890 to 952 ps
=========================  ==================  ==================

The setup repair took tile 15's hop from -417.5 to -97.5 ps, but three
hops still miss (tile 8 into collector lane 2, -173.0 ps, tile 7 into lane
1, -164.5 ps, and tile 15), and every other endpoint is within 0.5 ps. So
the pass is not routed: the stitch is to be changed first.

Not run
-------

The detailed route and every later stage of this pass.
