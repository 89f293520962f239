Melaleuca-HRU implementation plan
=================================

Melaleuca-HRU is the branch history rewind unit of a server core, one per core.
It keeps a 512-bit history snapshot and 256 bits of repair metadata for every fetch block in flight.
When a branch resolves as mispredicted, it rebuilds the predictor's history as it stood just after that branch and returns it together with a repair packet.
You implement it as one flat block, ``hru``, in ASAP7 at 900 MHz, with twelve ``fakeregfile_128x64`` two-port SRAMs.
The port-level behaviour is specified in the interface specification (Melaleuca-HRU interface).
This plan covers the structure, the clocks, the floorplan and the budgets behind it.

Targets
-------

==========================  ==================================================================
target                      value
==========================  ==================================================================
core clock ``clk``          900 MHz (1.111 ns) at SS, 0.63 V, 100 C; hold met at SS and FF
register clock ``reg_clk``  250 MHz (4.0 ns), asynchronous to ``clk``
modes                       ``func``, and ``shift`` with both clocks at 100 MHz
uncertainty                 30 ps setup, 8 ps hold, 5% on-chip variation
throughput                  one allocation, four resolutions and one restore start every cycle
restore latency             at most 6 cycles from the resolve pins
outline                     rectangle 1.2 wide to 1 tall, 46% starting utilization
routing                     signals M2 to M7, power M8 and M9
Vt mix                      SLVT at most 32% of cells
static IR drop              3% per rail, with 1.5 mW per SRAM
spare cells                 1.5% of instances, a cluster within 20 um of every cell
==========================  ==================================================================

RTL freeze
----------

The RTL is frozen at commit ``460496b``, which retimed the register handshake's resets after the second review of the plan.
The runs through the clock tree and routing asked for no further RTL change, since their misses were mended in the flow.
A later RTL change needs a reason from a report, a review or a failing test, and the run record or review row that gives it.
Release 1.3 changes the register handshake once more, because the bench's sweep of a ``clk`` reset across a counter read failed on the frozen RTL (runs/release_1_3.rst).

Units
-----

======================  ============================================================================================
module                  contents
======================  ============================================================================================
``hru``                 top level and the two-stage fill pipeline
``hru_intake``          four resolve ports, intake registers, per-entry decode
``hru_age_matrix``      age matrix in flops, qualified pending registers, oldest-pending select, squash vector
``hru_entry_table``     valid, branch, live and resolved masks, pending slot and target, select and squash registers
``hru_alloc``           allocation port registers, free-entry offer, SRAM write stage
``hru_snapshot_store``  eight snapshot and four repair SRAMs behind ``hru_sram_1r1w``
``hru_rebuild``         rebuild of the 36 folded histories, path history and head pointer
``hru_repair``          repair-packet generation
``hru_restore_out``     restore context, start flags and the clock-gated output registers
``hru_regs``            register port on ``reg_clk``, handshake crossing, control and counters
``hru_clock_gate``      wrapper of ``ICGx1_ASAP7_75t_R``
``hru_sync``            two-flop synchroniser
``hru_reset_sync``      reset synchroniser, asynchronous assert and synchronous release
======================  ============================================================================================

Pipeline
--------

A resolution at the pins in cycle 0 passes these registers.

====  ===============================================================================  ==========================================
edge  restore path                                                                     allocation path
====  ===============================================================================  ==========================================
1     intake registers at the west edge                                                allocation registers in the SRAM channels
2     qualified pending vector, with slot, direction and hash                          SRAM write, entry valid, age-matrix update
3     selected entry, squash outputs, updated valid and live masks
4     SRAM read address sampled straight from edge 3, restore context and start flags
5     rebuilt history and repair packet in the gated output registers
====  ===============================================================================  ==========================================

The select of cycle 2 reads the whole age matrix and the entry masks, and its result updates the same masks at edge 3.
This loop is the one path that cannot be pipelined, since the next select has to see this cycle's squash.
The pending vector is therefore registered already qualified, from the same next-state terms that load the valid and live masks, so the loop starts at a flop and not at the live-slot mux.
Each of the four bands of 23 matrix rows has its own copy of that register, and a fifth copy drives the select, so no pending bit fans out across the whole plane.
The selected number is registered beside the matrix at edge 3, so the wire across the die to the SRAMs lies in the following cycle.
The restore leaves in cycle 5, one cycle under the limit of 6.

