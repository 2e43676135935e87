Top, seventeenth to nineteenth passes: tap copies, port pins and collector lanes
===============================================================================

The sixteenth pass (run record "Top, twelfth to sixteenth passes") met
every boundary path at global route but missed on the K/V stream's inputs
(-189.3 ps), in collector lanes 2 and 3 (-120.0 ps setup, -141.0 ps hold at
FF) and with 493 overflows. These passes trace each of those to its cause on
the sixteenth pass's database and carry the fixes.

Causes on the sixteenth pass
----------------------------

* A copy of a register tap on the port's net. The hold path of -141.0 ps
  starts at a select copy of lane 3, clocked at 188.2 ps at FF against
  556.3 ps for its capture flop. Its clock comes from
  ``clone_1_clock_tap_south_5``, which hangs on ``clk_core``'s net behind
  six long-wire buffers. A scratch session that ran the stage's steps one
  by one on the sixteenth pass's placement showed that the tree builder
  itself makes the copy: the tap held 476 registers after ``cts_pre.tcl``,
  the builder reported 471 sinks, and the copy with the other five
  appeared during ``clock_tree_synthesis``. The thirteenth pass's record
  put the copy down to the setup repair's gate cloning, which was wrong.
  The distribution script took only the original taps as branches, so the
  copy was never balanced.
* The select copies of each lane sit up to 300 um apart, beside their mux
  gates, and had joined a register cluster. The tree builder gave lane 2's
  four copies one leaf buffer (135 ps of input slew after the tree), and at
  global route they were clocked at 862.9 ps (late derate) against a branch
  median of 794.3 ps.
* ``kv_valid`` and ``kv_last`` enter under channel 1 at x = 310 um, and
  their registers (row count, beat count, ready) sit in the central block
  at x = 634 to 651 um, so the path crossed about 490 um of wire in four
  repeaters of 80 to 161 ps.
* Collector lane 2's pack registers sat at x = 744 to 852 um, beside the
  hold and output registers near the result stream's pins, while group 2's
  tiles span x = 75 to 558 um on the north row. The far tile's result
  reached them over about 900 um, and the select copy's path crossed two
  mux stages with about 300 um and 400 um of wire after them.
* The second global route stopped after five congestion rounds with 493
  overflows, 478 of them on M6 in the centre block, while the whole route
  took 3 min 19 s.

Changes
-------

* ``cts_pre.tcl``: the taps, the clock gates and pclk's entry buffer are
  held (FIRM) through the tree builder, which copies a root cell only when
  the root may move (``cloneClockGaters`` in the tree builder's source
  skips fixed drivers). ``clock_tree.tcl`` releases them, removes the
  builder's long-wire buffers between the port and the taps, and stops
  with an error on any other load there. The nineteenth pass ran an earlier
  form of this change, which made each copy a branch of its own; on the
  eighteenth pass's first try the builder also copied lane 2's hold gate,
  whose copy got no subtree, and the balance then aimed at 1,582.7 ps, so
  that try was stopped in its tree stage.
* ``cts_pre.tcl``: each of the 16 select copies gets a tap of its own, so
  that the distribution feeds it and the balance pads it.
* ``pins.tcl``: ``kv_valid``, ``kv_ready`` and ``kv_last`` sit in the
  centre channel, west of the test pins. The data bits stay under
  channel 1.
* ``collector_packs.tcl``, sourced by the global placement's PRE hook: each
  lane's 256 pack bits are laid out as a block on the strip facing the
  lane's group, halfway between the far tile's result pins and the result
  stream's pins, and held there (FIRM) while global placement runs. The
  POST hook releases them.
* ``place.tcl``: the setup repair after placement leaves ``scan_en``'s paths
  out, as the stages after the tree already did.
* ``route.mk``: 20 congestion rounds instead of 5.

Results
-------

The seventeenth pass (``p17``) moved each lane's pack bits after global
placement instead, with their input gates. The mux gates ahead of them
stayed where placement had put them, near the old site, so the select copy's
path ran out to x = 800 um and back over about 600 um of wire: -314.6 ps at
placement with ``scan_en``'s paths left out, and -1,096.4 ps with them,
because the placement repair took a buffer out of ``scan_en``'s tree to the
moved bits and left a 560 um wire with 3.5 ns of slew. It was stopped in its
tree stage, and the bits are now held before global placement instead.

The nineteenth pass (``make top-groute TOP_VARIANT=p19``) ran the flow of
``8056cd2``: copies as branches, the select copy taps, the handshake pins
and 20 congestion rounds, without the pack blocks. The eighteenth (``p18``)
ran the flow that follows it, with the pack blocks, the held roots and the
gates at their sinks, through placement by ``make top-groute
TOP_VARIANT=p18`` and its tree and global route by ORFS's own targets,
because the tree stage was changed twice while the pass ran. Its first try
at the tree was stopped when a copy of lane 2's hold gate, which got no
subtree, set the balance target at 1,582.7 ps, and its second when the held
gates, left where placement had put them, drove their first subtree buffer
over up to 352 ps of slew.

======================================= =========== =========== ===========
figure at SS                            sixteenth   nineteenth  eighteenth
======================================= =========== =========== ===========
placement WNS, TNS                      -8.5 ps,    -4.2 ps,    -1.6 ps,
                                        -15.7 ps    -4.6 ps     -1.6 ps
after the tree, WNS, TNS                -100.1 ps,  -78.8 ps,   -48.7 ps,
                                        -9.7 ns     -1.3 ns     -0.27 ns
