The ECO stage again, with the router's patches kept
===================================================

Run 21 took run 19's routed database (frozen RTL and outline) through the ECO stage, ``flow/eco.tcl``, as changed
after run 20 (record flow-11): the stage now buffers the scan ports that meet a flop with no buffer between, and
writes its database before its last extraction, so that the router's patches stay. ``make flow-final`` ran the stage,
the finishing stage with ``flow/eco_hold.tcl`` and the GDS from committed files (commit d653340, one working tree;
the base variant's results were those of run 19).

The edits
---------

As on run 20, from the same database, timed with OpenRCX parasitics at the slow and the fast corner (setup +14.58 ps
at the slow corner, hold +1.20 ps at the fast corner, in the flow's constraints):

- slew: ``u_port0.u_wr_table.addr_data[1]`` from SDFHx1 to SDFHx2; the loads of the BUFx24 ``place11781`` (83) in four
  groups behind a BUFx12 each;
- port buffers: a BUFx4 (RVT) at each of 12 scan ports that met a flop directly, ``scan_in[7]``, ``scan_in[8]``,
  ``scan_in[12]`` and ``scan_out`` 2, 4 to 10 and 12; ``scan_en`` and ``test_mode`` are left as they are;
- clock: two BUFx2 on the clock pins of the two early port registers, from 252.9 and 256.2 ps to 299.5 and 302.9 ps
  against a mean of 321.7 ps over 5,260 port registers (slow corner);
- hold: three BUFx2 on their two scan inputs (+15.0 and +17.9 ps at the fast corner).

With the new nets still without wires, setup was +30.29 ps and hold +1.20 ps. Legalizing with the 121,343 placed cells
locked moved 24 cells, at most 2.2 um.

The route
---------

Every signal wire removed, the detailed router (14 threads, end iteration 10) routed the design again from the global
routes::

    pass 0   35,480 markers   32 min 23 s
    pass 1    3,759 markers   33 min  9 s   peak 47.8 GB
    pass 2    2,090 markers   20 min 20 s
    pass 3       48 markers    8 min  5 s
    pass 4        3 markers       24 s   (guides tiles)
    pass 5        3 markers        0 s   (guides tiles)
    pass 6        0 markers    1 min 24 s   (stubborn tiles)

    detailed route: elapsed 1:35:52, peak 47.8 GB

Wire length 644,608 um, 1,233,077 vias; no antenna violation in the router's check; 167,648 fill cells. The final DEF
holds 216,254 patches (``RECT``) in its nets, against 0 in run 20's and 216,530 in run 19's.

Extracted after the route (the extraction that the finishing stage reads), the stage's report: setup +29.92 ps at the
slow corner and hold -0.33 ps at the fast corner. The finishing stage made six threshold-voltage swaps, five BUFx2
from LVT to RVT in front of SRAM write-data inputs and one SDFHx1 (``u_port1.u_wr_table.store_word[43]``)::

    before   hold -0.33 ps at fast   setup +29.92 ps at slow
    after    hold +3.03 ps at fast   setup +29.92 ps at slow

The finishing stage and the GDS took 14 and 12 minutes.

Own checks on run 21
--------------------

``make flow-scan flow-check flow-image flow-paths handoff scan-shift``, all passed: utilization 51.6% (52% within two
points), 666 SLVT cells of 121,288 (0.5%), 16 chains of 1,249 and 1,250 flops with two lockup latches, every one of
19,995 scan flops on a chain and taking SE from ``scan_en`` through buffers, the scan shift simulation of the routed
netlist on all 16 chains (1,270 shift cycles), and the hand-off views.

Sign-off on run 21
------------------

``signoff run signoff/tmon.toml -j 12 --record``, the whole run with every check, in func, shift, capture and bist,
with the pending list holding no sign-off row (``build/signoff/tmon``, about 2 h 30 min): **SIGNOFF PASS**, 28 checks
passed; frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults and record not applicable.

- slack: 90 of 90 items; setup +29.9 ps at SS and hold +3.0 ps at FF, the worst in every mode (shift: setup +221.8 ps
  at SS); hold +12.8 ps at SS and +9.8 ps at TT.
- clocks: 44 of 44 items; port skew 31.7 ps (run 19: 66.5 ps against 58.8), skew 104.5 ps, insertion 318.6 ps at SS,
  clock slew 48.2 ps.
- electrical: 25 of 25 items, port_buffers included.
- routing: 6 of 6 items, no router marker, 644,609 um of signal wire and 1,233,077 vias; drc: 3 of 3 items, no marker
  in the deck's 84 sampled windows of 420 (286,413 markers in 18 rules that stock blocks break too are not judged);
  lvs: 7 of 7 items (the kit has no LVS deck: metal and vias traced to the cells' pins, no device extracted).
- power 128.9 mW at TT on the workload run; ir 1.62% on VSS (11.3 mV).
- rtl, equiv, gatesim (24 of 24), bench (17 of 17, sustained 100%), coverage (99.92% of lines, 99.28% of branches),
  mutants (29 of 30, 18 of 20 in control), crossings, structure, design, size, placement, macros, grid, corners,
  parasitics, sdc, constrained, exceptions and goals passed.

IR in BIST mode, with the BIST run as the second workload (``make signoff-bist-ir``, ``build/signoff/bist-ir``):
power 117.8 mW, drop 1.39% on VDD and 1.59% on VSS, both within 2.4%.

The worst setup path at the slow corner (``flow/paths.tcl`` on the final database, flow constraints)::

    Startpoint: u_port0.u_rd_table.slot_stale[5]$_SDFF_PN0_
    Endpoint: u_port0.u_rd_table.slot_third[3][5]$_DFFE_PP_
                          348.9  348.9   clock network delay (propagated)
         9    8.5  115.4  107.6  456.5 ^ u_port0.u_rd_table.slot_stale[5]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
        83   68.9   72.7   40.9  842.1 v place11463/Y (BUFx10_ASAP7_75t_L)
         1    0.6   27.0  190.6 1032.6 v _198469_/Y (OA211x2_ASAP7_75t_R)
         1    0.6   22.6   59.5 1404.6 v _199917_/Y (OA211x2_ASAP7_75t_R)
                                1404.6   data arrival time
                          294.6 1470.6   clock network delay (propagated)
                                1434.5   data required time
                                  29.9   slack (MET)

and the worst hold path at the fast corner, into an SRAM write-data input with its 50 ps hold time; the SRAM's clock
arrives through four delay buffers (``delaybuf_0_clk`` to ``delaybuf_3_clk``), 15.8 ps after the register's::

    Startpoint: u_port1.u_wr_table.store_word[57]$_SDFF_PN0_
    Endpoint: u_port1.u_wr_table.u_sram.u_macro
      0.9  177.4 ^ u_port1.u_wr_table.store_word[57]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
      3.8  254.2 v u_port1.u_wr_table.u_sram.u_macro/wdata_in[57] (fakeregfile_64x64)
      3.3  193.2 ^ u_port1.u_wr_table.u_sram.u_macro/wclk (fakeregfile_64x64)
     50.0  251.2   library hold time
            3.0   slack (MET)

A note on the routing check: in its first tiling (17 um) the router's checker, run on strips of the whole die,
reported 221 markers (end-of-line keep-out, spacing, corner spacing, minimum width), most along two M2 tracks (y =
54.999 and 97.965 um). Sessions of their own on the final database checked the box 80 to 92 by 53 to 57 um, where that
tiling put 19 of those markers at nine places: as the flow wrote the database, with the sign-off's own DEF read back,
and with that DEF at the 17 and 21 um tilings that the check uses. None found a marker. The check's help says that a
bare check reports false markers at its tiles' edges and that it leaves those out; it passed with no marker.

A clean checkout
----------------

``make signoff`` was started in a fresh clone of commit d653340 with its own empty build folder, at low priority
beside the sign-off run. It reached global route in about 1 h 10 min; it was stopped 18 minutes into detailed routing,
when the machine's memory was full (47 of 47 GB in use) and the router, which peaks at 48 GB, was still growing. Its placed and globally routed databases
(``3_place.odb``, ``5_1_grt.odb``) are byte for byte those of run 19, and its synthesized netlist differs from run
19's only in the source-file paths in its attributes. Detailed routing, the ECO stage and the sign-off run from that
checkout remain to be run.
