Flow runs
=========

Runs of the flow on the design, newest last. Setup figures are at the slow corner and hold at the fast corner. Up to
run 13 they rest on the placer's parasitic estimate and ideal clocks; from run 14 the stage reached says which
estimate they rest on (propagated clocks after the tree, global-route parasitics after global route). Overflow is the
global router's total, and DRC the detailed router's count. Area is standard cells and macros, taps aside.

===  ======================================  ===============  =========  =========  =========  ========  =====  ==========  ===========  =========
no.  run                                     stage reached    WNS (ps)   TNS (ns)   hold (ps)  overflow  DRC    area (um2)  utilization  IR drop
===  ======================================  ===============  =========  =========  =========  ========  =====  ==========  ===========  =========
1    first synthesis (flow-01)               synthesis        --         --         --         --        --     18,956      --           --
2    grid at the kit's pitch (flow-02)       floorplan        --         --         --         --        --     20,578      45.7%        3.03%
3    grid at half pitch (flow-02)            floorplan        --         --         --         --        --     20,578      45.7%        1.87%
4    CI, first (flow-03)                     global place     --         --         --         --        --     --          --           --
5    CI, supplies connected (flow-03)        global place     --         --         --         --        --     --          43.4%        --
6    first placement (flow-04)               detailed place   +38.8      0.00       -9.5       --        --     20,011      44.4%        --
7    ``make`` from committed files           detailed place   -0.5       -0.00      -9.8       --        --     20,383      45.2%        1.88%
8    CI after the swap moved (flow-03)       global place     --         --         --         --        --     --          43.6%        --
9    48 entries, 367.74 um core (flow-05)    detailed place   +24.0      0.00       --         --        --     19,261      42.7%        1.88%
10   CI, 48 entries, 367.74 um core          global place     --         --         --         --        --     --          41.1%        --
11   48 entries, 358.02 um core (flow-06)    detailed place   -3.7       -0.00      --         --        --     19,259      45.1%        3.22%
12   CI, 358.02 um core, fresh clone         global place     --         --         --         --        --     --          43.3%        --
13   bump grid centred (flow-06, flow-07)    detailed place   -3.7       -0.00      --         --        --     19,259      45.1%        1.84%
14   first full pass (flow-08, flow-09)      detailed route   +10.3      0.00       +10.0      0         3,225  20,380      47.7%        --
15   CI with chains stitched (flow-08)       global place     --         --         --         --        --     --          --           --
16   frozen outline 343.44 um (flow-08)      clock tree       +17.2      0.00       --         --        --     19,295      49.1%        2.37%
17   run 16, M2 held back (flow-09)          global route     +10.0      0.00       +10.0      0         --     20,290      51.6%        --
18   run 17 routed, 8 threads (flow-10)      detailed route   --         --         --         0         --     20,290      51.6%        --
19   run 17 routed, four passes (flow-10)    GDS, sign-off    +14.6      0.00       +1.2       0         71     20,290      51.6%        1.62%
20   run 19 through the ECO (flow-11)        GDS, sign-off    +26.5      0.00       +3.1       0         0      --          51.6%        1.62%
21   run 19 through the ECO again (flow-12)  GDS, sign-off    +29.9      0.00       +3.0       0         0      --          51.6%        1.62%
22   CI, early check beside the rest         global place     --         --         --         --        --     --          --           --
23   clean checkout, new machine (flow-13)   GDS, own checks  +29.9      0.00       +3.0       0         0      --          51.6%        1.59%
24   fixes at their causes (flow-14)         GDS, timing      +37.9      0.00       +5.1       0         0      --          51.9%        --
25   CI flow with the new stitching          global place     --         --         --         --        --     --          47.2%        --
26   run 24 from 3_4, fanout bound unused    detailed place   --         --         --         --        --     --          --           --
27   clean checkout, fanout bound (flow-15)  detailed route   +11.5      0.00       --         0         --     --          --           --
28   clean checkout, 8 route threads         GDS, sign-off    +33.1      0.00       +5.2       0         0      --          52.2%        1.62%
29   run 28's ECO in two sessions (flow-16)  ECO route        --         --         --         --        0      --          --           --
30   clean checkout, release (flow-17)       GDS, sign-off    +33.1      0.00       +5.2       0         0      --          52.2%        1.62%
31   reconnection ECO, first (flow-18)       GDS, sign-off    -94.2      -16.85     +5.2       --        0      --          52.2%        --
32   reconnection ECO, rebuilt (flow-18)     GDS, sign-off    +33.7      0.00       +5.2       --        0      --          52.2%        1.62%
33   clean checkout of the ECO, lost         --               --         --         --         --        --     --          --           --
34   clean checkout, slower host (flow-19)   ECO finishing    --         --         --         0         0      --          --           --
35   clean checkout, verdict (flow-20)       GDS, sign-off    +33.7      0.00       +5.2       --        0      --          52.2%        1.62%
36   IR check without Liberty (flow-21)      floorplan        --         --         --         --        --     --          --           1.53%
37   repaired RTL, first layout (flow-22)    GDS, timing      +10.6      0.00       +5.1       0         0      --          53.5%        2.08%
38   repaired RTL, verdict (flow-23)         GDS, sign-off    +10.6      0.00       +4.9       --        0      --          53.5%        1.63%
39   DR-28, DR-29 mended (flow-24)           ECO route        +23.0      0.00       -4.5       0         --     --          --           --
40   run 39 from the ECO route (flow-25)     GDS, sign-off    +23.0      0.00       +4.9       --        0      --          53.2%        1.62%
===  ======================================  ===============  =========  =========  =========  ========  =====  ==========  ===========  =========

