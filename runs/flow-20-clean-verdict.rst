The clean-checkout build of the ECO's design to its verdict
=========================================================

Run 35 takes the build folder of run 34 (record flow-19) to the end of ``make signoff``. Run 34 built every stage
from a fresh clone of commit a28a011 with an empty build folder and HOME, up to the reconnection ECO's final database,
and was stopped at the end of its working session. The build folder was kept on the same machine. Run 35 checked
out commit 68beb7c in that clone and ran ``make signoff`` again with a new empty HOME. The commits between a28a011
and 68beb7c change no input of the flow, so make redid no stage up to the ECO's final database and started at the
flow's IR estimate.

A defect of make signoff
------------------------

The flow's last steps and the hand-off views ran from 11:47:54 to 12:24:55 (37 min), and the committed views
equalled the built ones. The sign-off run then stopped at once, with every check failing in the same way::

    ERROR rtl          0 of 1 items passed, 0 s
            error run: design: there is no file build/eco/design.json
    SIGNOFF FAIL tmon-reconnect (not signed off): 1 passed; failed: design, bench, coverage, ...

The ECO's sign-off configuration reads the design through ``build/eco/design.json``, which names the patched RTL.
Only the CI target made that file, so a clean checkout never had it, and ``make signoff`` with the ECO could not
have reached a verdict on any machine. Run 32 had found the file left by CI in its working tree. We stopped the run,
made ``signoff-run`` and ``signoff-bist-ir`` depend on the file and built it in the first part of ``make signoff``
(commit 41d7254). Both targets run side by side in ``make signoff``, so the patched copy of the RTL and the design
description are now written through temporary files of their own. Three concurrent builds of the file in a fresh
clone gave the same RTL as the flow's copy (same checksum over all files).

The verdict
-----------

At commit 41d7254 we ran the second part of ``make signoff`` in the same folder, from 12:26:36:
``make build/eco/design.json`` and then ``make -k -j 2 signoff-run signoff-rest``. The first part (``flow handoff``)
was not run again, because it had just completed on the same content. The whole command exited 0::

    PASS  rtl          6 of 6 items passed, 9379 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tmon-reconnect: 30 passed; not applicable: lock, antenna, levels, faults

Every figure equals run 32's: setup +33.7 ps at SS and hold +5.2 ps at FF in all four modes, 0 router violations,
IR drop 1.62% on VSS at 129.1 mW, 52.7% utilization, 34 cells added and none removed, resized or moved. The record
check rewrote ``runs/signoff.csv`` with the same content. The project's own checks of ``make signoff-rest`` all
passed, and each bad-input test failed as it must:

- ``HAND-OFF TIMING PASS`` for the SDC and Liberty views, and the LEF abstract check;
- ``XCHECK PASS: control outputs known for 600 cycles after reset``;
- ``SCAN SHIFT PASS: 16 chains, 1270 shift cycles``;
- ``MUTANT PROOFS PASS: 4 of 4``;
- ``RECONNECT RACE PASS`` on the patched RTL, and ``RECONNECT RACE FAIL`` on the frozen RTL;
- ``TAP TEST PASS: 56 values``;
- the BIST-mode IR run (``power`` and ``ir`` passed at 117.8 mW).

Where the time went
-------------------

==================================================  =====================  ====================
part                                                earlier runs           runs 34 and 35
==================================================  =====================  ====================
synthesis to the frozen design's final database     2 h 26 min (run 30)    4 h 17 min
reconnection ECO to its final database              --                     1 h 27 min
the flow's last steps and the hand-off views        --                     37 min
sign-off run (its rtl check)                        2 h 23 min (8365 s,    2 h 36 min (9379 s)
                                                    run 32)
``make signoff-rest``, beside the sign-off run      --                     1 h 36 min
==================================================  =====================  ====================

The whole of ``make signoff`` on this machine therefore takes about 8 h 57 min, in two working sessions, against the
6 h bound. The estimate of record flow-19 (10.5 to 11 h) took the rtl check to slow down as much as the router. It
slowed down by 12% only, so the remaining excess is the flow, and mostly its three full-die detailed routes
(3 h 58 min on this machine).

A route with more threads
-------------------------

The router runs on 8 threads and alone on the machine. Its results should not depend on the thread count, because
its workers are formed in batches of fixed regions and committed in a fixed order. We tried it on the flow's sample design, gcd,
whose routed database came out as the same file at 4, 8 and 14 threads. On this design the reconnection route was run again at
14 threads from the same edited database, in a folder of its own. The router's time fell from 53 min 14 s to 35 min 1 s, and it left the same markers after each pass (460, 115, 114
and 0). The routed database is the same file as at 8 threads (``eaa67bf6…``). Its memory rose, though::

    [INFO DRT-0267] cpu time = 03:39:37, elapsed time = 00:17:03, memory = 3413.42 (MB), peak = 41349.28 (MB)

The peak of 41,349 MB is 1,199 MB above the 8-thread run and 389 MB over the 40,960 MB bound, so the flow keeps 8
threads for its routes. More threads would save about a third of the routes' time (about 1 h 20 min of the 3 h 58
min here) only with a lower peak. The router sets that peak by its batch of regions, which has no setting.

What was not run
----------------

``make signoff`` did not run from a clean checkout in one go: its flow part ran at commit a28a011 in run 34, its last steps at
68beb7c and its checks at 41d7254, and the commits between them change no input of the flow. The route stage and the frozen
design's ECO route were not tried at 14 threads. ``signoff run --release`` was not run.
