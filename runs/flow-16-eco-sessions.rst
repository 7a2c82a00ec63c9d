The ECO stage in two sessions
=============================

Run 28's ECO stage ran its edits, their incremental global route and the detailed route in one session. Under
jemalloc the incremental global route stopped with a segmentation fault (``dbNet::getSignalWireCount``), and on the C
library's allocator the detailed route held 46,969 MB, over the 40 GB bound (40,960 MB). The two needs pull apart,
so the stage is now two sessions:

* ``flow/eco.tcl`` (log ``5_5_eco``, C library's allocator) reads the route stage's database with its extraction,
  makes the edits, legalizes the new and resized cells, runs the incremental global route, removes the wires of the
  nets on their pins, and writes ``5_5_eco_edit.odb`` with the list of those nets (``5_5_eco_nets.txt``);
* ``flow/eco_route.tcl`` (log ``5_6_eco_route``, jemalloc, 8 threads, as the route stage) reads that database,
  checks that every listed net is in it without wires, and runs the detailed route with its DRT-1231 retry, the
  antenna check, fill and the supply connections. With no net listed it writes the database as it read it.

The global routes are stored in the database, so the route session needs no global router. On the edited
database of run 29 every one of the 13 listed nets had its own guides (2 to 12 each), and the database held
1,249,292 guides, the count that run 28's router read in its single session.

Run 29
------

Run 29 took a copy of run 28's build folder and ran the two sessions at commit 27ec790 on run 28's routed
database, with nothing else on the machine until CI started beside the route session's later passes. The edit
session made the same 37 threshold-voltage swaps and 9 hold buffers as run 28 and listed the same 13 nets. The
route session's passes left the same markers as run 28's (552, 234, 225, 0), and the written ``5_route.odb`` is the
same file as run 28's ECO result (SHA-1 ``fab2a1954bc71e8595bcd7cfc18f28a5136b3b7e`` for both)::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 03:25:59, elapsed time = 00:27:27, memory = 3253.63 (MB), peak = 40135.74 (MB)

========================  ===============================  ===============================
ECO stage                 run 28, one session (glibc)      run 29, two sessions
========================  ===============================  ===============================
edits and global route    in the route's session           2 min 28 s, about 5 GB
pin access                6 min 6 s                        3 min 47 s
detailed route            31 min 49 s                      27 min 27 s
router's peak             46,969 MB                        40,136 MB
database                  ``fab2a195...``                  ``fab2a195...``
========================  ===============================  ===============================

The edit session's figure is the machine's memory in use, read every 5 s, since the flow's ``run`` target logs no
peak for it. The route session's peak is the router's own report (MiB). Both stages that route now stay under
40,960 MB, the route stage by 239 MB (run 28) and the ECO stage by 824 MB (run 29). The margin of the route stage
is thin, and the router has no setting for the batch size that sets it (record flow-15).

What was not run
----------------

Run 29 is not a clean-checkout run. The finishing stage, the hand-off views and sign-off were not run on its
database, which is the same file as run 28's, on which they passed. ``make signoff`` from a clean checkout with the
two sessions has not run: it takes about four and a half hours on this machine and is the next run.
CI from a fresh clone of commit 27ec790 with an empty HOME passed in 7 min 15 s beside run 29's route session.
