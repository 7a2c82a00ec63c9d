The reconnection ECO
====================

A read or write that left its input slice in the cycle in which a severed port reconnected was lost on the frozen
RTL: the severed port allocated it and dropped it, and the connected port's error responder had stopped, so the read
was never answered and the write's W beats reached the target without their AW (design review, Mutation survivors).
``make reconnect-race`` showed it on run 30's RTL::

    ERROR cycle 9121 time 10727000 test reconnect_race: read id 54 taken from the router at cycle 8120 never answered. It was at the output of its input slice in the reconnection cycle 8121 and left it at cycle 8121.
    ERROR cycle 25432 time 29908000 test reconnect_race: port 1 severed again at cycle 24631 with kind TIMEOUT_B, 286 cycles after reconnection. Write id 94 was at the output of its input slice in the reconnection cycle 24345 and left it at cycle 24345.

The fix holds the request gate in the cycle of reconnection, as memory BIST already does: ``request_hold`` is
``bist_hold_q`` or the reconnection condition, and it replaces ``bist_hold_q`` in ``ar_take``, ``aw_take`` and the
register that opens the input readies (``eco/reconnect.patch``). The RTL was frozen, so the fix is an ECO on run 30's
final database (specification, Reconnection ECO), with a sign-off configuration of its own
(``signoff/tmon_reconnect.toml``).

The patch in the netlist
------------------------

Synthesis had merged the three ports' ``bist_hold_q`` into ``u_port2.bist_hold_q``, whose QN reaches seven gate
inputs through two buffers, an inverter and a second buffer. ``eco/reconnect_patch.py`` gives each of them to the port
whose registers it reaches and puts a gate in front of it that ORs in the port's reconnection condition. Before the
patch, 2,177 of the 22,994 register, clock-gate and macro inputs and outputs differed from the synthesized patched RTL
over the same 4,096 lanes, and after it none did. The first attempt at the comparison failed on 54 registers that
synthesis leaves unnamed, which the two syntheses number differently; they are now keyed by the module whose
registers they reach and their rank there.

Run 31, first patch
-------------------

The first patch took the condition from the two nets that already make it in front of each port's ``reconnected``
register, with an OR2 or NOR2 of them per port (10 cells). The edit placed each new cell on the cell that it drives
(largest move 0.5 um) and left 20 nets without wires. It first named each new net as its cell, which OpenROAD takes
but Yosys does not: sign-off's frozen check stopped on reading the netlist (``Cannot add cell `\eco_reconnect_p0_go'
because a signal with the same name was already created``). The nets now end in ``_y``, and the patch script stops on
any net that shares an instance's name. The route session then routed the 20 nets to zero markers in four passes (210,
113, 112, 0) in 28 min 3 s, with the router's peak at 40,141 MB.

Sign-off of that database passed lock, rebuilt, placement, size, structure, grid, design, bench, coverage, crossings,
frozen (10 cells added, none removed or moved, 105 nets with changed wires), macros, parasitics, electrical, corners,
LVS, gatesim (24 runs, ``test=bist`` among them), equiv (6 of 6), DRC and mutants, and failed slack at the slow corner
in func, capture and bist modes::

    fail setup/func/SS: -0.094198 ns (at least 0), u_port0.u_fault.severed$_SDFFE_PN0P_/QN to u_port0.u_aw_slice_in.skid_data[64]$_DFFE_PP_/D; 386 of 41796 endpoints miss, by 16.85 ns in all

The run was stopped there, before its rtl, power and IR checks had ended. The misses were 91 endpoints behind port 0's
severed flag and 295 behind port 2's table counts. The condition reached the new gates at 0.70 to 0.77 ns, behind a
chain of three AND3x1 and a NAND2 for the counts, and two buffers and an OR3 for the flags, where the BIST hold had
arrived at about 0.55 ns::

    468.67 ^ u_port0.u_fault.severed$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
    546.13 ^ place14218/Y (BUFx2_ASAP7_75t_L)
    609.49 ^ place14217/Y (BUFx3_ASAP7_75t_L)
    703.68 ^ _140296_/Y (OR3x1_ASAP7_75t_R)
    774.88 v eco_reconnect_p0_go/Y (NOR2x1_ASAP7_75t_L)
    838.60 v eco_reconnect_p0_hold1/Y (OR2x2_ASAP7_75t_L)

