ECO on the routed database
==========================

Run 20 took run 19's routed database (``5_route.odb`` of the release variant; frozen RTL of commit 01df179, frozen
outline) through the ECO stage, ``flow/eco.tcl`` (``make flow-eco``, variant ``eco``), then the flow's finishing stage
and the GDS. The stage mends what sign-off found on run 19 after the route: slew after extraction, two port registers
clocked early and the route's 71 markers. Shift-mode hold at the ring crossing is a matter of the constraints, not of
the layout, and is settled there (see the end of this record).

What the stage found on run 19
------------------------------

Extracted with the kit's rules (one extraction, read for the slow and the fast corner), run 19 timed as sign-off had
timed it: setup +14.58 ps at the slow corner, hold +1.20 ps at the fast corner, in the flow's constraints. 45 pins
were over their slew limit of 320 ps at the slow corner, on two nets:

- ``u_port0.u_wr_table.addr_data[1]`` (an SDFHx1 scan flop) drives a long wire to a slew buffer: 494 ps at its output;
- ``place11781``, a BUFx24 that the flow put on the setup-critical path, drives 83 loads across the core: up to 395 ps
  at its loads.

The port registers of ``clk`` (the first register from each input and the last before each output, scan ports
included, resets, strap, ``scan_en`` and ``test_mode`` left out) number 5,260, as in sign-off's clock check; their
mean clock arrival was 321.7 ps at the slow corner. Two lay more than three quarters of the 58.8 ps bound before it:
``u_port0.u_wr_table.u_sram.u_collar.bist_wen`` at 252.9 ps and ``u_port2.u_rd_table.u_sram.u_collar.owns`` at 256.2
ps. Both are the first or last flop of a scan chain in a collar whose clock branch is early; they are port registers
only through ``scan_in`` and ``scan_out``.

The edits
---------

- The SDFHx1 became an SDFHx2. The BUFx24 has no stronger cell, so its 83 loads went, in order of their x position,
  to four groups of 20 or 21 loads behind a BUFx12 each, at the group's centre.
- Each early register got two BUFx2 (RVT) on its clock pin, beside it: 299.5 and 302.9 ps after (the new nets
  without wires), 20 ps before the mean.
- The later clock cut their scan inputs' hold at the fast corner to -7.5 and +6.3 ps; two BUFx2 on each scan input
  brought them to +15.0 and +11.2 ps, over the flow's 10 ps margin.
- With the new nets still without wires, setup was +30.3 ps at the slow corner and hold +1.2 ps at the fast corner.
- The new and changed cells were legalized with the 121,343 placed cells locked (13 cells moved, at most 1.1 um).

Two tool findings shaped the stage
----------------------------------

- The resizer does not time a database read from disk with the parasitics read for it. A first trial ran
  ``repair_design`` and ``repair_timing`` after ``read_spef``: both warned EST-0027 (no estimated parasitics, wire
  load models) and timed every net with no wire. ``repair_design`` found 5 slew misses of the 45, and
  ``repair_timing`` found 338 hold misses where the extracted timing had none, and inserted 343 buffers. Setting the
  parasitics source to the detailed route (``est::set_parasitics_src detailed_routing``) stopped ``repair_design``
  with RSZ-0074 (no tree from the global routes for a net). The stage therefore makes its own edits and judges each
  with the extracted parasitics: a resized driver keeps its wire, so that timing stays exact.
- The detailed router does not keep the wires of a database read from disk. On run 19's database, unchanged, it
  assigned tracks to all 977,000 wires again and reached 1,190,934 markers 30% into its first pass, routing over its
  own old wires, with the memory of a whole route. The stage therefore removes every signal wire and routes the whole
  design again from the global routes, which costs as much as the route stage.

The route
---------

With every signal wire removed, the detailed router (14 threads, end iteration 10 in ``flow/eco.mk``) routed the
design again from the global routes::

    pass 0   35,406 markers   34 min 19 s   peak 47.1 GB
    pass 1    3,648 markers   34 min 15 s   peak 47.8 GB
    pass 2    2,070 markers   22 min 29 s
    pass 3       36 markers    8 min 59 s
    pass 4        4 markers       34 s   (guides tiles)
    pass 5        4 markers       14 s   (guides tiles)
    pass 6        6 markers    2 min 18 s   (stubborn tiles)
    pass 7        0 markers        4 s   (guides tiles)

    detailed route: elapsed 1:43:21, peak 47.8 GB

Fourteen threads were no faster than run 19's twelve in the first pass (34 min both). The route is clean: the first
four passes went as run 19's did, and the router's later modes (guides tiles, stubborn tiles) cleared the last 36 in
under four minutes, where run 19 had stopped at its end iteration of 3. Wire length 649,080 um (run 19: 644,611).
167,647 fill cells were placed after the route.

