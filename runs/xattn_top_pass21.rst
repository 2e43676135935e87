Top, twenty-first pass: grid and port nets
==========================================

The twenty-first pass (``p21``) runs the flow of ``b7dc8fe`` from
synthesis with ``make top-route TOP_VARIANT=p21``. Against the eighteenth
pass it changes two things, both found on that pass's layout (run record
"Top, eighteenth pass: routed ECO and sign-off"):

* The SRAM grid has no halo on the macros' north and south edges, and its
  stacked vias use a cut pitch of 0.080 um (``flow/xattn_top/pdn.tcl``).
* Every port net is kept out of the tree stage's setup and hold repair
  (``flow/common/port_nets.tcl``), so that no repair buffer sits between a
  pin and its port buffer.

It ran on 12 threads, with the OOM score of its processes at 1000 from its
global route on, beside a CI run and a tile probe during its placement
and tree.

Grid
----

On this pass's own floorplan database, two scratch counts that are not
part of the flow:

* The longest stretch of a VDD rail without a via to M5 is 20.4 um (VSS
  20.8 um), in the south strip as before. The first row above the SRAMs,
  which had 43 um on the eighteenth pass, is fed over every macro.
* The M5 landings of the grid's stacked vias are 0.046, 0.120, 0.264,
  0.344, 0.424 and 0.504 um wide, none an even multiple of 24 nm. The
  eighteenth pass had 110 landings of 0.336 um.

pdngen still removes the same 110 stacks of 11 cuts at an SRAM edge
(PDN-0195) as on the eighteenth pass. Neither figure is a sign-off result:
``drc`` and ``ir`` have not run on this pass.

Placement and tree
------------------

The placement is the eighteenth pass's: the report before the tree's
repair is the same to the picosecond (-191.8 ps, TNS -6.33 ns, hold
-100.6 ps). The tree's setup repair ended at the same -48.7 ps, and its
hold repair added 3,318 buffers against 3,317, to +10.0 ps.

The repair buffers moved off the port nets. A count of the input ports
whose net drives anything other than one ``BUFx12f`` port buffer, on the
tree stage's database:

=========================  ==========  ============
load on the port's net     eighteenth  twenty-first
=========================  ==========  ============
one BUFx12f port buffer    478         523
a hold BUFx2               46          0
a smaller port buffer      30          31
clock entry buffers        2           2
=========================  ==========  ============

The tree's timing report reads -48.7 ps and TNS -0.23 ns (eighteenth:
-0.27 ns), hold +9.5 ps, and 81 clock pins over 60 ps at SS by the
placement estimate, as before.

Global route
------------

=========================  ==================  ==================
figure                     eighteenth pass     twenty-first pass
=========================  ==================  ==================
setup at SS                -55.4 ps            -33.6 ps
TNS                        -108.9 ps           -97.9 ps
hold at FF                 -36.0 ps            -31.9 ps
overflow                   0                   0
track use                  14.67%              14.64%
branches on the route      878 to 926 ps       870 to 928 ps
=========================  ==================  ==================

The failing setup endpoints are ``out_ready`` into ``u_heads.scanning_any``
(-33.6 ps) and ``u_heads.irq`` (-31.0 ps), and ``qry_valid`` into the query
registers' clock gates (-23.0 and -10.2 ps), the port inputs into head
state and clock gate enables that the closure findings name. Hold at FF
misses on the insert registers into the arbiter's plan candidates, and is
left to the routed ECO.

Detailed route and final stage
------------------------------

``make top-gds TOP_VARIANT=p21`` continued from the global route on 12
threads. The router's five passes took 1 h 14 min at 31.1 GB peak:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 41310.
   [INFO DRT-0199]   Number of violations = 9797.
   [INFO DRT-0199]   Number of violations = 8261.
   [INFO DRT-0199]   Number of violations = 618.
   [INFO DRT-0199]   Number of violations = 90.

The final stage's report, on the flow's own extraction:

=========================  ==================  ==================
figure                     eighteenth pass     twenty-first pass
=========================  ==================  ==================
router markers             104                 90
setup at SS                -156.5 ps           -58.8 ps
TNS                        -4,229.3 ps         -893.9 ps
hold                       -32.1 ps            -57.2 ps
flow's IR report, VDD      48.2 mV (7.65%)     40.1 mV (6.36%)
flow's IR report, VSS      40.4 mV (6.42%)     40.6 mV (6.45%)
=========================  ==================  ==================

The IR figures are the flow's own report, with its own power and supply
points, not sign-off's. The worst setup paths are ``out_ready`` into
``u_heads.scanning_any`` and ``irq`` (-58.8 and -57.6 ps), which the
twenty-second pass's RTL takes away, then ``qry_data[191]`` into the query
buffer (-37.5 ps, a ``BUFx2`` from the placement repair driving 38.9 fF at
258.7 ps of slew, into a register clocked 164 ps ahead of the port's launch)
and the arbiter's configuration copy into its tile valid registers
(-35.5 ps). The worst hold paths are the K/V write data registers into bank
0's SRAMs at FF (-57.2 ps), whose gated branch is the earliest at FF while
the SRAM clock pins are among the latest.

Not run
-------

* The routed ECO has not run on this pass.
* Sign-off has not run on it. A run of ``drc``, ``ir`` and ``lvs`` wrote
  its 1,100 DRC windows as GDS files until the disk was full and stopped
  there, and its second try was stopped by the kernel for memory (21.5 GB,
  OOM score 1000) beside the twenty-second pass's detailed route. Its grid
  is the twenty-second pass's, whose ``ir`` ran (run record "Top,
  twenty-second pass"); ``drc`` has run on neither.
