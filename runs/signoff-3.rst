Sign-off run 3: the pass on the final bench
===========================================

The whole sign-off ran again on commit cc943cf, the same layout as run 2
(layout run 8) with the bench that now catches two more mutants, by
``signoff run signoff/bsdet.toml -j 6``, in about 60 minutes. This time
the record check compared the figures with runs/signoff.csv instead of
writing them::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bsdet: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of run 2 came out the same, since the layout did not change
and the workload run is unchanged: setup +6.0 ps at SS, hold +10.0 ps at
FF, 236.0 mW, and 1.46% and 1.68% of drop on VDD and VSS. The bench
changes show in these checks:

=========  ==============================  ==============================
check      run 2 (86a50e1)                 run 3 (cc943cf)
=========  ==============================  ==============================
mutants    26 of 30, 17 of 20 in control   27 of 30, 18 of 20 in control
coverage   99.1% lines, 98.7% branches     99.1% lines, 98.7% branches
bench      16 of 16 items                  16 of 16 items
=========  ==============================  ==============================

The DRC check drew its default 177 windows again and passed. What run 2
left open (typical-only SRAM views, the thin setup margin, the sampled
DRC windows and the LVS without devices) still stands. A CI run from a
clean clone of the same commit passed in 31 minutes while this run took
the other cores.
