The ECO's clean-checkout run on a slower host
=============================================

Run 34 is ``make signoff`` in a fresh clone of commit a28a011, the first clean-checkout run with the reconnection
ECO, with an empty build folder and an empty HOME. It ran on a new machine of the same kind (15 cores, 47 GiB) that
has no swap, with a record of the machine's memory in use every 5 s beside it. Run 33, the same command on the
previous machine, was lost when that machine stopped about ten minutes in, and left no result.

Run 34 did not reach the sign-off run. Every stage took 1.5 to 2.3 times as long as in run 30, with the same thread
counts, the same databases and the same router markers in every pass, so the host is slower, not the flow. We
stopped the run at the end of the working session, in the flow's IR estimate after the reconnection ECO's finishing stage, before the hand-off views. At this pace the whole of ``make signoff`` would
take about 10.5 to 11 h, against the 6 h bound.

The flow
--------

The run started at 04:38:41. Stage by stage, from the flow's logs (elapsed time and peak resident memory of each
step, and the router's own peak for the routes), beside run 30's figures from record flow-17:

======================  ===========  ===========  ===========  ==============================================
stage                   run 30       run 34       peak         figures
======================  ===========  ===========  ===========  ==============================================
global placement        10 min 35 s  15 min 44 s  2.4 GB
repair and fanout       1 min 49 s   4 min 9 s    1.7 GB       ``3_4_place_resized.odb`` the same file as
                                                               runs 28 and 30 (``e83dc93366891c51a881``)
detailed placement      1 min 30 s   3 min 22 s   1.8 GB
clock tree              4 min 39 s   9 min 18 s   2.5 GB
global route            11 min 44 s  20 min 1 s   4.0 GB
detailed route          1 h 5 min    1 h 54 min   40,676 MB    34,348, 3,584, 2,211, 31, 1, 1 and 0 markers
                                                               after passes 0 to 6, as in run 30; pin
                                                               access 7 min 9 s (3 min 49 s)
ECO extraction          50 s         1 min 31 s
ECO edits               2 min 27 s   4 min 23 s                37 swaps, 9 hold buffers, 13 nets to route
ECO route               33 min 19 s  1 h 0 min    40,179 MB    552, 234, 225 and 0 markers; ``5_route.odb``
                                                               the same file as runs 28 to 30
                                                               (``fab2a1954bc71e8595bcd7cfc18f28a5136b3b7e``)
reconnection synthesis  --           7 min 57 s   1.0 GB
reconnection patch      --           1 min 32 s                with the edit: 34 cells added, 7 loads moved,
                                                               0 of 22,994 points differ from the synthesized
                                                               patched RTL, 89 nets touched
reconnection route      --           1 h 4 min    40,150 MB    460, 115, 114 and 0 markers, as in run 32
                                                               (router 53 min 14 s, run 32 31 min 58 s)
reconnection finishing  --           13 min 52 s  5.0 GB
======================  ===========  ===========  ===========  ==============================================

Synthesis took 6 min 49 s and the floorplan 3 min 20 s. The frozen design's final database was written at 08:55:23,
4 h 17 min after the start, where run 30 took about 2 h 26 min to the same point (from run 30's logs). The reconnection ECO's final
database was written at 10:23:00, 5 h 44 min after the start.

The machine's memory in use peaked at 42,409 MB, in the route stage's second pass, with the router at 40,086 MB and
5,920 MB still available. The router's own peaks were 40,676 MB and 40,179 MB, 12 and 28 MB above run 30's, and
under the 40,960 MB bound by 284 and 781 MB. The reconnection route peaked at 40,150 MB (run 32: 40,107 MB). Without swap, the route stage has no more margin than that.

Where the time goes
-------------------

The three detailed routes (the route stage, the frozen design's ECO route and the reconnection ECO's route) took
3 h 58 min of the 5 h 44 min to the ECO's final database (10:23:00) of the run, and each ECO route costs a full pass of the router over the die, though it changes at most 89
nets. The sign-off run's rtl check took 2 h 19 min in run 32 and would take about 4 h here. None of these can start
earlier: the reconnection ECO edits the frozen design's final database, and the rtl check reads the ECO's final
netlist.

What was not run
----------------

The layout pictures, worst paths and final checks of the ECO's database, the scan chain check, the hand-off views, the sign-off run, IR in BIST mode and the project's own
checks of ``make signoff-rest`` were not reached. Run 34 gives no verdict, so the README, the runs table and the
hand-off stay on run 32.
