Placement modes for CI
======================

CI runs the flow through placement, and placement is most of its time (runs/place_rc_target.rst).
These two trials asked whether CI could place with the placer's timing-driven or routability-driven mode turned off, on the committed sources of commit ``5a8cf0e`` in a fresh clone, with ``make place NUM_CORES=4`` and the mode's variable set on the command line.
The clean run of commit ``2aa7ee1`` (runs/b0_fourth.rst, at eight threads) gives the committed settings.
All three placed at 124% to 171% CPU, so the thread count changes little.

First trial: ``GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0``.

.. code-block:: text

   [INFO GPL-1001] Global placement finished at iteration 437
   Took 43 seconds: global_placement -density 0.52 -pad_left 0 -pad_right 0 -force_center_initial_place ...
   Took 2270 seconds: repair_design -verbose -slew_margin 20
   Took 547 seconds: repair_timing -repair_tns 100 -setup -verbose
   Took 567 seconds: source /work/citry/flow/repair_place.tcl
   Design area 12014 um^2 50% utilization.

Second trial: ``GPL_ROUTABILITY_DRIVEN=0`` alone, timing-driven mode kept.

.. code-block:: text

   [INFO GPL-1001] Global placement finished at iteration 439
   Took 2480 seconds: global_placement -density 0.52 -pad_left 0 -pad_right 0 -timing_driven ...

==========================================  ==================  ==================  ==================
seconds                                     as committed        both modes off      routability off
==========================================  ==================  ==================  ==================
``global_placement``                        2,384               43                  2,480
global placement stage (3_3)                2,570               189                 2,634
resize stage (3_4)                          393                 3,034               not run
of which ``repair_design``                  74                  2,270               not run
both stages                                 2,963               3,223               not run
design area after resizing                  11,863 um2          12,014 um2          not run
==========================================  ==================  ==================  ==================

The placer's own iterations are not what costs.
With both modes off it converged in 43 s, and the ten routability passes of the committed settings cost about nothing, since the second trial took as long without them.
The time lies in ``repair_design``: inside global placement in its two timing-driven passes, or after it, in the resize stage, where it took 2,270 s on the wire-length placement and left 547 s of setup repair and 567 s of the project's placement repair after it.
Neither mode change saves CI time, so neither is adopted, and the committed placement, which the release blocks come from, is unchanged.
CI stays over its aim of 20 minutes.

Not run: detailed placement and the CI checks on either trial's block, and the second trial's resize stage.
Why ``repair_design`` takes over half an hour on one thread at this size was not looked into: the stage logs give no time for each net.
