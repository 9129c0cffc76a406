============================
Chameleon-VPE design review
============================

The plan was reviewed before any design work by reviewers who had no part in writing it and were given only the
requirements and the plan. They worked concrete cases through it step by step, recomputed its budgets, and reported
only faults that they could show with a failing case. The plan was corrected for every finding, and the corrected
plan was reviewed again in the same way. The first twelve rows are the first review's findings and the next six the
second review's cases. The next three rows were found later by the project's own models, checks and runs, the row
after them is the review of the narrow coefficient access that the routing study led to, the next row is a finding
of a later routing study with the pin change that followed it, and the next row was found by a probe run of the
testbench. The next eight rows are the review of the floorplan revision after the first full pass (four rows) and
a review of what the first full pass landed (four rows), and the last two rows are the reviews of the RTL change
made after the freeze and of a trial store arrangement of form B. All fixes are part of the Chameleon-VPE
specification, and each finding is covered by a testbench run, a model, a flow check or a run record. Six findings
are still open, as their rows say.

A finding is high when it loses or corrupts data, hangs the block or misses a target, medium when it breaks an
internal budget, a check or a test procedure, and low when it removes a margin.

.. list-table::
   :header-rows: 1
   :widths: 16 7 31 30 16

   * - finding
     - severity
     - failing case
     - fix, or reason for none
     - covering test or run
   * - The second tone of a fabric beat misses the latency.
     - high
     - A peer beat of tones 2n and 2n + 1 is the last sample of both. At 14 cycles for tone 2n, tone 2n + 1 is read
       three cycles later and leaves at 17.
     - The read address is registered on the store-write edge, and the shift and saturation feed the output
       register. The tones leave at 12 and 15 at the worst synchronizer phase.
     - latency
   * - A release by the smallest write count stops at the count wrap.
     - high
     - At release tone 470 the local line wraps into the next symbol. Its count becomes the smallest, never passes
       the release count, and every line stalls.
     - Tone r is released when (w\ :sub:`k` - r) modulo 2,048 lies from 1 to 512 for every line.
     - line_ahead, Murphi store model
   * - Lines lock onto different symbols after a reset.
     - high
     - The local line leaves reset at tone 40 of symbol 8 and a peer at tone 252 of symbol 7. They resume at
       symbols 9 and 8, and every tone mixes two symbols unseen.
     - Every beat carries the symbol number modulo 4, and the store aligns all lines to one target symbol after a
       reset, discarding older symbols.
     - reset_core, Murphi store model
   * - A core reset alone doubles the peer credits.
     - high
     - A peer FIFO is empty and its sender holds all 16 credits. A core reset announces 16 more, and the sender
       later sends 32 beats into 16 entries.
     - FIFO pointers and credit counters are reset by ``fab_rst_n`` alone, credits are announced only after a fab
       reset, and each beat returns exactly one.
     - reset_core, Murphi credit-link model
   * - A framing error hangs the block or releases stale samples.
     - high
     - A peer beat of tones 200 and 201 carries ``tlast``. The line restarts at the next symbol and stalls at tone
       200, while the release waits for tone 200 of the old symbol.
     - The line's remaining tones are filled with zeros and the error is counted. The line resumes at its next
       tone-0 beat.
     - framing_local, framing_peer
   * - The fabric FIFOs do not fit at the east end of the logic band.
     - high
     - The band's east end offers 0.102 mm\ :sup:`2`, and the FIFO flip-flops alone take 0.113 mm\ :sup:`2` at
       depth 16.
     - A fabric column along the east edge, beside port 0 of the peer stores, is sized from the cell area. The
       outline follows from the first synthesis.
     - placement run record
   * - FIFO words cross between ``fab_clk`` and ``core_clk`` without a bound.
     - medium
     - Timed as synchronous, the nearest edges are 0.44 ns apart. Cut by a clock group, the paths lose the bound
       that sign-off requires.
     - The storage-to-read-register paths are listed crossings with a maximum delay of one ``core_clk`` period and
       no hold check, and the read registers sit beside the storage.
     - signoff --early in CI
   * - A reset of one FIFO side makes a Gray pointer jump.
     - medium
     - A fab reset clears the write pointer from 13 to 0 while the core side still reads it, sees 19 or 2
       entries, and pops stale words.
     - The FIFO reset reaches both sides from ``fab_rst_n`` and is released through each side's own synchronizer.
     - reset_fab, four-state reset simulation
   * - The spine carries too many through wires.
     - medium
     - With all lanes at one crossing, about 320 wires pass beside row 3, half of its tracks before any lane net.
     - The lanes lie along the spine beside the stores that feed them. About 130 signals run its length, and
       global route sets its width.
     - global-route congestion map (runs placement_2, routability_2 to routability_6, route_1, route_2,
       release_1_0, release_1_2, release_1_4); still open, since the global route of the layout of record (form
       B) overflows by 1,896 tracks after the tree, most of it in the logic band (run release_1_4)
   * - The insertion estimate is low, and shift mode has no budget.
     - medium
     - The farthest ``clk0`` is about 2.9 mm of wire from ``core_clk`` and 3.0 mm from ``scan_clk``, about 3 ns
       at ss against 3.3 ns.
     - Every domain is budgeted in every mode from the port that clocks it, and the core and scan trunks are
       designed.
     - insertion-delay and skew report
   * - The port-1 pins lie on three faces of each macro.
     - low
     - ``clk1`` and ``addr1[1:0]`` lie on the read edge and ``addr1[8:7]`` on the port-0 edge.
     - The pin sides are taken from the LEF. Every port-1 control pin lies within 91 um of the east end, which
       faces the spine.
     - floorplan check in CI
   * - The read-pin load limit binds the capture distance.
     - low
     - Each read pin allows 27.6 fF, about 120 um of met3, where the plan allowed 150 um.
     - The capture flops sit within 100 um of their read pins.
     - electrical check of the full sign-off run
   * - A peer line that misses the start of a symbol hangs all four lines.
     - high
     - At tone 200 of symbol 0, ``fab_rst_n`` is held for 25 us and the peers' tone-0 beats of symbol 1 are lost.
       The peers fill symbol 0 and restart at symbol 2, the release waits for tone 0 of symbol 1, and the peers
       may not write tone 0 of symbol 2 before it is read. A truncated symbol hangs in the same way when its early
       tone-0 beat is dropped.
     - A fab reset starts alignment. A tone-0 beat one or two symbols ahead fills the lost symbols with zeros (the
       d rule), and the early tone-0 beat of a truncated symbol is kept to start the next one.
     - reset_fab, framing_peer, Murphi store model
   * - Start-up alignment combines symbols four periods apart.
     - high
     - Lines 0, 2 and 3 take symbol 0 and stall at the write-ahead limit. Line 1 starts four symbols later, again
       with number 0, and the release combines its symbol 4 with symbol 0 of the others, with no error counted.
     - Lines never stall during alignment, and alignment ends only when every line has started and all show one
       symbol number. The target is the symbol after it.
     - startup, Murphi store model
   * - Tones are released without room at the outputs, and two local entries are too few.
     - high
     - Reads in cycles 1, 4 and 7 give results in 9, 12 and 15. If ``m_line_tready`` falls in cycle 9, the third
       result is lost from a two-entry buffer. Reserving an entry before each read would allow two reads in nine
       cycles, 2,304 cycles per symbol. The fabric FIFO has the same gap when credits run out.
     - A tone is released only with room at both outputs. The local buffer has four entries and counts tones in
       flight, and the fabric egress reserves FIFO beats at each odd tone.
     - backpressure, workload
   * - Asynchronous reset assertion corrupts logic that is still running.
     - high
     - ``axi_rst_n`` falling just before a core edge during a coefficient write lets the core take the write
       enable with some address bits cleared. ``core_rst_n`` can change the pop enable in the setup window of
       read-pointer flops reset by ``fab_rst_n`` only, and ``fab_rst_n`` clears core-side pointers under running
       core logic.
     - Every reset is asserted and released on its domain's clock in func mode. ``fab_rst_n`` reaches the core side
       through its own synchronizer, and minimum pulse widths clear both pointers before either side leaves reset.
     - four-state reset simulation, reset_core, reset_axi, reset_fab
   * - Credits announced right after ``fab_rst_n`` can be lost.
     - medium
     - The fabric pulses ``m_fab_credit`` from the first edge after the reset while the block's counters are still
       held by their synchronizer, so about two credits per destination are lost for good. The other direction
       fails alike.
     - Every side counts credits from at most 8 ``fab_clk`` cycles after the rise and announces its own from cycle
       16 on.
     - Murphi credit-link model, startup, reset_fab
   * - Capture mode sets no order between ``scan_clk`` and the controller pulses.
     - medium
     - The register domain's ``scan_clk`` edge can come before, between or after the two core pulses, and an edge
       while a controller still selects ``scan_clk`` is a third capture pulse.
     - The tester holds ``scan_clk`` low until both controllers have given their pulses, then pulses it once, and
       raises ``scan_en`` while it is low.
     - clock-controller netlist simulation
   * - Alignment by the newest symbol number combines symbols four periods apart after a false tone-0 mark.
     - high
     - Found by the store model. The peers start at symbol 1 and the local line at symbol 0, so the target is 2. A
       false tone-0 mark in the rest of the local symbol 0 reads as two lost symbols, and the local symbol n then
       meets the peers' symbol n + 4 for good, with no further error counted.
     - Alignment ends only while every line shows one symbol number, which assumes, as the stores do, that the
       lines' symbol starts lie within one symbol period.
     - Murphi store model, startup, reset_core
   * - The local output marks are unknown until the first beat.
     - low
     - Found by the four-state reset simulation. ``m_line_tuser`` and ``m_line_tlast`` were loaded from the lanes'
       idle tags whenever the port was free, and were never reset.
     - The marks are reset and change only with a beat.
     - four-state reset simulation
   * - The channels beside the macro rows lack vertical tracks for the design's wiring.
     - high
     - Found by the routing study. At 45% starting utilization the west margin, spine and fabric column are 325 um
       wide, about 1.8 m of vertical track over the rows, while the placed design needs about 1.9 to 2.2 m of
       vertical wire past the rows (1.70 m of half-perimeter length). The plan counted about 130 signals along the
       spine, and 430 to 760 nets cross each row's midline.
     - Open. Spreading cells over the gaps, sparser met4 straps and a 1.5 ns slew limit lowered the overflow by
       about 10%. With the coefficient stores' port-0 access tied off, as a bound, the overflow fell from 59,628
       to 25,573 GCells. The access is therefore replaced by a narrow bus to port registers at each coefficient
       store's port 0, in place of the 46-bit access bus and 192 read-back wires (next row). With it, gaps held to
       what their wiring needs and the placer's routability mode off, the overflow is 30,180 GCells. The routing
       guides show the rest to be the lanes' own wiring where lanes 0 and 1 lie side by side in the spine: 447 of
       the 537 wires at row 2's mid-height, against about 400 tracks. Stacking the lanes in regions made it
       three times worse, and a spine 60 um wider, as a bound below 45%, still left 13,892 GCells over the east
       column. The next change reduces the lanes' wiring or the wiring between the spine and the fabric column,
       or changes the floorplan's rules, and goes through this review. A placement density of 0.60, which keeps
       the spine's and the fabric column's cells out of the gaps, has since brought the overflow to 18,745 GCells,
       and the line outputs in a gap of their own (last row) to 14,549. A smaller lane netlist, the fabric units
       in a placement region and wider gaps did not reduce it, since at 45% the channels narrow with the cell
       area while the buses between the columns do not. Holding the store pin cells at their pins and closing
       the gaps to other logic gave 12,989 GCells before the tree but 21,179 after it (run routability_5). The
       layout was finished with the overflow, and its router violations and antenna, DRC and LVS misses follow
       from it (run route_1). Soft blockages over the gap ends, which keep the lanes and the fabric units out
       of them, and gaps of 38.86 um in place of 31.96 brought the trial route to 5,585 GCells (run
       routability_6). After the tree the flow's route of that floorplan overflows by 11,983 GCells, most of it
       vertical on met2 in the spine and the fabric column, against 16,076 before (run route_2). Three
       quarters of what lies over the macros is on nets whose cells global placement split between two gaps
       across a macro, and moving the small split groups to the gap of their connections brought the route after
       the tree to 9,996 GCells (run routability_7).
     - runs routability_2, placement_3, routability_3, routability_4, routability_5, routability_6, route_1,
       route_2, routability_7
   * - The narrow coefficient access changes when and how a coefficient access reaches its store.
     - high
     - The port registers the issue, so a write reaches port 0 one cycle after the sequencer decides it. Checked
       against the read of the same cycle, as before, a write decided while tone t is released meets the read of
       t in the next cycle. A core reset after the third beat leaves every port with half a frame, which an issue
       left over from before the reset would write. A read whose capture edge comes after ``scan_en`` has risen
       takes the macro's unknown output. A write held for one release could meet the next one.
     - The issue is decided from the release that the sample store makes in the same cycle, whose read meets
       the write, and a held write goes one step later. A release during the earlier beats reads the old word,
       since port 0 is not yet selected. Releases are at least three cycles apart, so a held write issues in a
       cycle without a release and is held at most once. A core reset clears the sequencer and the issue
       registers, and a pending request is sent again from its first beat, so a partial frame never reaches a
       store. A capture that meets ``scan_en`` needs no fix: in shift the chip select is held off and the capture
       flops take their chain input, and in capture mode an unknown capture reaches only the test response,
       since every read reloads the capture flops and test mode ends with a reset. Whether the change closes
       enough of the routing gap is open.
     - The coefficients run sweeps writes across the read of their tone while tones are released every three
       cycles, and the ``read_write_apart`` assertion of every coefficient port fails it on a write that meets a
       read, which the data check alone would accept, and its final sweep holds a write to each store by the
       read of its address. The reset_axi run drops a request inside its frame, and the reset_core run resets
       the core inside one (last row). The scan shift simulation and the four-state reset
       simulation cover the capture flops. The routing result is not yet known.
   * - The gap south of sample store 0 cannot hold the line ports' registers with the write registers there.
     - medium
     - That gap holds the write registers of sample store 0 and the port registers of coefficient store 1, and
       the plan also put the line ingress and egress at its west end. Its west 250 um were about 80% full in
       their placement rows, and in one placement ten line ingress registers found no site.
     - The line outputs enter through the gap north of sample store 0, which holds no store's port 0, and the
       line egress sits at its west end. The line inputs, clocks and resets keep the south gap. The output
       registers stay at their pins, so the 4.4 ns budget of the west ports is unchanged.
     - run routability_4 (trial 23, trial global route from 18,745 to 14,549 GCells), the floorplan check in
       CI (pin sides)
   * - The register file can take a coefficient-window access in the core domain's first cycle in reset.
     - medium
     - ``core_rst_n`` falls 0.5 ns after a ``core_clk`` edge that is not an ``axi_clk`` edge. The core domain is
       in reset from the second edge after it (``s_line_tready`` is low from there), but ``s_axil_awready`` and
       ``s_axil_wready``, raised at the axi edge before, stay high, and a write to the coefficient window is
       taken at the next axi edge, one core cycle into the reset. A read is taken the same way. When the port
       falls just after an axi edge, the ready raised at the edge at which the reset takes effect is taken two
       core cycles into it. The accesses complete after the reset with the right word, but the rule that the
       register file holds its ready low for the window while the core domain is in reset is broken.
     - A ready raised at one axi edge is taken at the next, so the register file must see a core reset two core
       cycles before the core logic enters it. The core reset synchronizer has four flip-flops, the core logic
       takes its reset from the fourth, and the register file sees the reset from the second until the fourth
       rises. With three flip-flops and the view from the second, a window access is still taken one cycle into
       the reset when the port falls just after an axi edge. A core reset now takes effect at the fourth
       ``core_clk`` edge after the port changes, two cycles later than before.
     - reset_core, which before its traffic lets ``core_rst_n`` fall at every cycle from three before a window
       write or read is presented to after its response, so both phases of ``axi_clk`` meet the start of the
       reset, and whose port monitor fails any window handshake from the edge after the core domain enters reset
       to the edge at which it leaves.
   * - The clock paths are too deep for the insertion limits in either floorplan form.
     - high
     - Before routing, the trees of run cts_4 measured core 4.35, axi 3.55 and fab 3.30 ns at ss, with skew 0.75
       and 0.67 ns. Their stages add up to about 4.0 ns (port 0.15, trunk 0.44, controller 0.57, root and route
       buffers 0.99, repeaters and splitters 1.17, tap 0.13, two leaf levels 0.54), and routing added 0.33 to
       0.47 ns, so a clean route alone cannot meet 3.3 ns, and delay cells in steps of 0.5 ns cannot balance to
       0.6 ns.
     - Each domain's path is budgeted stage by stage from measured ss delays. The trees are built by the flow's
       own hook down to every register and both clock pins of every store, with leaves of at most 0.09 pF and
       levels of inverters, and balanced with delay cells of 0.15 to 0.5 ns. Insertion and skew at ss after the
       tree gate detailed routing. Hubs of at most 0.3 pF share trunks of strong inverters from the root. After the
       tree of form B every domain meets insertion and skew in every mode at ss, tt and ff on estimated wires
       (form_b_13: fab 2.90 ns and core 3.08 ns in func at ss). On the routed, extracted layout of release_1_2
       skew meets 0.6 ns in every domain and mode (core 0.521, fab 0.375 ns at ss), but the latest sink at ss in
       func and capture misses: core 3.404 ns against 3.3 and fab 3.119 ns against 3.0 (means 3.108 and
       2.899 ns). Open: routing adds about 0.3 ns to the latest sinks, more than the tree's margin.
     - runs/clock_budget.rst, form_a_1, form_b_1, form_b_2, form_b_7, form_b_12 and form_b_13 (record
       floorplan_revision),
       ``make check-insertion`` on the tree database and on the extracted layout (run release_1_0)
   * - Form B puts the fab domain behind the east column.
     - high
     - fab_clk enters on the east edge. In form B the 3,538 fab sinks lie in the band, about 0.7 mm of trunk behind
       the east column, where form A has them beside the pin. At about 0.6 ns per mm this adds about 0.6 ns to a
       domain that measured 3.30 ns against 3.0, and neither overflow nor placed timing with ideal clocks shows it.
     - Insertion at ss in every domain and mode after the tree is a criterion for the choice of form, beside
       overflow and placed timing. Both forms were carried through the tree. Form B's fab domain is 0.52 ns later
       in func than form A's (3.76 against 3.24 ns), and earlier in shift. Form B was kept for its 38% lower
       overflow, its placed slack and its other domains. With the later trees and fab_clk on the line of the fab root
       the fab domain takes 2.90 ns in form B after the tree (run form_b_13), and 3.188 ns at its latest sink on the
       routed layout (mean 2.894 ns, run release_1_0). Open: 0.19 ns over the limit at ss.
     - form_a_1, form_b_1, form_b_7, form_b_12 and form_b_13 (record floorplan_revision), release_1_0
   * - With only pin registers in the gaps the logic region is too dense.
     - high
     - The core outside the stores is 1,014,571 um2, 27% of it gaps and margins. Gaps holding only about 35,000 um2
       of pin-bound registers leave the logic region at about 57% at the start of placement and about 64% after
       the repair that the tree adds, against a placement density of 0.60.
     - A gap segment also holds the cells whose nets end only in that segment, and the cut table gives each
       logic region's density at the start and after repair. Where no width fits, the demand is cut in the RTL
       under the freeze rule. The channel heights are set from the calibrated table. The RTL now sends each coefficient
       store's words one per cycle, which takes 96 read wires out of the channels (record rtl_freeze). The held cells of
       each segment are spread along it to a local density of 0.35. Open: the band is at 0.664 after the
       estimated repair, one channel cut is over its tracks (86 nets over 84), and the global route after the tree
       overflows by 1,565 tracks, 708 of them in the band, whose vertical tracks are nearly spent at 0.679 after
       the tree (run form_b_13). The detailed route of that layout leaves 4,118 of its 6,547 violations in the band
       where the gap between store rows 2 and 3 meets it (run release_1_0).
     - ``make check-cuts`` (the cut table), form_b_1, form_b_2, form_b_7, form_b_12 and form_b_13 (record
       floorplan_revision)
   * - Form B's east pins do not fit the gap mouths at the present pitch.
     - low
     - The east mouths of four gaps and two margins total 204.8 um. At 2.72 um they take about 73 of the 150 east
       pins.
     - The east pins of form B stand on met3 tracks at least 0.68 um apart, spread over the east mouths of the
       six channels.
     - the floorplan check in CI (pin sides, and east pins in the mouths for form B)
   * - Sign-off holds the stores' address and mask inputs to 1.5 ns.
     - low
     - The store's view gives its other inputs 0.5 ns, and its delay tables end at 0.04 ns, but the address and
       mask pins were listed as pins that no cell can meet and held to the design's 1.5 ns, while the flow
       repaired them to 0.5 ns. The margin between the two was given away on an extrapolated view.
     - The run-time copy of the store's view that the flow and the sign-off command read gives these pins
       0.5 ns in place of 0.04 ns, and the listing is removed.
     - electrical check of run release_1_0, in which the stores' address and mask inputs are held to 0.5 ns and
       24 of sample store 0's ``addr0`` pins miss at tt (0.82 ns), which stands in signoff/pending
   * - Mutant 23 of the sign-off command survives.
     - medium
     - The mutant keeps the sample store's release flag from clearing. When a release was decided in the cycle
       before the core domain enters reset, all ten stores read port 1 at tone 0 at the first edge inside the
       reset. Every reader is held in the same reset, so no output changes and no bench that watches the ports
       can see it, and the sign-off command refuses a bench that reaches inside the design.
     - The store-read simulation binds a monitor into every store and holds port 1 to the release rule of the
       specification: all ten stores read together at one address, at least three edges apart, each tone after
       the last or tone 0 after a reset, and never at an edge inside the core reset. It fails on the mutant's
       RTL (tone 0 read inside the core reset at core edge 69,318 of reset_core). The design is unchanged, and
       the sign-off command still counts the mutant as a survivor (29 of 30, against a bar of 26).
     - ``make check-store-reads``, part of ``make checks`` in CI
   * - The leaf nets of the clock trees are overloaded.
     - medium
     - In route_2, 2,559 of 8,149 clock pins see up to 389 ps of slew at tt against 150 ps.
     - The tree budget sets leaves of at most 0.09 pF behind a ``clkbuf_16``. After the trees of commit 3a696e9
       on form_b_1's placement, the worst clock slew at tt is 125 ps, and no pin is over 150 ps. On the extracted
       layout of release_1_0, 4 of 8,034 clock pins exceed it, by up to 9.9 ps (159.9 ps at fabric ingress FIFO
       registers). Open: those four pins.
     - runs/clock_budget.rst, the clocks check of run release_1_0
   * - The build stamps hash the input paths as well as their content.
     - low
     - A build folder used from a checkout at another path runs every stage again, and a later session gets the
       folder back only under a new checkout.
     - Stamps name each input relative to the build folder or the checkout, and the flow's copies of the
       constraints source the file of the checkout that runs the stage.
     - one build folder used from two checkout paths, in which the second reported synthesis up to date and a
       changed constraint file ran it again
   * - The coefficient capture after the freeze relies on releases three cycles apart.
     - low
     - The review of the RTL change that sends each coefficient store's words one per cycle worked a full-rate run,
       release gaps of one to four cycles, a coefficient write to the tone being read, a core reset at every
       offset inside a tone, scan shift and capture, and the lanes' unused loads. It found no fault. The capture
       holds a tone's word for three cycles, and only the release spacing of the sample store keeps the next read
       from overwriting it. A later change that broke the spacing would mix coefficient halves without a check
       beside the capture.
     - The spacing is a rule of the specification, and the store-read monitor holds every port-1 read at least
       three edges after the last. The review's simulation of the old and the new capture and lanes side by side
       gave 4,200 equal results, and 3,489 mismatches with the phase of the high half moved.
     - ``make check-store-reads``, the bench and mutants of the sign-off command (record rtl_freeze)
   * - Port buffers of the fabric outputs stand in the band, far from their pin-side registers.
     - high
     - A review of a trial store arrangement for form B (the four sample stores in the west column turned MY and
       R180, the five coefficient stores in the east column) found the output port buffers, which the flow adds
       after the region map, left in the band: ``m_fab_tdata[0]``'s register sat in its channel segment at
       x = 1,351 um and its buffer in the band at x = 999 um, with the pin at the east edge. Each such bit
       crosses its channel's mouth and middle three times where the cut table counts one, which matched the
       router's overflow in the north margin and in the gap between rows 4 and 5 (run form_b_3). The review also
       found that the trial put the coefficient ports, whose read-back registers spread along 400 um of channel,
       into the east channels that the fabric wires cross.
     - A new cell that connects a port and one channel segment joins that segment, across the closed mouth at
       the east ends too, and a cell moved into its region goes to the point nearest the centre of what it
       connects. The trial arrangement was built with this fix and overflowed by 20,786 tracks over the east
       column's coefficient ports (run form_b_5), so form B keeps its store places. The floorplan check now also
       holds each row's orientation.
     - the floorplan check in CI, runs form_b_3 to form_b_7 (record floorplan_revision)
