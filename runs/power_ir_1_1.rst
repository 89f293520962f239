Power and drop by the sign-off, release 1.1 blocks
==================================================

With the corrected limits, which take each SRAM at its own Liberty power on the workload and add nothing to it, the sign-off's power and drop checks were run on the release 1.1 blocks (runs/release_1_1.rst), A0 and B0, each with its own ``--out``:

.. code-block:: text

   signoff run signoff/hru.toml --only power,ir -j 3 --out <folder>/hru
   signoff run signoff/hru_b0.toml --only power,ir -j 3 --out <folder>/hru_b0

The blocks are the release 1.1 databases, unchanged.
Both checks passed on both revisions, so the four ``tool:`` rows of the pending list are removed.

Drop
----

.. code-block:: text

   PASS  power        4 of 4 items passed, 375 s
   PASS  ir           2 of 2 items passed, 634 s
           note: static, with ideal supplies: VDD at the 24 points of power.sources; VSS at the 36 points of power.sources
   drop/VDD  2.3697 % (at most 3), 16.6 mV at u_snapshot_store/gen_snapshot[5].u_sram/u_macro (150.972, 19.104)
   drop/VSS  1.689 % (at most 3), 11.8 mV at sram_clkbuf_5 (156.816, 143.1)

====  ========================  ====================================================  =====================  =====================
rail  sign-off, A0              where                                                 sign-off, B0           own drop check, A0
====  ========================  ====================================================  =====================  =====================
VDD   2.370% (16.6 mV)          SRAM ``gen_snapshot[5]`` in the south-east row        2.369% (16.6 mV)       2.37% (16.6 mV)
VSS   1.689% (11.8 mV)          SRAM clock buffer ``sram_clkbuf_5``, north-east row   1.684% (11.8 mV)       1.69% (11.8 mV)
====  ========================  ====================================================  =====================  =====================

The project's own drop check on the same A0 block (runs/release_1_1.rst) gave the same worst terminals and agrees to within 0.01 point on each rail, well inside the 0.1 point that would have called for an explanation.
Both solve the same grid from the same bump model and instance powers, so the agreement is expected.
The own check is retired from ``make signoff`` now that the sign-off's drop check judges the drop.

Power
-----

Power is taken on the run ``test=workload`` in mode ``func`` at TT, with ``clk`` at 1.111 ns and ``reg_clk`` at 4 ns, and 100% of the 230,885 pins annotated.

=============  ==========  ==========
group          A0, mW      B0, mW
=============  ==========  ==========
clock          11.55       11.55
SRAM           59.71       59.71
sequential     12.24       12.24
combinational  7.20        7.16
leakage        1.60        1.60
total          90.70       90.65
=============  ==========  ==========

Clock, SRAM, sequential and combinational power add up to the total.
Leakage is part of each of them, and so are internal power (78.35 mW on A0) and switching power (10.75 mW).
The twelve SRAMs take about 5 mW each at their Liberty power, above the 1.5 mW per SRAM that the specification allows for, so the drop is judged on the safe side.
The check notes that activity comes from a run without cell delays, so glitch power is left out.
