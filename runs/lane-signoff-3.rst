Lane sign-off, second whole run
===============================

Run ``lane-signoff-3`` is ``signoff run signoff/ids_lane.toml -D build=build
--record`` on the lane of ``lane-route-11`` (the grid of ``lane-ir-1.rst``
with a centre pair of 0.408 um). It took 29 minutes. Of its checks 25
passed, among them drc, lvs, equiv, rtl, crossings (now with the lane's
``[[crossing]]`` entries), exceptions, clocks, slack at every corner in both
modes (setup +15.7 ps, hold +6.7 ps), gatesim, power (161.9 mW), coverage and
mutants. The scan-enable slew and the reset port that ``lane-signoff-1`` and
``-2`` failed now pass.

============ ======= ====================================================
Check        Verdict Cause and what followed
============ ======= ====================================================
electrical   FAIL    Every item passed. The pending row for the
                     scan-enable slew still stood, and a row with nothing
                     under it fails. The row is removed.
ir           FAIL    VDD 0.600% (4.2 mV) at ``clkbuf_leaf_0_clk_core``
                     and VSS 0.579% at another clock buffer, against
                     0.5%. The vector SRAMs no longer lead. The buffer's
                     current runs 1.7 um along its M2 rail (about 46 ohm
                     per um) to the nearest via stack, so the M5 straps,
                     where the stacks stand, now stand every 1.35 um.
sdc          FAIL    ``vin_data`` measured [-0.2475, 5.802] ns from the
                     mean clock arrival against a budget of 6.05 ns. The
                     hold end, set with ``-clock vin`` and no reference
                     pin, replaced the budget's reference too. It is now
                     added beside the budget (``-add_delay``).
============ ======= ====================================================

It wrote its figures to ``runs/signoff.csv`` (``--record``), which each
later whole run wrote again.