Run 32, the condition rebuilt
-----------------------------

The second patch builds each port's condition again from the registers' outputs: five NAND3 of the fourteen count
flags and the target reset flag, an OR2 of the severed and reconnect request flags, two NOR3 and a final AND2x4 or
NAND2x2, all SLVT, placed at the centre of the cells that drive them (34 cells in all). It simulated as equal to the
synthesized patched RTL at every point over both seeds. The edit left 89 nets without wires, the 34 source nets of
the registers among them, and the route session routed them to zero markers::

    [INFO DRT-0199]   Number of violations = 460.
    [INFO DRT-0199]   Number of violations = 115.
    [INFO DRT-0199]   Number of violations = 114.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 04:00:04, elapsed time = 00:31:58, memory = 3186.88 (MB), peak = 40106.74 (MB)

With the finishing stage's parasitics, OpenSTA read the worst setup at the slow corner in func mode as +38.6 ps
(``u_port2.w_credit_q[13]``, a path that the ECO does not touch), and the worst path through a new gate ends at
``request_open_q`` with 734.5 ps to spare.

Sign-off of run 32
------------------

The sign-off run of ``signoff/tmon_reconnect.toml`` (with ``--record``) started after ``make handoff`` had written the
ECO's views, and ``make signoff-rest`` ran beside it. It gave SIGNOFF PASS in 2 h 23 min, set by the rtl check
(8,365 s)::

    PASS  frozen       6 of 6 items passed, 394 s
    PASS  slack        90 of 90 items passed, 822 s
    PASS  equiv        6 of 6 items passed, 1025 s
    PASS  rtl          6 of 6 items passed, 8365 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS tmon-reconnect: 30 passed; not applicable: antenna, levels, faults, record

The frozen check found 34 cells added and none removed, resized or moved. The rtl check proved the next states of
all 20,579 registers equal to the patched RTL, and the run wrote its figures to ``runs/signoff.csv`` as the record of
this configuration.

========================  ==========================  ==========================
                          run 31, first patch         run 32, condition rebuilt
========================  ==========================  ==========================
cells added               10                          34 (all SLVT)
nets routed again         20                          89
route passes (markers)    210, 113, 112, 0            460, 115, 114, 0
route time, router peak   28 min 3 s, 40,141 MB       31 min 58 s, 40,107 MB
setup at SS (func)        -94.2 ps, 386 endpoints     +33.7 ps
hold at FF                +5.2 ps                     +5.2 ps
equiv                     6 of 6                      6 of 6
========================  ==========================  ==========================

Run 30 had +33.1 ps of setup at SS and +5.2 ps of hold at FF. IR was 1.41% on VDD and 1.62% on VSS at the workload's
power, and 1.39% and 1.59% in BIST mode (``make signoff-bist-ir``), as in run 30. Beside the run, every own check of
``make signoff-rest`` passed: the hand-off read-backs, the four-state reset and scan shift simulations on the ECO's
netlist (16 chains, 1,270 shift cycles), the mutant proofs, ``make reconnect-race`` on the patched RTL, the TAP
procedure, and the bad cases, ``make reconnect-race-test`` and ``make reconnect-patch-test`` among them.

What was not run
----------------

Runs 31 and 32 used run 30's build folder. ``make signoff`` from a clean checkout, which now builds the ECO too, has
not run; its flow part should grow by about 45 minutes (synthesis of the patched RTL, the patch, the edit and the
route session). ``signoff run --release`` has not run. The race run reads signals inside the port and so runs on RTL
only. Mutant 8 still survives on the patched RTL, and has not been analysed there.
