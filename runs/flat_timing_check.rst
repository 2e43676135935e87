Flat timing and target checks, first runs
=========================================

Two checks were added. ``make flat-timing`` times both levels together in
OpenSTA, one session per corner, from the tile's final netlist and SPEF
(read once for each of the 16 instances, found by their cell) and the top's
netlist and SPEF, under the top SDC in func mode with all clocks
propagated. The derates (5%, and 10% on the fakeram cells) come from that
SDC. ``make check-targets`` reads each level's database for utilization,
channels and SLVT share. Neither level has its final views yet, so both
checks ran on development inputs:

* tile: the routed and extracted database of the tile run in progress,
  copied before it finished,
* top: the placed database of the ``fix2`` variant, with a netlist and
  placement parasitics written by ``make flat-top-estimate``.

The top has no clock tree, so every clock figure below belongs to an
unbuffered ``clk_core`` net and says nothing about the design. The runs show
that the checks read both levels, find the paths and fail where they should.

Flat timing
-----------

The worst setup path at SS shows the cause. The clock port drives 4,263
loads directly::

  4263 3774.4 13206.5 13958.9 13958.9 ^ clk_core (in)
             43729.1    0.0 13958.9 ^ u_registers.execute_q$_SDFF_PN0_/CLK (SDFHx2_ASAP7_75t_R)

Figures from ``summary.txt`` of each corner (1,112,272 leaf cells):

=====================================  ===========  ===========
figure                                 SS           FF
=====================================  ===========  ===========
setup WNS over clk_core                -18,878 ps   -14,653 ps
endpoints failing setup                46,788       46,737
hold WNS over clk_core                 -23,486 ps   -18,958 ps
endpoints failing hold                 46,411       48,304
clk_core skew, setup (registers)       13,424 ps    -13,739 ps
clk_core skew, hold (registers)        -17,915 ps   -17,624 ps
latency at tile registers              15.7-21.7 ns 14.3-20.1 ns
latency at top registers               0.7-27.4 ns  0.6-19.9 ns
DR-14 setup slack, pair skew           -15,126 ps,  -6,535 ps,
                                       15,139 ps    7,151 ps
DR-15 setup slack, pair skew           -8,978 ps,   -8,503 ps,
                                       9,385 ps     7,680 ps
run time, peak memory                  799 s,       823 s,
                                       17.3 GB      17.3 GB
=====================================  ===========  ===========

Both corners end ``FLAT TIMING FAIL`` on setup, hold, both boundary paths and
both skews. Every loaded driver had parasitics except 32 that are only
partly annotated (drivers of the estimate's nets to the ``scan_out``
ports, limit 50). The
5,129 drivers without a load (320 dummy clock loads per tile, 9 unused APB
inputs) are left out of the count.

How the skew is taken:

* ``report_clock_skew`` adds the clock uncertainty, so the 33 ps (setup) or
  8 ps (hold) is taken back out. The pair skew of a DR-14 or DR-15 path is
  the path's clock skew, corrected the same way.
* ``report_clock_skew`` also counts the enable checks of the 367 clock gates.
  Their clock pins sit early in the tree by design. In a trial on the tile
  alone at SS they gave 177 ps of setup skew against 20 ps between
  registers. The judged
  skew holds every gate enable at 1 and is checked against 100 ps in
  magnitude. The skew with the gates is kept in the summary.

The check was run on two bad inputs (``make flat-timing-broken``), and both
runs failed as intended::

  FLAT TIMING FAIL ss: xattn_top does not link (see the warnings above)
  FLAT TIMING FAIL ss: 80393 loaded drivers without full parasitics, limit 50 (see unannotated.txt)

Targets
-------

================  ===========================  ================================
check             tile                         top
================  ===========================  ================================
utilization       57.2%, pass (at most 58%)    57.7%, fail (at most 52%)
channels          (none)                       11.61 um for all 14, pass
SLVT share        15.8% of 64,744 cells, pass  9.2% of 76,356 cells, pass
clock slew limit  none in the SDC              none in the SDC
================  ===========================  ================================

Utilization counts every instance but fill and decap cells, which at the
top includes the SRAMs and tile footprints. The SLVT share counts cells,
leaving out fill, decap, tap cells and macros. Neither SDC sets
``set_max_transition -clock_path``, so the script only confirms that and
measures no clock pin slew. ``make check-targets-broken`` moves tile 3 to
leave a 20 um channel, adds a clock path slew limit to a copy of the top SDC
and lowers the SLVT target to 5%, and all three checks failed::

  FAIL top channels: 14 channels in 2 rows, 3.22 to 20.00 um, target at most 12 um; 1 wider: 20.00 um between g_tile[2].u_tile and g_tile[3].u_tile

Not checked
-----------

* No run has yet passed the flat check. DR-14, DR-15 and the skew remain
  open until the top has a clock tree and routed parasitics.
* OpenSTA 3.1.0 had two faults that affect this check. ``report_clock_skew
  -clocks`` fails on an unset variable, so the ``clk_core`` section is read
  from the report for all clocks. ``report_clock_skew`` also crashed after a
  constraint change unless ``report_checks`` had run in between, so the
  script calls ``report_checks`` before it.
* The SDC's port budgets count from the mean clock arrival. The SDC's
  helper leaves the SRAMs out of that mean only in an openroad session, so
  here any SRAM clock pin that OpenSTA counts as a register is part of it.
* Only ``clk_core`` endpoints are judged. The ``pclk`` paths and the
  crossings bounded by ``set_max_delay`` are in the reports but not in the
  verdict.
* The tile was still being re-run, so its own results folder was not read.