Clocks and resets
-----------------

===========  =======  ========  =========  ==========================================================================
clock        port     ``func``  ``shift``  sinks
===========  =======  ========  =========  ==========================================================================
``clk``      clk      1.111 ns  10 ns      every flop but the register front end, 24 SRAM clock pins, the clock gates
``reg_clk``  reg_clk  4.0 ns    10 ns      register front end and its synchronisers
===========  =======  ========  =========  ==========================================================================

Mode ``func`` holds ``scan_en`` at 0.
Mode ``shift`` leaves it free and times it as a port with that mode's 4 ns budget, so the ``scan_en`` tree to every scan flop and clock-gate test enable is bounded.
Both resets are asserted asynchronously and released through ``hru_reset_sync`` in their own domain.
Every other flop has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous reset.
The ``clk`` half of the register handshake is reset by both domains.
Its reset asserts from ``reg_rst_n`` through the asynchronous clear of a synchroniser in ``clk``, whose data input is the ``reg_clk`` domain's own synchronised reset.
That reset and the ``clk`` domain's own reset each pass two more ``clk`` flops before they reach the handshake's synchronous logic, so neither can change inside its setup window.
The access and the acknowledge that it sets stop once the first of the two ``clk`` reset flops is low, so no access is performed after the edge at which the reset clears the registers that it reads and writes.
The handshake's acknowledge belongs to the register port's reset and holds while the ``clk`` domain is in reset, so a ``clk`` reset never repeats a finished access.
The age matrix, the SRAM write registers and the restore context have no reset, because valid bits qualify all of them.
The fill pipeline has no reset, so that a reset of the core loses no fill beat.

The crossing between ``clk`` and ``reg_clk`` is a four-phase request and acknowledge, each through ``hru_sync``.
The request's address and data and the acknowledge's read data are held stable while the synchronised handshake signal is high, so they cross as qualified data.

The output registers of the restore and repair ports are split into eleven groups of at most 64 bits, each behind its own clock gate.
A gate's enable is the OR of its own copy of the restore-start flag, the same flag one cycle later and the inverted reset.
No enable is driven from the select logic directly.
The enables remain timing endpoints without any exception.

Sizing
------

``ENTRIES`` sets the number of blocks in flight and moves the size most, through the age matrix of ``ENTRIES`` x (``ENTRIES`` - 1) / 2 flops and its select plane.
The throughput does not depend on it.
The first synthesis at 80 entries gave the figures below, and ``ENTRIES`` was then set to bring the cell count nearest 48,000 (runs/synth_sizing.rst).

=======  ======  ============  =============  ========
entries  cells   matrix cells  flops          area um2
=======  ======  ============  =============  ========
80       46,054  17,977        8,518          9,409
90       46,989  16,822        9,630          9,802
92       48,843  17,585        9,892          9,974
96       50,545  19,133        10,382         10,369
=======  ======  ============  =============  ========

The cells include the twelve SRAMs and the area includes their 3,302 um2 of Liberty area.
With 92 entries the matrix holds 4,186 pair flops, and the select plane compares 92 pending bits for each of 92 entries in one cycle.
The qualified pending copies added later bring the flop count to 10,264 in synthesis.

Floorplan
---------

The core area is the synthesised standard-cell area, with every flop counted at the area of SDFHx1, plus the SRAM area, divided by 0.46.
The floorplan step computes it from the synthesis result, so the outline follows the netlist.

=========================  ===========================================
figure                     value
=========================  ===========================================
standard cells             7,621 um2, with 10,264 flops at SDFHx1 size
SRAMs                      12 x 8.36 x 33.6 um = 3,371 um2
core at 46%                169.344 x 142.56 um (24,142 um2)
die, with 2.16 um margins  173.664 x 146.88 um (25,508 um2)
=========================  ===========================================

