Strip sign-off run 2: the strip revision passes
===============================================

The whole sign-off of the strip revision ran on strip layout run 6 (layout
scripts of c674746, run at commit 0b28150) by ``signoff run
signoff/bsdet_strip.toml -j 6 --record``. It took 40 minutes, and its
largest process peaked at 17.0 GB::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  frozen       2 of 2 items passed, 261 s
   PASS  ir           2 of 2 items passed, 1594 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bsdet_strip: 30 passed; not applicable: antenna, levels, faults, record

======================  ======================  ======================
figure                  strip sign-off run 1    strip sign-off run 2
======================  ======================  ======================
layout                  strip layout run 4      strip layout run 6
static drop, VDD        1.46%                   1.46%
static drop, VSS        2.13% (failed)          1.74%
VSS feed points         304                     342
worst setup, SS         +3.7 ps                 +3.7 ps
worst hold, FF          +9.9 ps                 +9.9 ps
clock latency (mean)    297 ps                  297 ps
clock skew              48.6 ps                 48.6 ps
power                   235.9 mW                235.9 mW
mutants caught          90%, 90% control        90%, 90% control
======================  ======================  ======================

The two layouts have the same cells and signal wires, so only the drop
moved. The worst VSS node now lies at the south edge near x = 280 um, and
the channel above columns B and C, fed by the chip's strap at
y = 196.56 um, is no longer the worst spot.

frozen held the logic and the pin order to the base's routed DEF (11,601
cells added, 8,819 removed and 26,257 resized, all buffers and sizes),
equiv proved the netlist equal to the base's signed-off netlist, and rtl
to the RTL. goals held the locked width (413.64 um), the locked area
ceiling and the strip's own height (196.29 um) and area (81,193 um2).

The worst setup path runs from load_data[16] into the loader
(u_loader.head_data[16]), whose nets come from the north pins through the
channel above columns B and C; det_tready into the output stage, the
base's worst path, is not the worst here. What is still open: the setup
margin is thin (+3.7 ps), every figure
through an SRAM rests on typical-only views, DRC drew its default 177
windows, LVS traced metal only, and global routing handed detailed routing
26 tracks of overflow (design review, R5-3).
