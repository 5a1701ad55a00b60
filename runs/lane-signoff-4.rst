Lane sign-off, third whole run
==============================

Run ``lane-signoff-4`` is ``signoff run signoff/ids_lane.toml -D build=build
--record`` on the lane of ``lane-route-12``: M5 straps every 1.35 um, and
the video hold end added beside the budget with ``-add_delay``. It took 33
minutes. Of its checks 26 passed. The static drop now passes on both rails
(84 supply pin shapes a rail), and setup and hold pass at every corner in
both modes (+13.7 ps, +6.3 ps); power is 161.2 mW.

============ ======= ====================================================
Check        Verdict Cause and what followed
============ ======= ====================================================
electrical   FAIL    ``rst_vin_n`` meets its reset synchronizers with no
                     buffer between. The flow had buffered a port only
                     where its pin met something other than a buffer or a
                     register, and the synchronizers are registers; in
                     ``lane-signoff-3`` a repair buffer stood there by
                     chance. Every listed port now gets a buffer at its
                     pin, kept from timing repair.
sdc          FAIL    ``vin_data`` measured [-0.2294, 5.821] ns from the
                     mean clock arrival against a budget of 6.05 ns:
                     ``-add_delay`` did not keep the budget's reference
                     pin. Both ends now count from the clock at the
                     lane's pin, the budget's end 0.3 ns later for the
                     lane's own tree.
============ ======= ====================================================
