# Hickory-TMON

Hickory-TMON is an AXI4 transaction protocol and timeout monitor for three target ports of one NoC quadrant. It passes each link (64-bit data, 40-bit address, 8-bit ID) from the router to its target through register slices, checks every handshake, tracks every open transaction in an SRAM table with per-ID order chains, and times each phase on a timer wheel. A target that breaks the protocol or hangs is cut off within eight cycles, reset, and replaced by an error responder, and the safety controller gets an interrupt with a fault record. Configuration and fault records go through the SoC's register ring, and the twelve 64x64 SRAMs are tested by memory BIST through an IEEE 1149.1 TAP. The block is one flat level, `tmon`, on the ASAP7 kit at 850 MHz.

![Routed layout](runs/tmon_routed.png)

The picture is the routed design of run 32 (`runs/runs.rst`), the reconnection ECO on run 30's database, on the frozen outline: three port columns, port 0 west, each port's four SRAMs in two facing pairs at the south edge, the AXI4 pins along the north edge; `runs/tmon_placed.png` is run 30's placed design.

**Status: SIGNOFF PASS on run 35, the reconnection ECO built from a clean checkout (records flow-19 and flow-20).** The design that is handed off is the frozen design of release 1.0 (run 30, `make signoff` from a clean checkout of commit 5550d8e, SIGNOFF PASS, record flow-17) with one ECO: `eco/reconnect.patch` holds each port's request gate in the cycle in which a severed port reconnects, so that no request is lost there. The patch script added 34 SLVT gates and moved seven load pins on run 30's routed database, no cell of the frozen design moved or was removed, and the route session rerouted the 89 touched nets to zero markers (router peak 40,107 MB). The ECO's own sign-off configuration (`signoff/tmon_reconnect.toml`, same limits, a `[frozen]` table) gave SIGNOFF PASS with 30 checks passed in all four modes (antenna, levels, faults and record not applicable): setup +33.7 ps at SS in func, capture and bist modes (+171.0 ps in shift), hold +5.2 ps at FF in every mode, equivalence of the final netlist with the synthesized patched RTL, and the gate-level BIST run on all twelve macros through the TAP. Every own check of `make signoff` passed, `make reconnect-race` on the patched RTL among them. Run 32 (record flow-18) first gave this verdict on run 30's build folder. Runs 34 and 35 then built the same design with `make signoff` from a fresh clone with an empty build folder, in two working sessions on a slower machine of the same kind without swap: run 34 (commit a28a011) built the frozen design's final database as the same file as run 30's and the ECO's final database with the same router markers as run 32, and run 35 ran the last steps, the hand-off views and the checks in the same folder, at commits 68beb7c and 41d7254, which change no input of the flow. Run 35 found that a clean checkout never made `build/eco/design.json`, which the ECO's sign-off configuration reads, so the sign-off run could not start; commit 41d7254 fixes that. It then gave SIGNOFF PASS with every figure equal to run 32's, and every own check of `make signoff` passed. The whole command took about 8 h 57 min on that machine (5 h 44 min to the ECO's final database, of which 3 h 58 min in three full-die detailed routes, 37 min for the last steps and the views, 2 h 36 min for the sign-off run), so it does not yet fit the 6 h bound in one run (`signoff/pending`, row `release`).

## RTL freeze

The RTL is frozen at commit 01df179, with `ENTRIES` = 48. The outline is fixed from the area that the first full pass measured after scan, the clock tree and repair (20,380 um2 of cells and macros):

| | width (um) | height (um) | area (um2) |
|---|---|---|---|
| core | 343.44 | 114.48 | 39,317 |
| die | 347.76 | 118.80 | 41,314 (die_area_um2) |

The first full pass (run 14) was routed on the earlier 358.02 x 119.34 um core and synthesized from the RTL of commit 46d20d5, which differs from the frozen RTL only in how five constructs are written for Icarus; sign-off's `rtl` check compares its routed netlist with the frozen RTL. Later RTL changes need a reason from a report, a review finding or a failing test, and are made as ECOs on the frozen design's final database. The one so far, the hold of the request gate in the cycle in which a severed port reconnects, is `eco/reconnect.patch` (specification, section Reconnection ECO).

