Runs 15 to 19: compact derivative floorplan trials
==================================================

These five layout runs tried the floorplan of the compact derivative,
``arcus_det_compact``. It is made from the sources of release 1.1, synthesized
and laid out at 888.889 ps in a core of 239.76 x 159.84 um, with the store
banks as a facing pair at the southeast corner (the specification, section
Compact derivative, and ``flow/compact.tcl``). Runs 15 to 17 were
made while that section was being written and reviewed. Run 17 took the south
pin span from the review (CD-2 in the design review), and run 19 tried
the fix for the rows in the channels that the review proposed (CD-1). No run
before 18 reached detailed routing, since the flow does not start it while
global routing leaves overflow.

Density (runs 15 and 16)
------------------------

Run 15 kept the target density of 0.60 and the routing reserves of the base.
Global routing ended with no overflow, but hold read -3.3 ps at the fast
corner. After repair two M2 edges stood over in the rows of the MAC array
under weight bank 1, at x = 158.5 um and y = 63.8 to 65.6 um::

    M2              356051         71301           20.03%             1 /  0 /  2
    Total          4472173        826669           18.48%             1 /  0 /  2
    route: global route overflow 2 after repair

The logic band holds about 46% cells against 33% in the base, and run 16
lowered the target density to 0.52 to spread them. The routing estimate of the
placer for the top 1% of gcells fell from 0.977 to 0.912 of the target. After
repair one M4 edge was still over at the same column (x = 158.5 um,
y = 62.7 um)::

    M4              582710        178612           30.65%             1 /  0 /  1
    Total          4471941        854982           19.12%             1 /  0 /  1
    route: global route overflow 1 after repair

Of the 19 nets on that edge, three leave product registers of MAC array lane 2
and twelve are repair buffer nets, most of them 30 to 60 um long. The density
of 0.52 was kept. In run 15 the repairs began at the worst endpoints
``u_engine.u_mac_array.g_lane[4].product[2][14]$_DFF_P_/D`` (setup) and
``wd_in[48]`` of weight bank 1 (hold), and ended in the requantizer at
``g_channel[4].product_low[29]/D`` and ``g_channel[1].product_high[1]/SI``.
In run 16 they began at ``u_engine.u_ingress.pix_tready$_SDFF_PP0_/D`` and
``u_post.u_suppress.hit_mask[217]$_DFFE_PP_/SI``, and ended at
``u_engine.u_mac_array.g_lane[0].product[3][14]/D`` and
``u_engine.u_requant.params[206]/SI``.

South pins and router rounds (run 17)
-------------------------------------

Run 17 kept the south pins west of the store pair, at x = 2.16 to 200.29 um,
and allowed the global router 100 rounds instead of 50. It still stopped after
6 rounds with two edges a track over the adjusted capacity, one on M2 and one
on M4, under weight banks 1 and 2 (x = 147.6 and 180.1 um)::

    [INFO GRT-0102] Start extra iteration 6/100
    Total          4471983        852743           19.07%             2 /  0 /  2
    route: global route overflow 2

The rounds setting had no effect and was dropped. As slack met at global
route, no repair ran and the route log names no endpoint.

Reserves (run 18)
-----------------

The rows of the MAC array need more horizontal tracks than the band of the
base. Run 18 lowered the reserves of M2 and M4 from 0.5 and 0.2 to 0.45 and
0.15, on the same placement and clock tree as run 17. Global routing ended with
no overflow and with slack met. Detailed routing, the hold repair after it (555
buffers) and the second pass of the router ended with no violation::

    Total          4558630        852649           18.70%             0 /  0 /  0
    route: 0 router violations
    final: func, slow corner, setup 25.0 ps, hold 28.6 ps
    final: func, fast corner, setup 218.9 ps, hold 14.1 ps
    final: cells 7804.0 um2, macros 17863.3 um2, core 38323.2 um2, utilization 67.0%
    final: 51289 logic cells, LVT 17.7%, RVT 75.0%, SLVT 7.3%
    final: core_clk at the slow corner, 8551 sinks, insertion 185.9 to 222.7 ps, skew 36.8 ps

