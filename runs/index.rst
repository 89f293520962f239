Runs
====

Each row is one run of the flow on the committed sources of its time.
Up to the clock tree, slack is the flow's own report on estimated wires, setup at SS and hold at FF.
The routed runs give the sign-off's figures, on its own extraction.
Overflow is given as the placer's routability congestion until global routing is run.
DRC counts the markers that the sign-off judges, beyond the classes that stock blocks break too.
The drop is the worst static drop of each rail on the workload at TT, from the sign-off's drop check where it could run, with 1.5 mW added to each SRAM up to clean_first, and from the project's own drop check (own) where the sign-off's stopped on the limits of the time.

=================  ===================================  =================  =========  =========  ========  =======  ============================  =============
record             stage reached                        WNS ps             TNS ns     hold ps    overflow  DRC      area um2 (utilization)        drop VDD/VSS %
=================  ===================================  =================  =========  =========  ========  =======  ============================  =============
synth_sizing       synthesis, 7 sizes                   not timed          not timed  not timed  not run   not run  9,409 to 10,369 (with SRAMs)  not run
place_regions      global placement                     diverged           diverged   not timed  4.38      not run  not reached                   not run
place_first        detailed placement                   -224.5             -22.27     not timed  1.12      not run  11,528 (49%)                  not run
place_first        detailed placement                   +34.1              0          not timed  1.14      not run  11,417 (47%)                  not run
place_first (CI)   detailed placement                   +9.6               0          not timed  1.13      not run  11,602 (48%)                  not run
cts_first          clock tree, stopped in global route  0                  0          +9.5       stalled   not run  11,979 (50%)                  not run
route_first        GDS, whole sign-off                  -106.3 (sign-off)  -2.16      +3.2       0         0        12,473 (52%)                  19.3 / 12.6
route_first (ECO)  GDS, whole sign-off                  -17.7 (sign-off)   -0.07      +3.2       0         0        12,473 (52%)                  19.3 / 12.6
clean_first        make signoff, clean checkout         -6.4 (sign-off)    -0.006     +4.3       0         1        12,369 (51%)                  13.5 / 7.6
grid_budget        clean_first's block, grid replaced   not timed          not timed  not timed  not run   not run  as clean_first                2.37 / 1.68
closure_grid       make signoff, fresh clone            -2.9 (sign-off)    -0.003     +1.9       0         0        12,631 (52%)                  2.37 / 1.69 (own)
b0_trial           B0 ECO on clean_first's block        +389 (new paths)   not run    +19 (new)  not run   0        as clean_first                not run
eco_signoff_rc     ECO stage on closure_grid's block    +3.1 (sign-off)    0          +1.9       not run   not run  as closure_grid               not run
b0_second          B0 ECO, ECO trial's A0 block         -2.5 (sign-off)    -0.003     +1.9       not run   50       as closure_grid               not run
release_1_0        make signoff, clean checkout, A0     +3.1 (sign-off)    0          +1.9       0         0        12,631 (52%)                  2.37 / 1.69 (own)
release_1_0 (B0)   same run, B0 ECO and sign-off        +3.1 (sign-off)    0          +1.9       not run   50       as release_1_0                2.36 / 1.68 (own)
b0_third           B0 ECO on release_1_0's A0 block     +3.1 (sign-off)    0          +1.9       not run   50       as release_1_0                not finished
b0_held_copies     B0 reroute on the flow's gcd block   not timed          not timed  not timed  not run   not run  gcd                           not run
place_rc_target    detailed placement, target 1.20      +77.4              0          not timed  1.19      not run  11,845 (49%)                  not run
ci_place_modes     resize, placer modes off for CI      0 (flow)           0          not timed  not run   not run  12,014 (50%)                  not run
rebuild_da4deea    make signoff, cut off after the ECO  not run            not run    not run    0         not run  as release_1_0                not run
rebuild_da4deea    same build resumed, A0 sign-off      +3.1 (sign-off)    0          +1.9       0         0        as release_1_0                2.37 / 1.69 (own)
b0_fourth          B0 ECO and sign-off on that block    +3.1 (sign-off)    0          +1.9       not run   0        as release_1_0                2.36 / 1.68 (own)
release_1_1        make signoff, clean checkout, A0     +3.1 (sign-off)    0          +1.9       0         0        as release_1_0                2.37 / 1.69 (own)
release_1_1 (B0)   same run, B0 ECO and sign-off        +3.1 (sign-off)    0          +1.9       not run   0        as release_1_0                2.36 / 1.68 (own)
power_ir_1_1       power and drop on release_1_1, A0    not run            not run    not run    not run   not run  as release_1_0                2.37 / 1.69
power_ir_1_1 (B0)  the same on release_1_1's B0         not run            not run    not run    not run   not run  as release_1_0                2.37 / 1.68
b0_incremental     B0 equivalence, release_1_1's B0     not run            not run    not run    not run   not run  as release_1_0                not run
release_1_2        make signoff, clean checkout, A0     +3.1 (sign-off)    0          +1.9       0         0        as release_1_0                2.37 / 1.69
release_1_2 (B0)   same run, B0 ECO and sign-off        +3.1 (sign-off)    0          +1.9       not run   0        as release_1_0                2.37 / 1.68
c0_measure         A0 rebuild of e6740a0, clock tree    0 (flow)           0          +6.2       not run   not run  12,224 (51%)                  not run
c0_cts_first       C0 run 1, clock tree, gates only     0 (flow)           0          +7.5       not run   not run  12,231 (51%)                  not run
c0_cts_first       C0 run 2, clock tree, hold causes    -9.3 (flow)        -0.009     -0.9       not run   not run  12,232 (51%)                  not run
c0_route           C0 run 6, global route               -136.8 (guides)    not run    -53.6      0         not run  12,596 (52%)                  not run
c0_route           C0 run 6, routed, before fill        -35.9 (sign-off)   -0.34      -11.2      0         not run  12,596 (52%)                  not run
release_1_3        make eco-timing, first A0 sign-off   -3,895 (shift)     -181.1     +1.8       0         0        12,802 (53%)                  not kept
release_1_3        second ECO stage, A0 sign-off        +3.8 (sign-off)    0          +1.8       0         0        12,802 (53%)                  2.38 / 1.76
release_1_3 (B0)   same run, B0 ECO and sign-off        +3.8 (sign-off)    0          +1.7       not run   0        as release_1_3                2.38 / 1.76
=================  ===================================  =================  =========  =========  ========  =======  ============================  =============
