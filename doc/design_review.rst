Design review
=============

The plan was reviewed before any design work, by reading and hand calculation, against the requirements alone.
Each finding below gives the failing case that the review worked through, its severity, the change that followed, and the test or run that now covers it.
The later findings come from the first placement, and the last group from a second review of the resets and the register port.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - Block K has one branch, in slot 1, and it mispredicts. After the select, slot 1 is still live and never resolved, so K is never freed and, after ``ENTRIES`` such mispredicts, ``alloc_ready`` stays low for good.
     - serious
     - The select marks the selected slot resolved, and the free check reads the masks after that edge, so the entry is freed in the cycle after its select.
     - bench run ``test=review``: more than ``ENTRIES`` single-branch mispredicts in a row, every entry reused
   * - O2
     - X mispredicts in cycle 0 and Y, older, in cycle 2. If ``alloc_ready`` rose after X's restore, a block of X's corrected path would be accepted while Y's select is in flight, and Y's select would never see it.
     - serious
     - ``alloc_ready`` is registered from the intake mispredicts, the qualified pending vector, the select register, the restore-start flag and ``restore_valid``, so it stays low until the last restore in flight has been presented.
     - bench runs ``test=review`` and ``test=meet``: ``alloc_ready`` checked low in cycles 2 to 6 of every mispredict
   * - O3
     - K's slot 0 mispredicts and slot 2 is squashed. K is freed and allocated again, and a late resolution of the old K's slot 2 frees or restores the new K.
     - serious
     - The back-end rule is stated by age in the interface specification (Back-end rules): no resolution for a squashed block, a younger slot of the squashed block, or any block allocated after it.
     - bench run ``test=review``: the bench's traffic obeys the rule, and in-flight stale resolutions are checked to be dropped
   * - O4
     - With a select every cycle nothing is allocated, so at most 4 x ``ENTRIES`` restores can run back to back, and a figure over a fixed 1,000-cycle window could never reach 1000.
     - serious
     - The restore rate is measured over one run of back-to-back mispredicts on distinct live branches, each older than the last, and scaled to a thousand cycles.
     - bench run ``test=workload``: ``FIGURE restore_per_kcycle``

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The output registers sit behind clock gates whose enables are low during reset, so their synchronous reset never acts and stale data stays on the restore port with its valid low.
     - serious
     - Every clock-gate enable of a register with a reset also takes the synchronised reset.
     - bench run ``test=reset``: restore and repair data checked zero during and after a reset in mid-restore
   * - L2
     - An allocation accepted in the cycle before a select is dropped, but its number is not reported, so the back end may later resolve the reissued number with a stale mispredict.
     - serious
     - The number held in the allocation register is ORed into the squash mask of the select. Both are register outputs, so the select path is unchanged.
     - bench run ``test=meet``: the dropped number is expected in ``squash_mask``
   * - L3
     - The spare clusters call for MUX2 cells, and the ASAP7 library has no MUX cell.
     - serious
     - The MUX2 spare is an AO22x1 with an INVx1 on its select, placed together. It counts as one MUX2 in the spare report and as two gates against the B0 budget.
     - spare-cell placement and the spare-cell report of the placed design
   * - L4
     - A reset of the ``clk`` domain clears the fill stages, and beats that the fetch unit sent during reset are lost with no ready to tell it.
     - serious
     - The fill pipeline has no reset, and ``fill_out`` follows ``fill_in`` by exactly two cycles, reset or not.
     - bench run ``test=fill``: data checked through both resets
   * - L5
     - A ``reg_rst_n`` pulse shorter than a ``clk`` period resets and releases the ``clk`` half of the handshake before the ``reg_clk`` half sees a reset, so the aborted request is performed and its acknowledge lost.
     - serious
     - The ``clk`` half's reset asserts from ``reg_rst_n`` directly and is released only after the ``reg_clk`` domain's synchronised reset has released, resynchronised into ``clk``.
     - bench run ``test=regreset``: a short pulse in mid-handshake, the aborted write never appears
   * - L6
     - A0 built with exactly 1.5% spares falls below 1.5% once B0 uses some, while B0 is held to the same limits.
     - minor
     - B0 draws only on the extra clusters beside its targets, so the grid clusters keep 1.5% after B0.
     - spare-cell report of A0, and of B0 once the metal-only change exists

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - 5,000 um2 of cells cannot hold the flops alone as SDFHx1 (0.36 um2 each), and the platform bars the ``xp`` cells, so a 148 by 123 um die would start near 58% utilization, not 46%.
     - serious
     - The core is derived from the synthesised area, with every flop counted as SDFHx1, plus the SRAM area, divided by 0.46.
     - floorplan step and the floorplan check in CI (utilization)
   * - B2
     - Two rows of three mirrored SRAM pairs with 8 um channels are 74 um wide, more than the east half of a 148 um die.
     - serious
     - The x budget is west band, matrix guide and SRAM rows in one width, derived in the plan.
     - placed floorplan and its layout picture
   * - B3
     - The SRAMs obstruct M1 to M4, so M4 pins in front of a row cannot reach the logic, and the east edge would use 90% of its usable tracks.
     - serious
     - Pins in front of the SRAM rows go on M6 over the macros, and the snapshot and repair inputs take those positions. M4 pins are used only in front of the datapath band.
     - pin placement script and the floorplan check in CI (pin sides and layers)
   * - B4
     - A read address launched from registers beside the SRAMs puts about 140 um of wire into the select cycle, an estimated 1,160 ps against 1,111 ps.
     - serious
     - The selected number is registered beside the matrix, and the address crosses the die in the following cycle.
     - placed timing at SS
   * - B5
     - Each SRAM channel is 8 by 33.6 um and closed at the die edge, so grid clusters outside it leave its far end beyond 20 um.
     - minor
     - One spare cluster lies at mid-height in each channel.
     - spare-cell placement and its distance figure

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - At the first converged placement the select loop missed 1.111 ns by 220 ps at SS. The qualification of each pending bit by its valid bit and live-slot mux, and the buffering of one pending bit to all 92 rows of the plane, took 376 ps before any age comparison.
     - serious
     - The pending vector is registered already qualified, from the same next-state terms that load the valid and live masks, in four copies of 23 rows each and a fifth for the select. The ports behave as before.
     - placed timing at SS (runs/place_first.rst) and every bench run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Blocks 0 to 20 are in flight when ``rst_n`` falls for 20 cycles. Every entry is freed with no squash, while the back end queues resolutions behind the low ``resolve_ready``. After the release the fetch unit allocates block 0 again, the queue drains, and a stale mispredict of the old block 0, slot 1, restores the new block 0.
     - serious
     - The interface specification (Back-end rules) now states that a ``clk`` reset cancels every block allocated before it, and that the fetch unit and the back end discard those blocks and their queued resolutions before ``resolve_ready`` rises again. The unit is unchanged, since it knows a block only by its number and cannot tell a stale resolution from a current one.
     - bench run ``test=reset``: blocks 0 to 20 with a mispredict in flight and four resolutions held through a 21-cycle reset, then block 0 allocated again. A pin monitor fails any resolution for a block allocated before the last ``clk`` reset. It catches a resent resolution only for a number not yet reused, and it fails ``+test=reset +stale_resolution`` (tests/cases/stale_resolution.sh).
   * - S2
     - The core half of the register handshake took the output of its ``reg_rst_n`` reset synchroniser, which falls asynchronously, straight into the synchronous reset of ``core_acknowledge`` and the access enable in the running ``clk`` domain. A fall inside their setup window can resolve differently in different flops, so that an access is half performed.
     - serious
     - Both reset inputs of the core half pass two more ``clk`` flops before any synchronous reset or enable uses them, so the core half enters reset two ``clk`` edges after ``reg_rst_n`` falls. Zero-delay simulation cannot show metastability. The fault lies in the structure, a synchroniser output feeding synchronous logic with no flop between, and the timing and crossing checks at layout read the new structure.
     - bench run ``test=regreset``: ``reg_rst_n`` falls at 60 points, 0.25 ns apart, across a write of ``clear`` with ``count_enable`` 0, and each write is performed completely or not at all, with both outcomes seen. Crossing and timing checks of the placed design.
   * - S3
     - A ``clk`` reset after ``reg_ack`` of a ``CONTROL`` write, with ``reg_req`` still high, reset ``core_acknowledge``. The request was then performed again after the reset and wrote ``count_enable`` a second time, and the interface specification stated this repeat as intended.
     - serious
     - ``core_acknowledge`` belongs to the register port's reset and holds while the ``clk`` domain is in reset, so the write happens once and ``CONTROL`` keeps its reset value afterwards. The specification (Register handshake) now gives this rule and the outcomes of an access that meets the start of a ``clk`` reset or waits through one.
     - bench run ``test=reset``: ``rst_n`` low for four cycles while the request is held four ``reg_clk`` cycles after ``reg_ack`` with new write data. ``CONTROL`` reads 1, the counters count and ``reg_ack`` stays high. A second phase sweeps ``rst_n`` across the ``clk`` side of a write. Both fail on the register port before this change.
   * - S4
     - The history rebuild was said to be undefined without the twelve history lengths and the path update rule.
     - none
     - Already given in the interface specification (Snapshot and repair metadata, History rebuild): L(t) of every table, the fold with its outgoing bit at L(t) mod W, the bit order, and the path update from the path bits, the direction and the target hash. A sentence now says that these are the predictor's definitions and the unit follows them. The RTL and the reference model agree with the text.
     - bench run ``test=vectors`` with the reference model's vectors, and the model's own tests

