Run 10: worst paths by group
============================

These are the five worst setup paths at the slow corner and the five worst
hold paths at the fast corner in each group, from the passing whole sign-off
run of run 10 (commit 5d4be91), in the functional mode at 925.926 ps.
``scripts/report_paths.tcl`` read that run's layout and its extracted
parasitics of each corner with the functional constraints, and found each
group's paths with one search per group, one path per end. Its worst paths
agree with sign-off's figures (setup 29.6 ps, hold 12.6 ps). The largest
stage is the one with the largest delay after the launching flip-flop's
output, so a scan link, which has no gate, shows only its wire.

At the ECO's 888.889 ps every setup slack falls by about 37 ps, and the port
budgets, which are shares of the period, fall with it. Only the register to
register group then misses (25 ends in the ECO's round 0), at the
requantizer's products and the MAC array's trees.

Input to register
-----------------

The pixel stream's control inputs into the ingress's ``pix_tready`` and
frame registers, and ``det_tready`` into the egress FIFO count, have 56 ps
and more in hand: each port meets one or two gates after its buffer. Hold is
the block's worst: ``axil_wdata`` reaches the AXI4-Lite slave's write
register through its port buffer and one AO32 gate, 12.6 ps over the
minimum, because the budget's minimum external delay is 0.

.. list-table:: Setup at SS
   :header-rows: 1
   :widths: 30 30 8 32

   * - Start
     - End
     - Slack (ps)
     - Largest stage (ps)
   * - ``pix_tuser``
     - ``u_engine.u_ingress.pix_tready$_SDFF_PP0_/D``
     - 56.3
     - ``_084654_/Y`` OA332x1_ASAP7_75t_SL, 36.8
   * - ``det_tready``
     - ``u_post.u_egress.fifo_count[3]$_SDFF_PP0_/D``
     - 86.5
     - ``_084184_/SN`` FAx1_ASAP7_75t_R, 64.0
   * - ``pix_tuser``
     - ``u_engine.u_ingress.frame_ended$_SDFF_PP0_/D``
     - 101.4
     - ``input5320/Y`` BUFx2_ASAP7_75t_SL, 35.3
   * - ``pix_tvalid``
     - ``u_engine.u_ingress.beat_count[1]$_SDFF_PP0_/D``
     - 121.0
     - ``_083087_/SN`` FAx1_ASAP7_75t_L, 79.9
   * - ``det_tready``
     - ``u_post.u_egress.fifo_count[2]$_SDFF_PP0_/D``
     - 122.6
     - ``_084182_/SN`` FAx1_ASAP7_75t_R, 91.7

.. list-table:: Hold at FF
   :header-rows: 1
   :widths: 30 30 8 32

   * - Start
     - End
     - Slack (ps)
     - Largest stage (ps)
   * - ``axil_wdata[30]``
     - ``u_axil.request_wdata[30]$_DFFE_PP_/D``
     - 12.6
     - ``input5279/Y`` BUFx2_ASAP7_75t_R, 17.5
   * - ``axil_wdata[28]``
     - ``u_axil.request_wdata[28]$_DFFE_PP_/D``
     - 13.0
     - ``input5276/Y`` BUFx2_ASAP7_75t_R, 18.0
   * - ``axil_wdata[29]``
     - ``u_axil.request_wdata[29]$_DFFE_PP_/D``
     - 14.1
     - ``input5277/Y`` BUFx2_ASAP7_75t_R, 17.8
   * - ``axil_wdata[24]``
     - ``u_axil.request_wdata[24]$_DFFE_PP_/D``
     - 14.9
     - ``_055466_/Y`` AO32x1_ASAP7_75t_R, 17.3
   * - ``axil_wdata[1]``
     - ``u_axil.request_wdata[1]$_DFFE_PP_/D``
     - 17.0
     - ``input5267/Y`` BUFx2_ASAP7_75t_R, 16.5

Register to register
--------------------

The requantizer's product registers and the MAC array's adder trees set the
block's setup slack (29.6 ps): a parameter register or a product bit feeds a
chain of full adders (FAx1), each stage 67 to 77 ps. These are the paths that
the ECO's period takes first. Hold is limited by scan links, where a flop's
output feeds the next flop's scan input directly (14.3 ps).

.. list-table:: Setup at SS
   :header-rows: 1
   :widths: 30 30 8 32

   * - Start
     - End
     - Slack (ps)
     - Largest stage (ps)
   * - ``u_engine.u_requant.params[201]$_DFFE_PP_/QN``
     - ``u_engine.u_requant.g_channel[6].product_low[18]$_DFF_P_/D``
     - 29.6
     - ``_066933_/SN`` FAx1_ASAP7_75t_L, 66.7
   * - ``u_engine.u_requant.params[45]$_DFFE_PP_/QN``
     - ``u_engine.u_requant.g_channel[1].product_high[28]$_DFF_P_/D``
     - 33.9
     - ``_064465_/Y`` OA332x1_ASAP7_75t_L, 67.4
   * - ``u_engine.u_mac_array.g_lane[0].product[2][0]$_DFF_P_/QN``
     - ``u_engine.u_mac_array.g_lane[0].tree[16]$_DFF_P_/D``
     - 34.4
     - ``_069651_/SN`` FAx1_ASAP7_75t_L, 77.0
   * - ``u_engine.u_requant.params[201]$_DFFE_PP_/QN``
     - ``u_engine.u_requant.g_channel[6].product_low[21]$_DFF_P_/D``
     - 35.9
     - ``_066933_/SN`` FAx1_ASAP7_75t_L, 66.7
   * - ``u_engine.u_mac_array.g_lane[5].product[0][0]$_DFF_P_/QN``
     - ``u_engine.u_mac_array.g_lane[5].tree[16]$_DFF_P_/D``
     - 36.0
     - ``_070148_/SN`` FAx1_ASAP7_75t_L, 76.4

.. list-table:: Hold at FF
   :header-rows: 1
   :widths: 30 30 8 32

   * - Start
     - End
     - Slack (ps)
     - Largest stage (ps)
   * - ``u_post.u_suppress.candidate_row[2]$_DFFE_PP_/QN``
     - ``u_post.u_suppress.candidate_row[5]$_DFFE_PP_/SI``
     - 14.3
     - ``u_post.u_suppress.candidate_row[5]$_DFFE_PP_/SI`` SDFHx1_ASAP7_75t_R, 0.1
   * - ``u_engine.u_mac_array.g_lane[6].product[3][1]$_DFF_P_/QN``
     - ``u_engine.u_mac_array.g_lane[6].product[0][14]$_DFF_P_/SI``
     - 14.6
     - ``u_engine.u_mac_array.g_lane[6].product[0][14]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_R, 0.1
   * - ``u_post.u_decoder.operand_b[9]$_DFFE_PP_/QN``
     - ``u_post.u_decoder.operand_b[8]$_DFFE_PP_/SI``
     - 14.7
     - ``u_post.u_decoder.operand_b[8]$_DFFE_PP_/SI`` SDFHx1_ASAP7_75t_L, 0.1
   * - ``u_regs.descriptors[0][51]$_SDFFE_PP0P_/QN``
     - ``u_regs.wdata_q[8]$_DFFE_PP_/SI``
     - 14.9
     - ``u_regs.wdata_q[8]$_DFFE_PP_/SI`` SDFHx1_ASAP7_75t_R, 0.3
   * - ``u_engine.u_weight_fetch.weight_word[224]$_DFF_P_/QN``
     - ``u_engine.u_weight_fetch.weight_word[239]$_DFF_P_/SI``
     - 14.9
     - ``u_engine.u_weight_fetch.weight_word[239]$_DFF_P_/SI`` SDFHx1_ASAP7_75t_L, 0.1

SRAM read
---------

Read paths have more than 340 ps of setup in hand, since each SRAM's output
goes through one merge gate into a register. The store banks' reads into
the suppression entries have 185 ps of hold. Both rest on the SRAMs'
typical-only views with the 10% derate.

.. list-table:: Setup at SS
   :header-rows: 1
   :widths: 30 30 8 32

   * - Start
     - End
     - Slack (ps)
     - Largest stage (ps)
   * - ``u_engine.u_row_buffer.g_bank[0].u_sram.g_256x128.u_macro/rd_out[57]``
     - ``u_engine.u_row_buffer.merge_word[57]$_DFFE_PP_/D``
     - 347.6
     - ``_076171_/Y`` AO32x1_ASAP7_75t_R, 103.5
   * - ``u_engine.u_row_buffer.g_bank[1].u_sram.g_256x128.u_macro/rd_out[58]``
     - ``u_engine.u_row_buffer.merge_word[58]$_DFFE_PP_/D``
     - 351.7
     - ``_076174_/Y`` AO32x1_ASAP7_75t_R, 101.0
   * - ``u_engine.u_row_buffer.g_bank[1].u_sram.g_256x128.u_macro/rd_out[118]``
     - ``u_engine.u_row_buffer.merge_word[118]$_DFFE_PP_/D``
     - 353.8
     - ``_076354_/Y`` AO32x1_ASAP7_75t_R, 88.4
   * - ``u_engine.u_row_buffer.g_bank[0].u_sram.g_256x128.u_macro/rd_out[121]``
     - ``u_engine.u_row_buffer.merge_word[121]$_DFFE_PP_/D``
     - 354.0
     - ``_076363_/Y`` AO32x1_ASAP7_75t_R, 88.1
   * - ``u_engine.u_row_buffer.g_bank[0].u_sram.g_256x128.u_macro/rd_out[50]``
     - ``u_engine.u_row_buffer.merge_word[50]$_DFFE_PP_/D``
     - 354.1
     - ``_076150_/Y`` AO32x1_ASAP7_75t_R, 87.5

.. list-table:: Hold at FF
   :header-rows: 1
   :widths: 30 30 8 32

   * - Start
     - End
     - Slack (ps)
     - Largest stage (ps)
   * - ``u_post.u_suppress.g_bank[1].u_store.g_128x64.u_macro/rd_out[37]``
     - ``u_post.u_suppress.entry[101]$_DFFE_PP_/D``
     - 184.9
     - ``_058515_/Y`` AO32x1_ASAP7_75t_R, 15.6
   * - ``u_post.u_suppress.g_bank[1].u_store.g_128x64.u_macro/rd_out[39]``
     - ``u_post.u_suppress.entry[103]$_DFFE_PP_/D``
     - 184.9
     - ``_058517_/Y`` AO32x1_ASAP7_75t_R, 15.7
   * - ``u_post.u_suppress.g_bank[1].u_store.g_128x64.u_macro/rd_out[63]``
     - ``u_post.u_suppress.entry[127]$_DFFE_PP_/D``
     - 185.0
     - ``_058541_/Y`` AO32x1_ASAP7_75t_R, 15.8
   * - ``u_post.u_suppress.g_bank[1].u_store.g_128x64.u_macro/rd_out[35]``
     - ``u_post.u_suppress.entry[99]$_DFFE_PP_/D``
     - 185.0
     - ``_058513_/Y`` AO32x1_ASAP7_75t_R, 15.6
   * - ``u_post.u_suppress.g_bank[1].u_store.g_128x64.u_macro/rd_out[41]``
     - ``u_post.u_suppress.entry[105]$_DFFE_PP_/D``
     - 185.2
     - ``_058519_/Y`` AO32x1_ASAP7_75t_R, 15.7

SRAM write or address
---------------------

The row buffer's merge word into the write data of the banks across the
channel has 67 ps of setup, taken mostly by the AO32 select. Hold into the
weight banks' write data (17.3 ps) is set by the SRAMs' 50 ps hold
requirement, against which the flow's hold repair added buffers such as
``hold7772`` on a store bank's write data.

.. list-table:: Setup at SS
   :header-rows: 1
   :widths: 30 30 8 32

   * - Start
     - End
     - Slack (ps)
     - Largest stage (ps)
   * - ``u_engine.u_row_buffer.merge_word[9]$_DFFE_PP_/QN``
     - ``u_engine.u_row_buffer.g_bank[2].u_sram.g_256x128.u_macro/wd_in[11]``
     - 67.2
     - ``_051024_/Y`` AO32x1_ASAP7_75t_R, 109.2
   * - ``u_engine.u_row_buffer.bank_from_merge[1]$_DFF_P_/QN``
     - ``u_engine.u_row_buffer.g_bank[1].u_sram.g_256x128.u_macro/wd_in[119]``
     - 72.3
     - ``_050992_/Y`` AO32x1_ASAP7_75t_R, 75.6
   * - ``u_engine.u_row_buffer.bank_from_merge[1]$_DFF_P_/QN``
     - ``u_engine.u_row_buffer.g_bank[1].u_sram.g_256x128.u_macro/wd_in[118]``
     - 72.4
     - ``_050991_/Y`` AO32x1_ASAP7_75t_R, 75.4
   * - ``u_engine.u_row_buffer.bank_from_merge[1]$_DFF_P_/QN``
     - ``u_engine.u_row_buffer.g_bank[1].u_sram.g_256x128.u_macro/wd_in[117]``
     - 72.7
     - ``_050990_/Y`` AO32x1_ASAP7_75t_R, 75.3
   * - ``u_engine.u_row_buffer.bank_from_merge[1]$_DFF_P_/QN``
     - ``u_engine.u_row_buffer.g_bank[1].u_sram.g_256x128.u_macro/wd_in[116]``
     - 72.9
     - ``_050989_/Y`` AO32x1_ASAP7_75t_R, 75.3

.. list-table:: Hold at FF
   :header-rows: 1
   :widths: 30 30 8 32

   * - Start
     - End
     - Slack (ps)
     - Largest stage (ps)
   * - ``u_engine.u_weight_fetch.staging[137]$_DFFE_PP_/QN``
     - ``u_engine.u_weight_fetch.g_bank[1].u_sram.g_256x256.u_macro/wd_in[137]``
     - 17.3
     - ``u_engine.u_weight_fetch.g_bank[1].u_sram.g_256x256.u_macro/wd_in[137]`` fakeram7_256x256, 18.3
   * - ``u_post.u_suppress.candidate[34]$_DFFE_PP_/QN``
     - ``u_post.u_suppress.g_bank[1].u_store.g_128x64.u_macro/wd_in[34]``
     - 17.3
     - ``hold7772/Y`` BUFx2_ASAP7_75t_R, 23.7
   * - ``u_engine.u_weight_fetch.staging[164]$_DFFE_PP_/QN``
     - ``u_engine.u_weight_fetch.g_bank[0].u_sram.g_256x256.u_macro/wd_in[164]``
     - 17.6
     - ``u_engine.u_weight_fetch.g_bank[0].u_sram.g_256x256.u_macro/wd_in[164]`` fakeram7_256x256, 20.4
   * - ``u_engine.u_weight_fetch.staging[212]$_DFFE_PP_/QN``
     - ``u_engine.u_weight_fetch.g_bank[1].u_sram.g_256x256.u_macro/wd_in[212]``
     - 18.1
     - ``u_engine.u_weight_fetch.g_bank[1].u_sram.g_256x256.u_macro/wd_in[212]`` fakeram7_256x256, 16.4
   * - ``u_engine.u_weight_fetch.staging[216]$_DFFE_PP_/QN``
     - ``u_engine.u_weight_fetch.g_bank[1].u_sram.g_256x256.u_macro/wd_in[216]``
     - 18.2
     - ``u_engine.u_weight_fetch.g_bank[1].u_sram.g_256x256.u_macro/wd_in[216]`` fakeram7_256x256, 16.0

Register to output
------------------

The scan outputs and ``pix_tready`` have more than 210 ps of setup, since
each leaves from a register through its port buffer. Hold on the detection
outputs has 62.6 ps.

.. list-table:: Setup at SS
   :header-rows: 1
   :widths: 30 30 8 32

   * - Start
     - End
     - Slack (ps)
     - Largest stage (ps)
   * - ``u_engine.u_ingress.pending_pixels[59]$_DFFE_PP_/QN``
     - ``scan_out[11]``
     - 210.9
     - ``output5452/Y`` BUFx2_ASAP7_75t_L, 55.1
   * - ``u_engine.u_weight_fetch.weight_word[98]$_DFF_P_/QN``
     - ``scan_out[5]``
     - 211.7
     - ``output5461/Y`` BUFx2_ASAP7_75t_R, 85.3
   * - ``u_engine.u_ingress.pix_tready$_SDFF_PP0_/QN``
     - ``pix_tready``
     - 230.0
     - ``output5448/Y`` BUFx2_ASAP7_75t_R, 74.5
   * - ``u_engine.u_weight_fetch.staging[145]$_DFFE_PP_/QN``
     - ``scan_out[13]``
     - 233.8
     - ``output5454/Y`` BUFx2_ASAP7_75t_L, 51.5
   * - ``u_engine.u_weight_fetch.staging[194]$_DFFE_PP_/QN``
     - ``scan_out[4]``
     - 234.7
     - ``output5460/Y`` BUFx2_ASAP7_75t_L, 64.0

.. list-table:: Hold at FF
   :header-rows: 1
   :widths: 30 30 8 32

   * - Start
     - End
     - Slack (ps)
     - Largest stage (ps)
   * - ``u_post.u_egress.det_tdata[27]$_DFFE_PP_/QN``
     - ``det_tdata[27]``
     - 62.6
     - ``output5401/Y`` BUFx2_ASAP7_75t_R, 24.2
   * - ``u_post.u_egress.det_tdata[18]$_DFFE_PP_/QN``
     - ``det_tdata[18]``
     - 62.6
     - ``output5391/Y`` BUFx2_ASAP7_75t_R, 24.1
   * - ``u_post.u_egress.det_tdata[23]$_DFFE_PP_/QN``
     - ``det_tdata[23]``
     - 62.6
     - ``output5397/Y`` BUFx2_ASAP7_75t_R, 24.2
   * - ``u_post.u_egress.det_tdata[29]$_DFFE_PP_/QN``
     - ``det_tdata[29]``
     - 62.8
     - ``output5403/Y`` BUFx2_ASAP7_75t_R, 24.3
   * - ``u_post.u_egress.det_tdata[21]$_DFFE_PP_/QN``
     - ``det_tdata[21]``
     - 62.8
     - ``output5395/Y`` BUFx2_ASAP7_75t_R, 24.1

Between core_clk and lite_clk
-----------------------------

The slave's response valid, loaded from the core's response toggle through
one AO331 gate, has 373 ps of setup in hand of the shared 925.9 ps edge pair.
The write data into the core's registers has 39.9 ps of hold. The two
trees' mean insertions lie 9.3 ps apart at the slow corner (own clock tree
check).

