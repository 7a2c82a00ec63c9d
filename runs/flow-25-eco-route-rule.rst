The clock tree's spacing rule in the ECO route
==============================================

Run 40 takes run 39's build folder (record flow-24) on from the ECO route, which had stopped there with 204 markers,
through the finishing stage, the hand-off views and the sign-off run. Its layout is the RTL with DR-28 and DR-29
mended.

Cause
-----

Of the 204 markers that run 39's ECO route left in every pass from pass 3 to pass 63, 200 name a net that carries one
of the clock tree's non-default rules (``CTS_NDR_0`` to ``CTS_NDR_23``, on 60 nets). Every rule keeps the layers'
widths and doubles their spacing (M1 to M3: width 18 nm, spacing 36 nm against the layers' 18 nm)::

    violation type: Metal Spacing
        srcs: net:clknet_0_clk net:VSS
        bbox = (137.9340, 56.1330) - (137.9700, 56.1510) on Layer M1

That marker is the input pin of ``clkbuf_1_0_0_clk`` (a BUFx12), 18 nm from the VSS rail: legal by the layer's
spacing, and short of the rule's 36 nm. At the four markers that we compared, every cell sits where it sat in the
route stage, which routed the same nets to no marker. Read back from the database with their wires, the router judges the tree's wires
at the buffers' pins by the rule and cannot mend them, since neither the pin nor the rail can move. The four markers
left over are M3 spacing and end-of-line on two scan enable branches near port 2's write wheel, among the clock
markers.

Fix
---

``flow/eco_route.tcl`` now takes the rule off every net that keeps its wires before it routes, so the router judges
those wires by the layers' own spacing, as the sign-off deck does; the wires themselves are not changed. Markers left
at the end of a route are answered as DRT-1231 already was: their signal nets lose their wires and are routed again
from their guides, at most three times in all (commit 92046e7).

The run
-------

``make signoff SIGNOFF_ARGS=--record`` started at 21:48 in run 39's clone, brought forward to commit 92046e7, with the
same build folder and HOME. Make redid the ECO route and every stage after it, and no stage before it.

=================  ============================================  ============================================
                   run 39, second attempt                        run 40
=================  ============================================  ============================================
ECO route markers  715, 414, 405, then 204 in passes 3 to 63     299, 10, 1, 1 and 0
ECO route          45 min, peak 40,665 MB                        38 min, peak 40,717 MB
finishing stage    not run                                       9 min; setup +23.0 ps at SS, hold +4.7 ps
                                                                 (its own report)
utilization        50.5% after detailed placement                53.2% on the final database
SLVT share         not measured                                  691 of 124,823 cells (0.6%)
scan chains        not traced                                    16 chains of 1,289 and 1,290 flops
=================  ============================================  ============================================

The route's first attempt ended with no marker, so neither handler was needed. Its pass 0 left no marker on M1 (99 in
run 39) and 16 metal spacing markers on M2 (117), and the rest were the short and end-of-line kind that runs 30 and 32
also met in pass 0 and removed by pass 3::

    [INFO DRT-0199]   Number of violations = 299.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The finishing stage's report gives setup +22.99 ps at the slow corner, the figure that the ECO stage found before its
edits, since no edit touched that path.

The hand-off SDC
----------------

``make handoff-check`` failed on the first views of run 40. In func and bist mode, hold at the slow corner and setup
at the fast corner differed from the project's timing by 0.95 ps in 3,945 port slacks, over the check's 0.5 ps::

    FAIL: func: m0_axi_arready hold slack at slow +47.1 ps from the hand-off SDC, +46.1 ps from the project's, differs by 0.95 ps
    HAND-OFF TIMING FAIL: 26 failures (sdc)

The hand-off SDC counts each clock's budgets from one register at both corners, and ``scripts/handoff_sdc_merge.tcl``
chose it by setup at slow and hold at fast alone (0.045 ps off sign-off's registers there, 0.95 ps on the other two).
Budgets with different registers for ``-max`` and ``-min`` did not help: the timer keeps one reference pin for a port's
budgets, and hold at slow was still 0.72 ps off. The merge now weighs all four offsets by the check's bounds (0.1 ps and
0.5 ps), and takes a register 0.040 and 0.057 ps off on the first two and 0.178 and 0.126 ps on the others (commit
cc3dd63). ``make handoff-sdc handoff-check handoff-timing-test`` then passed in the same clone::

    func     +22.99   +22.99   +4.89   +4.83   8190   0.11   0.18
    HAND-OFF TIMING PASS (sdc)
    HAND-OFF TIMING PASS (liberty)

The bad case of the timing check had failed in the ``make signoff`` run too, because the SDC's own 0.95 ps misses
added ten failures to its three; it passed with the new SDC.

Sign-off
--------

The sign-off run started at 22:59 and ended at 01:21, with ``--record``::

    PASS  rtl          6 of 6 items passed, 8030 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS tmon: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock check is not applicable in the clone, since the locked limits are not beside it. It ran in the working
checkout on commit cc3dd63 (``signoff run --only lock``) and passed, 2 of 2 items. Sign-off's figures, in
``runs/signoff.csv``:

==========================  ==================  ==================
figure                      run 38              run 40
==========================  ==================  ==================
setup slack (SS)            +10.6 ps            +23.0 ps
hold slack (FF)             +4.9 ps             +4.9 ps
cells after synthesis       121,006             120,843
cell area                   18,223 um2          18,109 um2
wire length                 659,566 um          659,683 um
power at the workload       130.2 mW            130.2 mW
IR drop, VDD and VSS        1.42% and 1.63%     1.42% and 1.62%
==========================  ==================  ==================

The worst setup path in func, capture and bist mode runs from port 0's write table's retire flag to its write wheel's
expiry register, and the worst hold at the fast corner (+4.9 ps in every mode) from ``scan_in[0]`` to a scan input of
port 0's read wheel. At the ports, setup is +35.1 ps at the north inputs (``s1_axi_rready``) and +308.2 ps at the
outputs, and hold +7.5 ps (``m0_axi_bid[6]``) and +41.6 ps at the fast corner.

``make signoff`` itself ended in an error, because ``make handoff-check`` and the bad case of the timing check failed
on the first hand-off SDCs (above).

The project's other checks in ``make signoff`` passed: ``SCAN SHIFT PASS: 16 chains, 1310 shift cycles``, ``XCHECK
PASS: control outputs known for 600 cycles after reset``, ``MUTANT PROOFS PASS: 4 of 4``, ``RECONNECT RACE PASS``,
``TAP TEST PASS: 56 values``, the LEF abstract check and the bad cases of each. IR in BIST mode (``make
signoff-bist-ir``) gave 1.39% on VDD and 1.60% on VSS at 118.98 mW.

What was not run
----------------

``make signoff`` has not run from a clean checkout in one go on this RTL: run 39's flow stopped in the ECO route, and
run 40 redid only that stage and the ones after it in the same build folder. ``signoff run --release`` was not run.
