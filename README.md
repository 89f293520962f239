# Melaleuca-HRU

Melaleuca-HRU is the branch history rewind unit of a server core, implemented as one flat block, `hru`, in ASAP7 at 900 MHz.
It keeps a 512-bit predictor history snapshot and 256 bits of repair metadata for each of 92 fetch blocks in flight, in twelve `fakeregfile_128x64` two-port SRAMs.
When a branch resolves as mispredicted, it selects the oldest mispredicted branch in one cycle from a 92-entry age matrix, squashes everything younger, rebuilds the 36 folded histories, the path history and the head pointer as they stood just after that branch, and returns them with a repair packet five cycles after the resolution reached its pins.

![Routed A0 block of release 1.3: SRAM rows at the north-east and south-east corners, the select logic in the west half, M2 to M4 shown](runs/images/release_1_3.png)

## Release 1.3

Release 1.3 is commit `fededd6`, and both revisions are signed off.
It changes the RTL and the shift constraints, and rebuilds A0 from the RTL and B0 on the new A0 block (runs/release_1_3.rst):

- A register access stops at the first `clk` edge of a `clk` reset. Before, a read could still be performed on the second edge, on counters that the first edge had cleared, and return zero inside the reset. The bench's sweep of a `clk` reset across a register access now reads counters too, and it fails 7 of its 40 reads on the release 1.2 RTL, which is the reason that the RTL freeze asks for.
- `scan_en` is timed in mode `shift`, with that mode's 4 ns port budget. Before, both modes held it constant, so no check bounded its tree to the scan flops and clock gates.

The build ran at eight threads from a fresh checkout with an empty `build/`, in stages (`make eco-timing`, the A0 views, own checks and sign-off, then `make signoff-b0`), each sign-off with `--record`, and each configuration then had a `signoff run --release`, A0's beside the B0 record run and B0's alone.
runs/signoff.csv holds the record runs' figures.

| revision | `signoff run --record` | `signoff run --release` |
|---|---|---|
| A0 (`hru`) | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed |
| B0 (`hru_b0`) | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |

The new netlist differs from release 1.2's in more than the two AND terms of the change: synthesis and placement gave 66,857 placed cells where release 1.2 had 65,533, 10% more wire, and a die two placement sites narrower (173.664 x 146.88 um), whose supply pins are unchanged.
The first sign-off of the new block failed on two items, which the flow now handles.
Chain 16 shifts on `reg_clk`, which the `clk`-to-`reg_clk` crossing bound held to 1,111 ps from `scan_en`, so the shift SDC now bounds `scan_en` to those flops from the pin to the 10 ns shift period.
One select-loop input read 325 ps of slew, 5 ps over the limit, at the far end of a long branch, so the ECO stage now undoes a Vt swap that raises an input over 315 ps and swaps the net's driver instead.
The B0 suppress-bit change finds the `CONTROL` write in the shape that the new synthesis gives it, and takes 17 spare gates where it took 14.
After the release, the shift SDC sets that bound only where scan flops exist, so that a netlist from synthesis, which has none, is judged without it. On the release blocks the exceptions are the same (runs/release_1_3.rst, After the release).

The pictures below come from the release 1.3 blocks, drawn by the scripts of `make pictures`.
The worst setup path at SS, from `u_age_matrix/pending_band[294]` to `u_entry_table/select_hash[2]` with 3.8 ps of slack on the sign-off's extraction, runs from an age-matrix flop at the north edge east between the SRAM rows, back west, and south-east to the select registers beside the south SRAM row.
The drop maps come from the sign-off's terminal voltages, with their scale in mV.

![Worst setup path of the select loop at SS, with its nets in yellow and its cells in magenta, over the A0 block](runs/images/release_1_3_select_path.png)

![Static drop on VDD of the A0 block, 0 to 16.7 mV, worst at an SRAM of the south-east row](runs/images/release_1_3_vdd_drop.png)

![Static rise on VSS of the A0 block, 0 to 12.3 mV, worst at a hold buffer beside an SRAM clock buffer of the north-east row](runs/images/release_1_3_vss_drop.png)

## Release 1.2

