Early sign-off of the lane constraints
======================================

The early checks ran on the placed lane of run ``lane-place-2``, in both
modes, with a scratch configuration that named the two SDC files of each
mode and the SRAM macros (``signoff run ... --early build/ids_lane/place.def``,
11.6 minutes on two cores). The verdict was SIGNOFF FAIL::

  PASS  lock         2 of 2 items passed
  PASS  placement    2 of 2 items passed
  FAIL  exceptions   2 of 3 items passed
        fail reasons: 4 of 12 exceptions have no reason ...: set_case_analysis
        at constraints/ids_lane_func.sdc:15, ... ids_lane_shift.sdc:13
  PASS  constrained  19 of 19 items passed
  FAIL  sdc          15 of 23 items passed
        fail input_delay/func: csr_addr[0] ...: no [[timing.port]] gives input_ns

Two causes were found.

The case analysis on ``scan_mode`` and ``scan_en`` stood under a one-word
label, and the check wants a reason of three words or more beside each
exception. Each line now has its own reason.

The lane's port budgets are derived by the implementation, so the locked
limits give no ``[[timing.port]]`` for the lane, and the check compares the
SDC against nothing. The lane's own configuration must state them, as
``doc/implementation.rst`` derives them: strip-facing and scan ports 0.2694
ns in func and 4.0 ns (strip) or 5.5 ns (scan) in shift, ``vin_data`` 6.05
ns in func and 5.05 ns in shift, driver ``BUFx4_ASAP7_75t_R`` and 10 fF on
every port. That configuration is not part of the flow and was not changed
here, so the sdc check still fails until it lists them.

The crossing bounds (vin and clk_core both ways) and the reset bounds
matched paths, and no exception was judged a blanket. The early run does not
judge slack, clock latencies or what a port delay counts from; those wait for
the clock tree.
