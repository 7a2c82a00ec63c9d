The clean-checkout release run
==============================

Run 30 is ``make signoff`` in a fresh clone of commit 5550d8e with an empty build folder and an empty HOME, on a
new machine of the same kind (15 cores, 48 GB), with 16 GB of swap present as a guard and a record of the machine's
memory in use every 5 s beside it. It is the first clean-checkout run with the ECO stage in its two sessions (record
flow-16), and it ran from the first stage to the verdict without a hand step. CI from a fresh clone of the same
commit ran beside its synthesis and passed in 8 min 48 s.

The flow
--------

The run started at 16:06:40. Stage by stage, from the flow's logs (elapsed time and peak resident memory of each
step; for the two routing steps the router's own peak in MiB, and for the ECO edits and the hand-off views, which
log no peak, the machine's memory in use, the views' timing sessions running side by side):

======================  ===========  ===========  ==================================================================
stage                   elapsed      peak         figures
======================  ===========  ===========  ==================================================================
synthesis               4 min 24 s   0.9 GB
floorplan               1 min 50 s   1.3 GB
global placement        10 min 35 s  2.4 GB
repair and fanout       1 min 49 s   1.7 GB       1,476 + 330 buffers, 141 nets held to 64 loads
detailed placement      1 min 30 s   1.8 GB       ``3_4_place_resized.odb`` the same file as run 28's
                                                  (``e83dc93366891c51a881``)
clock tree              4 min 39 s   2.4 GB       setup +11.4 ps, hold +8.7 ps on the placement estimate
global route            11 min 44 s  3.9 GB       no overflow (M2 57.1%, M3 40.4%); 65 nets repaired with 130
                                                  buffers, 272 hold buffers
detailed route          1 h 5 min    40,664 MB    34,348, 3,584, 2,211, 31, 1, 1 and 0 markers after passes 0 to
                                                  6; pin access 3 min 49 s
ECO extraction          50 s
ECO edits               2 min 27 s   4.7 GB       37 swaps, 9 hold buffers, 13 nets to route, 0 with wires left
ECO route               33 min 19 s  40,151 MB    552, 234, 225 and 0 markers; ``5_route.odb`` the same file as
                                                  runs 28 and 29 (``fab2a1954bc71e8595bcd7cfc18f28a5136b3b7e``)
finishing and reports   14 min       4.8 GB       utilization 52.2%, 643 SLVT cells of 122,320, 16 chains of
                                                  1,249 and 1,250 flops
hand-off views          13 min       16.5 GB      LEF and both Liberty files equal to the committed copies
======================  ===========  ===========  ==================================================================

The machine's memory in use peaked at 41,358 MB, in the route stage's first pass, and no swap was used at any
point. The flow and the hand-off views took 2 h 46 min (16:06:40 to 18:53:10), against 5 h 43 min before the
closure work (record flow-13). The two routing steps are the only ones near the 40 GB bound (40,960 MB): the route
stage by 296 MB, the ECO route by 809 MB.

The ECO stage's edit session logged::

    ECO hold: 37 threshold-voltage swaps
    ECO hold buffers: 9
    ECO after the edits (new nets without parasitics): worst setup 38.49 ps at slow, 330.88 ps at fast; worst hold 15.09 ps at slow, 5.01 ps at fast
    ECO nets to route: 13, of which 0 still had wires

Every database from placement on is the same file as run 28's, so the flow repeats exactly from a clean checkout
with its thread counts pinned.

Sign-off
--------

The sign-off run (``signoff run signoff/tmon.toml -j 11``) started at 18:53:10 and wrote its report at 21:01:02
(2 h 8 min). Its rtl check took 7,769 s and set the length. Every other check had ended by 2,675 s::

    figures: bench_sustained_pct=100 bench_cycles=5178 synth_cells=1.1848e+05 die_area_um2=41314 core_area_um2=39317 cell_area_um2=17729 wire_length_um=6.474e+05 power_mw=129.09 period_ns=1.176 setup_slack_ns=0.033132 hold_slack_ns=0.005225 ...
    SIGNOFF PASS tmon: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Setup is +33.1 ps at SS in func, capture and bist modes (+171.0 ps in shift) and hold +5.2 ps at FF in every mode.
Static IR is 1.41% on VDD and 1.62% on VSS at 129.1 mW. The rebuilt check found the committed LEF and both Liberty
files equal to the views just built. Coverage is 99.92% of lines and 99.28% of branches. The mutants caught are 29
of 30 and 19 of 20 in control, with the same survivors (8 and 111) as before. The gate-level simulation of the final
netlist passed all 24 runs. Its ``test=bist`` run with seed 1 logged::

    NOTE  cycle 25011: BIST of all twelve memories: status 000001 after 3727 cycles
    NOTE  cycle 27528: BIST requested in the middle of a write burst
    NOTE  cycle 32344: START set during core reset
    FIGURE cycles 37049
    BENCH PASS

Status 000001 is ``MBIST_STATUS`` with ``DONE`` set and no ``FAIL`` bit, the value that the interface document
(section TAP) gives for every macro passing.

Beside it, ``signoff-rest`` ran the checks of the views and the project's own checks on the same build:

- ``make handoff-check``: the LEF abstract check passed. Each mode's hand-off SDC gave the project's worst setup at
  SS within 0.04 ps and hold at FF within 0.00 ps on the hand-off netlist and SPEF, with every port within 0.32 ps.
  The Liberty check passed at both corners (``HAND-OFF TIMING PASS``);
- IR in BIST mode (``make signoff-bist-ir``): 117.81 mW, 1.39% on VDD and 1.59% on VSS;
- ``XCHECK PASS: control outputs known for 600 cycles after reset``, ``SCAN SHIFT PASS: 16 chains, 1270 shift
  cycles``, ``MUTANT PROOFS PASS: 2 of 2`` and ``TAP TEST PASS: 56 values``;
- the bad cases of the TAP bench, the LEF check and the hand-off timing check failed as they must, and their steps
  passed;
- ``make reconnect-race`` failed as it does on the frozen RTL (``RECONNECT RACE FAIL: 4 errors``, listed in
  ``signoff/pending``), so ``make signoff`` ended with an error after the verdict.

The whole run took 4 h 55 min, from 16:06:40 to 21:01:02.

======================  =========================================  =========================================
                        before the closure work (runs 21 and 23)   run 30
======================  =========================================  =========================================
flow and views          5 h 43 min, two full detailed routes       2 h 46 min, one detailed route and 13 nets
router's peak           47 to 48 GB                                40,664 MB (route), 40,151 MB (ECO)
route stage markers     71 after four passes                       0 after seven passes
hand steps              ECO stage and sign-off by hand             none
sign-off                SIGNOFF PASS, working tree (run 21)        SIGNOFF PASS, clean checkout
======================  =========================================  =========================================


What was not run
----------------

``signoff run --release`` was not run. Lock and frozen were reported not applicable in the clone, as in runs 25
and 28; we did not look into why. The pin access check of the abstract (``make handoff-access``) is not part of
``make signoff``. It was run after run 30 on the committed abstract, which is the same file as run 30's, and passed.
CI from a fresh clone of commit f3317a1, which adds that check, passed in 10 min 6 s.