Release 1.2 is commit `8cfe557`, and both revisions are signed off.
One `make signoff` at eight threads from a fresh clone with an empty `build/` built both revisions from the RTL to the GDS, the hand-off views, the project's own checks and the whole `signoff run` of each with `--record`, in 2 h 51 min, and `signoff run --release` ran on each (runs/release_1_2.rst).
runs/signoff.csv holds that run's figures.

| revision | `signoff run --record` | `signoff run --release` |
|---|---|---|
| A0 (`hru`) | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed |
| B0 (`hru_b0`) | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |

Release 1.2 closes the three checks that left release 1.1 open, and changes neither the RTL nor the A0 flow.
The A0 databases at detailed placement and after the clock tree equal release 1.1's bit for bit, and so do the router's log, the slack, power and drop figures. The routed database can differ in its bytes between runs whose logs are equal (runs/release_1_2.rst).

The limits now take each SRAM at its own Liberty power on the workload, about 5 mW, and add nothing to it.
That is above the 1.5 mW per SRAM of the specification, so a drop within 3% at the Liberty power is within it at 1.5 mW too.
A0 draws 90.70 mW and drops 2.37% on VDD and 1.69% on VSS, and B0 draws 90.65 mW and drops 2.37% and 1.68%, by the sign-off's power and drop checks.
The project's own drop check had given the same figures at the same places on release 1.1 (runs/power_ir_1_1.rst), and is no longer part of `make signoff`.

`make b0-synth` keeps A0's synthesis wherever B0 leaves the RTL alone (runs/b0_incremental.rst).
A fresh synthesis of the B0 RTL had built the unchanged population count `u_regs.squash_sum` as another adder tree, and the equivalence check could not decide its seven bits against the A0 gates of the layout.
The incremental netlist takes the fresh synthesis at the 56 points that the B0 patch changes (and at two re-encoded state flops) and A0's synthesis at the other 25,665 points, each of which has the same elaborated RTL cone in both revisions.
Equivalence then proves the B0 layout equal to the incremental netlist at all 10,433 register next states and 1,357 outputs, and the rtl check proves the same layout equal to the B0 RTL.
A cone kept from A0 where B0 does change the logic would fail equivalence, because the layout carries the change.

## Release 1.1

Release 1.1 is commit `5a8cf0e`.
One `make signoff` at eight threads from a fresh clone with an empty `build/` built both revisions from the RTL to the GDS, the hand-off views, the project's own checks and the whole `signoff run` of each with `--record` (runs/release_1_1.rst), and `signoff run --release` ran on each.
The build began at commit `2aa7ee1` and was stopped by a session stop at the start of detailed routing; the clone was then moved to `5a8cf0e`, which changes no input of any stage, and the same command took up the build at detailed routing and ran it to its end.

A0 (`hru`) passed every check that the sign-off ran and every own check, in both modes, `func` and `shift`, at SS, TT and FF.
Setup at SS is met by 3.1 ps after 46 Vt swaps on the routed block, and hold by 1.9 ps at FF.
The power and drop checks stopped on the limits of that time, which set `macro_mw` to 0 for the SRAM, a key that only adds power to a macro.
So the verdict was SIGNOFF OPEN, and `--release` failed on those two checks.

B0 (`hru_b0`) was not signed off either.
Its two metal-only changes took 16 and 14 spare gates, added, removed, resized and moved no cell, rerouted 75 nets with no router or DRC marker, left every layer through M1 equal to A0 and 1.76% of the instances as free spares, and kept setup and hold as in A0.
It passed every check that the sign-off ran but equivalence, where seven bits of a population count stayed undecided, so its verdict was SIGNOFF OPEN, open on equiv, power and ir, and `--release` failed on those three checks.

Release 1.0 (commit `2583a2b`, runs/release_1_0.rst) gave an A0 block with the same swaps and figures.
Its B0 failed the layer XOR (M1 changed at 78 pin ends), routing (50 router markers between rerouted and held nets), drc (one of them) and the exceptions audit.
Commits `e2a8284` and `1cdbc1b` made M1 equal to A0 and let the audit find the bounds' path (runs/b0_third.rst), and commit `5b858db` holds the untouched nets during the B0 reroute as exact copies of their wires (runs/b0_held_copies.rst, runs/b0_fourth.rst).

The RTL is frozen (see the plan, RTL freeze), so a later RTL change needs a reason from a report, a review or a failing test.