Extracted again after the route, the stage's own report (the flow's constraints, both corners loaded): setup +26.54 ps
at the slow corner, no pin over its slew or capacitance limit, and hold -0.76 ps at the fast corner, on an SRAM
write-data input (``u_port0.u_wr_table.u_sram.u_macro/wdata_in[45]``), which had +1.2 ps on run 19's wires.

Hold by threshold voltage
-------------------------

The new wires took a few picoseconds of hold from the SRAM write-data inputs. Another detailed route for a hold
buffer would cost another 1 h 45 min, so the finishing stage of the variant now sources ``flow/eco_hold.tcl`` before
its report: it extracts again and gives one cell on the path of each hold endpoint under 3 ps at the fast corner the
next slower threshold voltage, nearest the endpoint first, while the worst setup at the slow corner stays over 10 ps.
An ASAP7 cell's flavors differ only in their threshold-voltage layers (their LEF macros are the same but for those
layers), so the wires stay. On run 20 it made nine swaps, seven BUFx2 from LVT to RVT in front of SRAM write-data
inputs and two SDFHx1 from LVT to RVT (the registers ``store_word[45]`` of two write tables)::

    before   hold -0.76 ps at fast   setup +26.54 ps at slow
    after    hold +3.11 ps at fast   setup +26.54 ps at slow

The router's patches lost in the saved database
-----------------------------------------------

Sign-off on run 20 (below) failed drc with 26,644 V1 enclosure markers on M2 and about 1,600 corner spacing markers on
M2 and M3, which run 19 did not have, and found 10 wires of the database missing from the GDS. Run 20's final DEF holds
no patch (``RECT``) in its nets, against 216,530 in run 19's; its wires are written as paths. The stage had written its
database after its last extraction, and OpenRCX re-encodes every wire it extracts as a path, dropping the router's
patches: on run 19's final database, net ``_000005_`` had 27 wire operations with one patch before
``extract_parasitics`` and 15 with none after it (a session of its own on that database). The flow's own final report
extracts only after it has written the database, so runs 14 to 19 kept their patches.

``flow/eco.tcl`` now writes its database before its last extraction, and ``flow/eco_hold.tcl`` reads that extraction
(``eco_after.spef``) instead of extracting again. Run 20's database cannot be mended without another detailed route,
so it stands as a record of the stage, not as the release: the stage must run again (run 21), about 2 h 10 min with
its finishing stage.

Sign-off on run 20
------------------

``signoff run`` with every layout, timing and power check and the gate-level simulation, but not rtl (2 h 21 min on
run 19, on the same RTL), mutants, coverage or bench (on the same RTL and bench as CI's last run), on 14 cores
(``--out build/signoff/eco``):

- passed: size, placement, structure, design, grid, equiv, gatesim (24 of 24), macros, crossings, power, ir (1.41% on
  VDD, 1.62% on VSS, as on run 19), parasitics, corners, and every timing item of slack: setup and hold in func, shift, capture and bist at SS, TT and FF (90 of 91
  items; the 91st says that the pending row for slack has nothing left under it);
- electrical: every slew, capacitance and fanout item passed; port_buffers failed, as on run 19, where it was not
  listed in the pending rows: 11 ports meet logic with no buffer (run 19: 12), all scan ports, which the chains are
  stitched to after the flow has buffered its ports. The stage now puts a buffer at each such port (the trial before
  the route found the same 12 as run 19, and left ``scan_en`` and ``test_mode``, which every mode holds constant);
- drc and lvs failed on the lost patches (above);
- antenna: N/A (the kit has no antenna rules).

The shift-mode hold at the ring crossing
----------------------------------------

Run 19 missed hold in shift mode by up to 186 ps at the slow corner on 46 D inputs of the crossing's core-side scan
flops, from ``ring_clk`` (about 90 ps of insertion) to ``clk`` (about 320 ps), which shift mode times as one clock.
With ``scan_en`` at 1 these flops take their scan input: the Liberty's hold checks on D are conditioned on SE low,
and only the cell's default D check, which has no condition, is timed. The shift constraints now cut the hold check
from ``ring_clk`` to the D inputs of the crossing's core-side scan flops (87 pins) and keep their setup; the chain
check fails unless every scan flop takes SE from ``scan_en`` through buffers, and fails on its bad case, where one
flop takes SE from ``test_mode``. In a session on run 19's database with the shift constraints, the worst hold from
``ring_clk`` to ``clk`` became +4,787 ps (a scan input behind a lockup latch), and the worst shift-mode hold +1.20 ps
(an SRAM write-data input, as in func mode). ``signoff run --early`` on the CI database passed sdc, constrained and
exceptions with the new constraints.
