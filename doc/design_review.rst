Design review
=============

The plan was reviewed against the requirements before design work. Each
finding below gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Findings DR-1 to DR-18
come from the first review of the plan. Findings DR-19 to DR-24 come from a
second review of the plan and were checked against the design as built.
DR-25 and DR-26 were found during design and change the plan; each has its
row below. DR-27 to DR-32 are the findings of the review of the first full
pass, and DR-33 to DR-40 come from a separate review of the changes made for
them, which worked concrete cases through the change and reported only
faults it could show. DR-41 to DR-47 were found in closure and are not
the result of a review.
The Status column says what has been run; a covering test that has not been
run yet says so.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 24 24 16

   * - ID
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - A row of 129 candidates at P = 4 takes 33 cycles, 561 a block
       before the pipeline, and the window needs more reads than its free
       slots.
     - Rows over dx = -16P to 16P-1 (544 cycles), a 17-candidate column
       pass at dx = +16P (5 cycles at P = 4), pipeline at most 11 cycles
       (specification, "Matcher"). The column pass was later replaced by
       an edge unit (DR-25).
     - FIGURE search_cycles in both benches against the locked goal of
       560; lane bench cases against the model, which scores every
       candidate of every block.
     - Run: every lane and top bench run prints search_cycles 556 and
       checks it against 17 x 32 + ceil(17/P) and 560; tiles match the
       model in every case.
   * - DR-2
     - A 16-pixel refill beat of one line is two words in one window macro,
       so read return misses the 7-cycle bound.
     - Search-plane beats of 8 pixels of two lines, one word into each of
       two phase macros, refill before interpolator reads, one word of
       search read-ahead (specification, "Window").
     - Top bench: beat arrival at most six cycles after mret_pull at the
       lane ports.
     - Run in part: the lane bench's texture case returns beats 6 cycles
       after their pull. The bound inside the top is not observed from
       the ports.
   * - DR-3
     - rst_vin_n alone with write pointer 37 and read pointer 30 leaves a
       FIFO that reports 98 words.
     - Each reset is carried into its partner domains and both pointers
       clear together; the writer drops input and fails the field.
     - Lane bench: rst_vin_n and rst_core_n alone in mid-traffic and at
       minimum length in each cycle of a FIFO transfer.
     - Run: lane reset_vin, reset_core, reset_min; top registers. All
       pass.
   * - DR-4
     - rst_fab_n alone leaves reservations held and writes awaiting B, or
       credits late responses to new requests.
     - rst_fab_n flushes queues, reservations, write counts and buffers;
       lanes see mflush; owed responses are counted in clk_fab.
     - Top bench: rst_fab_n and rst_core_n alone during bursts, followed
       by a correct field.
     - Run: top reset_core and reset_fab, lane flush. All pass.
   * - DR-5
     - rst_apb_n between the synchronized request and its capture clears
       address and data, so the core writes 0 to register 0 of lane 0.
     - Handshake data registers have no reset; only request and
       acknowledge are reset.
     - Top bench: rst_apb_n in each cycle of a csr write crossing, and
       rst_core_n during a read.
     - Run: top registers (rst_apb_n in each pclk cycle of a lane write).
       Passes.
   * - DR-6
     - Lockup latches placed where a later clock feeds an earlier one miss
       the hazard of vin into clk_core (about -170 ps of hold at FF).
     - A lockup latch at every change of domain in a chain.
     - Shift-mode hold at SS, TT and FF in the sign-off run of both levels,
       and the scan shift simulation (first full pass).
     - Run: lane-signoff-6 passes hold in shift at SS, TT and FF
       (+6.2 ps worst over all modes); top-signoff-2 passes it too (+1.6 ps
       at FF), where top-signoff-1 missed by 6.5 ps on APB and AXI inputs.
       make scan flushes all 72 chains on lane-route-15 and top-route-17.
       Flat shift timing (measure-flat) finds the top's scan inputs short
       of hold into lane chains that start in the vin domain (listed under
       DR-10).
   * - DR-7
     - A field start between writes of tile width and stride writes lines
       past the tile buffer.
     - Shadow registers copied as one set at the first field start after
       commit, with commit-pending status.
     - Lane bench: a field start in the middle of a reconfiguration.
     - Run: lane commit. Passes.
   * - DR-8
     - An AW held at the head of one in-order queue blocks every read, and
       the lane's beats depend on its reads.
     - Beats before the request, writes granted with all beats in the
       region, separate read and write queues.
     - Top bench workload with slow tile writes on every lane, watchdog
       and search_cycles at most 560; protocol model.
     - Run: top workload (30% W ready, up to 400 cycles to each B).
       Passes; protocol model progress runs pass.
   * - DR-9
     - The 930 um clk_core trunk with RVT or LVT repeaters takes 390 to
       490 ps against 330.
     - SLVT BUFx12f repeaters 120 to 160 um apart on double-width M6, as
       planned; M6 allows no double width and the kit's extraction rules
       read a legal 0.16 um wire at the minimum width's resistance
       (runs/top-route-21.rst), so the trunk is one line of repeaters
       about 178 um apart on minimum-width M6 with delayed taps (DR-27).
     - Insertion-delay script on the routed top, flat across the
       hierarchy, at SS with the derate (first full pass).
     - Run: measure-flat on top-route-33 and lane-route-17 (the routed
       stages' extraction), SS func: clk_core insertion 626.7 ps against
       650, skew 25.1 ps in a lane and 49.7 ps over the block; TT 514.0 and
       FF 458.8 ps. Pass.
   * - DR-10
     - With muxes at each level's entries the strip registers received
       scan_clk 250 to 590 ps after the lanes' registers.
     - One clk_core/scan_clk mux at the SW corner drives the whole trunk;
       the lane has no test clock port.
     - Flat shift-mode hold across the lane boundary at FF and the
       hold-buffer report by cause (first full pass).
     - Run: measure-top on top-route-17, hold buffers 4.42% (lane
       boundary 0.30%, scan crossings 0.48%). measure-flat on top-route-17
       and lane-route-15: hold between registers passes in every shift
       session (+15.8 ps at SS), but the top's scan inputs miss hold by up
       to 125.5 ps at SS, 44.4 at TT and 38.4 at FF into the first flop of
       lane chains that start in the vin domain, whose shift clock comes
       through the lane's vin mux about 200 ps after the top's registers
       (listed). Sign-off of the top times the lane by its functional view
       and does not see these paths.

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 24 24 16

   * - ID
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-11
     - The interpolator runs two blocks behind, so 24+32P columns are in
       use, not 16+32P.
     - 168 columns a field with an 8-pixel refill slot (specification,
       "Window").
     - Lane bench case with extreme vectors in consecutive blocks against
       the model.
     - Run: lane case extreme. Passes.
   * - DR-12
     - Five field-n lines per block row give 207 MB/s, not 187.
     - Figures corrected.
     - Memory traffic count of the top bench's workload.
     - Run: the top workload prints the AXI beat counts; they are not
       compared with the 207 MB/s figure.
   * - DR-13
     - Four window macros stack to 86.4 um against the 81 um of the lane's
       north half.
     - Window columns against the north edge, line-history macros in a row
       below.
     - Floorplan check in CI (macro places and orientations).
     - Run: make check-floorplan-lane on lane-place-3. Passes.
   * - DR-14
     - The top outline only reaches 62% with a strip of about 85 um.
     - The die is set from measured areas at RTL freeze.
     - Utilization script and the die area.
     - Run: make check-floorplan-top on top-place-2 (62.2%). Passes.
   * - DR-15
     - 2% of IR drop for the top was tight while the lane drops about 0.2%.
     - 0.5% lane and 2.5% top, bumps about 40 um apart.
     - signoff ir at both levels.
     - Run: lane 0.478% (lane-signoff-8), top 2.29% with bumps 43.2 um
       apart (top-signoff-3). Pass.
   * - DR-16
     - A flat 40% outside the lane understates the video and scan ports.
     - Strip-facing ports take 40%; video and scan ports derive from the
       top's budgets plus the top's wire.
     - Flat timing across the hierarchy (make measure-flat).
     - Run on top-route-33 and lane-route-17, on the routed stages'
       extraction: every session passes (setup +0.6 ps at SS in func, hold
       +6.0 ps at FF). That extraction reads some long top paths up to 16 ps
       better than sign-off's, which failed three of them (DR-42); flat
       timing now reads the sign-off runs' parasitics, and has not been run
       so yet. Open.
   * - DR-17
     - Holding PREADY low during a lane reset hangs the processor.
     - The access completes with PSLVERR.
     - Top bench: a lane register access during rst_core_n.
     - Run: top reset_core (PSLVERR during rst_core_n). Passes.
   * - DR-18
     - Only the found vector's SAD exists, not the smoothed vector's.
     - The interpolator recomputes it from the window pixels it reads.
     - Lane bench cases on both sides of the poor-match threshold against
       the model.
     - Run: lane case threshold. Passes.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 24 24 16

   * - ID
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-19
     - rst_core_n alone after an AW and 5 of 16 W beats loses the other 11
       beats, so the slave waits for WLAST and the next burst's first beats
       are written to the old addresses. A pending AWVALID or ARVALID would
       be withdrawn.
     - Issued AXI transfers are kept out of rst_core_n: AR and AW are held
       until accepted, and an issued burst is finished with its remaining
       beats at WSTRB 0 and a correct WLAST (interface reference, "AXI4
       master").
     - Top bench: rst_core_n during write bursts, with the memory model
       checking WLAST, strobes and valid stability; protocol model.
     - Run: top reset_core (zero-strobe W beats after the reset, WLAST
       checked). Passes; protocol model.
   * - DR-20
     - A read waiting at mreq for return space blocks the tile write behind
       it; the filters stop, no space frees and the lane hangs.
     - The lane counts its own return space and presents a read only when
       the space is reserved, so the top accepts reads without a region
       check and a ready write goes first.
     - Protocol model (deadlock) and the top bench's slow-write workload.
     - Run: protocol model (25 runs of make model pass, the no-space-
       check variant fails); top workload passes.
   * - DR-21
     - A lane is not told of a clk_fab reset and waits for flushed beats,
       reads and mdone responses.
     - A registered lane input, mflush, held high by the top through clk_fab
       reset recovery; the lane drops partial bursts, clears its counts and
       fails the fields in progress.
     - Lane bench run with mflush; top bench run with rst_fab_n.
     - Run: lane flush, top reset_fab. Pass.
   * - DR-22
     - Responses owed before rst_core_n arrive after its release and are
       taken as the data of new requests of the same ID.
     - Owed R beats and B responses are counted in clk_fab, cleared only by
       rst_fab_n; after rst_core_n they are dropped and new requests wait
       until the counts are zero.
     - Top bench: rst_core_n with long memory latency across the release.
     - Run: top reset_core (owed read data returned after the reset must
       not reach a tile). Passes.
   * - DR-23
     - An asynchronously asserted reset clears one side of a crossing
       inside the setup window of the partner domain's running logic.
     - Every flip-flop clears synchronously; a partner domain takes a
       foreign reset only through a two-stage synchronizer as a synchronous
       clear, and incoming pointers pass one further stage and are blocked
       while it is high (specification, "Design rules").
     - Sign-off crossings check (the raw reset reaches only synchronizer
       chains) and the reset sweeps of both benches.
     - Run: the reset sweeps of both benches pass, and sign-off's
       crossings check passes on the final netlists (lane-signoff-6:
       reset/rst_vin_n and reset/rst_core_n; top-signoff-2: reset/rst_core_n,
       reset/rst_fab_n and reset/rst_apb_n).
   * - DR-24
     - A field cut by rst_vin_n spoils the three rebuilds it serves, but
       only the field in progress is marked failed.
     - Each ring buffer keeps a complete flag, a sequence number and a
       parity; a rebuild runs only from three complete, consecutive fields
       of alternating parity, otherwise the field fails and the previous
       tile stays (specification, "Field ring" and "Rebuild schedule").
     - Lane bench rst_vin_n run; the parity case of the model.
     - Run: lane reset_vin and reset_min (no rebuild spans a vin reset).
       Pass.

Design changes
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 24 24 16

   * - ID
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-25
     - At P = 2 the plan's column pass takes ceil(17/2) = 9 cycles after
       the 544 of the rows, and with a pipeline of up to 11 a block takes
       564 cycles against the limit of 560, so P = 2, which the plan
       accepts, cannot meet it. The column pass also needs a second copy
       of the column words.
     - An edge unit scores the candidates at dx = +16P in the last step of
       each row from the same window registers and keeps its own best,
       merged after the last row with the row pass winning ties, so the
       tie order of the specification holds. The matcher has P + 1 units
       of 32 differences (specification, "Matcher").
     - FIGURE search_cycles in both benches at P = 4; the tie and extreme
       cases against the model.
     - Run at P = 4: 556 cycles, tie and extreme cases pass. P = 2 and 3
       were run only in the unit's own test outside the repository (559
       and 557 cycles).
   * - DR-26
     - The lane is three times its planned area, so the die is 1,335 um
       wide and lane 0's chains are 1.3 mm from scan pins on the east
       edge. In func a scan input keeps a bound of one clk_core period,
       and the placed top missed it by up to 168 ps (run top-route-2's
       placement).
     - Each lane's 16 scan pins stand on the south edge under that lane,
       beside its video pins, and cross the lane on M7 to its north pins.
       The top's own chains 64 to 71, scan_mode, scan_en and scan_clk stay
       east.
     - The floorplan check (pins of chains 0 to 63 under their lane) and
       the placed top's timing.
     - Run: the floorplan check passes on top-place-4 and failed on the
       earlier placement as it should; the lane's chains now also end at
       its south edge (lane-route-8), and the top places at +43.3 ps.
       This misses the requirements' east edge for the scan pins, listed
       in the README's targets and open items.

Closure review
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 24 24 16

   * - ID
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-27
     - The top's clk_core trunk ran on M8, which the requirements keep for
       power, so the routing check of a whole top run fails; on minimum
       width M6 as a balanced tree (top-route-20) the insertion was
       653.6 ps against 650 ps.
     - One line of SLVT BUFx12f repeaters about 178 um apart on M6 and M7
       from the mux to lane 7's pin, the nearer lanes and the strip on taps,
       the nearer lanes' pins delayed by BUFx4f cells to lane 7's arrival
       (doc/implementation.rst, "Clock trees"). The lane tree was tried
       without skew on purpose, with cloned gates, inverters and a wider
       slew aim; none took more than 5 ps off the builder's 227 to 246 ps,
       and the stock tree stays.
     - make measure-flat (insertion, split, skew), sign-off's routing
       check, the floorplan check on routing layers.
     - Run: insertion 626.7 ps at SS on top-route-33, skew 49.7 / 59.2 /
       77.1 ps over the block at SS / TT / FF in func; sign-off's routing
       check passed on top-route-30 (top-signoff-5), no clock net above M7;
       sign-off's clocks check passes on top-route-33 (top-signoff-8).
       Pass.
   * - DR-28
     - The routed lane stood at 69.8% against 64%, inside a check window of
       2 under to 6 over.
     - Utilization defined once in the specification, held within one
       point on the routed layout; the lane grows to 250.8 um, the die to
       400 um.
     - make measure-lane, make measure-top; the floorplan check in CI on
       the placed levels (3 points under allowed there).
     - Run: lane 63.9% (lane-route-16), top 62.1% (top-route-30); the
       check fails at 70.2% on lane-route-15. Pass.
   * - DR-29
     - The top's drc row stood as a tool: row without being judged again
       on the final layout.
     - Judged again by the whole run; every marker of a failing rule must
       lie inside a kit macro's footprint in a lane.
     - top-signoff-5 and make measure-drc-macros.
     - Not judged yet: the drc of top-signoff-5 (top-route-30) was still
       running at its landing, top-signoff-8 (top-route-33) was stopped
       in its drc, 24 of 1,072 windows in, so that its cores could serve
       the next layout. top-signoff-9 (top-route-34): 37 M4.S.2 and 2,395
       M4.W.3 markers, all inside kit macro footprints in the lanes (make
       measure-drc-macros, DRC PASS); the row stays a tool: row. Pass as
       a tool: row.
   * - DR-30
     - The top's shift run times the lanes by their func Liberty views, so
       it does not see the lanes' scan pins or the vin-domain chain heads.
     - The sign-off command takes one view of a hardened block per corner,
       not per mode (its [[macro]] has one lib); flat timing of both modes
       at every corner stands in and fails on a miss (README, "Open
       items").
     - make measure-flat, part of make signoff.
     - Run on top-route-33, on the routed stages' extraction: both modes
       pass at SS, TT and FF. Open until flat timing has run on the sign-off
       parasitics (DR-42).
   * - DR-31
     - The layout pictures showed the power mesh or wires, not the
       floorplan.
     - scripts/floorplan_picture.py: macros by kind, cells by unit, the
       trunk and the pins, no grid.
     - make pictures.
     - Run on lane-route-16 and top-route-30. Pass.
   * - DR-32
     - Repair removed all but 164 of the 1,664 buffers at the lane outputs,
       so lane outputs drove up to 33 fF and the lane-to-strip paths lost
       up to 90 ps (top-route-29).
     - The buffers are kept from repair.
     - Flow and sign-off setup at SS.
     - Run: top-route-30 flow setup -4.0 ps, sign-off setup -8.9 ps at 7
       ends and slew 331.5 ps at 16 lane output pins (top-signoff-5). The
       cause lay inside the lane (DR-41); with its outputs buffered, sign-off
       passes electrical and has no lane output among its failing ends on
       top-route-32 and -33 (top-signoff-7, -8). Closed.
   * - DR-33
     - Timed against each lane's clock pin, the lanes' scan inputs move off
       the mean arrival that the locked shift budget of 5 ns counts from.
     - The reference stays at the mean arrival.
     - sign-off's sdc check.
     - Run: sign-off could not read that SDC (top-slack-28); reverted.
       Closed.
   * - DR-34
     - The lane-pin reference needed more hold delay, and hold repair's
       HB4xp67 chains (3.2 times slower at SS than at FF) broke the scan
       inputs' func bound of one clk_core period by 92 to 125 ps flat.
     - Eighteen BUFx2 cells (2.3 times) ahead of every lane scan input in
       place of repair's chains.
     - make measure-flat, ss func path-delay group and shift hold.
     - Run on top-route-30: no HB cell left on those inputs, hold passes;
       the bound still fails by 58.5 ps, since the lanes' own hold cells
       add up to 161 ps. Twelve cells and a 10 ps hold margin at those
       inputs (top-route-32): the bound passes flat (+8.9 ps at SS) and the
       least shift hold at FF against the lane's view is 94.2 ps; sign-off
       fails no lane scan input (top-signoff-7, -8). Closed.
   * - DR-35
     - The tap delays are counted on the trunk's own wire values while the
       later stages estimate otherwise, and see the lanes up to 60 ps apart
       at global route.
     - None yet; the routed lanes stand within 14 ps at SS.
     - make measure-top (hold buffers by cause).
     - Run: lane-boundary hold buffers 1.81% of cell area on top-route-33,
       all hold buffers 5.19% against 7%. Open, low.
   * - DR-36
     - Delay cells speed up more than wire from SS to FF, so the nearer
       lanes come early at FF.
     - Accepted within the skew budget.
     - make measure-flat, skew over the block at every corner and mode.
     - Run: 77.1 ps in func and 107.4 ps in shift at FF against 120 ps
       (top-route-33). Pass, with little margin.
   * - DR-37
     - The tap loop ends after four rounds with no check of the result.
     - The flat skew checks judge the result.
     - make measure-flat.
     - Run: pass on top-route-33. Open as a weakness of the stage.
   * - DR-38
     - With the lane tree at 249 ps against the plan's 230 ps, the
       insertion keeps little margin.
     - The single line takes 20 ps off the trunk.
     - make measure-flat.
     - Run: 626.7 ps against 650 ps on top-route-33. Pass.
   * - DR-39
     - The CI floorplan check runs on the placed lane (62.2%), which a one
       point window fails.
     - The placed check allows 3 points under; the routed check one point.
     - make check-floorplan-lane, make measure-lane.
     - Run: placed lane 62.2% passes as placed and fails as routed. Pass.
   * - DR-40
     - The routing-layer check reads the flow's text only.
     - It reads every clock and trunk layer setting too; the routed wires
       are judged by sign-off's routing check.
     - The floorplan check; sign-off routing.
     - Run: the check fails on top-route-26's M7-M8 trunk setting and
       passes now. Pass.

   * - DR-41
     - The lane drove its strip-facing outputs from the registers' inverters
       deep in the lane: its view gave mreq_addr[17] 31.9 fF of its own
       wire and 280 ps of slew at no load, and the top's sign-off failed the
       slew limit at that pin of all eight lanes (found in closure,
       runs/top-route-31.rst).
     - A buffer at every strip-facing output pin of the lane, as csr_rdata
       had (flow/lane/settings.tcl).
     - The lane view's output slews; sign-off electrical and slack at both
       levels.
     - Run: worst output slew at no load 85.2 ps (lane-route-17);
       lane-signoff-10 SIGNOFF PASS; top-signoff-8 electrical passes.
       Closed.
   * - DR-42
     - The routed stages' extraction and sign-off's differ: the flow read
       scan_in[69] of top-route-33 4.96 ps over its bound and sign-off 11.14
       ps under, and a timing probe gives both figures from the two SPEF
       files alone (found in closure).
     - Flat timing reads the sign-off runs' parasitics once the runs are
       shown to have judged the present DEF (scripts/same_layout.py). The
       cut resistances that sign-off sets before it extracts were set in
       the flow too, and left its extraction unchanged (same SPEF), so the
       flow still repairs on its own extraction.
     - make measure-flat; the next whole top run.
     - Open: the routed repair still aims at the flow's extraction; an ECO
       stage that times on sign-off's parasitics is the next step.
   * - DR-43
     - The clk_fab to pclk crossing's synchronizers and the top's own scan
       inputs need hold delay in shift at FF close to their bound of one
       clk_core period in func at SS: top-signoff-8 failed hold by 8.3 ps
       at 8 ends and setup by 11.1 ps at 3 (found in closure).
     - Hold repair's delay cells named in LVT, whose SS delay is 1.78
       times their FF delay against 1.97 in RVT; the top's own scan inputs
       keep a 5 ps hold margin. Repair took none of the LVT cells and built
       hold from BUFx2 and BUFx4 (top-route-34).
     - Sign-off slack on the next top layout; make measure-top.
     - Run: top-signoff-9 on top-route-34 is SIGNOFF OPEN (drc alone),
       slack +7.5 / +9.9 ps, but hold buffers take 8.31% of the cell area
       against 7%; 8.24% on top-route-36. The trial top-route-37, with RVT
       HB cells and the clk_fab mux of DR-44, passed sign-off's slack
       (+11.9 / +9.8 ps) at 5.35%, and its flat timing failed setup by
       4.1 ps at axi_wstrb[9], a combinational output path that carries
       HB cells for shift hold at the port. With axi_wstrb a register
       (commit 6ee8a28), RVT HB cells and DR-45 to DR-47, top-route-45
       takes 4.52% and passes flat timing in all six sessions; its whole
       sign-off run top-signoff-11 passes slack (+14.4 / +7.7 ps).
       Closed.
   * - DR-44
     - The placer put the clk_fab mux 230 um from the clk_fab pin and from
       the strip tap that feeds its scan_clk input: its unbuffered input
       took 203 ps at SS and the AXI read-data registers were clocked
       106 ps after the mean that the AXI inputs are timed from, so hold
       repair gave up at 317 ends (top-route-35, found in closure).
     - The mux is placed 2 um east of the strip tap and clk_fab comes down
       from its pin through trunk repeaters (flow/top/cts.tcl).
     - The clock-tree stage's hold check, which fails the layout.
     - Run: top-route-36 passes every stage's setup and hold checks, and
       sign-off's slack (top-slack-36).
   * - DR-45
     - With RVT HB hold cells, lane 0's scan outputs broke their func bound
       of one clk_core period at SS by up to 10.6 ps: the lane takes about
       390 ps, and the HB cells that shift hold at FF needs cost 2.6 to
       2.8 ps at SS for each ps at FF (top-route-38, found in closure).
     - Four LVT BUFx2 cells behind every lane scan output, which cost
       2.3 ps at SS for each ps at FF (flow/top/place.tcl); make
       measure-top counts them as hold buffers.
     - The clock-tree stage's setup check; make measure-flat.
     - Run: top-route-45, every scan output meets its bound; flat timing
       passes. Closed.
   * - DR-46
     - The placer put the pclk mux 300 um east of the strip tap that feeds
       its test clock and 190 um east of most of its registers; in shift
       the pclk registers came 203 ps at FF after the clk_fab registers
       that feed their synchronizers, and hold failed there by 17.2 ps
       within the crossing's func bound (top-route-41, found in closure).
     - The pclk mux is placed 2 um west of the strip tap, its test clock
       input on the tap, and pclk comes to it from the port buffer through
       trunk repeaters (flow/top/cts.tcl), as for the clk_fab mux
       (DR-44).
     - The global-route stage's hold check.
     - Run: top-route-45 passes every stage's setup and hold checks.
       Closed.
   * - DR-47
     - The global routes' estimate put the strip's clock about 90 ps later
       than the routed extraction (top-route-37 and top-route-43), and hold
       repair padded lane-to-strip paths that the extraction then found
       82.8 ps short of setup at 163 ends (top-route-43, found in closure).
       Before global routing, the kit's single figure for signal wires read
       the long wires between the strip and the end lanes 19 to 25 ps slow
       (top-route-40).
     - Global-route estimates read the kit's extraction rules, and a last
       setup pass that only sizes cells follows the incremental routes;
       before global routing signal wires are estimated at M4 and M5
       (flow/top/global_route.tcl, flow/top/settings.tcl).
     - The routed stage's setup check.
     - Run: top-route-45, the extraction reads -0.2 ps before the routed
       repair (-82.8 ps on top-route-43) and +10.8 ps after it. Closed.
