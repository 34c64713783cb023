Correlation run 1: the flow's timing against sign-off's, release 1.2
=====================================================================

In release 1.2 (commit 118db07) the route repair stage read +10.1 ps of
setup at SS on extracted wires in both revisions, while sign-off read
+1.6 ps on the base (layout run 13, from the register file u_ibuf1 into
u_ingest.u_core.stage_words) and +3.7 ps on the strip (strip layout run 10,
det_tready into u_detout.alloc_ok). The flow aims at a 10 ps margin, so
that aim did not reach sign-off. This run timed both routed databases of
release 1.2 again, with the flow's old settings and with sign-off's, and
compared the 100 worst endpoints of each check with the endpoint list that
the release's own sign-off runs left in their timing folders (one slack
line for every endpoint and path group, in each mode and corner).

Cause
-----

Sign-off's timing sessions read the same SDC files, the same slow and fast
libraries, the same 5% derates and the 10% derate on the macros' typical
views (rclk to rdata_out of u_ibuf1 is 218 ps x 1.10 = 239.8 ps in both),
the same port drivers and loads, propagated clocks and clock reconvergence
pessimism removal (9.3 ps on the worst base path in both). Sign-off's own
copies of the sequential libraries, whose clock gates lack a ``when``
condition, changed no slack where they were tried (functional mode at FF),
and the flow meets sign-off within 0.5 ps without them. Three things differ:

1. **Extraction.** The flow timed on the layout tool's own extraction.
   Sign-off extracts the routed DEF with OpenROAD's extraction, the kit's
   rules and the kit's via resistances on the cut layers, and reads the
   SPEF. The layout tool's extraction gave 5% more capacitance in all
   (287.4 against 272.5 pF) and put more of it near the drivers, so short
   nets read slower and long nets faster. On the base's worst path the
   net from load_slew27306 to rebuffer14410 took 68.3 ps in the flow
   and 75.4 ps in sign-off, and the path read +19.3 ps against +1.6 ps.
   None of the layout tool's extraction options (four engine versions,
   LEF resistance, coupling threshold, coupling reach, context depth)
   brought it within 2 ps.
2. **Inputs that switch together.** By default the layout tool delays a
   gate whose inputs carry one signal, as if they switched together
   (15.3 ps on A2 of the AO32 before u_ingest.u_core.stage_words[323]).
   Sign-off's timer takes each input alone. On sign-off's parasitics this
   alone put five of the flow's 100 worst setup endpoints 4 to 16 ps below
   sign-off (stage_words[323]: +5.7 against +21.8 ps).
3. **Order of reading.** The port delays count from the register nearest
   the mean clock arrival, which the SDC picks as it is read. Sign-off reads
   the parasitics first. The flow read the SDC first and picked another
   register on the register port, 1.2 ps earlier at FF, which moved the
   hold of u_regs.u_port.addr_in[2] from +7.8 to +6.6 ps.