## Targets and results, A0

The figures come from the release 1.3 run (runs/release_1_3.rst).

| target | specification | measured | from |
|---|---|---|---|
| core clock | 900 MHz (1.111 ns) at SS, 30 ps setup uncertainty, 5% OCV | met: +3.8 ps worst setup slack at SS in `func`, on the select loop, after 19 Vt swaps on the routed block; met at TT and FF and in `shift`, where `scan_en` is timed with its 4 ns budget | `signoff run`, check slack |
| hold at SS and FF, 8 ps | met | met in both modes at SS, TT and FF; worst +1.8 ps at FF | same run |
| register clock | 250 MHz, asynchronous | met; crossings through two-flop synchronisers, bounded at one `clk` period | same run, checks slack and crossings |
| port budgets | 560, 420, 450, 500 ps and 1.6 ns, from the mean clock arrival | budgets as specified; every port register within 5% of the period of the mean arrival in both modes at every corner | same run, checks sdc and clocks |
| clock tree | SRAMs on the register tree, output clock gates beside their registers | `clk` flops 340.8 ps mean at SS (spread 56.2 ps), SRAM pins 324.4 ps mean, `reg_clk` 72.3 ps; gates 0.6 to 17.9 um from their registers' centre, on estimated wires after the tree | `make clock-report` |
| allocations a kilocycle | at least 1000 | 1000 | same run, check goals (bench run `test=workload`) |
| resolutions a kilocycle | at least 4000 | 4000 | same run |
| restores a kilocycle | at least 1000 | 1000 | same run |
| restore latency | at most 6 cycles | 5 cycles, measured by the bench and judged by the check goals | same run |
| cells | about 48,000 | 49,554 cells from synthesis, 66,857 placed cells with the tree and repair buffers | same run, checks size and placement |
| outline | die at most 25,524 um2, 1.2 wide to 1 tall, 46% starting utilization | die 173.664 x 146.88 um (25,508 um2, 1.18 to 1), core 169.344 x 142.56 um, 46% at the floorplan, 53.0% routed (standard cells and SRAMs over the core) | `make check-floorplan`, `check-utilization` |
| routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, no open, short or router marker | same run, check routing |
| SLVT share | at most 32% | 2.1% of 66,857 cells | `make check-vt-mix` |
| spare cells | 1.5% of instances, a cluster within 20 um of every cell, NAND, NOR, AOI, MUX2, inverter and two scan flops on a clock leaf and a chain | 148 clusters, 1.77% of instances without fill, tap and tie cells, worst distance 17.1 um, every cluster complete, 296 spare flops on `clk` tree leaves and chains | `make check-spares` |
| slew, capacitance and fanout | 320 ps at every corner | met at SS, TT and FF | same run, check electrical |
| static IR drop | 3% per rail | 2.38% on VDD (16.7 mV, at an SRAM of the south row) and 1.76% on VSS (12.3 mV, at a hold buffer at the north edge), with each SRAM at its own Liberty power | same run, check ir |
| power | not specified | 91.3 mW on the workload at 1.111 ns, TT: clock 11.8, SRAMs 59.7, sequential 12.3 and combinational 7.5 mW, of which 1.6 mW is leakage | same run, check power |
| scan | 16 chains on `clk` and one on `reg_clk` | 17 chains of 49 to 658 flops shift as traced on the final netlist | `make scan-shift` |
| unknowns after reset | no control output unknown after reset | none in a four-state Icarus run | `make xcheck` |
| DRC and LVS | no class of error beyond a stock block's | the DRC deck passes the GDS; every pin traced to its net | same run, checks drc and lvs |
| bench coverage and mutants | 90% lines and branches; 85% of 30 and 70% of 20 mutants | 100% of lines and branches, 29 of 30 and 20 of 20 mutants | same run, checks coverage and mutants |

## Targets and results, B0

B0 is judged by `signoff/hru_b0.toml` against the same limits, with its own bench and a frozen comparison with the routed A0 block.
Each column comes from the release run of its release, and each release's B0 is built on that release's A0 block.

