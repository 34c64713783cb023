Layout run 8: the frozen outline and the stronger grid
======================================================

The flow ran from the frozen synthesis of 55310dd through GDS with the
layout scripts of c950a35, at 8 threads, in about 12 minutes. Two inputs
changed against the CI layout of f1ef41e: the outline is now fixed in the
settings (the same 413.64 um by 206.82 um that the synthesis derived),
and the power grid of runs/power-1.rst (core grid up to the banks of
columns B and C, denser straps over the register files).

The grid change took M5 and M6 tracks in two small places and gave
timing a different placement. The flow's own figures against the CI
layout::

   CI layout of f1ef41e, global route   repaired: ss setup WNS -53.2 ps TNS -814.9 ps (92 ends)
   this run, global route               repaired: ss setup WNS -26.3 ps TNS -186.0 ps (17 ends)
   this run, after the routed repair    extracted: ss setup WNS 4.4 ps TNS 0.0 ps (0 ends), hold WNS 20.3 ps
                                        extracted: ff setup WNS 117.6 ps, hold WNS 10.3 ps

==============================  =================  ========
figure                          CI layout f1ef41e  this run
==============================  =================  ========
SS setup, layout tool's own     -19.8 ps           +4.4 ps
FF hold, layout tool's own      +10.1 ps           +10.3 ps
global route overflow (tracks)  89                 57
router violations               0                  0
cells after finish              108,194            107,908
utilization after routing       62%                63%
==============================  =================  ========

The project's own checks passed on this layout: floorplan, scan, flow,
SLVT share and the reset run on the routed netlist (make layout-checks),
and the clock check::

   PASS ss insertion delay 341.3 ps, limit 380 ps
   PASS ss skew 42.0 ps, limit 60 ps
   PASS ff insertion delay 205.9 ps, limit 380 ps
   PASS ff skew 27.1 ps, limit 60 ps

The setup gain is not a designed effect of the grid change: a new
placement moved the worst lane paths, and the margin of 4.4 ps is still
thin. The whole sign-off of this layout is sign-off run 2.