Loading both corners in one session, as the route repair stage does, moved
the reference registers too (2.0 ps on the strip's load port), but that
session is kept only to show the old figures.

Fix
---

``flow/extract.tcl`` is an OpenROAD session on the routed DEF that puts the
kit's via resistances (``cut_resistance`` in ``flow/settings.tcl``) on the
cut layers, extracts with the kit's rules and writes ``final.spef`` beside
the database. It runs in OpenROAD itself because the layout tool's
extraction was seen to miss sign-off by up to 19 ps. The proc
``signoff_timing`` in ``flow/common.tcl`` sources the timing hook, which
turns the layout tool's joint inputs off, enables recovery, removal and
clock gating checks as sign-off does, reads the SPEF and then the SDC.
``flow/endpoint_slack.tcl`` loads one corner in each session and writes
the 100 worst setup endpoints (at SS) and hold endpoints (at SS and FF) of
one mode to ``reports/slack_MODE_CORNER_signoff.tsv``. With
``SLACK_PARASITICS=layout`` it times both corners on the layout tool's
extraction, as the route repair stage reports them, for comparison.
``scripts/compare_slack.py`` fails when an endpoint of the flow's list
differs from sign-off's by more than 2 ps or is missing from sign-off's
list, when sign-off has an endpoint below the flow's last listed slack
(less 2 ps) that the flow's list lacks, or when a line can't be read.

The extraction took 70 to 80 s for each revision and its SPEF equalled the
one from sign-off's own run byte for byte, except for the date line. Each
timing session took 4 to 6 s at 4 threads, and 11 to 17 s on the layout
tool's extraction.

Results
-------

The table gives the worst slack of each check in ps, as sign-off and the
flow read it before and after the fix, the largest difference over the
flow's 100 worst endpoints ("apart"), and how many of sign-off's 100 worst
endpoints the flow's list holds ("listed"):

========  ==============  ========  =======  =======  ======  =====  ======  ======
revision  check           sign-off  before   after    apart   apart  listed  listed
                                                      before  after  before  after
========  ==============  ========  =======  =======  ======  =====  ======  ======
base      func SS setup   +1.63     +10.12   +1.62    11.92   0.48   79      100
base      func SS hold    +17.23    +20.43   +17.34   3.20    0.11   96      100
base      func FF hold    +7.78     +10.11   +7.77    3.85    0.08   75      96
base      shift SS setup  +81.40    +68.94   +81.41   19.13   0.17   100     100
base      shift FF hold   +7.78     +10.11   +7.77    3.85    0.08   75      96
strip     func SS setup   +3.70     +10.13   +3.92    18.21   0.30   50      99
strip     func SS hold    +20.45    +20.30   +20.42   4.95    0.10   93      100
strip     func FF hold    +6.58     +10.05   +6.58    4.10    0.11   86      100
strip     shift SS setup  +143.79   +132.45  +143.75  16.30   0.19   100     100
strip     shift FF hold   +6.58     +10.05   +6.58    4.10    0.11   86      100
========  ==============  ========  =======  =======  ======  =====  ======  ======

Shift hold at SS reads as functional hold at SS in both revisions. The
before figures repeat the route repair stage's own lines of release 1.2
(+10.1 ps setup, +20.4 and +20.3 ps hold at SS, +10.1 and +10.0 ps hold at
FF). The flow read sign-off's worst endpoints as +19.3 ps
(u_ingest.u_core.stage_words[67]) and +11.1 ps (u_detout.alloc_ok); it now
reads +1.6 and +3.9 ps. Where the last column reads under 100 after the
fix, the endpoints left out lie within 2 ps of the list's last slack, as
the comparison allows.

From the comparison, corrected settings, base::

   func ss setup: worst flow +1.62 ps, sign-off +1.63 ps; 100 flow endpoints, largest difference 0.48 ps; 100 of sign-off's 100 worst in the flow's list
   func ff hold: worst flow +7.77 ps, sign-off +7.78 ps; 100 flow endpoints, largest difference 0.08 ps; 96 of sign-off's 100 worst in the flow's list
   SLACK PASS: 6 checks compared, 0 faults, tolerance 2 ps

and strip::

   func ss setup: worst flow +3.92 ps, sign-off +3.70 ps; 100 flow endpoints, largest difference 0.30 ps; 99 of sign-off's 100 worst in the flow's list
   SLACK PASS: 6 checks compared, 0 faults, tolerance 2 ps

The old settings on the base failed with 233 faults (246 on the strip),
for example::

   FAIL func ss setup: u_ingest.u_core.stage_words[67]$_DFFE_PP_/D is missing from the flow's list, sign-off +1.63 ps
   FAIL func ff hold: u_regs.u_port.addr_in[1]$_DFF_P_/D is missing from the flow's list, sign-off +8.10 ps
   SLACK FAIL: 6 checks compared, 233 faults, tolerance 2 ps

The bad input of ``tests/cases/bad_correlation`` (an endpoint 5 ps off,
one that sign-off lacks, one that the flow lacks, and an unreadable slack)
failed with each of its four faults.

What was not checked
--------------------

The route repair stage still repairs and reports on the layout tool's own
extraction, with joint inputs, so its 10 ps margin stands on the old
reading and its lines remain what the flow check reads. A repair round on
the SPEF of ``flow/extract.tcl`` was not tried. The timing hook and the
make targets that run the extraction, the four sessions and the comparison
are not in the checkout yet: these runs gave ``TIMING_HOOK`` a hook of one
command outside it. The typical corner, slew, capacitance, pulse width and
endpoints beyond the 100 worst of each check were not compared. Only the
routed databases of release 1.2 were timed, not the current build.