| target | specification | release 1.0 (`2583a2b`) | release 1.1 (`5a8cf0e`) | release 1.2 (`8cfe557`) | release 1.3 (`fededd6`) | from |
|---|---|---|---|---|---|---|
| gates per change | at most 30 spare gates | 16 for the held outputs, 14 for the suppress bit | 16 and 14 | 16 and 14 | 16 and 17 | `make check-eco-gates` |
| cells | none added, removed, resized or moved | none; 75 nets rerouted | none; 75 nets rerouted by the frozen check's count, 0 held wires changed | none; 75 nets rerouted, 0 held wires changed | none; 81 nets rerouted, 0 held wires changed | `signoff run`, checks frozen and goals |
| layers through M1 | equal to A0 by layer XOR | M1 differs by 0.0153 um2 in 78 pieces at pin ends | equal on all 19 layers through M1; 45.8 um2 differs above | equal on all 19 layers through M1; 45.8 um2 differs above | equal on all 19 layers through M1; 49.7 um2 differs above | `make layer-xor` |
| spare cells left | at least 1.5% of instances | 1.76% (1,154 spares) | 1.76% (1,154 spares) | 1.76% (1,154 spares) | 1.72% (1,151 spares) | `make spare-report` |
| core clock and hold | as A0 | +3.1 ps setup at SS, +1.9 ps hold at FF | +3.1 ps and +1.9 ps | +3.1 ps and +1.9 ps | +3.8 ps and +1.7 ps | check slack |
| workload and latency | as A0 | 1000, 4000 and 1000 a kilocycle, latency 5 cycles | the same | the same | the same | check goals (B0 bench) |
| crossings and port buffers | as A0, with `reg_wdata[2]` read on `clk` | pass | pass | pass | pass | checks crossings and electrical |
| exceptions | each matches a path and has its reason | the two `reg_wdata[2]` bounds match no path | pass | pass | pass | check exceptions |
| routing and DRC | no router marker, no DRC beyond a stock block's | 50 router markers, each between a rerouted net and a held one; 1 M3 corner-to-corner spacing in the DRC deck at one of them | no router marker; the DRC deck passes | no router marker; the DRC deck passes | no router marker; the DRC deck passes | checks routing and drc |
| equivalence | the layout against a synthesis of the B0 RTL | 7 bits of a population count undecided against the fresh synthesis; the rtl check passes | the same; against the incremental netlist, every register and output proved on the same layout (runs/b0_incremental.rst) | every register next state and output proved against the incremental netlist; the rtl check passes | every register next state and output proved against the incremental netlist; the rtl check passes | checks equiv and rtl |
| static IR drop | 3% per rail | 2.36% on VDD, 1.68% on VSS, by the project's own drop check | 2.37% and 1.68% by the sign-off's drop check on the same block (runs/power_ir_1_1.rst) | 2.37% and 1.68% by the sign-off's drop check, with each SRAM at its Liberty power | 2.38% and 1.76% by the sign-off's drop check | check ir |
| verdict | SIGNOFF PASS | SIGNOFF FAIL | SIGNOFF OPEN: open equiv, power, ir | SIGNOFF PASS | SIGNOFF PASS | `signoff run signoff/hru_b0.toml` |

## Revision C0, in progress

C0 is an all-layer revision with B0's function that recovers clock power and hold-repair area (see the plan, Revision C0).
`make c0-sources` applies `c0/rtl.patch` to the B0 sources, and C0 has its own flow settings (`c0/config.mk`), don't-use list, hooks and sign-off configuration (`signoff/hru_c0.toml`) under the same limits, so A0 and B0 build as released.
C0 is not yet signed off, so no release holds it.
Its figures so far come from run 6 (runs/c0_route.rst), routed as a measurement before fill and ECO, and judged by the sign-off's power and slack checks only.
Run 6 was built from the release 1.2 RTL, and `make c0-sources` now takes release 1.3's, with the register-access change, on which the C0 bench passes all its runs.