.. list-table:: Setup at SS
   :header-rows: 1
   :widths: 30 30 8 32

   * - Start
     - End
     - Slack (ps)
     - Largest stage (ps)
   * - ``u_regs.response_toggle$_SDFFE_PP0P_/QN``
     - ``u_axil.axil_rvalid$_DFFE_PP_/D``
     - 373.5
     - ``_051299_/Y`` AO331x1_ASAP7_75t_R, 65.1
   * - ``u_lite_reset.retime[1]$_DFF_P_/QN``
     - ``u_regs.response_toggle$_SDFFE_PP0P_/D``
     - 390.3
     - ``rebuffer1763/Y`` INVx1_ASAP7_75t_R, 75.7
   * - ``u_regs.response_toggle$_SDFFE_PP0P_/QN``
     - ``u_axil.axil_bvalid$_DFFE_PP_/D``
     - 396.0
     - ``_051299_/Y`` AO331x1_ASAP7_75t_R, 65.1
   * - ``u_regs.response_toggle$_SDFFE_PP0P_/QN``
     - ``u_axil.axil_rdata[26]$_DFFE_PP_/D``
     - 404.2
     - ``rebuffer2323/Y`` BUFx4_ASAP7_75t_R, 65.5
   * - ``u_regs.response_toggle$_SDFFE_PP0P_/QN``
     - ``u_axil.axil_rdata[27]$_DFFE_PP_/D``
     - 404.6
     - ``rebuffer2323/Y`` BUFx4_ASAP7_75t_R, 65.5