## Targets and results

| target | required (specification) | measured | source |
|---|---|---|---|
| core clock | 850 MHz at SS, 0.63 V, 100 C; setup uncertainty 35 ps; 5% OCV | setup +33.7 ps in func, capture and bist modes with extracted parasitics (s2_axi_wvalid to a W credit flop); +171.0 ps in shift mode at 100 MHz | run 32, sign-off |
| hold | at FF as well; hold uncertainty 8 ps, and the 5 ps margin that the ECO stage aims at (specification) | +5.2 ps at FF in every mode (an SRAM write-data input); +15.0 ps at SS | run 32, sign-off |
| ring clock, TCK, scan | ring clock 100 MHz and TCK 25 MHz, both asynchronous to core; scan shift at 100 MHz, capture and BIST at 850 MHz | every clock of every mode at its period in sign-off's clocks check (44 of 44 items); crossings check 12 of 12 | run 32, sign-off |
| AXI4 port budgets | north input and output delay 470 ps | worst setup +33.7 ps at the inputs and +233.2 ps at the outputs at SS; worst hold +7.7 ps and +43.1 ps at FF (func, capture and bist modes) | run 32, sign-off, timing reports |
| safety outputs | fault and reset outputs 640 ps | worst setup +210.4 ps (fault_severed[2]), hold +58.6 ps (fault_irq) | run 32, sign-off, timing reports |
| ring and TAP ports | ring ports 5 ns, TAP half a TCK period (20 ns) | ring: setup +563.4 ps in, +4,823.2 ps out, hold +12.3 ps and +44.0 ps; TAP: setup +19,729.8 ps in, +19,835.6 ps out, hold +8.0 ps and +47.8 ps | run 32, sign-off, timing reports |
| hand-off SDC | self-contained, every budget a number | each mode's hand-off SDC gives sign-off's worst setup at SS within 0.04 ps and hold at FF within 0.00 ps of the project's, every port within 0.5 ps (`make handoff-check`) | run 32 |
| sustained throughput | every port allocates and retires one read and one write per cycle, sustained | 100 transactions per 100 cycles on every table (`bench_sustained_pct`, goal at least 100) | run 32, sign-off, bench `test=workload` |
| sever after a violation | within eight cycles of the offending beat | 3 to 4 cycles; the bench asserts 8 on every case | run 32, sign-off, bench |
| utilization | 52%, outline fixed at RTL freeze | 52.2% on the frozen 343.44 x 114.48 um core, final database (floorplan check); die 41,314 um2 (goal at most 41,314) | run 32 |
| SLVT share | at most 28% of cells | 677 of 122,354 cells (0.6%), final database | run 32 |
| static IR drop | within 3% per rail at 1.25 times full-load power, held as 2.4% at the workload's power, and in BIST mode | 1.41% VDD, 1.62% VSS at the workload's power (TT, 129.1 mW); in BIST mode with the BIST run as workload, 1.39% VDD and 1.59% VSS at 117.8 mW (the macros' power in both is sign-off's estimate from Liberty and the specification's 2 mW per macro, not from their activity) | run 32, sign-off, and `make signoff-bist-ir` |
| scan chains | 16 placement-ordered chains, lengths within 1% of each other | 16 chains of 1,249 and 1,250 flops (0.08%), two lockup latches, every SE from `scan_en`; the shift simulation passes on every chain of the routed netlist (1,270 shift cycles) with the levels and clocks read from the hand-off description | run 32 |
| memory BIST | the routed netlist, in simulation, runs BIST on all twelve macros through the TAP to a pass | sign-off's gate-level simulation of the final netlist, `test=bist` among its 24 runs: `BIST of all twelve memories: status 000001 after 3727 cycles`, `BENCH PASS`, from all four starts | run 32, sign-off, gatesim |
| coverage | 90% of lines and branches | 99.92% of lines (1,249 of 1,250), 99.28% of branches | run 32, sign-off (patched RTL) |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; the survivors are listed in the design review | run 32, sign-off (patched RTL) |
| instances | about 52,000 planned, an estimate until synthesis (sizing parameter 48 to 64) | 118,480 cells after synthesis at 48 entries, 20,075 of them flops (the specification, section Size, derives it unit by unit), 122,354 in the final database with the ECO's 34 gates; sign-off's size check passes | runs 30 and 32, sign-off |

Run 35, the clean-checkout build of the same design, gave in its sign-off run the same worst setup and hold slack in every mode at SS and FF, and the same IR drop, power, area, wire length, coverage and mutant figures as the rows above, and its record check left `runs/signoff.csv` unchanged. Its timing reports were not compared path by path with run 32's.

## Using it

Tools the project needs, as installed on the machine: `signoff` (the project's sign-off; only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), Verilator 5, Icarus Verilog 13, SBY with Yosys's ABC (for the mutant proofs), KLayout, ImageMagick (`convert`, for the layout pictures), jemalloc (Debian's `libjemalloc2`, which the detailed router runs on; the flow stops if it is missing) and Rumur (Debian's `rumur`, for the protocol models only).

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: `signoff run --only lock,design,bench,mutants,coverage` on the frozen RTL (`signoff/tmon.toml`) and on the ECO's patched RTL (`signoff/tmon_reconnect.toml`) beside the flow to global placement with its checks (constraints, macros, supplies, floorplan, pins and scan chains) and, as soon as the placed database exists, `signoff run --early` on it and then the pin access check of the committed abstract (11 min 33 s from a fresh clone of commit 75dc85e with an empty HOME) |
| `make signoff` | from a clean checkout: the frozen design to GDS, the reconnection ECO on its final database, the hand-off views of the ECO's design, the whole sign-off run of `signoff/tmon_reconnect.toml` in all four modes, IR in BIST mode, and the project's own checks (several hours) |
| `make signoff-frozen` | the whole sign-off run of the frozen design (`signoff/tmon.toml`) |
| `make flow` | synthesis to GDS with the static IR estimate, worst paths, layout pictures, floorplan, utilization and SLVT check and the scan chain check; the frozen design's GDS comes from the ECO stage on the routed database (`make flow-eco`, variant `eco`), and the design's from the reconnection ECO on that (`make flow-reconnect`, variant `reconnect`) |
| `make handoff` | GDS, LEF abstract, Liberty at both corners, netlist, SPEF, self-contained SDC by mode (written back by the timer from the project's constraints, every budget a number), pin order, scan chain description and TAP instruction list in `build/handoff`; the LEF and both Liberty files are also copied to `handoff/`, which is committed and which sign-off compares with the views just built |
| `make handoff-check` | each view read back: the LEF with the kit's technology LEF, held to the die, the ports, the pin order, edges and layers and the obstructions; each mode's hand-off SDC timed beside the project's on the hand-off netlist and SPEF (worst setup at SS and hold at FF within 0.1 ps, every port within 0.5 ps); both Liberty files for arcs on every port and for setup, hold and clock-to-output of every port within 1 ps or 2% of the flat netlist's |
| `make handoff-access`, `make handoff-access-test` | the committed LEF abstract placed in a small top level with its x origin on the 0.192 um grid, where OpenROAD's pin access must find an access point for every signal pin; the bad case places it 0.016 um off the M7 tracks, where every M7 pin must lose its access (about 2 min, in CI after the early check) |
| `make sim` | the testbench's twelve runs on the RTL in Verilator |
| `make xcheck`, `make scan-shift` | the four-state reset simulation in Icarus; the scan shift simulation through all 16 chains of the routed netlist |
| `make flow-check-test`, `make flow-scan-test`, `make xcheck-test`, `make scan-shift-test`, `make scan-shift-mode-test`, `make mutant-proofs-test`, `make handoff-lef-test`, `make handoff-timing-test` | each own check on a bad input, where it must fail |
| `make mutant-proofs` | the SBY proofs that mutant 111 of the frozen RTL's draw and mutant 8 of the patched RTL's change no outcome, two each (about 5 min) |
| `make tap-test`, `make tap-test-bad` | the memory BIST procedure of the interface document (section TAP) through the TAP pins of the RTL, with stuck cells in single macros, against 56 expected TDO values (about 20 s); the bad case expects two wrong values |
| `make reconnect-race`, `make reconnect-race-test` | a read and a write issued around the cycle in which a severed port reconnects, on the ECO's patched RTL; the bad case runs it on the frozen RTL, where the read must be lost and the write's W beats must reach the target without their AW |
| `make reconnect-patch-test` | the ECO's patch script given the frozen design's own synthesis as the patched RTL, which it must refuse |
| `make model` | the Murphi models, outside CI (about eight minutes) |

`build/` holds every result and is rebuilt from the committed files; the flow reads copies of its sources under `build/src` that change only when their content does, and a changed setting or hook script restarts the flow from the first stage that reads it.

## Documents

- `doc/spec.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: pins, registers, ring packets, TAP instructions and the outcome where requests meet
- `doc/integration.rst`: pin order, timing budgets, bump positions and reset requirements for the chip
- `doc/release.rst`: release 1.0, its sign-off run, contents, known limits and open items, and the reconnection ECO after it
- `doc/design_review.rst`: review and model findings with the tests that cover them
- `doc/models.rst`: the protocol models and what they found
- `runs/`: the runs table and a record of each run that decided something
- `signoff/pending`: every sign-off item that is not met, with its figure, and the project's own open release step

## Known limits

- A response that the target returns before it accepts the matching request, and that waits in the first response stage while the target accepts it, is taken as that request's response (design review DR-18). The interface states this.
- The frozen RTL loses a read or write that leaves its input slice in the cycle that a severed port reconnects (design review, mutation survivors). The reconnection ECO fixes it in the design that is handed off (specification, Reconnection ECO). `make reconnect-race` reads signals inside the port to place each case, so it runs on the RTL only; the ECO's netlist rests on sign-off's equivalence and RTL checks and on the patch script's simulation.
- Mutants 8 and 111 survive the frozen RTL's draw (8 and 110 in the patched RTL's), and sign-off counts them as survivors. Two proofs (`make mutant-proofs`) show that mutant 111 changes no outcome. Two more show that mutant 8 changes no outcome on the patched RTL, under the write table's rules taken as assumptions, which are not proved on the port (design review, mutation survivors). Mutant 106 is now killed by `test=sever`.
- The free lists and the write table's AW order are built as 64 words at every `ENTRIES`, so at 48 entries 864 flops are never written or read (specification, section Size).
- An ECO that adds cells costs one full pass of the detailed router, because the router visits every region in its first pass even when it keeps the wires of the untouched nets: 33 min 19 s and 40,151 MB for 13 nets in run 30 (record flow-17), 31 min 58 s and 40,107 MB for the reconnection ECO's 89 nets in run 32 (record flow-18). The resizer times a database read from disk with no wires, so the ECO stage makes its own edits (specification, section "ECO on the routed database").
- The detailed router's memory is set by its checkerboard batches, not by its threads: the route stage peaked at 41,488 MB on 12 threads and 40,721 MB on 8 (runs 27 and 28, on jemalloc). The ECO stage's detailed route runs in a session of its own on jemalloc, because its incremental global route crashed there. In run 30 the route stage peaked at 40,664 MB and the ECO route at 40,151 MB, and in run 34, on a machine without swap, at 40,676 MB and 40,179 MB. Both are under 40,960 MB, the route stage by only 284 MB, and the router has no setting for its batch size.
- The bench does not judge `scan_out`: the RTL ties the scan outputs low, and the chains are judged by the scan shift simulation of the routed netlist (`make scan-shift`).
- Shift mode cuts the hold check from `ring_clk` to the D inputs of the ring crossing's core-side scan flops, which carry no shift data while `scan_en` is 1. That rests on the chain check's rule that every scan flop takes SE from `scan_en` through buffers, not on a gate-level simulation with a slow ring clock.
- Hold at the fast corner: the ECO stage aims at 5 ps on every endpoint (specification, section "ECO on the routed database"), and run 30 has +5.2 ps in every mode by sign-off's timing.
- The LEF abstract obstructs every layer over the core, so the chip reaches each pin only from beyond the block's edge, and must place the block with its x origin on a multiple of 0.192 um. Off that grid every pin of one layer loses its access (`make handoff-access-test`).