| figure | A0, release 1.2 | C0 target | C0 run 6, routed (runs/c0_route.rst) |
|---|---|---|---|
| standard-cell power at TT | 30.99 mW (clock 11.55, sequential 12.24, combinational 7.20) | at most 24.8 mW | 20.36 mW (clock 7.62, sequential 6.74, combinational 6.00), from the sign-off's 80.07 mW |
| hold-repair cells | 5,818 `BUFx2`, 424.13 um2 | area at most 212 um2, half of A0's | 2,423 cells, 170.97 um2 (1,227 `HB1xp67`, 581 `HB2xp67`, 324 `HB3xp67`, 257 `HB4xp67`, 34 `BUFx2`) |
| standard-cell area, less fill, decap and taps | 9,260.43 um2 | at most A0's | 9,038.80 um2 |
| setup at SS, hold at SS and FF | +3.1 ps, +1.9 ps | 0 ps or better | missed: -35.9 ps at SS (27 endpoints); hold -3.1 ps at SS, -11.2 ps at FF (333 endpoints) |
| SRAM group power | 59.71 mW | not above A0's | 59.71 mW |

So the power, hold-area and area targets are within reach on a routed C0 block, and timing is not yet met.
Three attempts went at the hold cells' causes (runs/c0_cts_first.rst, runs 2 to 4), and what cut the area was sizing: the repair puts the kit's largest hold cell on every chain, and `c0/hold_cells.tcl` sizes each down to the smallest one that keeps a margin, after global routing.
Runs 4 and 5 were not routed: run 4's global routing overflowed where the gated subtrees and the gate-by-gate chains add wire, and run 5's setup repair stalled at -214 ps, with the gated registers 37 ps behind the others because A0's script hung the gates on stale arrivals.
Run 6 keeps the tree builder's own balancing (the gated registers lead the others by 12 ps), and its global routing ended without overflow.
Its setup repair sized one age-matrix flop up to `SDFHx4`, whose clock then arrived about 300 ps late at FF in the routed block (it fails its minimum pulse width by 523 ps), and the hold repair loaded its inputs with hold cells: that flop is the worst setup miss, and the select loop misses by up to 31 ps (`u_entry_table/select_taken`), which the ECO stage's Vt swaps are still to take on.
The FF hold misses are at the input ports, the scan inputs and the spares' chain, where cells sized down to the flow's 10 ps margin met the sign-off's own port reference and extraction about 20 ps short.
C0's global-routing stage therefore repairs setup and hold on fresh routes one after the other, bars the larger flops from those two repairs, and sizes hold cells to 15 ps above the margin; run 7, which barred them from the slew repair too, began its setup repair at -601 ps and was stopped, so the fix is not yet judged.

The C0 bench is B0's bench, unchanged, and all its twelve runs pass on the C0 RTL.
Of its 53 mutants, 49 are caught, 3 are proved equivalent and 1 survives, the same register front-end survivor as in A0.
Two of the equivalent ones only open a gate more often: an entry gate's allocation decode held high, and an age-matrix block decode held high.
They change power and not function, so the bench cannot catch them.
The mutant that holds an entry gate's enable low, which closes the gate when its registers must load, is caught by `test=meet`.

## Spare cells

ASAP7 has no MUX2 cell, so the MUX2 spare of each cluster is an AO22x1 with an INVx1 on its select, placed together.
The spare report counts the pair as one MUX2, and a metal-only change counts it as two gates.

## Open items and known weaknesses

`signoff/pending` is empty, and both revisions passed the sign-off and its release bars in the release 1.3 run.

- The incremental B0 synthesis has no test of its own. Its result is judged by the equivalence check against the layout and by the rtl check against the B0 RTL, and a cone kept from A0 at a changed point would fail the first.
- Power-grid review findings that stay open (see the design review, Power grid review): the routing use over the matrix guide was never compared with the first clean run's, and the core M5 at 5.4 um over the guide was never tried (G1); no run has put the SRAM M6 pairs on the core's M6 levels, and the drop check still judges each SRAM at one point near its centre (G3, and the rest of G4); the routed block's voltage file has not been read by tile (G6). The three stock via classes that the denser grid multiplies are now counted on the sampled DRC windows (G9), but the first clean run's counts have no window count, so their growth is not given.
- The first A0 `--release` run of release 1.2 failed its routing check when the machine ran out of memory with three sign-off runs side by side; the run again alone passed. Run one sign-off at a time at eight threads, or leave 12 GB free for each routing tile.

Also open:

