The release run from a clean checkout
=====================================

Run 24 left two things between the flow and a release: one 140-load net that broke the slew limit after
extraction, whose split in the ECO stage could not be routed, and a detailed router that peaked at 45.5 to
47.7 GB. This record gives the cause and fix of each, and run 28, the first ``make signoff`` from a fresh clone
with an empty build folder to its end.

The high-fanout nets
--------------------

The 140-load net (``net11138``, driven by ``place11139``, a BUFx24) and every other driver named ``place*`` already
stand in the global placement's database: the placer's timing-driven passes buffer the design, and no later repair
had a fanout bound. We compared the placement estimate of every net of 24 loads or more with the extracted slew of
run 24's routed database (1,044 nets):

=========  ====  =====================================  ==========================  ===========
loads      nets  worst ratio, extracted over estimate   worst extracted slew        mean ratio
=========  ====  =====================================  ==========================  ===========
up to 32   350   1.49                                   193 ps                      1.05
33 to 48   371   1.61                                   221 ps                      1.10
49 to 64   186   1.67                                   237 ps                      1.17
65 to 96   129   1.86                                   245 ps                      1.27
over 96    8     2.72 (``net11138``, 111 ps estimated)  302 ps                      1.63
=========  ====  =====================================  ==========================  ===========

Nets of 64 loads or fewer stayed under 240 ps, against the 320 ps limit, so the placement's repair now holds
every net to 64 loads (``REPAIR_MAX_FANOUT`` in ``flow/repair.mk``). With the bound set before the repair, the
resizer spent over 12 minutes on ``scan_en`` alone (19,995 loads) and was stopped. Set after the slew repair has
built the ``scan_en`` tree, in a second pass (``flow/fanout.tcl``), it found 141 nets over the bound and took
31 s::

    [INFO RSZ-0035] Found 141 fanout violations.
    [INFO RSZ-0039] Resized 137 instances.
    [INFO RSZ-0038] Inserted 330 buffers in 141 nets.

The area grew by 0.3%. The probe's database and run 28's placement are the same (``e83dc93366891c51a881``, the
first 20 digits of the SHA-1 of ``3_4_place_resized.odb``).

The router's memory
-------------------

Record flow-14 found that the router's memory rose with the share of the core that its first pass had covered and
did not fall with fewer threads. The C library's allocator keeps what the router frees. With jemalloc preloaded
(Debian's ``libjemalloc2``, ``background_thread:true,dirty_decay_ms:1000,muzzy_decay_ms:0``), the first pass of run
24's route, from its own global routes on 12 threads, gave the same markers at every tenth of the pass (0, 0, 5,715,
5,715, 5,715, 11,248, 11,248, 15,553), pin access took 5 min 14 s (9 min 19 s on run 23, 16 min on run 24 with other jobs beside it), and the memory fell back
between the batches of workers:

==========  =====================  =====================
pass 0      jemalloc               run 24, glibc
==========  =====================  =====================
10%         1:34, 14.8 GB          2:31, 16.7 GB
20%         3:20, 26.5 GB          5:21, 29.1 GB
30%         5:31, 10.4 GB          8:52, 31.9 GB
50%         9:52, 32.8 GB          15:51, 35.8 GB
60%         13:00, 18.3 GB         20:53, 37.5 GB
70%         16:15, 32.6 GB         25:03, 37.7 GB
==========  =====================  =====================

That test was stopped at 80% of the pass, before its peak. The flow now runs the route and ECO stages on jemalloc.
Run 27, the first clean-checkout run of the new flow, still routed on 12 threads. Its first pass took 13 min 2 s,
its memory at each tenth swung between 11.2 and 33.8 GB, and it peaked at 41.5 GB::

    [INFO DRT-0267] cpu time = 02:25:55, elapsed time = 00:13:02, memory = 3965.91 (MB), peak = 41488.43 (MB)

With jemalloc the memory follows the number of workers in flight, so run 27 was stopped there, and the route now
runs on 8 threads (``flow/detail_route.mk``).