Power grid review
-----------------

The grid derived from the drop budget was reviewed by reading and hand calculation against the requirements, the plan (Floorplan, Estimates and margins, Power grid) and the integration notes (Supply), with the straps, vias and free tracks read from the database of grid 6 in the run record *Power grid from a drop budget*, the drop check's voltage and current files of that grid, and the wiring of the first clean run.
The strap widths and spacings (0.216 um on the SRAM M5, and 1.6 um straps 1.0 um apart on M8 and M9) and the cut spacing and enclosure of the new arrays meet the LEF and the DRC deck as far as they were worked through by hand, and every bump feed point lies on a strap of its own rail.
No flow run, routed block or DRC run with the new grid was available at the review, so every failing case below is a calculation.
The grid was later routed in runs/closure_grid.rst and released in runs/release_1_0.rst and runs/release_1_1.rst, and the sign-off's drop check judged the release 1.1 blocks of both revisions in runs/power_ir_1_1.rst.
The last column gives what those runs show for each finding, and what none of them shows.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The plan's routing headroom rests on block averages of the old grid's global routing and on drawn metal. Counted as tracks lost to the 72 nm space that wide metal needs, the core straps take 16 to 18% of the M5 tracks and 14 to 17% of M6, not 14 and 12%. M4 is not counted, yet every M2 to M5 stack leaves a 0.104 by 0.024 um M4 pad on its rail, so 990 of the 2,970 M4 tracks in the core now meet a pad every 2.7 um instead of every 10.8 um. In 10.8 um tiles over the middle of the west half (x = 10.8 to 97.2 um, y = 10.8 to 129.6 um), the first clean run's wires filled 58% of the M4 and 51% of the M3 track length on average, and 74% and 64% at the 90th percentile. In that run, 14,351 of the 64,305 nets have a wire on M3 to M7 on or within spacing of a new supply shape (17.7 mm on M3, 34.5 mm on M4, 16.7 mm on M5, 9.8 mm on M6 and 8.0 mm on M7), and 7,604 of them belong to the age matrix and the entry table. All of them must be routed again, around the select loop that already misses setup at SS by 6.4 ps. The SRAM straps cost little, because M5 and M7 carried only 3% and 2% of their track length over the SRAMs.
     - serious
     - Partly closed. Take the grid through placement and routing before its drop figures count as the flow's, and compare global-route usage over the matrix guide and setup on the select loop with the first clean run. If either is worse, keep the core M5 at 5.4 um over the matrix guide, use 2.7 um only in the east half where the SRAM clock buffers lie, and judge the drop again. Give the track shares in the plan as blocked tracks, M4 included. The grid is routed and the plan gives the blocked tracks, but the usage over the matrix guide has not been compared, and the core M5 at 5.4 um over the guide has not been tried.
     - runs/closure_grid.rst routed the grid with no global-route overflow and no detailed-route violation after the last pass (45,340 after the first, against 35,898 in the first clean run). Global-route usage rose on every layer, M4 from 46.4 to 48.4% and M5 from 36.2 to 45.4%, but the record gives it for the whole block only, and the repair buffers of the heavier estimate added 6% of demand there, so the grid's own share over the guide cannot be read from it. The select loop missed setup there by 2.9 ps at sign-off (6.4 ps in the first clean run) and met it by 3.1 ps after the ECO stage of runs/release_1_0.rst and runs/release_1_1.rst, whose A0 blocks have no router or DRC marker.
   * - G2
     - The adopted figure (2.37% on ``VDD``) comes from the first clean run's cells, pins, clock tree and hold buffers with only the grid replaced. The worst logic cells of grid 6 are hold and clock buffers in the east channel of each SRAM row (``hold17500`` at 15.5 mV on ``VDD``, ``sram_clkbuf_5`` at 11.7 mV on ``VSS``), 1.1 mV under the worst SRAM. A new run moves the east pins, the placement, the tree and the hold repair, and the margin left to the plan's own aim of 2.5% is 0.9 mV (4.4 mV to the specification's 3%).
     - minor
     - Closed. Count the grid as met only on the drop check of a block routed with it, and use the 2.5% aim as the gate for that run.
     - runs/power_ir_1_1.rst: the sign-off's ``ir`` check on the release 1.1 A0 block gives 2.370% (16.6 mV) on ``VDD`` at the SRAM ``gen_snapshot[5]`` of the south row, 0.9 mV under the aim, and 1.689% (11.8 mV) on ``VSS`` at ``sram_clkbuf_5``, on 90.70 mW. The B0 block gives 2.369% and 1.684% at the same places. The worst ``VDD`` point is still an SRAM and not a hold or clock buffer.
   * - G3
     - The plan says each SRAM's M5 straps carry the current at most 5 um to an M6 pair and sizes them for about 1.5 mV. With an offset of 1.2 um and a pitch of 10.8 um, the ``VDD`` M6 straps lie 1.6, 12.4 and 23.2 um above the SRAM's lower edge, and the fourth pair falls on the upper edge, where only its ``VSS`` strap is kept. The upper 10.4 um of every SRAM is therefore fed on ``VDD`` from below only, and the check's own M5 currents in ``gen_snapshot[5]`` put 2.1 to 2.8 mV on that run. The voltage file gives each SRAM one figure near its centre (y = 19.104 um in the south row), and that figure is the reported worst (16.57 mV), so the SRAM's upper M4 pins, 0.2 to 0.5 mV lower by the same currents, were not what was judged.
     - minor
     - Open. Put the SRAM grid's M6 pairs on the core's M6 levels, every 5.4 um. The rows lie 2.7 um (south) and 1.74 um (north) above a core level, so this takes one SRAM grid for each row. No M5 run then exceeds about 4.5 um, the M5 to M6 crossings double, and the east pins lose no track that the core's M6 in the channels does not take already (G4).
     - none. No run has tried the aligned M6, and every routed block keeps three M6 pairs per SRAM. The sign-off's check of the release 1.1 block still gives the SRAM one figure near its centre (``gen_snapshot[5]`` at y = 19.104 um, runs/power_ir_1_1.rst), so the upper pins are still not judged.
   * - G4
     - The plan and the grid script say the 384 east pins of each SRAM row need all but about 34 of the row's 420 M6 tracks. The row is 33.6 um tall and holds 523 M6 tracks at 64 nm inside the span that pin placement uses. Pin placement sets aside every track within one pitch of any M6 strap in the block, and the core's M6 pairs every 5.4 um, which run through the channels and west of the rows, take 75 of those tracks in the south row, against 41 for the SRAMs' own three pairs. Grid 6 leaves 407 tracks free in the south row and 421 in the north row, so 23 and 37 are spare.
     - minor
     - Closed for the count, which is corrected in the plan and the grid script. Putting the SRAM M6 on the core's levels (G3), which would free 448 and 449 tracks, is open.
     - Pin placement passed with grid 6 in runs/closure_grid.rst, at commit ``ecad0a1``, and in every run since, where the SRAM M6 every 2.16 um had stopped it with FLW-0910 (runs/grid_budget.rst). No record gives the free or spare track counts.
   * - G5
     - The plan says no rail runs more than 1.35 um from a via stack. The SRAM grid's 1.08 um halo removes the core M5 straps that fall in it, so the channel from x = 155.2 to 163.3 um keeps only its pairs at 158.8 and 161.5 um, and its cells from the halo edge at 156.2 um run up to 2.7 um to a stack. The channel from 103.4 to 111.5 um loses its east ``VDD`` strap in the same way. The worst logic cells of grid 6 lie in the first of these strips (``hold17500`` at x = 156.5 um), but only 0.2 mV under the cells beside the strap (``clkbuf_leaf_678_clk_regs`` at 158.5 um), so their drop comes from the path above the rails (G6).
     - note
     - Closed. The plan now gives up to 2.7 um at the halo edges. No strap was added.
     - runs/power_ir_1_1.rst: on the release 1.1 A0 block the worst ``VSS`` point is ``sram_clkbuf_5`` at x = 156.816 um, between the halo edge and the pair at 158.8 um, at 1.689%, and the worst ``VDD`` point is an SRAM. The record gives only the worst point of each rail, so the share of the rails in that drop is not shown.
   * - G6
     - The budget gives 9 mV to the path from the bump pads through the M8 and M9 mesh to the SRAM corners, and 7 mV to the straps, stacks and SRAM pins below the mesh, on a hand figure of 0.35 ohm for 20 mA. Grid 6's voltage file shows the split the other way round. The median ``VDD`` drop of the cells in 10.8 um tiles is 2.4 mV in the tile of the bump at x = 166.76 um, y = 44.64 um, and 13.8 to 14.8 mV in the four tiles of the south-east corner, so the path from the bumps to the corner takes about 12 mV, while the worst SRAM is only 1.1 mV under the hold buffers beside it. A bump that feeds a half plane of 1.35 ohm/sq from the edge of its 16 um pad (8 um) out to 25 um gives (1.35 / pi) ln(25 / 8) = 0.49 ohm, or 9.8 mV at 20 mA, nearer the measurement than 0.35 ohm.
     - minor
     - Partly closed. The plan's budget now gives 12 mV to the mesh, with the half-plane figure and the voltage map. Any further change is sized against that term. The reading of the routed block by tile is open.
     - none yet. No record reads the routed block's voltage file by tile. The drop maps in the run records are pictures, so the split between the mesh and the straps is known only from grid 6 on the first clean run's block.
   * - G7
     - The plan says M8 and M9 take as much metal as the rules allow, and that a ``VDD`` and ``VSS`` strap must stay 2.6 um apart on centres where a bump's pad lands. Neither the LEF, the DRC deck nor the bump model sets 2.6 um. It is the 1.6 um strap plus the 1.0 um wide-metal space, and it keeps the first grid's strap positions, so the feed points still land on straps. M8 allows 2.0 um, and a 2.0 um pair at 1.0 um spacing every 6.0 um covers 67% of the layer against 59% now.
     - note
     - Closed. The plan and the grid script now give the feed points as the reason. The straps stay 1.6 um.
     - nothing to run. The straps stayed 1.6 um in runs/closure_grid.rst and in every run since.
   * - G8
     - The integration notes (Supply) still give the level above the first grid: eight straps per rail at a 21.6 um pitch, their left edges, and a bump on every second strap. Grid 6 has 30 ``VDD`` straps (centres 10.16 to 166.76 um) and 31 ``VSS`` straps (7.56 to 169.56 um) at 5.4 um, with a bump on every eighth. The sign-off configuration's bump comment calls 43.2 um the multiple of the 5.4 um pitch nearest 50 um (48.6 um is nearer) and says a 16 um pad lands on one strap, where it now spans three straps of each rail and the model feeds one. The grid script's comment gives each SRAM about 9 mA and 16 times the logic's current density, where the plan gives 7.1 mA and 12 times, and the workload's SRAM power is 4.98 mW (7.1 mA).
     - minor
     - Closed. The bump comment and the grid script's comments are corrected, and the bump comment says that one fed strap is the pessimistic case. The Supply section of the integration notes now gives the 30 ``VDD`` and 31 ``VSS`` straps of grid 6 at 5.4 um and the bumps on every eighth strap.
     - runs/release_1_2.rst: the abstract's M9 pins give 30 ``VDD`` straps (10.16 to 166.76 um) and 31 ``VSS`` straps (7.56 to 169.56 um), 1.6 um wide at 5.4 um, from y = 2.151 to 144.729 um, as the Supply section states.
   * - G9
     - The denser core straps multiply the cuts that are narrower than their strap (V4 on the 0.12 um M5, V6 on the 0.544 um M7, V7 on the 1.6 um M8). The first clean run's DRC listed them as stock classes (4,037 V4.M5.AUX.2, 210 V6.M7.AUX.2, 2,400 V7.M8.AUX.2). Grid 6 has 26,994 core M2 to M5 stacks, 1,054 M6 to M7 arrays and 1,257 M7 to M8 arrays, against 7,440, 208 and 208 in the first clean run, so these counts will grow several times while no new class is expected. The SRAM's M4 to M5 cuts are now as wide as the 0.216 um strap and meet V4.M5.AUX.2.
     - note
     - Partly closed. No change to the grid. Expect the larger counts when the DRC of the routed block is compared with a stock block's classes. No new class has appeared, and the counts themselves are not recorded.
     - The drc check of the A0 block passes in runs/closure_grid.rst, runs/release_1_0.rst and runs/release_1_1.rst, and that of the B0 block in runs/release_1_1.rst, with no marker beyond the classes that stock blocks break too, so the new arrays bring no new class. runs/release_1_2.rst counts 13,057 V4.M5.AUX.2, 1,158 V6.M7.AUX.2 and 29,318 V7.M8.AUX.2 on the 54 of 270 windows that the deck ran on. The first clean run's counts have no window count, so the growth is not given as a ratio.

C0 power recovery
-----------------

The plan for revision C0, which gates idle register banks and removes hold-repair cells at their cause, was reviewed against the RTL, the flow and the release 1.2 records before any C0 work.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Gating the entry table on the allocation and resolution decodes stops ``valid``, ``live`` and ``resolved``, which also load on this cycle's select and squash. A selected branch is never marked resolved, squashed entries stay valid, and after ``ENTRIES`` mispredicts ``alloc_ready`` stays low (O1 again). Putting the select and squash into the enables instead puts a gate's setup into the select loop.
     - serious
     - No gate's enable depends on this cycle's select or squash. Registers whose next state does (``valid``, ``live``, ``resolved``, the band copies, the select and squash registers) stay on the free clock, and no gated register has a reset.
     - the C0 bench, all twelve runs, among them ``test=review``; the mutant that holds an entry gate's enable low is caught by ``test=meet``
   * - P2
     - Moving the select registers that address the SRAMs beside the SRAM rows puts about 140 um of wire into the select cycle, which B4 ruled out. A0's worst path already ends at ``select_hash`` beside the south row.
     - serious
     - Every register loaded at the select edge stays inside the matrix guide, and the address crosses the die in the next cycle.
     - C0 runs 2 and 4 (runs/c0_cts_first.rst), on the placement that moves the select registers into the select guide after global placement; run 6 is routed as a measurement (runs/c0_route.rst), and its select loop still misses setup at SS by up to 31 ps before the ECO stage; the select path's routed picture is not drawn
   * - P3
     - The bench is locked and cannot reach inside the design, so no bench assertion on a gate or on a new multicycle path can be written. A mutant that only opens a gate more often changes power, not function, and survives.
     - serious
     - C0 adds no multicycle or false path. Survivors that only open a gate are listed with that reason, and one that closes a gate when its registers must load is a listed miss.
     - the mutants check of ``signoff/hru_c0.toml``; the README lists its verdicts
   * - P4
     - The kit's hold cells ``HB1xp67`` to ``HB4xp67`` match ``*xp*`` in A0's don't-use list. Freeing them there changes A0's tree and routing, so release 1.2 no longer rebuilds. A count target could also be met by merging buffer chains without removing any cause.
     - serious
     - C0 has its own don't-use list and flow settings. The hold target is the area of the hold-repair cells, with their count given.
     - A0 rebuilds equal to release 1.2 by the checks of the release record; the C0 hold figures in runs/c0_measure.rst
   * - P5
     - Building C0 inside ``make signoff`` puts its detailed routing (about 30 GB) beside the A0 and B0 sign-offs, which already ran out of 47 GB with three sign-offs side by side.
     - serious
     - C0 has targets of its own (``make c0-synth`` to ``c0-cts``, ``c0-grt``, ``c0-route``, ``c0-finish``, ``c0-eco`` and ``make signoff-c0``), outside ``make signoff``, and its routing is to run alone. The release run is to be split at a stage boundary by plan.
     - open: the targets exist, but no release run has built C0 yet