Run 4 failed its supply check (4,030 open supply pins on the port buffers), and run 5 passed every CI check. Run 6
left ``scan_en`` unbuffered, which the flow now repairs. Run 7 rebuilt everything with ``make -j2`` in 43 min 41 s on
the RTL as of 06:11 (125,500 cells after synthesis); its one setup miss is ``u_port1.u_frontend.w_count_q[13]``, its
hold misses are all at SRAM inputs, it has no slew, capacitance or fanout violation, and the floorplan check passed.
Run 8 took 12 min 6 s for the whole CI target and passed every check.

Run 9 is the first at ``ENTRIES = 48`` (commit a4f36a9, 118,053 cells after synthesis, 111,240 placed). Run 10, CI on
the same commit from a fresh clone, failed the floorplan check's utilization band (41.1% against 42 to 62%): the core
was still sized for 64 entries. The core was then sized again for 48 entries (``flow/config.mk``), see run 11.

Run 11 placed the design on the 358.02 x 119.34 um core at -3.7 ps (within 5% of the period), but its floorplan IR
step failed at 3.22% on VSS, because the bump grid was still placed for the old outline (record flow-06). Run 12 ran
``.ci/run`` on commit 63500db from a fresh clone with an empty HOME: every check passed, and it took 24.5 minutes
(functional checks with mutants 14 minutes beside the flow to global placement, then the early sign-off check 10.5
minutes) on a machine that was also running the full flow.

Run 14 is the first pass beyond placement (record flow-08): the chains stitched in placement order, the clock tree
built and repaired at both corners (7,526 hold buffers, mostly on scan paths), global route with no overflow and
timing met with 10 ps margins (the timing and area columns are at global route). Its detailed route went from 44,058
markers to 3,225 in three passes of about an hour each and was stopped in the fourth, with nothing streamed (record
flow-09). Run 15 ran the CI flow with the chains stitched and checked: its first try failed the supply check on the
two lockup latches, and the second passed every check. Run 16 took the frozen RTL (commit 01df179) to the frozen
outline; its timing and area columns are at placement, and its floorplan IR estimate, with seven bump columns, is
1.93% on VDD and 2.37% on VSS. It was stopped after the clock tree while run 14's detailed route needed the memory,
and its global route was run afterwards with the new layer adjustments (run 17).

Runs 18 and 19 took run 17's globally routed database through detailed route (record flow-10). Run 18, on eight
threads with the router's default of 64 passes, ended its first pass with 35,396 markers after an hour and was
stopped in its second. Run 19 took twelve threads and four passes: 35,396, 3,631, 1,978 and 71 markers in 1 h 47 min,
then fill, extraction and the GDS. Its timing and hold columns are sign-off's, with extracted parasitics, in func
mode (setup at SS, hold at FF); its IR column is sign-off's static drop at the workload's power (VSS; VDD 1.41%). The
whole ``signoff run`` on it, started at 20:14 on the sources of commit 2d29227 with the bench before its correction, failed routing and
LVS on the route's markers, electrical on slew after extraction, slack on shift-mode hold at 46 crossing inputs, and
gatesim, power and ir on the bench's check that the scan outputs stay low, which held only for the RTL. With that
check removed from the bench, gatesim (24 of 24), power and ir passed in a run of their own, and so did power and ir
in BIST mode (1.39% VDD, 1.59% VSS at 117.8 mW).
The whole run's verdict was SIGNOFF FAIL (20 checks passed; failed: gatesim, routing, power, ir, lvs, slack, clocks,
electrical), after 2 h 21 min; rtl passed. ``runs/signoff.csv`` holds its main figures, written by that run's
``signoff run --record``.