clock pins over 60 ps after the tree    48          59          81
first route: overflow                   415         0           0
first route: branches                   773-808     757-788     875-968
second route: overflow                  493         0           0
second route: branches                  788-809     754-807     878-926
before the setup repair, WNS, TNS       -201.7 ps,  -108.3 ps,  -281.2 ps,
                                        -30.3 ns    -12.2 ns    -9.7 ns
global route WNS, TNS                   -189.3 ps,  -62.3 ps,   -55.4 ps,
                                        -14.2 ns    -0.28 ns    -0.11 ns
failing setup endpoints                 304         9           2
global route hold (FF)                  -141.0 ps   -53.8 ps    -36.0 ps
row register to tile (DR-14)            +140.3 ps   +142.7 ps   +121.1 ps
SRAM to row register                    +40.6 ps    +9.3 ps     +2.5 ps
tile request to its queue (DR-15)       +1.7 ps     +4.8 ps     +8.1 ps
congestion markers after repair         9           0           0
======================================= =========== =========== ===========

The failing endpoints were counted in a scratch session on each pass's
global route database (parasitics from its stored routes, 5_1_grt.sdc).

On the nineteenth pass nine endpoints miss setup at global route. Eight are
collector lane 2's select copies into ``pack_q`` (worst -62.3 ps), the case
that the pack blocks address, and one is ``qry_valid`` into the query
ingress's clock gate (-5.4 ps). The K/V inputs meet timing. Hold misses at
FF (-53.8 ps, worst from an arbiter register into the query registers, and
from ``scan_in[4]`` and ``kv_data``) are left to the routed ECO.

On the eighteenth pass only ``out_ready`` into ``u_heads.scanning_any``
(-55.4 ps) and ``u_heads.irq`` (-53.4 ps) miss setup at global route. Both
paths cross about 150 um from the result stream's pins to the head states
and then twelve levels of logic, against a budget that counts from the mean
arrival while the registers are clocked with the early derate. Lane 2's
paths meet timing with the pack blocks, and every register endpoint meets
setup. The held roots cost insertion: the branches sit at about 900 ps
against about 780 ps on the nineteenth pass, and 81 clock pins are over
60 ps at SS after the tree. Hold at FF misses by up to 36.0 ps, from
``qry_data`` into the query registers, and is left to the routed ECO.

Port capture taps (tried, not kept)
-----------------------------------

A twentieth pass (``p20``) ran the eighteenth pass's placement with the 62
free registers that capture a clk_core input within 150 ps at placement on
taps of their own, balanced 30 ps after the other branches, inside
sign-off's window of 55.6 ps around the mean arrival for port registers.
The taps came out 25 to 30 ps later as intended, but the tree's hold repair
then put a BUFx2 hold buffer on ``kv_last`` at its pin, for a short path
into one of the later registers, and the long paths behind it read
-156.8 ps after the tree (-1.7 ns TNS). The pass was stopped in its
global route, and the change is not part of the flow.

Detailed route
--------------

The nineteenth pass's global route was ready first, so its detailed route
started then, by ORFS's own target on 12 threads with the flow's limit of
five passes (``DETAILED_ROUTE_END_ITERATION`` 4). Its
first pass left 39,254 markers (14,772 of them end-of-line keep-outs on
M2) in 26 min at 29 GB, and its second 9,994. In its third pass the kernel
killed it for lack of memory (31.8 GB at the peak), while a CI run, a tree
stage and a global route shared the machine. The eighteenth pass, the
flow's present state and the nearest to the criteria (no overflow, two
endpoints at -55 ps), was then routed alone, by the same target:

=========================== ================ ================
detailed route pass         nineteenth       eighteenth
=========================== ================ ================
first: markers              39,254 (26 min)  41,344 (25 min)
second: markers             9,994            10,277 (31 min)
third: markers              killed (memory)  8,633
fourth: markers                              618
fifth: markers                               104
=========================== ================ ================

The eighteenth pass's route took 1 h 17 min on 12 threads and 32.0 GB at
its peak. The final stage (fill, extraction with each corner reading the
SPEF, report) and the GDS followed by ORFS's own targets. The final report
(``6_final_timing.rpt``) reads:

::

  worst slack max -156.5
  tns max -4229.3
  worst slack min -32.1

The worst setup paths are ``kv_data`` into the write data register at
channel 1's mouth (-156.5 ps), which met setup at global route. The run
record "Top, eighteenth pass: routed ECO and sign-off" reads the cause: the
extracted route made the K/V data gate's branch the earliest, and the tree
stage's hold buffers sit on both sides of each bit's port buffer. Pins
over the 320 ps slew limit remain (worst 506 ps). Of its 104 markers, 17
are shorts (11 on M2), 36 end-of-line keep-outs and spacing on M5 and M6
(18 each), and the rest end-of-line and cut spacing:

::

  Viol/Layer          M2     M3     V3     M4     M5     V5     M6
  CutSpcTbl            0      0      1      0      0      1      0
  EOL                  5      1      0      1      0      0      1
  Metal Spacing        3      1      0      1     18      0     18
  Short               11      3      0      1      0      0      2
  eolKeepOut          27      3      0      3      2      0      1

Not run
-------

When this record was written, no pass after the second had a sign-off
run, a routed ECO, flat timing or IR drop on a routed database. The
eighteenth pass's are in the run record "Top, eighteenth pass: routed ECO
and sign-off".

