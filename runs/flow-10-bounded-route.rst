Detailed route on the frozen outline
====================================

Runs 18 and 19 took run 17's globally routed database (frozen RTL of commit 01df179, frozen outline, M2 and M3 held
back at global route, no overflow, setup and hold at the 10 ps margins) through the detailed router.

Run 18: eight threads, no bound
-------------------------------

Pin access took about 12 minutes. The router's own line after its first pass::

    [INFO DRT-0199]   Number of violations = 35396.
    [INFO DRT-0267] cpu time = 07:07:56, elapsed time = 00:58:43, memory = 41915.73 (MB), peak = 43017.39 (MB)

against 44,058 for run 14 on the earlier outline without the layer adjustments. By kind and layer::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    268      0    103      0     27      0     30      0
    EOL                  0      0   1355      0    187      0    169      0      8      0      0      0      0
    Metal Spacing       98      0    597      0   2360      0    242      0     25      0     13      0     39
    Recheck             20      0   8254      0   5336      0   1366      0    144      0     19      0      2
    Short                0      1   1975     60    427     29    315     21    108      7     47      1     27
    eolKeepOut           0      0  10335      0    523      0    825      0     33      0      0      0      0

At an hour a pass the router's default of 64 passes could not be seen to end within the session, and the router
writes nothing until it ends. Run 18 was stopped 14 minutes into its second pass.

Run 19: twelve threads, four passes
-----------------------------------

The router's memory grew with its wires and markers, not with its threads: the first pass peaked at 43.0 GB on eight
threads and at 44.2 GB on twelve, and both gave the same 35,396 markers at every tenth of the pass. Run 19 took twelve
threads and an end iteration of 3 (four passes, 0 to 3), and left out antenna repair after the route (global route had
repaired antennas and found none). ``flow/detail_route.mk`` holds these settings, and the project's Makefile passes
them to the route stage only. The router's lines::

    pass 0   35,396 markers   33 min 51 s   peak 44.2 GB
    pass 1    3,631 markers   36 min 37 s   peak 46.8 GB
    pass 2    1,978 markers   18 min 48 s
    pass 3       71 markers    8 min 21 s

    Elapsed time: 1:47:04[h:]min:sec. CPU time: user 68855.17 sys 1377.54 (1093%). Peak memory: 47960256KB.

The 71 markers after pass 3, by kind and layer::

    Viol/Layer          M2     M3     V3     M4
    CutSpcTbl            0      0      3      0
    EOL                  3      0      0      0
    Metal Spacing        0     14      0      1
    Recheck              2      9      0      2
    Short                4      4      0      1
    eolKeepOut          27      1      0      0

They are spread over the core (no 50 x 40 um window holds more than 12), most of them an end-of-line keep-out on M2 at
a cell pin or a signal wire against a supply rail on M3. Wire length 644,611 um, 1,233,556 vias, design area 20,460
um2 at 52% utilization (the router's report).

Diagnosis and next step
-----------------------

The fall from 1,978 markers to 71 in an eight-minute pass says that the route was converging when the bound stopped
it: the bound of four passes was set before the third and fourth passes were seen. The next step is an ECO stage on
the routed database that runs the router again on the markers' nets, or a bound of about eight passes. The markers
are a listed miss until then.

Run 19's route stage ran from the ``next`` flow variant, in which runs 16 and 17 had made the earlier stages, and
that variant then became ``base``. In that step the Makefile's source check removed three intermediate databases
(floorplan, resize and tree stages), since its source copies were newer than they; the tree database was restored
from its stage copy, and the other two were made again by their own flow steps, each with the SHA-1 that its first
log gave (263d6a99eee4 and 720de5a36482).

Worst paths at sign-off
-----------------------

From the whole sign-off run on run 19 (extracted parasitics, one corner a session). Setup in func mode at SS, the
worst of all endpoints, through a BUFx24 with fanout 83 that the global-route repair left::

    Startpoint: u_port1.u_rd_table.slot_stale[4]$_SDFF_PN0_ (clocked by clk)
    Endpoint:   u_port1.u_rd_table.slot_third[6][4]$_DFFE_PP_ (clocked by clk)
         83   69.1114    0.0239    0.0496    0.8366 ^ place11781/Y (BUFx24_ASAP7_75t_L)
          1    0.9296    0.0259    0.1841    1.0207 ^ _170063_/Y (AND2x2_ASAP7_75t_R)
                                             1.4365   data arrival time
                                             1.4511   data required time
                                             0.0146   slack (MET)

Hold in func mode at FF is +1.2 ps at u_port0.u_wr_table.u_sram.u_macro/wdata_in[46] (the flow's own report of the
final database gives the same). Hold in shift mode at SS, the worst of 46 misses::

    Startpoint: u_ring_cdc.req_hold$_SDFFE_PN0P_ (clocked by ring_clk)
    Endpoint:   u_ring_cdc.u_req_sync.stage$_DFF_P_ (clocked by clk)
                         0.0167    0.0004    0.0899 ^ u_ring_cdc.req_hold$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                                             0.1694   data arrival time
                         0.0185    0.0006    0.3438 ^ u_ring_cdc.u_req_sync.stage$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                             0.3554   data required time
                                            -0.1859   slack (VIOLATED)

The ring_clk tree reaches its flops about 90 ps after the pin and the clk tree about 340 ps after it. In func,
capture and BIST modes the two clocks are asynchronous and these paths carry only a maximum delay; in shift mode the
SDC gives both clocks one 10 ns waveform, so every functional crossing from ring_clk to clk is held to the 250 ps
between the trees. The chains themselves pass from ring_clk to clk through the lockup latches, whose hold is met
(+11 ps at FF in shift mode at sign-off, +32 at SS). Not decided here: whether shift mode should time the crossings' functional inputs at all (scan_en
selects the scan input of every scan flop), or the ring_clk tree should be delayed to meet the clk tree.

Slew after extraction is over the SDC's 0.32 ns on 29 pins at SS, the worst 0.494 ns on
u_port0.u_wr_table.addr_data[1]$_SDFFE_PN0P_/QN and its load buffer; the flow's repair saw the global router's
parasitics only.