Run 20 took run 19's routed database through the ECO stage (record flow-11): two drivers over their slew limit
mended (one upsized, one split into four groups), two BUFx2 on the clock pins of each of the two early port
registers, two on each of their scan inputs, and the whole design routed again in detail, clean after eight passes in
1 h 43 min; the finishing stage then made nine threshold-voltage swaps for hold. Its timing and hold columns are
sign-off's (setup at SS, hold at FF, every mode); its DRC column is the router's. Sign-off on it (every layout, timing
and power check and the gate-level simulation, not rtl, mutants, coverage or bench) passed every setup, hold, slew and
capacitance item, and failed drc and lvs on the router's patches, which the stage's last extraction had dropped before
it wrote the database, and electrical on 11 scan ports without a buffer. Its IR column is sign-off's (VSS; VDD
1.41%), as on run 19; its area column was not read.

Run 21 took run 19's routed database through the ECO stage again (record flow-12), after the stage was changed to
write its database before its last extraction and to buffer the scan ports that met a flop directly (12). The route
was clean after seven passes in 1 h 36 min, and the finishing stage made six threshold-voltage swaps for hold. Its
timing, hold and IR columns are sign-off's (setup at SS, hold at FF, every mode; IR on VSS, VDD 1.41%); its DRC column
is the router's; its area column was not read. The whole sign-off run on it (``signoff run --record``, every check,
all four modes) gave SIGNOFF PASS; ``runs/signoff.csv`` holds its main figures.

Run 22 ran ``.ci/run`` from a fresh clone of commit ddd7ba4 with the CI targets changed so that the early sign-off
check starts as soon as the flow has placed the design, beside the functional checks, on ten threads instead of eight;
before, it waited for the functional checks to end. HOME was an empty folder, and the clean-checkout flow of run 23
was running beside it (load 3 to 7 on 15 cores). Every check passed, and the whole run took 1,127 s (18 min 47 s),
where the last CI run with the old order took 1,416 s. By the files' times, the functional checks ended after 15
minutes, the flow reached global placement after 11, and the early check, which then ran for about seven and a half
minutes, ended last.