The router's memory does not follow its threads, though. Its first pass on 8 threads gave the same markers at every
tenth as on 12 and nearly the same memory (33.8 GB at 50% on both), and peaked at 40,721 MB against 41,488. The
router sorts the workers of each pass into the four fields of a 2 x 2 checkerboard and keeps every worker of a field
until the whole field is done (``FlexDR::optimizationFlow`` and ``endWorkersBatch`` in OpenROAD's detailed router),
so the peak is set by the densest field's share of the core, not by the workers in flight. The router reports
40,721 MB (MiB), 239 MB under the 40 GB bound taken as 40,960 MB, which is a thin margin. The router has no setting
for that batch size. Eight threads stay in the flow because they cost only the 0.8 GB that the peak fell and leave
cores for other work.

Run 28
------

Run 28 is ``make signoff`` in a fresh clone of commit 422fe7b with an empty build folder (HOME unchanged, 16 GB of
swap present as a guard and unused up to the ECO stage). Stage by stage, from the flow's logs (elapsed time and
peak resident memory of each step; other work beside it raised the load to 7 to 8 on 15 cores from 02:30):

======================  ===========  ===========  ==================================================================
stage                   elapsed      peak         figures
======================  ===========  ===========  ==================================================================
synthesis               4 min 27 s   0.9 GB       same netlist as run 27 (``acf6b3771a42f250e4d1``)
floorplan               2 min 0 s    1.3 GB
global placement        10 min 8 s   2.4 GB
repair and fanout       1 min 51 s   1.7 GB       1,476 + 330 buffers, 141 nets held to 64 loads
detailed placement      1 min 31 s   1.8 GB
clock tree              4 min 57 s   2.5 GB       setup +11.4 ps, hold +8.7 ps on the placement estimate
global route            14 min 0 s   4.0 GB       no overflow (M2 57.1%, M3 40.4%); 65 nets repaired with 130
                                                  buffers, 272 hold buffers; setup +11.5 ps on the estimate
detailed route          1 h 8 min    40.7 GB      34,348, 3,584, 2,211, 31, 1, 1 and 0 markers after passes 0 to
                                                  6; pin access 4 min 22 s; no antenna violation
======================  ===========  ===========  ==================================================================

Run 28's ECO stage then stopped at its first command that touches the router::

    Signal 11 received
     3# odb::dbNet::getSignalWireCount(unsigned int&, unsigned int&) in /usr/local/bin/openroad.bin
     4# grt::GlobalRouter::findNetsObstructions(odb::Rect&) in /usr/local/bin/openroad.bin
     8# grt::GlobalRouter::startIncremental() in /usr/local/bin/openroad.bin

It stopped the same way when ``make handoff`` asked for the stage again, and ran through on the same database
without jemalloc. jemalloc returns memory that is not cleared, where the C library's fresh pages are zero, so a read
of memory that the global router never wrote is the likely cause; we did not trace it further. The ECO stage now runs
on the C library's allocator (commit 6bcea83). With ``make -k``, the rest of ``make signoff`` then ran on a build
without a final database, and we stopped it.

Run 28 from its ECO stage
-------------------------

We then ran the ECO stage in run 28's build folder without jemalloc (``make flow-eco ROUTE_MALLOC=``, the change
that commit 6bcea83 makes), pulled commit e84398f into the clone (no file that the flow reads differs from 422fe7b,
so no stage was redone), and ran ``make -k flow handoff`` and then the second half of ``make signoff``
(``make -k -j 2 signoff-run signoff-rest``) there. This is run 28 carried on by hand, not a clean-checkout run.

The ECO stage, from the route stage's extracted database::

    Port registers of clk at slow: 5260, mean 321.9 ps, earliest 16.8 ps before, latest 12.9 ps after (bound 58.8 ps)
    ECO before: worst setup 38.49 ps at slow, 330.88 ps at fast; worst hold -2.63 ps at slow, -1.78 ps at fast
    ECO slew and capacitance: 0 pins over their limits
    ECO hold: 37 threshold-voltage swaps
    ECO hold buffers: 9
    ECO after the edits (new nets without parasitics): worst setup 38.49 ps at slow, 330.88 ps at fast; worst hold 15.09 ps at slow, 5.01 ps at fast
    ECO nets to route: 13, of which 0 still had wires

