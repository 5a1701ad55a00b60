Lane sign-off, first whole run
==============================

Run ``lane-signoff-2`` is ``signoff run signoff/ids_lane.toml`` (every
check) on the lane of run ``lane-route-9``. It took 52 minutes and about
36 GB. Of its 33 checks 24 passed, among them drc (on 74 of 368 windows,
as the command draws them), lvs (metal traced to the cells' pins; the kit
has no device deck), equiv, rtl, slack at every corner in both modes
(setup +22.3 ps, hold +6.6 ps), clocks, gatesim, power (161.3 mW), coverage
and mutants (26 of 30 and 19 of 20). The slew on the scan-enable pins that
failed in ``lane-signoff-1`` now passes.

============ ======= ====================================================
Check        Verdict Cause and what followed
============ ======= ====================================================
crossings    FAIL    No ``[[crossing]]`` entries yet. The lane's three
                     synchronizer groups and two reset schemes are now
                     listed in ``signoff/ids_lane.toml``.
electrical   OPEN    ``rst_vin_n`` meets its reset synchronizers with no
                     buffer. The flow now puts a buffer on each reset
                     port (``buffer_port_nets``).
exceptions   FAIL    Two exceptions read as having no reason, at line
                     numbers that the SDC's edit during the run had
                     shifted. Judged again in the next whole run.
ir           FAIL    Drop 2.48% (17.3 mV) at the vector SRAMs in the
                     south-east corner, 0.89% at the worst cell, against
                     0.5%. The grid is made denser (see ``lane-ir-1``).
record       ERROR   ``runs/signoff.csv`` has no row yet; the run that
                     signs off writes it with ``--record``.
============ ======= ====================================================

The short excerpt of its report is in ``doc/signoff/ids_lane.txt``.
