Layout run 3: static IR drop of the grid
========================================

The specification's limit is 2% per rail, with 2.0 mW for each 64x256
bank, 5.0 mW for each 256x256 bank and 1.0 mW for each 128x64 register
file. The placed database of run 1 was analysed in a scratch session of
the layout tool: the macros at those powers, every other cell at a switching
activity of 0.1 at the slow corner (63 mW in all), and the supply fed over
the M7 straps that are the block's pins. The grid was then built again on
the same placement with two changes, each alone and together.

========================================  ========  ========
grid                                      VDD       VSS
========================================  ========  ========
run 1: M6 at 21.6 um over B and C,        1.97%     2.10%
M5 at 5.4 um over the macros
M6 at 10.8 um over B and C                1.91%     1.84%
M5 at 2.7 um over the macros              1.91%     1.84%
both                                      1.91%     1.84%
========================================  ========  ========

In run 1 the worst drop was at the 64x256 banks of columns B and C
(u_filt2, u_filt3, u_filt4 and u_trk_res, 12.4 mV), which take their supply
through M5 straps from the sparse M6 above them. Either change moved the
worst drop away from the macros to a row of lane clock gates above TDQ
(``u_mac_array.g_lane[0].u_lane.g_entry[0].u_entry_gate.u_cell`` at
226.6, 183.3 um, 12.0 mV), which neither change touches. Denser M5 over the
macros costs no M6 track, so the grid now has M5 straps at 2.7 um over
every macro and keeps the sparse M6 over B and C.

The activity of 0.1 is a guess and the macro figures are the
specification's, so these drops are estimates. The drop with the
workload's activity is for the sign-off run to judge, and 1.9% leaves
little room, so the lane clock gates may need spreading once the clock
tree is built.
