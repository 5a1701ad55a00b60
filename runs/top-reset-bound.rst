Top reset bound at placement
============================

The first placement of the top (run ``top-place-1``) met every clock group
but missed the bound on ``rst_core_n`` by 74.7 ps::

  Startpoint: rst_core_n (input port)
  Endpoint: g_lane[7].u_lane/rst_core_n (internal path endpoint)
    -74.7 slack (VIOLATED)
  Startpoint: rst_core_n (input port)
  Endpoint: g_lane[6].u_lane/rst_core_n (internal path endpoint)
    -8.2 slack (VIOLATED)

The port entered at the south-west corner beside ``clk_core``, about 1,200 um
from lane 7's pin, and the constraints bound every reset port to one
clk_core period (673.4 ps), the specification's limit for asynchronous
inputs. The bound stays; the pin moved to the middle of the south edge,
between lanes 3 and 4, so the farthest lane pin is about 600 um away.

=========== ========== ========== ==========
Run         WNS (ps)   TNS (ps)   Hold (ps)
=========== ========== ========== ==========
top-place-1 -74.7      -82.8      -6.4
top-place-2 23.0       0.0        -6.4
=========== ========== ========== ==========

Both runs time the lanes as abstracts without a Liberty view, so paths into
and out of the lanes are not timed at the top yet. Hold is read with ideal
clocks and is repaired after the clock tree.
