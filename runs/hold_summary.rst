Hold summary
============

Worst hold slack and hold buffers by path class, per level, mode and corner, from ``make own-checks``
on the routed port (layout of commit 285ed63) and the routed top (layout of commit ebfb90c), each level
timed alone with the parasitics that sign-off extracted. A path counts as scan when it ends on SI or a
lockup, as macro when it ends on an SRAM pin, and as boundary when it starts or ends at a level's port
or a port instance's pin. A path may fall in several classes, and each buffer counts once in a class.
Sign-off's own hold figures, in the run records, are the ones that sign the levels off.

.. code-block:: text

   hold summary: worst hold slack by path class, and the hold buffers of each class at the level
   level         mode  corner class     worst ps buffers  area um2  worst endpoint
   channel_port  func  SS     all           17.6                    u_write_data_fifo.g_entry[2].entry[55]$_DFF_P_/D
   channel_port  func  SS     scan          36.0      95      7.83  u_core_side.core_rd_data[80]$_DFFE_PP_/SI
   channel_port  func  SS     macro            -       0      0.00  no timed path
   channel_port  func  SS     boundary      17.6    2152    183.71  u_write_data_fifo.g_entry[2].entry[55]$_DFF_P_/D
   channel_port  func  FF     all            2.7                    u_write_data_fifo.g_entry[1].entry[4]$_DFF_P_/D
   channel_port  func  FF     scan           8.2      95      7.83  u_read_data_fifo.g_entry[5].entry[164]$_DFF_P_/SI
   channel_port  func  FF     macro            -       0      0.00  no timed path
   channel_port  func  FF     boundary       2.7    2152    183.71  u_write_data_fifo.g_entry[1].entry[4]$_DFF_P_/D
   channel_port  shift SS     all           36.0                    u_core_side.core_rd_data[80]$_DFFE_PP_/SI
   channel_port  shift SS     scan          36.0      95      7.83  u_core_side.core_rd_data[80]$_DFFE_PP_/SI
   channel_port  shift SS     macro            -       0      0.00  no timed path
   channel_port  shift SS     boundary     119.8    2152    183.71  scan_out[3]
   channel_port  shift FF     all            8.2                    u_read_data_fifo.g_entry[5].entry[164]$_DFF_P_/SI
   channel_port  shift FF     scan           8.2      95      7.83  u_read_data_fifo.g_entry[5].entry[164]$_DFF_P_/SI
   channel_port  shift FF     macro            -       0      0.00  no timed path
   channel_port  shift FF     boundary      53.1    2152    183.71  scan_out[3]
   honolulu_tme  func  SS     all           45.8                    u_engine.u_landing.g_landing[1].held_tag[5]$_DFF_P_/SI
   honolulu_tme  func  SS     scan          45.8    1419     83.65  u_engine.u_landing.g_landing[1].held_tag[5]$_DFF_P_/SI
   honolulu_tme  func  SS     macro         91.8      18      1.22  u_remap.u_table.g_bank[4].u_bank.u_macro/wd_in[104]
   honolulu_tme  func  SS     boundary      58.8    3949    337.92  u_front_end.spare_request[60]$_DFFE_PP_/D
   honolulu_tme  func  FF     all            9.0                    u_port[4]/ch_rd_data[157]
   honolulu_tme  func  FF     scan          13.4    1419     83.65  u_engine.u_landing.g_leg[1].held_data[203]$_DFF_P_/SI
   honolulu_tme  func  FF     macro         14.1      18      1.22  u_engine.u_staging.u_buffer1.u_macro/addr_in[7]
   honolulu_tme  func  FF     boundary       9.0    3949    337.92  u_port[4]/ch_rd_data[157]
   honolulu_tme  shift SS     all           45.8                    u_engine.u_landing.g_landing[1].held_tag[5]$_DFF_P_/SI
   honolulu_tme  shift SS     scan          45.8    1419     83.65  u_engine.u_landing.g_landing[1].held_tag[5]$_DFF_P_/SI
   honolulu_tme  shift SS     macro         91.8      18      1.22  u_remap.u_table.g_bank[4].u_bank.u_macro/wd_in[104]
   honolulu_tme  shift SS     boundary     108.3    3949    337.92  scan_lockup_11_0/D
   honolulu_tme  shift FF     all           13.4                    u_engine.u_landing.g_leg[1].held_data[203]$_DFF_P_/SI
   honolulu_tme  shift FF     scan          13.4    1419     83.65  u_engine.u_landing.g_leg[1].held_data[203]$_DFF_P_/SI
   honolulu_tme  shift FF     macro         14.1      18      1.22  u_engine.u_staging.u_buffer1.u_macro/addr_in[7]
   honolulu_tme  shift FF     boundary      35.9    3949    337.92  scan_lockup_11_0/D
   channel_port: 1 hold buffers of 0.07 um2 lie on no classed path
   honolulu_tme: 3113 hold buffers of 225.95 um2 lie on no classed path

The hold buffers are 7.4% of the port's standard-cell area and 6.9% of the top's (budget 10%). Most
sit on the boundary class: every input's minimum delay is 0 against the mean clock arrival, and at the
top the channel inputs are padded for the hold that the port's view asks at its ``ch_*`` pins, because
the port's own ``clk_ch`` tree stands behind them. The top's 3,113 buffers on no classed path (226 um2) were
not traced further.
