The repaired RTL's sign-off verdict
===================================

Run 38 takes run 37's build folder (record flow-22) to the end of ``make signoff``. Run 37 had laid the repaired RTL
out to GDS and passed every sign-off check that was run on its final database, but the ``rtl`` check, the hand-off
views and the ``record`` check were missing, so it gave no verdict.

Threads
-------

Run 37 placed on 6 threads where the Makefile pinned 8, and the placer and the repairs do not repeat exactly across
thread counts. Its stages therefore did not match what the committed Makefile would build, and its hand-off views
were not written. We pinned the Makefile to what run 37 ran, read stage by stage from the logs (``ORD-0030``):
synthesis to the global route on 6 threads, and the route, the ECO stage and the finishing stage on 8. The CI variant
keeps 8. The change is in the Makefile, which no stage reads, so no stage became out of date (commit 5c358ba).

The run
-------

``make signoff SIGNOFF_ARGS=--record`` at commit 5c358ba, with an empty HOME, from 06:28:24 to 09:06:38 (2 h 38 min).
The new ``SIGNOFF_ARGS`` passes ``--record`` to the sign-off run, since the repair moved its main figures and the
``record`` check compares with ``runs/signoff.csv``. Make redid no layout stage. It ran the flow's IR estimate, the
pictures (the same files as run 37's), the paths, the floorplan check and the chain trace, then wrote the hand-off
views in 14 min. The sign-off run then took 2 h 15 min, its ``rtl`` check the longest at 8,076 s, and ``make
signoff-rest`` ran beside it for about an hour. The whole command exited 0::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 352 s
    PASS  gatesim      24 of 24 items passed, 803 s
    PASS  ir           2 of 2 items passed, 1296 s
    PASS  sdc          44 of 44 items passed, 3152 s
    PASS  routing      6 of 6 items passed, 3680 s
    PASS  rtl          6 of 6 items passed, 8076 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tmon: 29 passed; not applicable: frozen, antenna, levels, faults, record

The timing, power and IR figures are those of sign-off on run 37's final database (record flow-22), since the
database is the same: setup +10.6 ps at SS in func, capture and bist modes and +154.6 ps in shift, hold +4.9 ps at
FF, 130.2 mW at the workload and 1.42% and 1.63% of IR drop. With ``--record`` the ``record`` check wrote its figures
and compared none, so it is not applicable in this run. Against run 32's row of ``runs/signoff.csv``:

=====================  ===============  ===============
figure                 run 32           run 38
=====================  ===============  ===============
synth_cells            118,480          121,006
cell_area_um2          17,485.7         18,223
wire_length_um         644,609          659,566
setup_slack_ns         0.0299           0.0106
hold_slack_ns          0.0030           0.0049
power_mw               128.9            130.2
timed_endpoints        171,574          176,590
bench_cycles           5,178            5,181
=====================  ===============  ===============

The project's own checks in ``make signoff`` all passed, and each bad case failed as it must:

- ``LEF abstract check passed``, and ``HAND-OFF TIMING PASS`` for the SDC of each mode (worst setup at SS within
  0.00 ps and hold at FF within 0.02 ps of the project's SDC, every port within 0.44 ps) and for both Liberty models;
- ``XCHECK PASS: control outputs known for 600 cycles after reset``;
- ``SCAN SHIFT PASS: 16 chains, 1309 shift cycles``;
- ``MUTANT PROOFS PASS: 4 of 4``;
- ``RECONNECT RACE PASS``, and the race with the reconnection hold taken out fails;
- ``TAP TEST PASS: 56 values``, and the bad case gives 2 wrong values of 56;
- IR in BIST mode: ``power`` and ``ir`` passed at 119.0 mW, 1.39% VDD and 1.60% VSS.

After the run, ``make handoff-access`` and ``make handoff-access-test``, which CI runs and ``make signoff`` does not,
passed and failed as they must on the new abstract.

The flow's IR load
------------------

``flow/ir.mk`` gave the floorplan's IR check run 32's 129.1 mW. We set it to run 38's 130.2 mW, with the same 80.5 mW
in the SRAMs, and ran ``make flow-ir`` again on the same floorplan:

===============  ==============  ==============
load             VDD             VSS
===============  ==============  ==============
129.1 mW         1.78%           2.08%
130.2 mW         1.79%           2.09%
===============  ==============  ==============

What was not run
----------------

``make signoff`` did not run from a clean checkout in one go. Its layout stages are run 37's, built in the working
checkout's build folder, where the copies of ``tmon_port.sv`` and ``config.mk`` had been brought up to date by hand
(record flow-22), and synthesis to the global route ran from commit f639aef. The Makefile now pins the same threads,
but no clean rebuild has shown that it gives the same layout. Run 37's route peaked at 41,264 MB, over the 40,960 MB
of a machine without swap. ``signoff run --release`` was not run.