The core is 1.19 wide to 1 tall and the die 1.18, rather than exactly 1.2, because both sides are snapped to the row height and the placement grid.
The specification's outline at RTL freeze is a die of at most 25,524 um2, the die of the netlist frozen then, and the floorplan check holds every run within it and to 1.2 wide to 1 tall within 2%.
In x, the two SRAM rows take 6 x 8.36 um plus three channels of 8.1 um and halos, about 77 um at the east edge.
That leaves about 92 um for the west band (10 um) and the guide of the matrix and entry table, which is 80 by 114 um and starts about half full.

The data flow sets the plan.
The intake registers, squash outputs, register front end and synchronisers lie in a band along the west edge, under their pins.
The age matrix and the entry table lie in a square guide in the middle of the west half, because the select loop crosses the whole matrix in every cycle.
The first fill stage lies in a band along the south edge and the second along the north edge, and the bus between them runs over the west half on M5 and M7.
The twelve SRAMs lie in the east half in two rows of six, flush with the north-east and south-east corners of the core.
Each row is three mirrored pairs whose pin edges face a shared channel of about 8 um.
The allocation registers that launch the SRAM write inputs are placed in these channels.
The datapath band between the rows holds the rebuild, repair and output registers, next to the east pins.

The SRAMs obstruct M1 to M4, so the east pins in front of the SRAM rows are on M6 and reach the logic over the macros.
The 768 snapshot and repair inputs take those positions because they feed the SRAMs anyway.
Pins in front of the datapath band are on M4 and M6.
The south and north pins are on M5 and M7.

Estimates and margins
---------------------

The flow repairs timing on estimated wires until detailed routing, so the estimate must not be lighter than the extraction.
On the first clean run, the select loop met setup by 3 ps at global routing and missed it by 97 ps once routed and extracted.
Comparing 2,839 nets of the age matrix and the entry table between the two showed the cause: nets with over 2 fF of estimated wire extracted 1.17 to 1.20 times the estimate, while short nets extracted slightly less.
The flow therefore takes the platform's layer capacitances times 1.2 (``WIRE_CAP_SCALE``) in every estimate, from placement to global routing, so that repair sizes the long matrix nets for the load they will have.
Buffering aims 20% under the 320 ps slew limit (``SLEW_MARGIN``), and hold repair keeps 10 ps (``HOLD_SLACK_MARGIN``), 2 ps over the specification's 8 ps.

Power grid
----------

The grid is sized from a budget for the static drop, which the specification limits to 3% of the 0.7 V supply (21 mV) on each rail.
The grid aims at 2.5% (17.5 mV), so that the routed block keeps some margin over the grid experiments it was sized on.
The drop is judged by the sign-off's drop check (``ir``), on the power of the testbench's workload run with ``clk`` at 1.111 ns at the typical corner.
The check takes each SRAM at its own Liberty power on that run, about 5 mW, and adds nothing to it.
That is above the specification's 1.5 mW per SRAM, so a drop within 3% at the Liberty power is within it at 1.5 mW too.
The supply is fed at a model of the chip's flip-chip bumps, not over every strap.
Each rail has a bump every 43.2 um across and every 57.6 um along its M9 straps, which is one bump per 2,500 um2, as on a 50 um square array, and each bump's 16 um pad feeds its strap at three points.
That gives VDD 8 bumps over the block and VSS 12.

The sign-off's power check gives 90.7 mW on the workload for the released block, or about 130 mA on each rail (runs/power_ir_1_1.rst).
The twelve SRAMs take 59.7 mW (85 mA) of it, about 7.1 mA each over 8.36 x 33.6 um, while the logic takes 44 mA over the rest of the core, about 2 uA per um2.
So the current is 12 times denser over an SRAM than over the logic, and six SRAMs (43 mA) sit in each east corner, 20 to 35 um beyond the nearest row of VDD bumps.
The first clean run dropped 13.5% on VDD with 1.5 mW added to each SRAM, and its average drop over the block was already 2.9%, so the whole grid was too weak and not only the SRAM corners (runs/clean_first.rst).

The budget splits the 17.5 mV as follows:

==============================================  =========  ===========================================================
part of the path                                budget     what sets it
==============================================  =========  ===========================================================
bump pads, M9 and M8 mesh to the SRAM corners   12 mV      strap width and pitch on M8 and M9
M7 to M5 straps and their via stacks            2.5 mV     strap pitch on M5 to M7, cuts at each crossing
M5 to the M1 and M2 rails, or to SRAM M4 pins   1.5 mV     M5 pitch and width
margin                                          1.5 mV
==============================================  =========  ===========================================================

The sign-off takes the kit's sheet resistances: 1.27 ohm/sq on M1, 0.83 on M2, 0.46 on M5, 0.38 on M6 and 0.40 on M7 to M9, with 17.2 ohm for each V2 and V3 cut, 11.8 for V4 and V5, 8.2 for V6 and V7 and 6.3 for V8.
M8 and M9 carry no signals, so they take most of their area.
Each rail gets a 1.6 um strap every 5.4 um on both layers, 1 um from the other rail's, which keeps the first grid's strap centres under the bump model's feed points.
Straps of 2.0 um would be allowed, and would add 13% of metal, but they would move the straps off the feed points.
That is 30% of each layer for each rail, or 1.35 ohm/sq for current in either direction, where the first grid had 5.4 ohm/sq on M9 and 2.7 on M8.
A bump that feeds a half plane of 1.35 ohm/sq from the edge of its pad (8 um) out to a corner 25 um away gives (1.35 / pi) ln(25 / 8), about 0.5 ohm, or 10 mV for the 20 mA that each of the nearest bumps feeds into its SRAM row.
The voltage file of the adopted grid in runs/grid_budget.rst agrees, read by tile in the design review (Power grid review, G6): the cells under a bump drop about 2.4 mV, and those in the south-east corner 14 to 15 mV.

Each SRAM has its own macro grid over its full area, joined to the M4 supply stripes below and the M8 straps above.
M5 and M7 take a pair every 2.16 um, but M6 only three pairs, because the 384 east pins in front of each SRAM row need 384 of its 523 M6 tracks to reach the logic over the SRAMs, and the core's M6 in the channels already takes 75.
So each SRAM's M5 straps carry its current up to 10 um to the nearest M6 pair, and they are 0.216 um wide, nearly twice the core's, to keep that run near 2 mV.
The logic is fed by M5 pairs every 2.7 um, M6 every 5.4 um and M7 every 10.8 um.
With M5 every 2.7 um, most rails run at most 1.35 um from a via stack, and up to 2.7 um at the edges of the SRAM halos, which matters most at the clock and hold buffers in the SRAM channels, the hottest cells of the block.
Counted as blocked tracks, the straps take 16 to 18% of the M5 tracks, 14 to 17% of M6 and about 13% of M7, where global routing of the first clean run used 36 to 39% of M5 and M6 and 20% of M7.
The via stacks from M2 to M5 also leave an M3 and an M4 pad on every rail under every M5 strap, so a third of the M4 tracks meet a pad every 2.7 um, in the middle of the matrix, where the first clean run's wires filled 58% of M4 and 51% of M3.
This is the grid's main risk, so the first flow run with it was to be judged on global-route usage over the matrix and on setup of the select loop before it was routed (see the design review, Power grid review, G1, for what the runs show).

The grid was chosen on the first clean run's routed block, with only its grid replaced and the sign-off's drop check run alone (runs/grid_budget.rst).
Each SRAM was taken at its own Liberty power in these runs, with 0.001 mW added, which the limits of the time needed to let the check run.

==============================================================================  ======  ======
grid                                                                            VDD     VSS
==============================================================================  ======  ======
first clean run: M9 21.6 um, M8 10.8, M7 21.6, M5 and M6 10.8, SRAM M5 2.16      13.5%   7.6%
M8 and M9 5.4 um, M7 10.8, SRAM M5, M6 and M7 2.16                               3.52%   2.87%
and M5 and M6 5.4 um                                                             2.84%   2.47%
and M5 and M6 5.4 um, M7 5.4 um                                                  2.78%   2.46%
and M5 2.7 um, M6 5.4 um                                                         2.19%   1.62%
and SRAM M6 10.8 um, for the east pins                                           2.56%   1.89%
and SRAM M5 0.216 um wide (the grid of the flow)                                 2.37%   1.68%
==============================================================================  ======  ======