The rule check of the final stage found no violation. 607 cells stand in the
rows of the channels (198 and 186 in the row buffer channels, 81 and 115 in the
weight channels, 27 in the store channel), 375 buffers and inverters with 125
hold buffers among them, and 232 logic cells. This layout goes to sign-off as
run 20, which is recorded separately.

In the reports of the final stage the worst setup paths at SS run from
``u_post.u_suppress.candidate[29]`` to ``g_lane[0].u_lane.inter_height[7]``
(register to register, 26.0 ps) and from ``pix_tvalid`` to
``u_engine.u_ingress.pix_tready`` (input, 25.0 ps). At FF the worst hold paths
are the scan link into ``u_post.u_suppress.g_lane[1].u_lane.inter_area[5]/SI``
(register to register, 14.1 ps) and ``axil_wdata[9]`` to
``u_axil.request_wdata[9]`` (input, 15.4 ps). No output or macro path is among
the 20 paths of each clock that the reports keep.

Rows in the channels dropped (run 19)
-------------------------------------

The review found that buffers in the channels take the M3 that the channel
count relies on. Run 19 dropped the row pieces in the channels, which are
narrower than the 14 um that tap cell insertion takes as the least row width,
and 272 rows remained against 1,640. The SRAM input buffers then crowded the
mouths. Setup read -1.2 ps at global route, and after repair one M4 edge was
over in the mouth of weight banks 2 and 3 (x = 207.5 um, y = 73.5 um)::

    M4              644621        188629           29.26%             1 /  0 /  1
    Total          4575598        890273           19.46%             1 /  0 /  1
    route: global route overflow 1 after repair

After the clock tree the skew of ``core_clk`` at the slow corner was 77.4 ps
against the limit of 80 ps, and the SRAM clock pins were the latest sinks, at
up to 264.6 ps. The tree puts each SRAM's clock buffer beside its clock pin,
which lies in the channel, so with no row there the buffers were legalized
away from the pins. The repairs began at ``wd_in[17]`` of row buffer bank 1
(setup) and ``u_post.u_decoder.partial_high[10]/SI`` (hold), and ended in the
requantizer at ``g_channel[0].product_low[30]/D`` and
``g_channel[3].product_low[9]/SI``. The rows of run 18 were put back.

.. list-table:: Runs 15 to 19, global route before and after repair
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure
     - Run 15
     - Run 16
     - Run 17
     - Run 18
     - Run 19
   * - Overflow after global route, after repair
     - 0, 2 (M2)
     - 0, 1 (M4)
     - 2, no repair
     - 0, no repair
     - 0, 1 (M4)
   * - Setup at SS and hold at FF before repair (ps)
     - 13.9, -3.3
     - 13.3, -2.5
     - 11.7, 2.9
     - 12.6, 2.6
     - -1.2, 1.7
   * - Setup at SS and hold at FF after repair (ps)
     - 13.9, 13.8
     - 18.6, 14.4
     - No repair
     - No repair
     - 31.8, 11.6
   * - Skew after the tree, ``core_clk`` at SS (ps)
     - 41.3
     - 38.3
     - 42.1
     - 42.1
     - 77.4

What went unchecked
-------------------

The global route of run 18 wrote no congestion report, and the one kept with
its logs is that of run 17 (same checksum). The global route database of run
19 was not kept, and the nets at its M4 edge were not traced to their cells.
In the run table the area is the utilization after repair for runs 15 and 16,
after the clock tree for run 17 and at the final stage for run 18. Without the
rows in the channels the legalizer of run 19 counted a core of 17,608 um2, so
its 51.0% does not compare, and the table gives the expected 67.35%. No
sign-off check ran on these five runs.
