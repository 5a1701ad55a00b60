Top sign-off on the strip grid
==============================

``signoff run signoff/ids_top.toml`` ran whole on ``top-route-17`` and the
lane of ``lane-route-15``, and ended with SIGNOFF FAIL after 8,546 s, 24
checks passing (excerpt in ``doc/signoff/ids_top.txt``). It started while
``lane-signoff-6`` still ran, so that both would end within the session.

Setup. Three ends miss at SS in func, by 35.6 ps in all:

=================================================== ========= ===============================
End                                                 Slack     Path
=================================================== ========= ===============================
``u_write_bus.capture_valid[7]``                    -20.0 ps  lane 7's ``mwr_valid`` pin
                                                              drives 37.9 fF of wire (0.24 ns
                                                              of slew, 0.37 ns from the lane's
                                                              clock), then 20 repeaters cross
                                                              the strip
``u_apb.apb_prdata[24]`` (SI) from ``scan_in[67]``  -9.6 ps   one clk_core period in func,
                                                              with shift hold buffers
``u_field_event_crossing`` (SI) from ``scan_in[66]`` -5.9 ps  the same
=================================================== ========= ===============================

The flow read -0.1 ps on the same layout, so its routed repair did not see
them. Hold passes in both modes at every corner (+1.6 ps at FF in shift),
where ``top-signoff-1`` missed shift hold by 6.5 ps on the APB and AXI
inputs.

Drop. 4.26% on VDD and 4.57% on VSS, at the centres of buffer macros
(``u_return_buffer.g_bank[3].g_half[0]``, ``u_write_buffer.g_bank[0].g_half[1]``),
with cells at the strip's centre at 3.9%. It was 10.6% in ``top-signoff-1``
and 6.15% in ``top-route-16`` (``runs/top-route-16.rst``).

lvs and drc. The GDS merge read the lane's GDS into the cells that the
top's DEF had made, which added the lane's shapes to the standard cells and
vias of the same names: the lane held 59.0 million shapes against its own
GDS's 31.6 million, and lvs failed with ``ids_lane is not drawn as in its
library``. ``flow/stream.py`` now renames the top's vias and lets the lane's
GDS replace its cells. A first mend that replaced the vias too lost 1,056
M4 enclosures at the buffer macros (``top-lvs-2``), since a via of one name
differs between the levels; with the top's vias renamed lvs passes
(``top-lvs-3``). The flattened lane is the same in both GDS files (XOR
empty on every layer).

drc ran on 992 of 4,958 windows and found 2,372 markers that stock blocks do
not have: M4.W.3 (2,274), M5.AUX.3 (54) and M4.S.2 (44). Their places lie
inside the lanes, at the same lane coordinates in different lanes (x =
127.13 um in lanes 2 and 6), and the geometry there is the same in the old
and the mended GDS, so they belong to the lane's own layout. The lane's run
passed drc on 74 of its 368 windows. drc has not run on the mended GDS.

levels and record. levels found no run of the lane on its GDS, because the
lane's run had not ended; alone afterwards it passes (``top-levels-1``),
and the top's power then counts the lanes' own runs: 1,424.3 mW
(``top-power-2``), against 128.6 mW in the whole run. record failed since
the run was not started with ``--record``.

Not run on these layouts: ``make handoff`` and the top's timing views.