.. list-table:: Hold at FF
   :header-rows: 1
   :widths: 30 30 8 32

   * - Start
     - End
     - Slack (ps)
     - Largest stage (ps)
   * - ``u_axil.request_wdata[23]$_DFFE_PP_/QN``
     - ``u_regs.wdata_q[23]$_DFFE_PP_/D``
     - 39.9
     - ``_054912_/Y`` AO32x1_ASAP7_75t_R, 20.4
   * - ``u_axil.request_wdata[22]$_DFFE_PP_/QN``
     - ``u_regs.wdata_q[22]$_DFFE_PP_/D``
     - 40.1
     - ``_054910_/Y`` AO32x1_ASAP7_75t_R, 20.5
   * - ``u_axil.request_wdata[16]$_DFFE_PP_/QN``
     - ``u_regs.wdata_q[16]$_DFFE_PP_/D``
     - 40.1
     - ``_054898_/Y`` AO32x1_ASAP7_75t_R, 20.9
   * - ``u_axil.request_wdata[8]$_DFFE_PP_/QN``
     - ``u_regs.wdata_q[8]$_DFFE_PP_/D``
     - 40.8
     - ``_054882_/Y`` AO32x1_ASAP7_75t_R, 21.0
   * - ``u_axil.request_wdata[1]$_DFFE_PP_/QN``
     - ``u_regs.wdata_q[1]$_DFFE_PP_/D``
     - 41.2
     - ``_054868_/Y`` AO32x1_ASAP7_75t_R, 20.2

