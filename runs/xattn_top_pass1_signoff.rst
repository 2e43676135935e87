Top sign-off on the first full pass
===================================

The whole top configuration was run once on the first pass's database
(flow and RTL of ``8063837``, one detailed route pass), in both modes at
every corner, with ``signoff run signoff/xattn_top.toml -j 6``. The run
was stopped after 66 minutes, when ``drc`` had finished 237 of its 973
windows. ``routing``, ``drc``, ``ir``, ``clocks``, ``sdc``,
``constrained``, ``exceptions``, ``levels``, ``goals``, ``faults`` and
``record`` had not reported by then, so they are not run on this database.

Results
-------

================ ====== ==================================================
check            result figure
================ ====== ==================================================
lock             PASS   2 of 2
size             PASS   2 of 2
design           PASS   14 of 14
structure        FAIL   9 unread inputs not listed (``apb_penable``,
                        ``apb_pwdata[31:24]``)
bench            PASS   15 of 15
coverage         PASS   3 of 3
equiv            FAIL   16 tile ``scan_in[0]`` pins differ from synthesis
gatesim          FAIL   0 of 22: a tile assertion fires in every run
crossings        FAIL   4 of 9: the handshake entries name the RTL's
                        registers, which the netlist calls after their ports
mutants          PASS   2 of 2
rtl              FAIL   ``done_head[3:2]`` and the tiles' ``scan_in[0]``
placement        PASS   4 of 4
grid             PASS   7 of 7
lvs              FAIL   717 shorts
macros           PASS   15 of 15
parasitics       PASS   3 of 3
electrical       FAIL   0 of 13: 1,747 pins over the 0.32 ns slew limit at
                        SS, 3 over capacitance
slack            FAIL   29 of 45: setup -492.6 ps at SS (5,127 endpoints),
                        hold -105.7 ps at FF, shift hold -589 ps
corners          PASS   11 of 11
power            PASS   4 of 4
================ ====== ==================================================

Causes and what followed
------------------------

* ``structure``, ``crossings``, ``equiv`` and ``rtl`` failed on settings.
  The APB slave takes an access from ``apb_psel`` alone and no register
  holds more than 24 written bits, the handshake's hold registers are named
  after the ports they drive, and the stitched chain puts the top's part of
  chain h ahead of tile h. With those entries in ``signoff/xattn_top.toml``,
  a run of ``structure``, ``crossings`` and ``rtl`` on the same database
  passed all three. ``done_head[3:2]`` was a register of the RTL that
  synthesis held constant per lane. The lanes now keep the tile number.
* ``gatesim`` starts every register at random. The tiles' reset is a
  register of the top, so on the first edges each tile ran from its random
  state with the reset released, and its protocol assertions fired::

      %Error: tile_sequencer.sv:120: Assertion failed in
      xattn_top_tb.dut.u_g_tile[12].u_tile.u_sequencer.beat_in_state:
      beat of kind 1 dropped in tile state 0

  The RTL fails the same way from random values (``window_bounds`` in
  another tile). The bench now switches assertions on after eight core
  edges of the first reset, and all 12 runs pass from random values with
  two seeds each. The netlists have not been simulated since.
* ``lvs`` found 717 shorts, which the one router pass left. The route now
  runs up to four passes.
* ``electrical``: ``test_mode`` and everything it drives, because the flow
  holds the port at 0 and repair skips a constant net, and some 1,700 pins
  of long spine nets whose repeaters were sized on placement estimates. The
  global route stage now repairs slew and capacitance, with ``test_mode``
  released for that step.
* ``slack``: the worst setup path is DR-14 (bank register to tile 15's row
  input) behind a repeater that drives 83 fF at 1.56 ns of slew; the clock
  tree leaves the top's registers spread over 835 to 997 ps
  (``xattn_top_pass1.rst``). Setup at SS misses by 628.7 ns in all. In shift,
  ``rst_core_n`` fails hold and removal at 1,104 endpoints, because the SDC
  refers the resets in shift to the ideal clock edge while every other
  port is referred to the mean clock arrival. That line of the SDC is fixed
  once the second pass has its GDS, so that the second pass's database is
  not rebuilt for a mode the flow does not read.

The own checks on this database:

* ``make top-scan-shift``: PASS, 17 chains, 6,340 cycles at 10 ns.
* ``make check-targets``: FAIL on top utilization, 58.2% (cells 13,121 um2,
  SRAMs 23,748 um2, tiles 240,505 um2 over a core of 476,577 um2) against
  52%. Channels 11.88 um, SLVT share 9.7% (tile 15.8%) pass.
* ``make flat-timing`` (both levels from their final netlists and extracted
  parasitics, 5% derates): FAIL at both corners.

  ============================================ ============ ===========
  figure                                       SS           FF
  ============================================ ============ ===========
  setup, worst slack                           -419.7 ps    met
  setup, failing endpoints                     4,495        0
  hold, worst slack                            -125.0 ps    -105.7 ps
  hold, failing endpoints                      587          1,489
  DR-14 bank register to tile row, setup       -419.7 ps    +94.2 ps
  DR-14 clock skew on that path                184.6 ps     86.4 ps
  DR-15 tile request to queue, setup           -113.5 ps    +353.7 ps
  DR-15 hold                                   +50.4 ps     +15.1 ps
  clk_core skew over both levels, setup        520.5 ps     352.7 ps
  clk_core skew over both levels, hold         -369.8 ps    -273.1 ps
  ============================================ ============ ===========

