Top placement with the scan pins under the lanes
================================================

The top's placement in run ``top-route-3`` was the first with the routed
lane's timing views, and its worst paths were all scan ports, which in the
func mode keep a bound of one clk_core period:

============================================ ==========
Path (placement of top-route-3)              Slack (ps)
============================================ ==========
``g_lane[0].u_lane`` to ``scan_out[1]``      -98.2
``g_lane[5].u_lane`` to ``scan_out[43]``     -86.2
worst path that is not a scan port           -30.1
============================================ ==========

Before that run the lanes' scan pins stood on the east edge, 1.3 mm from
lane 0, and ``scan_in[4]`` to lane 0 read -168.0 ps. Each lane's 16 scan
pins were moved under the lane (DR-26 of the design review), which cleared
the inputs. The outputs still read up to -98 ps, because the lane view's
arc from ``clk_core`` to ``scan_out`` holds the lane's own clock insertion
(357.8 ps of the path) and the wire across the lane can take no repeater.
With ``scan_en`` held at 0 a scan output only repeats the last register of
its chain, which nothing outside captures, so the func SDC now takes the
scan outputs off timing; shift mode still times them against scan_clk.

Run ``top-place-3``, on the same floorplan with that SDC, places at
+40.8 ps of worst setup slack and 0 ps TNS at SS with ideal clocks, and
-6.6 ps of hold before repair. The floorplan check passes (62.3%, channels
of 7.97 to 8.02 um). Clock tree and routing were not rerun after it.