- C0 is not signed off. Run 6 is routed, as a measurement only: it misses setup at SS by 35.9 ps and hold at FF by 11.2 ps (runs/c0_route.rst). Run 7's global routing, with the fixes above, is the next candidate for routing. C0's ECO stage (`make c0-eco`), whole sign-off in `func` and `shift` at SS, TT and FF (`make signoff-c0`), own checks, hand-off views and its section in the integration notes are still to come, and so is a release with C0. No C0 figure is a sign-off figure yet, and run 6 was built from the release 1.2 RTL, before the register-access change. The interface specification has its Revision C0 section.
- Release 1.3 was built in three parts one after the other in one clone (`make eco-timing`, the A0 sign-off, `make signoff-b0`), not by one `make signoff`, and its A0 release run shared the machine with the B0 record run (runs/release_1_3.rst).
- The ECO stage's slew guard, which stops the stage when the swaps add a slew violation, has no test of its own and has not yet stopped a run. Its undo of a swap that raises an input over 315 ps acted once, on release 1.3.
- C0's ECO stage repairs setup only, by Vt swaps, as A0's does; a hold miss that the sign-off finds after routing has no scripted repair yet.
- Run 6's SRAM taps miss their goal by -59 to +37 ps, because a tap's delay over 60 to 120 um of wire is not linear in its length.
- `c0/clock_taps.tcl` and `c0/hold_cells.tcl` have no test of their own beyond the runs that used them.
- `c0/cts_post.tcl` repeats the repair lines of `flow/cts_post.tcl`, because A0's hook must stay as released.
- CI time. The whole of CI took 55 minutes on commit `00da2b9` (its flow step 3,192 s at eight threads, with an empty HOME, on the present machine), against an aim of 20 minutes, and the global placement stage alone took 2,450 s in the clean run of commit `da4deea`. It runs mostly on one thread, and by a trial that stopped its routability passes at a congestion of 1.20 (runs/place_rc_target.rst), about 1,900 s of it lies outside the placer's iterations, in its two timing-driven repairs and its congestion estimates. That trial saved 2 minutes, and any change to global placement gives another A0 block to route and close, so none was made. Two later trials (runs/ci_place_modes.rst) placed for CI with the placer's timing-driven and routability-driven modes off, and with the routability mode alone off: the first placed in 43 s but left its resize stage 3,034 s, 260 s more for the two stages than the committed settings; the second took as long as the committed settings. The time is in `repair_design`, inside the timing-driven passes or after them, and neither change was made.
- The B0 reroute can leave a marker that its router does not report: on the flow's gcd block, with every fifth net rerouted, it leaves one corner spacing within a rerouted net (runs/b0_held_copies.rst). The B0 block had none in the sign-off's routing check, and only that check and the DRC deck judge it.
- One mutant survives the bench: in the register front end, a fault that changes an access only if the requester changes the address after the accepting edge and before `reg_ack`, which the handshake forbids (see the interface specification, Register handshake).
- The squash port's block and slot registers are merged with the select registers by synthesis, so one set of flops drives both the west pins and the SRAM read address.
- The counters are checked by the bench against the three-cycle window of the specification, not cycle by cycle.
- The bench's monitor of the clk-reset rule catches a stale resolution only for a block number not yet allocated again. A stale resolution for a reused number looks legal at the pins.
- The shift simulation uses the RVT models of every flavour and the x1 model of every flop size, without delays, so it checks the chains' connections and not their timing.
- The ASAP7 platform has no metal fill rules, so the GDS has filler cells but no metal fill.

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: sign-off of the lock, the design description, the testbench, coverage and mutants for A0 and for C0, the A0 flow through placement with its checks, the early sign-off of the placed A0 block and of the C0 synthesis, and the project's own checks on the placed block and on their bad inputs |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow stages in `build/flow`, each restarting from the previous stage's database |
| `make eco-timing` | the sign-off's extraction of the routed block, Vt swaps on its failing setup paths against it that keep each swapped cell's inputs within 315 ps of slew, and the block's final stage and GDS again, in the flow variant `eco` |
| `make views` | the hand-off views in `build/views`: `hru.gds`, the abstract `hru.lef`, Liberty and SPEF at the slow, typical and fast corners, the netlist `hru.v` and the constraints `hru.sdc` |
| `make own-checks` | the project's own checks, each followed by a run on its bad input |
| `make clock-report` | insertion delay and skew by clock, corner and sink kind, and the distance from each clock gate to its registers |
| `make b0-sources`, `b0-bench` | the B0 RTL and bench, patched from `eco/` into `build/b0/src`, and the B0 bench's runs |
| `make b0-synth` | the B0 RTL synthesised with the A0 script, then the incremental netlist `b0_synth/1_3_incremental.v`, which keeps A0's synthesis at every point whose elaborated RTL is unchanged |
| `make b0` | both B0 metal-only changes on the routed A0 block, from spare cells, then the final stage and GDS in the flow variant `b0`; it fails a change of more than 30 gates |
| `make b0-picture` | a picture of the B0 block with the wires of the nets on the spare cells that the changes use |
| `make views-b0` | the B0 hand-off views in `build/views_b0`, from the B0 block in the flow variant `b0` |
| `make reroute-probe` | the B0 reroute procedure on the flow's gcd block, with every fifth signal net rerouted, which fails on any marker between a rerouted and a held net; `make reroute-probe-selftest` must see it fail on copies with extended ends |
| `make layer-xor`, `spare-report` | the XOR of the A0 and B0 GDS layer by layer, which fails on any difference through M1, and the spare cells of both revisions |
| `make signoff` | everything from a clean checkout for both revisions: the A0 flow to the GDS, the ECO stage, then one after the other the A0 views, own checks and whole `signoff run`, and the B0 synthesis, ECOs, views, own checks (gate count, reroute probe, layer XOR, spare report) and whole `signoff run` (`SIGNOFF_ARGS=--record` writes the figures of both to `runs/signoff.csv`) |
| `make final-picture` | pictures of the routed block: M2 to M4, and the power grid on M7 to M9 |
| `make path-picture`, `drop-maps` | the worst setup path of the select loop at SS drawn over the final A0 block, and the drop map of each rail of both revisions from the sign-off's terminal voltages, in mV |
| `make pictures` | every picture of both blocks after `make signoff`, the layouts reduced to 64 colours in `build/pictures` (needs ImageMagick) |
| `make c0-sources`, `c0-bench` | the C0 RTL, patched from `c0/rtl.patch` onto the B0 sources in `build/c0/src`, and the runs of the B0 bench on it |
| `make c0-synth`, `c0-place`, `c0-cts`, `c0-grt`, `c0-route`, `c0-finish`, `c0-eco` | the C0 flow stages in `build/flow` under the name `hru_c0`, with C0's settings, hooks and don't-use list (`C0_WORK` moves them to another folder) |
| `make signoff-c0` | C0 to its ECO stage, then its views (`build/views_c0`), A0's own checks on its databases and its whole `signoff run`; run it alone, after `make signoff` |
| `signoff run signoff/hru.toml`, `signoff/hru_b0.toml`, `signoff/hru_c0.toml` | the whole sign-off of A0, B0 or C0 (B0 and C0 once their blocks are built) |

