RTL freeze
==========

The RTL of commit ``2733857`` is frozen. ``rtl/`` has not changed since, and
any later change to it comes as an ECO: a patch in ``eco/`` that make applies
to a copy, with its own sign-off configuration.

Last changes
------------

The first pass's runs called for two changes, both in the result collector
(``rtl/top_collector.sv``):

* With the tile outputs timed at placement, ``res_valid`` from a tile 600 um
  away reached ``ready_q`` through about 600 ps of lane logic (-498.0 ps).
  The ready decision now counts every offered beat as taken, and the pack's
  free slot is written whenever a beat is offered. The second pass placed
  at -32.1 ps.
* Sign-off ``rtl`` found ``done_head[3:2]`` unmatched, because synthesis held
  the per-lane head bits constant. The lanes now keep the tile number, and
  the head is formed from lane and tile at the output register.

The top bench passes its 12 runs with unchanged figures, also from random
initial register values, and sign-off's lock, design, bench, coverage and
mutants checks pass on the frozen RTL.

Areas
-----

The outline joins the limits from these figures. Utilization is counted as
the specification defines it: cells, SRAMs and tile footprints over the
core.

============================== ================== ======================
figure                         tile (routed)      top (second pass, tree)
============================== ================== ======================
die                            149.256 x 100.710  1,277.208 x 425.790
core area                      14,496 um2         543,133 um2
standard-cell area             8,245 um2          13,195 um2
SRAM area                      --                 23,748 um2
tile footprints                --                 240,505 um2
utilization                    57.2%              51.1%
core at the target             14,216 um2 (58%)   533,554 um2 (52%)
============================== ================== ======================

The tile's figures come from its whole sign-off run (``tile_signoff.rst``).
The top's come from ``make check-targets`` on the second pass's database
after the clock tree (``4_cts.odb``), since that pass has not yet been
routed. Global route repair and the router add cells, so its routed figure
will be higher. The first pass's routed top held 13,121 um2 of cells in a
476,577 um2 core (58.2%).
