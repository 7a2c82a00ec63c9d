Detailed route of the first full pass
=====================================

Run 14's detailed route started from the globally routed database (no overflow, setup and hold met at the 10 ps
margins) at 12:38 on 8 threads. Pin access took 12 minutes. The router's own lines after each pass::

    [INFO DRT-0199]   Number of violations = 44058.     pass 0, 57 min, 43.1 GB
    [INFO DRT-0199]   Number of violations = 5208.      pass 1, 63 min, 45.1 GB (peak 47.7 GB)
    [INFO DRT-0199]   Number of violations = 3225.      pass 2, 43 min
                      Completing 30% with 2273 violations.   pass 3, stopped at 15:44

After pass 0 four fifths of the markers were on M2, by kind::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0      0   2295      0    375      0    149      0      1
    Metal Spacing      150      0    922      0   3100      0    127      0     16
    Recheck             34      0  10038      0   5695      0    835      0     77
    Short                0      1   3833    121    765     36    176     14     57
    eolKeepOut           0      0  12891      0   1120      0    724      0     15

and after pass 2 the rest sat on M2 and M3 alone (1,098 end-of-line keep-out and 109 shorts on M2, 681 spacing and
123 shorts on M3). The run was stopped in pass 3, because at about 20 minutes a pass it could not reach a clean
database, the GDS and the sign-off run within the session. Nothing after detailed routing was made: no fill, no GDS,
no extraction, no sign-off run.

Diagnosis
---------

Global route had put 40% of M2's capacity to use and only 6, 9 and 1% of M5, M6 and M7, with the platform's
adjustment of 0.25 on every layer. The cell pins are on M1, so every connection drops through M2, and ASAP7's M2
end-of-line rules around the pins leave little room for wires that merely pass. The markers followed that demand.
The router also took 43 to 47 GB of the machine's 47 GB at 8 threads, which stopped every other run during it (run
16 was stopped for it, and a 24 GB swap file was added to keep it alive).

Fix for the next pass
---------------------

``flow/global_route.tcl`` (before global route) holds back 60% of M2 and 45% of M3 from the global router and 20%
of M4 to M7, so that longer connections go up to the nearly empty M4 to M7 and M2 is left for pin access.

Run 17 judged it at global route on the frozen outline and RTL (run 16's clock tree database). Demand in global
routing cells, against run 14::

    layer     run 14     run 17
    M2        421,997    261,915
    M3        399,958    350,353
    M4        186,933    301,228
    M5         64,898    113,771
    M6         55,723     74,285
    M7          4,316      7,791

No overflow on any layer. The repair with the router's parasitics met 63 setup and 162 hold endpoints (10 buffers,
11 resized, 158 hold buffers) and left +10.0 ps of setup and hold slack, the margins. The floorplan check on that
database passed every item, with utilization at 51.6% (52 +- 2) and SLVT at 666 of 121,265 cells, and the chain check
passed (19,995 flops, 16 chains of 1,249 and 1,250). Whether the detailed router converges faster with this M2 demand
is for the next detailed route to show.

Not checked: the locations of the markers (the router writes its report only from pass 5), timing and hold after
detailed route, and everything that sign-off would judge on a routed database.
