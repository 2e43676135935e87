Top port faults outside the sign-off draw
=========================================

Two one-line faults in the top's RTL passed every bench run and every CI
check at ``658b6f1``. Both show at the ports of ``xattn_top``. Neither is in
the sign-off mutant draw, so ``make top-mutant-probe`` tries each one on a copy
of the RTL under ``build/``. The list is ``tests/cases/top_port_mutants.tsv``.
The probe runs the whole bench key on each copy, and a fault counts as caught
when at least one run does not end with ``BENCH PASS``. The RTL is unchanged.

* ``top_apb_slave.sv`` line 108, ``acknowledge_sync`` inverted in
  ``SLAVE_REQUEST``. At the ports, ``apb_pready`` rises two ``pclk`` edges
  early, before the acknowledge is synchronized. An access then takes 1 wait
  state where the table under Interface, APB gives 3, or 2 where it gives 4
  (back to back). The read data still arrives in time, because the core
  registers its response 4.4 to 6.7 ns after T1, within the first ``pclk``
  period. The top bench now checks the wait states of each access against
  that table: 3 with the core running and an idle cycle before the setup
  phase, 4 back to back, and 4 for a setup phase at the first ``pclk`` edge
  after ``presetn`` rises.
* ``top_collector.sv`` line 239, ``out_head_q`` reset to 4'd1. At the ports,
  ``out_head`` reads 1 while ``rst_core_n`` is low. The first result beat
  loads the register, so nothing shows once a result has left. The top bench
  now checks that ``out_head``, ``out_last`` and ``irq`` are zero at every
  ``clk_core`` edge after the first one that follows the fall of
  ``rst_core_n`` (Interface, Reset).

How the wait states are judged
------------------------------

The bench counts the ``pclk`` edges of the access phase at which
``apb_pready`` is low. An access is judged only when its case in the table
is certain. ``rst_core_n`` must have been high from 5 ``pclk`` edges before
the setup phase to the end of the access. The pclk half sees a release 2 or
3 edges after R. ``presetn`` must not have fallen during the access. An
access counts as back to back when its setup phase starts at the edge at
which the previous access, from any task of the bench, completed.
Accesses near a core reset are counted and not judged. A run that judges no
access with the core running fails.

The table's fourth case, an access while the pclk half sees the core in
reset (0 wait states), is not judged. No run holds ``rst_core_n`` low for 5
``pclk`` edges before an access. This is a gap in the bench: a fault that
changes only that case's timing would not be caught by this check.

Accesses judged in each run of the bench key (``make topbench`` on the
bench of this commit, RTL unchanged):

================  ============  ============  ==================  =================
run               core running  back to back  after ``presetn``   near a core reset
================  ============  ============  ==================  =================
workload          5             20            0                   1
phase             16            20            0                   1
late              1             21            0                   1
backpressure      5             29            0                   1
emptyfull         46            22            0                   1
reset_core        411           274           0                   290
reset_apb         351           438           57                  1
reset_both        411           713           0                   760
framing           21            53            0                   1
qbuf              5             12            0                   1
midscan           8             37            0                   1
arbitration       6             20            0                   1
================  ============  ============  ==================  =================

Every run passes on the RTL, and every run of the bench key fails on each of
the two faults.

Results
-------

``make top-mutant-probe`` with the bench of this commit::

  CAUGHT fault 1, rtl/top_apb_slave.sv:108 'end else if (acknowledge_sync) begin' -> 'end else if (!(acknowledge_sync)) begin'
      by '+test=workload +seed=1' (BENCH FAIL workload: 8 failures, 0.1 s)
      ... and by each of the other 11 runs
  CAUGHT fault 2, rtl/top_collector.sv:239 'out_head_q  <= 4'd0;' -> 'out_head_q  <= 4'd1;'
      by '+test=workload +seed=1' (BENCH FAIL workload: 8 failures, 0.1 s)
      ... and by each of the other 11 runs
  MUTANT PROBE PASS: 2 of 2 faults caught

First failures of the ``reset_core`` run, one for each fault::

  APB access to 00c (back to back; setup after pclk edge 9, rst_core_n rose at 4,
    presetn rose at 4, last access ended at 9): 2 wait states, expected 4
  rst_core_n low since 0.000 ns: out_head 1, out_last 0, irq 0, expected zero

The ``emptyfull`` run also shows the core-running case: ``APB access to 010
(core running; ...): 1 wait states, expected 3``.

``make top-mutant-probe-broken`` runs the same list with the bench of
``658b6f1`` and must fail with both faults surviving. It does::

  SURVIVED fault 1, rtl/top_apb_slave.sv:108 ...: all 12 runs end with BENCH PASS
  SURVIVED fault 2, rtl/top_collector.sv:239 ...: all 12 runs end with BENCH PASS
  MUTANT PROBE FAIL: 2 of 2 faults survive

The probe also fails, without building, on a list line whose text does not
match the RTL or that lacks a field. Both were tried on scratch lists:
``rtl/top_collector.sv:238 reads 'out_last_q  <= 1'b0;', expected 'out_head_q
<= 4'd0;'`` and ``3 fields, expected 4``.

``make top-mutant-probe`` runs in CI (``make ci``), after the four-state
reset check. It takes about 2.5 minutes here: one Verilator build and
12 runs for each fault.