The first row added 1.5 mW to each SRAM's power, as the limits then asked.
M7 every 5.4 um gained little, because the worst points were the clock buffers between the north SRAMs, fed through their rails, and denser M5 served them.
With M6 thinned over the SRAMs, the worst point moved back to an SRAM of the south row.

On the routed block of release 1.1, with this grid, the sign-off's drop check gives 2.37% on VDD, at the same SRAM (``gen_snapshot[5]``), and 1.69% on VSS, within the aim of 2.5% (runs/power_ir_1_1.rst).

Clock tree and scan
-------------------

The tree is built for the flops alone, with BUFx12 in LVT, and its wires are estimated on M5.
The SRAM clock pins and the clock gates are then hung on the net one level above the nearest leaf buffer, so they are clocked a leaf buffer's delay before the flops around them.
Left to the tree builder, they sat on a separate tree that clocked the SRAMs 35 ps after their neighbours and the gated output registers 80 ps before the rest.
The earlier SRAM clock gives the write inputs part of their 50 ps hold time, and the gated output registers come level with the others, which the output budgets need because they count from the mean arrival.
Each SRAM takes a net of its own, because its two clock pins load a net with 50 fF.
The flow times both modes at once, with ``scan_en`` free, so that ``scan_en`` is buffered and the shift paths get hold repair.
There are 16 scan chains on ``clk`` and one on ``reg_clk``, stitched by placement, so no chain crosses a clock and no lockup latch is needed.
``scan_en`` drives the test enable of every clock gate.

Spare cells
-----------

Spare clusters lie on a grid so that every cell is within 20 um of one, with one at mid-height in each SRAM channel.
Each cluster holds NAND2, NOR2, AOI22, MUX2 and inverter cells and two scan flops on a ``clk`` leaf and a scan chain, with inputs tied.
ASAP7 has no MUX2 cell, so the MUX2 spare is an AO22x1 with an INVx1 on its select, placed together.
It counts as one MUX2 in the spare report and as two gates against the B0 budget.
Further clusters lie near the output clock gates, the restore-valid logic, the control register and the loop-count repair, for the B0 metal-only change.

Revision C0
-----------

C0 is an all-layer revision with B0's function.
It recovers clock power by gating register banks that are idle in most cycles, and it removes hold-repair cells at their cause.
A0 and B0 stay buildable exactly as released, so C0 has its own RTL patch on the B0 sources, its own flow settings, don't-use list and hook scripts, and its own sign-off configuration under the same limits.
Its bench is B0's bench, unchanged, and every pin behaves as B0's interface specification says.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

On A0, the standard cells draw 30.99 mW of the 90.70 mW that the sign-off measures on the workload at TT.
An estimate on A0's database after the clock tree, with placement wires and the workload's activity from the sign-off's gate-level run (``c0/placed_power.tcl``), gives the same split within 0.1 mW a group (runs/c0_measure.rst), so ideas are judged there before routing.

Clock gates
~~~~~~~~~~~

Each new gate is an ``hru_clock_gate`` beside its registers, with ``scan_en`` on its test enable.
No enable depends on this cycle's select or squash, so the select and squash loop keeps its single cycle and no gate's setup enters it.

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 30 28

   * - registers
     - flops
     - gates
     - enable
     - opens
   * - age-matrix pairs, in tiles of 8 by 8 entries (66 full tiles of 64 pairs, 12 on the diagonal)
     - 4,186
     - 78
     - an allocation whose entry lies in the tile's row block or column block
     - the 12 tiles of one block on an allocation, about 17% of the pairs
   * - entry ``branches``, ``pending_slot``, ``pending_taken``, ``pending_hash``
     - 1,564
     - 92
     - the entry's own allocation decode or its intake mispredict
     - on an allocation or a mispredict of that entry

