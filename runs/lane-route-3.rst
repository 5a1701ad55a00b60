Lane detailed routing: pin access and stacked macros
====================================================

Run ``lane-route-2`` started from a new synthesis of changed RTL. The router
stopped before its first pass (log lines in ``tools/log_excerpts.rst``, run ``lane-route-2``).

Every SRAM pin lacked an access point. The floorplan placed the macros with
``place_macro -exact`` at sums of macro heights, which left their M4 pins
24 nm off the M4 tracks (pitch 48 nm, offset 12 nm). Placed again without
``-exact`` on the same global routes, the macros snapped 24 nm up and the
router found access to every pin. The floorplans of both levels now let
macros snap.

Run ``lane-route-3`` routed with six markers left, all M4 spacing between a
window macro's lowest pin and the macro abutted below it (log lines in ``tools/log_excerpts.rst``, run ``lane-route-2``).

The window columns now have 0.48 um between stacked macros, which moves the
line-history row down by 1.44 um.

The same run's reports showed a clock latency of 115 ps at SS and hold of
-23.2 ps at the strip-facing inputs. The extraction had not reached the
timer, which sees an extraction only once its SPEF is read back, so the
reports had no wires. The stage now writes and reads back its SPEF before
it reports, and repairs on the extracted wires first.