Run 23 ran the flow and hand-off half of ``make signoff`` (``make -k flow handoff``) on a new machine, in a fresh
clone of commit ddd7ba4 with an empty build folder, then IR in BIST mode, the four-state reset simulation and the scan
shift simulation (record flow-13). Every figure that the flow's logs give matches runs 19 and 21, stage by stage. Its
timing and hold columns are the flow's finishing stage's (extracted parasitics, the flow's constraints), its DRC
column the router's, and its IR column sign-off's in BIST mode (``make signoff-bist-ir``). The whole sign-off run was
not run on it.

Run 24 took run 23's build folder from its global placement onwards with each of the ECO stage's edits fixed in the
stage of its cause: buffers at the scan ports when the chains are stitched, port registers balanced after the clock
tree, repair 30% under the slew limit, and a route stage that runs until the router has no marker (record flow-14).
The route reached zero markers in its seventh pass. The new ECO stage mended hold by ten threshold-voltage swaps, but
its route of six buffers that split a 140-load net stopped with DRT-1231 on a pin that no edit had touched, so the
finishing stage was run by hand on the ECO stage's database from before the split (swaps only). Its timing and hold
columns are sign-off's timing checks (``signoff run --only timing``), which fail only electrical, on 21 loads of the
unsplit net up to 7 ps over the slew limit. The rest of the sign-off run was not run on it.

Run 25 ran the CI flow (``make flow-ci``, three threads) and ``signoff run --early`` on its placed database (six
threads) with the new stitching, beside run 24: every flow check passed (supplies, constraints, macros, floorplan,
pins, 16 chains of 1,249 and 1,250 flops), and the early check passed lock, placement, sdc, constrained and
exceptions. The functional half of CI ran as ``signoff run --only design,bench,mutants,coverage`` on the new bench:
every check passed. Then ``.ci/run`` from a fresh clone of commit 752a0eb with an empty HOME passed every check in
16 min 11 s (lock was not applicable in that clone).

Run 26 took run 24's build from global placement with a fanout bound set before the placement's repair, which had no
effect, and was stopped by a machine restart. Run 27 was ``make signoff`` in a fresh clone with the fanout bound in a
second repair pass, stopped after the first pass of its detailed route (41,488 MB on 12 threads). Run 28 was
``make signoff`` in a fresh clone of commit 422fe7b; its ECO stage crashed under jemalloc, and it was carried on by
hand from that stage at commit e84398f to SIGNOFF PASS (record flow-15). Its timing and hold columns are sign-off's,
IR is sign-off's VSS figure at the workload's power.

Run 29 ran the ECO stage in its two sessions (edits and global route on the C library's allocator, detailed route on
jemalloc) on a copy of run 28's build folder at commit 27ec790 (record flow-16). It made the same edits, its router
peaked at 40,136 MB against run 28's 46,969, and it wrote the same database as run 28's ECO stage, byte for byte. The
finishing stage and sign-off were not run on it.

Runs 31 and 32 are the reconnection ECO on run 30's database (record flow-18): the first patch missed setup at 386
endpoints, and its sign-off run was stopped before its rtl, power and IR checks; the second built the reconnection
condition again and gave SIGNOFF PASS in all four modes with every own check passing.

Run 35 took run 34's build folder to the end of ``make signoff`` (record flow-20). Make redid no stage up to the
ECO's final database. The sign-off run first stopped because a clean checkout never made the patched design's
description, and after that fix it gave SIGNOFF PASS with the figures of run 32 and every own check passing. The
whole command took about 8 h 57 min on that machine, in two working sessions.

Run 33 was ``make signoff`` in a fresh clone of commit a28a011, lost when its machine stopped about ten minutes in.
Run 34 was the same command on a new machine of the same kind without swap (record flow-19). Every stage took 1.5 to
2.3 times as long as in run 30, and the run was stopped at the end of the working session in the flow's IR estimate after
the reconnection ECO's finishing stage, before the hand-off views and the sign-off run. Its placement and the frozen design's final database are the same files as run 30's, so the
frozen design's figures are run 30's, and its route columns are the route stage's.

Run 30 was ``make signoff`` in a fresh clone of commit 5550d8e with an empty build folder and an empty HOME on a new
machine (record flow-17). It ran from synthesis to SIGNOFF PASS without a hand step, and every database from
placement on is the same file as run 28's. Its timing and hold columns are sign-off's, IR is sign-off's VSS figure
at the workload's power.

Run 36 compared the floorplan's IR check with sign-off's (record flow-21). The check had read Liberty, and the
solver added the timer's own power of every cell, 137 mW at the slow corner, to the 50 mW that it was given. Without
Liberty, at the measured 129.1 mW with 2 mW a SRAM and the slow corner's 0.63 V, it gives 1.22% on VDD and 1.53% on
VSS, the IR column. With sign-off's 80.5 mW in the SRAMs the same model comes within 0.07 points of sign-off's
figures at 0.70 V, and the check now takes that share. Its CI placement was used for the comparison only, and
sign-off's power and IR checks could not run on it, since nothing is routed.

Run 37 is the first layout of the repaired RTL (record flow-22), synthesis to GDS in 2 h 52 min on 6 threads (8 for
the routes). Its timing and hold columns are the flow's own on the final database with extracted parasitics,
utilization is the floorplan check's and IR the floorplan check's at the measured load and 0.63 V. Its route peaked
at 41,264 MB, over the 40,960 MB of a machine without swap.

Run 38 took run 37's build folder to the end of ``make signoff`` (record flow-23) and gave SIGNOFF PASS. Make redid
no layout stage, so its figures are sign-off's on run 37's final database: timing with extracted parasitics and 5%
OCV, and IR on VSS at the workload's 130.2 mW.

Run 39 lays out the RTL with DR-28 and DR-29 mended, as ``make signoff`` from a fresh clone (record flow-24). Its
timing and hold columns are the ECO stage's on the extracted route stage, before its edits. The ECO route stopped on
an error of its own handler, which is fixed, and its second attempt left 204 markers, so the run has no final database
and no sign-off run.

Run 40 took run 39's build folder on from the ECO route, once that route took the clock tree's spacing rule off the
wires that it keeps (record flow-25). Make redid the ECO route and every stage after it. Its timing and hold columns
are sign-off's on the final database, with extracted parasitics and 5% OCV, and IR is sign-off's VSS figure at the
workload's 130.2 mW.
