Top, third pass through global route
====================================

The second pass's global route showed 1,649 tile input pins over 320 ps of
slew, up to 1.88 ns, because the tile's timing view gives its pins no slew
limit and ``repair_design`` judged only the repeaters' outputs
(``xattn_top_pass2.rst``). The third pass adds one line to the SDC::

    set_max_transition 320 [current_design]

Everything else is the second pass's flow. The run went from synthesis to
global route in a scratch variant while the second pass was routed and
signed off. The SRAM grid's cut pitch, which came later, is not in it.

Results
-------

=============================================== ============= =============
figure                                          second pass   third pass
=============================================== ============= =============
placed WNS (ideal clocks)                       -32.1 ps      -22.8 ps
after the tree, WNS after repair                -163.3 ps     -231.2 ps
after the tree, hold WNS                        -151.5 ps     -90.8 ps
global route overflow before repair             570           39
slew violations found by the repair             1,016         2,017
buffers inserted by the repair                  1,363         2,573
global route WNS after repair                   -376.1 ps     -210.3 ps
global route TNS after repair                   -238.9 ns     -244.2 ns
global route hold WNS                           -114.5 ps     -109.8 ps
DR-14, bank register to tile row input          -329.7 ps     -197.7 ps
DR-15, tile request to queue                    -33.9 ps      -51.5 ps
=============================================== ============= =============

The worst path after the tree is the K/V write data into bank 3's V macro
(-231.2 ps). The tree's hold repair put three buffers on it, and its
repeaters were sized at placement. After the global route repair the
worst paths are DR-14 again, from the crossbar's select copies and a bank
register into tiles 0 and 15. The stage took 2 h 34 min with the second pass's sign-off running
beside it.

The third pass has not been routed. Its overflow is much lower, though it
is not known yet why placement came out less crowded beside tile 2.