No pin is over its slew or capacitance limit after extraction, so the fanout bound removed the split that run 24's
ECO stage could not route. Four hold endpoints had no cell left to slow and took 9 delay buffers. The router kept
every other net's wires and cleared its markers in four passes (552, 234, 225 and 0), without
DRT-1231, in 31 min 49 s after 6 min 6 s of pin access. On the C library's allocator it peaked at 46,969 MB, the
machine's whole memory (47,437 MB in use, no swap used), over the bound.

The finishing stage gives setup +28.8 ps and hold +5.2 ps (an SRAM write-data input) in the flow's constraints,
and the flow's own checks pass: utilization 52.2% (52% within two points), 643 SLVT cells of 122,320 (0.5%),
16 chains of 1,249 and 1,250 flops with every SE from ``scan_en``, and static IR 1.93% on VDD and 2.37% on VSS in
the flow's estimate. ``make handoff`` wrote every view and the committed copies of the LEF and both Liberty files.

Sign-off of run 28
------------------

The sign-off run (``signoff run signoff/tmon.toml -j 11``) started at 05:37:50. Its checks so far, in the order they
ended: rebuilt (3 of 3: the committed LEF and both Liberty files equal the views just built), size, placement,
structure, design, grid, bench, coverage, crossings, equiv, macros, lvs, gatesim (24 of 24, the bench on the final
netlist, ``test=bist`` among its runs), parasitics, electrical (25 of 25, no pin over its slew or capacitance limit),
corners, slack (90 of 90), power, drc, ir and mutants all passed. Sign-off's timing gives setup +33.1 ps at SS in
func, capture and bist modes (+171.0 ps in shift) and hold +5.2 ps at FF in every mode, and static IR 1.41% on VDD
and 1.62% on VSS. Its clocks, sdc, constrained and exceptions checks, four single-threaded audits at the slow corner,
were still running at 06:15.
The sdc, clocks, constrained and exceptions audits then passed at 2,565 to 2,569 s, routing at 2,988 s and rtl at
7,930 s, and the run ended at 07:50:24 (2 h 12 min)::

    figures: ... power_mw=129.09 period_ns=1.176 setup_slack_ns=0.033132 hold_slack_ns=0.005225 ...
    SIGNOFF PASS tmon: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Sign-off reported lock and frozen not applicable in this clone, as it reported lock in the fresh clone of run 25's CI;
we did not look into why.

Beside it, ``signoff-rest`` ran the checks of the views and the project's own checks on the same build:

- ``make handoff-check``: the LEF abstract check passed, and each mode's hand-off SDC gave sign-off's worst setup at
  SS within 0.04 ps and hold at FF within 0.00 ps of the project's SDC on the hand-off netlist and SPEF (func +33.1
  and +5.2 ps), every port within 0.20 ps; the Liberty check passed at both corners;
- IR in BIST mode (``make signoff-bist-ir``): 117.81 mW, 1.39% on VDD and 1.59% on VSS;
- four-state reset simulation (``XCHECK PASS: control outputs known for 600 cycles after reset``), scan shift
  simulation (``SCAN SHIFT PASS: 16 chains, 1270 shift cycles``, reading the new description), both mutant proofs,
  ``make tap-test`` (56 values) and the bad cases of the TAP bench and the LEF check passed;
- ``make reconnect-race`` failed as it does on the frozen RTL (listed in ``signoff/pending``);
- the bad case of the hand-off timing check failed as it must, but its grep wanted the cut budget's difference to read
  50.x ps, and the fast corner read 49.68 ps, so the step failed. The grep now takes 50 ps within 0.5 ps, and the
  step passed on run 28's views when run again from commit 6ba6c90.

Not run, and open
-----------------

A ``make signoff`` that runs from a clean checkout to its end without a hand step has not run on the fixed flow, and
the ECO stage's route is over the memory bound. The next step is an ECO stage whose detailed route runs in a session
of its own on jemalloc, after a first session on the C library's allocator has made the edits and the incremental
global route, and then one clean-checkout ``make signoff``.
