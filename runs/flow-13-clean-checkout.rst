The flow from a clean checkout
==============================

Run 23 rebuilt the design on a new machine, whose build folder held nothing, from a fresh clone of commit ddd7ba4
(the commit that records run 21; the commits after it change only the CI targets, the pictures' date chunks and
the records). It ran the first
command of ``make signoff``'s recipe, ``make -k flow handoff``, with nothing resumed or copied from an earlier build,
then the project's own checks that the recipe runs after the sign-off run: ``make xcheck`` (before the flow, since it
reads only the RTL), ``make signoff-bist-ir`` and ``make scan-shift``. The whole sign-off run, which the recipe runs
between them (about 2 h 30 min), was not run on this build: after the flow and hand-off (5 h 43 min) the machine's
time for the run was too short for it.

Every stage matches run 21
--------------------------

Each figure that the flow's logs print and the records of runs 19 and 21 give is the same:

- detailed route (base variant, 12 threads): 35,396, 3,631, 1,978 and 71 markers after passes 0 to 3, as run 19
  (record flow-10);
- ECO stage: the same edits as run 21, one upsizing, 83 loads in four groups, 12 scan-port buffers, two BUFx2 on each
  of the same two clock pins (252.9 to 299.5 ps and 256.2 to 302.9 ps against a mean of 321.7 ps over 5,260 port
  registers) and three hold buffers on their scan inputs; 121,343 instances locked for legalization;
- ECO route (14 threads): 35,480, 3,759, 2,090, 48, 3, 3 and 0 markers after passes 0 to 6, 644,608 um of signal
  wire, elapsed 1:41:45, peak 47.7 GB (run 21: 1:35:52, 47.8 GB);
- finishing stage: hold -0.33 ps at the fast corner and setup +29.92 ps at the slow corner before its six
  threshold-voltage swaps, hold +3.03 ps after them, as run 21;
- the flow's own checks: utilization 51.6% (52% within two points), 666 SLVT cells of 121,288 (0.5%), 16 chains of
  1,249 and 1,250 flops, every one of 19,995 scan flops on a chain and taking SE from ``scan_en`` through buffers, the
  floorplan's IR estimate 1.93% on VDD and 2.37% on VSS (as run 16), and the worst setup path at the slow corner in
  the flow's constraints the same as run 21's, +29.9 ps from ``u_port0.u_rd_table.slot_stale[5]`` to
  ``u_port0.u_rd_table.slot_third[3][5]``;
- the layout pictures (``make flow-image``): pixel for pixel those committed for run 21 (ImageMagick's ``compare``, 0
  pixels differ); the files differed only in the date chunks that ImageMagick writes, which the Makefile now leaves
  out, and the committed pictures are now this run's.

The project's own checks of ``make signoff``
---------------------------------------------

Run in the same clone after the flow, each with its make target, all passed:

- ``make signoff-bist-ir`` (``signoff run --only power,ir`` with the BIST run as the workload, in BIST mode):
  117.8 mW at TT, IR drop 1.39% on VDD (9.73 mV) and 1.59% on VSS (11.2 mV), both within 2.4%, as run 21;
- ``make xcheck``: control outputs known for 600 cycles after reset (four-state Icarus run of the RTL);
- ``make scan-shift``: the routed netlist from the hand-off shifts its pattern through all 16 chains (1,270 shift
  cycles, two lockup latches) and gives it back with each chain's described length and inversion.

The bad cases on which the project's checks must fail ran in the same clone and failed as they must: ``make
xcheck-test`` before the flow (``ring_out_valid`` unknown 20 cycles after reset), and after it ``make -k
scan-shift-test flow-check-test flow-scan-test`` (exit 0: the scan shift simulation failed chains 3, 9 and 12, the
floorplan check and the scan chain check failed the bad databases on each line that the tests ask for).

Run 21's databases were not kept on the new machine, so the files themselves could not be compared with run 21's. Their
SHA-256 digests, for a later build to compare with::

    d9393a7b68e26f69fb28c6fb80446706e339dec76bfee0d87c8312fe8166ec65  eco/6_final.gds
    83f64cb73f1ce3cdefe190b0b9830009c4535252d86bc8414ae4aeab7aa935d5  eco/6_final.v
    439a862fe39af91a036aef4e8172884b8ac08546cbed57f8b9060dde64206cce  eco/6_final.spef
    fc18a9a453a0ef71a3eb20b911610b2cb526b7157ae36cd577a4d225c9f67def  eco/6_final.odb
    ec232dc51de77fc2b1a7d296b8ac24097192e04e13df2c57ca3b96c52282f17b  base/5_2_route.odb

Stage times
-----------

Wall-clock, from the logs' own elapsed times and the files' times; the flow ran beside CI's run 22 for its first 20
minutes and alone after that, on 15 cores with 48 GB and 24 GB of swap (about 2 GB of it used during the ECO route)::

    synthesis (with the scan swap)        9 min 15 s
    floorplan, macros, taps, grid         4 min 20 s
    placement                            29 min
    clock tree                            7 min 47 s
    global route                         22 min 16 s
    detailed route (base)              1 h 49 min 28 s   peak 47.1 GB
    ECO stage (its route 1:41:45)      1 h 58 min 48 s   peak 47.7 GB
    fill, finishing stage, GDS           17 min
    flow start to GDS                  5 h 19 min 41 s   (11:38:22 to 16:58:03)
