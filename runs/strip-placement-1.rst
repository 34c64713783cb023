Strip placement trial 1: macro input drivers beside their pins (not applied)
============================================================================

Strip layout 12 missed setup at placement seed 1 because global placement
left the channel store's write muxes a column away from the banks that
they drive (runs/layout-14.rst, "The strip at seed 1"). This trial asked
whether a placement step that puts such drivers beside their pins makes
the strip independent of the seed. It ran in a build folder of its own,
from the base's layout of release run 6, with a trial hook in the
placement stage that is not part of the flow.

The rule, applied right after global placement: a cell that is not a
register, clock gate, latch or tie, whose output net has exactly one
load, and that load is an input pin of an SRAM macro at 20 um or more
(Manhattan) from the cell, moves to that pin's height, just outside the
macro's halo on the pin's edge. Legalization and the repairs of the
placement stage then ran unchanged.

=====================================  ================  ================  ===================
figure (placement stage)               strip layout 13   trial, seed 1     trial, seed 2
                                       (seed 2, flow)
=====================================  ================  ================  ===================
drivers moved                          none              2,291             2,384
driver-to-pin distance before moving   n/a               130,900 um        132,020 um
worst setup after repair, SS, placed   -56.5 ps          -0.5 ps           -5.6 ps
worst setup, SS, global-route estimate -291.1 ps         -650.5 ps         -586.5 ps
total negative slack, same estimate    -28.9 ns          -292.2 ns         -221.0 ns
global-route overflow at the end of    30 tracks         1,439 tracks      1,430 tracks
the placement stage's estimate
=====================================  ================  ================  ===================

With the wires estimated from placement, the moved drivers close the
write paths. Routed, they do not: each moved cell now brings all of its
inputs along the whole distance instead of one output wire, and about
2,300 drivers crowd the macros' pin edges. The global route stage of the
trial then reported an overflow of 71,476 in its incremental routing at
seed 1 (65,057 at seed 2), and both runs were stopped there. The rule
is not applied, and the strip keeps seed 2 of the flow.

A narrower rule would move only drivers on macro-to-macro paths, such as
the tracker's read data to the channel banks, but each such mux also
selects the loader's write data (``load_wdata``), which comes from the
lanes band, so it would carry the
same extra wires. The cause lies in the write data's single stage between
two columns; a register beside the banks would remove it, which is an RTL
change and not part of release 1.4.
