A0 power, flops and hold buffers, before C0
============================================

These figures are taken on the A0 block of release 1.2, rebuilt from commit ``e6740a0`` by ``make signoff NUM_CORES=8`` in a clean clone.
The rebuild matched release 1.2 by checksum at synthesis (netlist ``96074e1a``), detailed placement (``5da1daafcf21137b1c48``) and after the clock tree (``af92b684e7b20d0d3f3c``), so the database after the clock tree is release 1.2's own.
Its detailed routing, 2 h 25 min at eight threads beside the C0 runs, gave the release 1.2 router log: 45,340 markers in the first pass, none after the last, 984,131 vias and 911,118 um of wire.

Power by group and by unit
--------------------------

The sign-off's power check needs the routed block, because it extracts the wires.
For judging C0 before routing, ``c0/placed_power.tcl`` estimates the power of a database after the clock tree with OpenSTA at TT, on placement wires (with the flow's own capacitance scale of 1.2), and with the activity of every pin from the sign-off's gate-level run of the workload on that same netlist.
That activity comes from ``signoff run --only power`` on the database, which simulates the workload and then stops at the extraction, since no net is routed.
On A0 the estimate gives the same groups as the sign-off on the routed block to within 0.1 mW each.

=============  ==================================  ======================================
group          sign-off, routed A0, mW             estimate after the clock tree, mW
=============  ==================================  ======================================
clock          11.55                               11.50
sequential     12.24                               12.30
combinational  7.20                                7.14
SRAM           59.71                               59.70
total          90.70                               90.60
=============  ==================================  ======================================

The standard cells draw 30.99 mW on the routed block (all but the SRAM group), and the estimate gives 30.9 mW.
By unit, from the same estimate:

==========================  =====  ===============================================================
unit                        mW     what it holds
==========================  =====  ===============================================================
clock tree buffers          11.47  every buffer of the ``clk`` and ``reg_clk`` trees, the SRAM clock buffers
``u_age_matrix``            4.91   4,186 pair flops and 460 band and select copies, the select logic
``u_entry_table``           2.71   2,417 flops of entry state, mispredict fields, select and squash
fill stages                 2.36   1,154 fill-bus flops
other top-level cells       1.96   repair buffers of placement and timing, ties
``u_intake``                1.92   resolve port registers and the per-entry decode
``u_alloc``                 1.70   allocation port registers (768 data bits) and the free search
hold buffers                1.44   4,760 cells of the clock tree stage
port buffers                1.06   input and output buffers
``u_regs``                  0.52   register front end and counters
spare cells                 0.33   spare clusters
``u_restore_out``           0.24   gated output groups
others                      0.11   ``u_rebuild``, ``u_repair``, reset synchronisers
==========================  =====  ===============================================================

The age matrix is almost entirely the clock power of its flops, about 1.1 uW a flop, and the tree buffers that drive them draw in proportion to their sinks.

Flops by what loads them
------------------------

``scripts/flop_classes.py`` counts the flops of the synthesized netlist by unit and by the RTL condition that loads them (all 10,270 flops matched a class).
The largest classes are these.

======================  ======================================  ======  =======================================
unit                    registers                               flops   loads on
======================  ======================================  ======  =======================================
``u_age_matrix``        pair order                              4,186   an allocation of either entry of the pair
``u_entry_table``       held mispredict (slot, taken, hash)     1,196   every cycle, read only after a mispredict
fill stages             south and north stage                   1,154   every cycle, by specification
``u_alloc``             allocation data                         768     every cycle
``u_restore_out``       restore and repair output groups        631     behind the eleven output clock gates
``u_age_matrix``        band and select copies                  460     every cycle, from the select result
``u_entry_table``       branches                                368     an allocation of the entry
``u_entry_table``       resolved slots                          368     an allocation, a resolution or a select
``u_entry_table``       live slots                              276     an allocation or a select
``u_regs``              event counters                          192     their count enables
======================  ======================================  ======  =======================================

Only the 631 output flops and 32 register read-data flops were behind clock gates, 6.5% of the flops.
On the workload, 3,935 allocations and 9,919 resolutions come in 5,917 cycles, so an entry is allocated in about one cycle in 140 and a pair flop's entries in about one in 70.

Hold buffers by endpoint
------------------------

The flow's hold repair after the clock tree inserted 5,289 cells, all ``BUFx2`` (385.6 um2, 4.2% of the 9,128.9 um2 of standard cells then placed), and global routing 44 more.
Their names are ``holdN`` at the top and inside the units (``u_alloc/holdN``, and inside the SRAM wrappers).
``scripts/hold_classes.tcl`` follows each chain to its endpoints, classes it by the worst hold path through it, and times that path at FF and SS on placement wires, with the flow's constraints as read after the clock tree.
At FF, in ps:

=========================  ======  =======  =====  =======  ======  =====  ====  ====  =====
class                      chains  buffers  um2    capture  launch  crpr   hold  path  chain
=========================  ======  =======  =====  =======  ======  =====  ====  ====  =====
input ``fill_in_*``        1,154   2,295    167.3  241.3    207.5   0      2.8   35.7  25.6
input ``alloc_*``          1,399   1,928    140.6  242.3    207.5   0      1.4   35.0  22.3
SRAM write data            513     513      37.4   231.6    207.7   22.4   50.0  57.5  15.2
input ``resolve_*``        179     321      23.4   240.9    207.5   0      1.3   33.7  22.2
shift paths                166     196      14.3   261.8    215.3   18.9   6.8   35.6  17.7
scan and register inputs   20      24       1.8
``u_restore_out``          12      12       0.9    294.1    208.3   18.1   4.0   62.4  12.7
=========================  ======  =======  =====  =======  ======  =====  ====  ====  =====

Capture is the late clock arrival at the endpoint, launch the early arrival at the start, which for an input is the register that the SDC takes as the mean clock arrival.
Crpr is the credit for the clock path that launch and capture share, hold the endpoint's own hold time, path the data delay without the chain, and chain the delay of the hold buffers.
Slack is launch + path + chain - (capture + 8 ps - crpr + hold), and the flow repairs to 10 ps.

So 86% of the hold cells sit on the input ports, about four a bit on the fill bus and between two and three on the allocation and resolve ports.
An input counts from the mean clock arrival with a minimum delay of 0 ps, and the port registers are clocked at that mean: at SS, on the late arrivals, the fill stage's mean is 373.0 ps, the allocation registers' 372.9 ps and the resolve registers' 372.0 ps, against 368.8 ps for every flop.
At FF the capture then lies 34 ps after the reference on the derated arrivals, with no common path credited, and the input buffer and wire bring only 35 ps against that gap, the 8 ps of uncertainty and the 10 ps repair margin.
The SRAM write data need the SRAMs' 50 ps hold time, which their 40 ps clock lead and the common clock path cover only in part.
The shift paths step between leaves whose arrivals spread by 64 ps.
On the final A0 block (the ECO variant, timed on the sign-off's SS and FF extraction, where the script's worst hold slack at FF is +1.92 ps against the sign-off's +1.925 ps), the hold cells number 5,818 ``BUFx2``, 424.13 um2, 4.6% of the standard-cell area.
Global routing kept 529 of them beyond the clock tree's 5,289.
Ports hold 4,820 (353.2 um2 with the scan and register inputs), SRAM write data 652 and shift paths 302, so C0's target, half of A0's routed hold area, is 212 um2.
