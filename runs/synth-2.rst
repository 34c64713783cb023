Synthesis run 2: higher effort
==============================

Run 1 missed the core clock by 95 ps on synthesis's own estimate, and
synthesis suggested its higher effort, which builds a second netlist and
keeps the better one. Run 2 repeated run 1 on the same commit (3e9d6ce)
with ``synthesize -effort high`` in place of the default effort.

::

   Note: [FLOW-047] bsdet: the build of effort 2 goal balanced stands; effort 3 goal balanced rates 30.2% worse
   Note: [FLOW-040] 128782 cells, 27829 of them registers, area 52370.6; the clock of 678 ps
         is missed by 95 ps, by an estimate of the layout (wires, clock tree, buffers at the ports)
   Note: [FLOW-044] the clock is missed by 14.0%: more effort seldom meets it now; else shorten
         the path of FLOW-046 or loosen the clock

======================  ==========  ==========
figure                  run 1       run 2
======================  ==========  ==========
effort                  default     high
time on 8 threads       43 s        about 4 min
cells                   128,782     128,782
estimated miss          95 ps       95 ps
======================  ==========  ==========

The higher effort kept the default build, so the netlist is the same and
the script stays at the default effort. The misses of run 1 have to be
mended in the RTL of the MAC lanes, the tracker and stage 2 of the search
engine, as run 1 lists.
