Strip placement trials 1 to 3: drivers moved beside their loads (not applied)
=============================================================================

Strip layout 12 missed setup at placement seed 1 because global placement
left the channel store's write muxes a column away from the banks that
they drive (runs/layout-14.rst, "The strip at seed 1"). These trials
asked whether a placement step that puts such drivers beside their loads
makes the strip independent of the seed. Each ran in a build folder of
its own, from the base's layout of release run 6 at commit 1010482, with
a trial hook in the placement stage that is not part of the flow. The
hook moves a cell right after global placement, and legalization and the
repairs of the placement stage then run unchanged.

In each trial, a moved cell is one that is not a register, clock gate,
latch or tie, whose output net has exactly one load, 20 um or more
(Manhattan) from the cell. It goes to the load pin's height, just outside
the load instance's edge nearer to the pin (2.5 um off it). The trials
differ in which loads count:

- trial 1: a load pin of a standard cell (the hook had been meant for
  SRAM pins, and a reversed test made it take every cell but the
  macros);
- trial 2: an input pin of any of the 21 SRAM macros;
- trial 3: an input pin of the three channel banks (u_chan0 to u_chan2),
  whose write data the muxes of strip layout 12 drive.

The flow's own strip at placement seeds 1, 2 and 3 stands beside them
(seed 1 is strip layout 12, seed 2 strip layout 13, the strip of release
1.4; seed 3 was built here for the comparison). Slack is at SS; the
placement figures are after the placement stage's repair, then from the
global-route estimate at the end of that stage.

================  ==========  =========  ============  ============  ==========  ====================
layout            cells       placed,    global-route  estimate's    estimate    route repair,
                  moved       worst      estimate,     total         overflow    worst setup (ends)
                              setup      worst setup   negative      (tracks)
================  ==========  =========  ============  ============  ==========  ====================
flow, seed 1      none        -38.5 ps   -320.9 ps     -23.1 ns      72          -87.9 ps (79)
flow, seed 2      none        -56.5 ps   -291.1 ps     -28.9 ns      30          +3.1 ps
flow, seed 3      none        +3.6 ps    -152.2 ps     -4.3 ns       47          +24.7 ps
trial 1, seed 1   2,291       -0.5 ps    -650.5 ps     -292.2 ns     1,439       stopped at global
                                                                                 route
trial 1, seed 2   2,384       -5.6 ps    -586.5 ps     -221.0 ns     1,430       stopped at global
                                                                                 route
trial 2, seed 1   837         -36.3 ps   -327.7 ps     -41.6 ns      210         the route stage
                                                                                 stopped: 7 gcell
                                                                                 edges over capacity
trial 3, seed 1   341         -67.3 ps   -340.4 ps     -33.3 ns      159         -15.4 ps (1)
trial 3, seed 2   325         -70.1 ps   -364.7 ps     -24.7 ns      129         +1.3 ps
trial 3, seed 3   352         -32.7 ps   -160.2 ps     -9.0 ns       141         -2.7 ps (1)
================  ==========  =========  ============  ============  ==========  ====================

Trial 1 crowded about 2,300 cells against their loads and brought each
one's inputs along the whole distance; the global route stage then
reported an overflow of 71,476 in its incremental routing at seed 1
(65,057 at seed 2, against 10,951 and 10,466 in the flow's strips at
seeds 1 and 2), and both
runs were stopped there. Trial 2 left the route stage with 7 gcell edges
over capacity after its six net orders, and the stage stopped itself.

Trial 3 at seed 1 routed with no router violation and took the worst miss at seed
1 from -87.9 ps to -15.4 ps. The endpoint left is of another kind: the
tracker's update arithmetic into its own bank u_trk_dec (wd_in[254]), with
an 82.6 ps stage (INVx8) near its end. At seeds 2 and 3 trial 3 is worse than the
flow (+1.3 against +3.1 ps, and -2.7 against +24.7 ps). So the rule trades
the seed-1 failure for a loss elsewhere and does not make the strip
independent of the seed. It is not applied.

The flow's own strip spreads from -87.9 to +24.7 ps over the three seeds,
at hold +10.1 to +10.2 ps at FF after the route repair. At seed 3 the
route stage left 44 router violations, which the route repair stage
cleared (0 left). Seed 3 would give
the strip the most margin of the three, but the strip of release 1.4
stays at seed 2, which has passed sign-off and the release run; taking
seed 3 needs a whole sign-off of the new layout first. The write muxes of
the channel banks select between the tracker's data (east) and the
loader's (``load_wdata``, from the lanes band), and placement decides
which side they lean to. A register beside the banks would remove that
choice, which is an RTL change and not part of release 1.4.