`build/` holds every generated file and is not part of the repository.

The project needs these tools on the machine: `signoff` (the sign-off command, which is the only judge of what is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys, Icarus Verilog, Verilator, KLayout and Python 3, and ImageMagick for `make pictures`.
The ASAP7 platform of OpenROAD-flow-scripts is used where it is installed, and none of its files are copied here.

## Hand-off views

Each corner's Liberty model is written in an OpenROAD session that loads only that corner's libraries, because with several corners loaded the fast model takes the slow clock-to-output.
The models are written from the functional constraints without their input drivers, since `write_timing_model` would count an input's driving cell into every arc. You add your own drivers at the top.
The models carry no derates, and the SRAM arcs rest on a typical-only view.
The three SPEF files come from one extraction, since the ASAP7 platform has one set of extraction rules.
The abstract blocks every layer over the whole block, M8 and M9 included.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the implementation plan: units, pipeline, clocks, sizing, floorplan, estimates and margins, the power grid from its drop budget, clock tree, scan and spare cells, and revision C0 |
| `doc/interface.rst` | the interface specification: every port and register, the handshakes, the outcome wherever requests meet, and the B0 revision |
| `doc/design_review.rst` | the review of the plan, each finding with its fix and the test or run that covers it |
| `doc/integration.rst` | notes for the level above, for both revisions: clocks, resets, port budgets, the supply and its bump model, scan, the B0 differences and what the views leave out |
| `runs/` | the table of runs and a record of each run that decided something |