A pair flop loads only when one of its two entries is allocated, so its tile's gate opens on an allocation in either of the tile's blocks and the flop's own enable still decides.
The mispredict fields of an entry are read only in the cycle after its mispredict, when the select can name the entry.
They therefore load whenever the entry's gate opens and keep a stale value in between, which nothing reads.
None of the gated registers has a reset.

These stay on the free clock: ``valid``, ``live`` and ``resolved``, whose next state depends on the select and squash; the band copies of the qualified mispredicts, loaded from the select's result every cycle; the select and squash registers; the intake and allocation port registers, which take new data in most cycles of the workload; and the fill stages, which pass data every cycle as the interface specification requires.

On the workload, C0's estimate after the clock tree draws 19.8 mW in its standard cells against A0's 30.9 mW by the same estimate (runs/c0_cts_first.rst, run 1).
The age matrix falls from 4.9 to 1.2 mW, the entry table from 2.7 to 1.1 mW and the clock tree buffers from 11.5 to 6.9 mW.

Hold at its cause
~~~~~~~~~~~~~~~~~

In A0, 86% of the 5,289 hold cells of the clock tree stage sit on the input ports (runs/c0_measure.rst).
An input counts from the mean clock arrival with a minimum delay of 0 ps, and its register is clocked at that mean, so the input buffer and wire alone must cover the uncertainty, the repair margin, the flop's hold time and the derate.
Each class is removed where it arises.

=====================================  ==================================================================================================
class                                  fix in C0
=====================================  ==================================================================================================
input port registers                   the registers that take an input port straight into their data pin get a tree of their own,
                                       whose root a tap buffer feeds from the register tree net point whose arrival brings them 40 ps
                                       ahead of the registers' mean at SS (``PORT_CLOCK_LEAD``), within the 5% of the period by which a
                                       port register may differ from the mean
SRAM write data                        each SRAM's clock buffer is fed the same way, for 75 ps ahead of the mean (``SRAM_CLOCK_LEAD``),
                                       40 ps as in A0 plus the lead of the allocation registers that write them
shift paths                            each chain takes its clock groups nearest first and each group's flops nearest first, because
                                       a step between two gated branches needs hold cells and the gates multiply such steps
internal paths                         left to repair, with the kit's hold cells ``HB1xp67`` to ``HB4xp67`` freed from the clock tree
                                       stage on
every class                            after global routing, each hold cell is sized down to the smallest hold cell that keeps 15 ps
                                       above the repair's margin
=====================================  ==================================================================================================

The minimum port delays stay 0 ps, and the hold uncertainty stays 8 ps at SS and FF.
C0's don't-use list bars the hold cells up to placement, so that no port or slew buffer becomes a delay cell, and frees them for hold repair.

The first trial of these fixes (runs/c0_cts_first.rst, run 2) cut the shift-path cells from 2,825 to 417, but the two leads were not reached, because the tree's levels near the edges are 40 to 110 ps apart, and the leaves were then moved up their branches.
Run 4 reached the port lead with the port registers' own tree, but not the SRAMs', and the count did not fall: at FF the lead is worth about 23 ps, against about 27 ps by which the 5% derates part an early port reference from a late capture, so with the repair's 10 ps margin nearly every port bit keeps one cell.
Every cell the repair inserts is the kit's largest hold cell, ``HB4xp67``, and sizing each down to what it must give took run 4's 228.6 um2 to 182.3 um2 on placement wires.

The clock gates stay where the tree builder puts them, with its latency-balancing delay buffers: its own balancing holds the gated registers within a few picoseconds of the others, while hanging the gates again on estimated arrivals left them 37 ps behind (runs/c0_cts_first.rst, run 5).
A0's script hangs only the SRAMs, and the taps feed the SRAMs and the port registers' root.
The setup and hold repairs after global routing may not size a flop up, since a flop sized up in run 6 was clocked about 300 ps late in the routed block, and they run one after the other, each on fresh routes (runs/c0_route.rst); the slew repair before them may still size flops.

Run 6, routed as a measurement before fill and ECO, draws 20.36 mW in its standard cells at TT by the sign-off's power check, against A0's 30.99 mW, and holds 2,423 hold cells of 170.97 um2, against A0's 424.13 um2 (runs/c0_route.rst).
