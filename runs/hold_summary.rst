Hold summary
============

Worst hold slack and hold buffers by path class, per level, mode and corner, from ``make own-checks``
on the routed port and the routed top, both built from commit 067494f, each level
timed alone with the parasitics that sign-off extracted. A path counts as scan when it ends on SI or a
lockup, as macro when it ends on an SRAM pin, and as boundary when it starts or ends at a level's port
or a port instance's pin. A path may fall in several classes, and each buffer counts once in a class.
Sign-off's own hold figures, in the run records, are the ones that sign the levels off.

.. code-block:: text

   hold summary: worst hold slack by path class, and the hold buffers of each class at the level
   level         mode  corner class     worst ps buffers  area um2  worst endpoint
   channel_port  func  SS     all           24.2                    u_core_side.request_unit[9]$_DFF_P_/D
   channel_port  func  SS     scan          35.8     160     12.60  u_request_fifo.g_entry[3].entry[70]$_DFF_P_/SI
   channel_port  func  SS     macro            -       0      0.00  no timed path
   channel_port  func  SS     boundary      24.2    2506    210.19  u_core_side.request_unit[9]$_DFF_P_/D
   channel_port  func  FF     all            4.9                    u_channel_side.read_data_beat[40]$_DFF_P_/D
   channel_port  func  FF     scan           6.7     160     12.60  u_write_data_fifo.g_entry[0].entry[236]$_DFF_P_/SI
   channel_port  func  FF     macro            -       0      0.00  no timed path
   channel_port  func  FF     boundary       4.9    2506    210.19  u_channel_side.read_data_beat[40]$_DFF_P_/D
   channel_port  shift SS     all           35.8                    u_request_fifo.g_entry[3].entry[70]$_DFF_P_/SI
   channel_port  shift SS     scan          35.8     160     12.60  u_request_fifo.g_entry[3].entry[70]$_DFF_P_/SI
   channel_port  shift SS     macro            -       0      0.00  no timed path
   channel_port  shift SS     boundary     146.0    2506    210.19  scan_out[3]
   channel_port  shift FF     all            6.7                    u_write_data_fifo.g_entry[0].entry[236]$_DFF_P_/SI
   channel_port  shift FF     scan           6.7     160     12.60  u_write_data_fifo.g_entry[0].entry[236]$_DFF_P_/SI
   channel_port  shift FF     macro            -       0      0.00  no timed path
   channel_port  shift FF     boundary      65.5    2506    210.19  scan_out[3]
   honolulu_tme  func  SS     all           43.2                    u_front_end.head_request[89]$_DFFE_PP_/D
   honolulu_tme  func  SS     scan          44.5    1558     93.24  u_transport.port_ready[2]$_SDFF_PP0_/SI
   honolulu_tme  func  SS     macro         90.3       5      0.38  u_tracker.g_bloom[3].u_bank.u_sram.u_macro/wd_in[161]
   honolulu_tme  func  SS     boundary      43.2     786     49.40  u_front_end.head_request[89]$_DFFE_PP_/D
   honolulu_tme  func  FF     all            5.2                    u_engine.u_select.entry[32]$_DFF_P_/SI
   honolulu_tme  func  FF     scan           5.2    1558     93.24  u_engine.u_select.entry[32]$_DFF_P_/SI
   honolulu_tme  func  FF     macro         17.0       5      0.38  u_tracker.g_bloom[3].u_bank.u_sram.u_macro/wd_in[6]
   honolulu_tme  func  FF     boundary       5.5     786     49.40  u_front_end.spare_request[80]$_DFFE_PP_/D
   honolulu_tme  shift SS     all           44.5                    u_transport.port_ready[2]$_SDFF_PP0_/SI
   honolulu_tme  shift SS     scan          44.5    1558     93.24  u_transport.port_ready[2]$_SDFF_PP0_/SI
   honolulu_tme  shift SS     macro         90.3       5      0.38  u_tracker.g_bloom[3].u_bank.u_sram.u_macro/wd_in[161]
   honolulu_tme  shift SS     boundary     132.2     786     49.40  scan_out[12]
   honolulu_tme  shift FF     all            5.2                    u_engine.u_select.entry[32]$_DFF_P_/SI
   honolulu_tme  shift FF     scan           5.2    1558     93.24  u_engine.u_select.entry[32]$_DFF_P_/SI
   honolulu_tme  shift FF     macro         17.0       5      0.38  u_tracker.g_bloom[3].u_bank.u_sram.u_macro/wd_in[6]
   honolulu_tme  shift FF     boundary      47.1     786     49.40  scan_lockup_9_0/D
   channel_port: 2 hold buffers of 0.17 um2 lie on no classed path
   honolulu_tme: 1658 hold buffers of 112.83 um2 lie on no classed path

The hold buffers are 8.5% of the port's standard-cell area (2,668 buffers, 223.0 um2 of 2,611.0 um2) and
2.8% of the top's (4,007 buffers, 255.8 um2 of 9,256.0 um2), against a budget of 10%. In the port most
sit on the boundary class: every input's minimum delay is 0 against the mean clock arrival, so each
input needs its register's hold time and the hold uncertainty in delay. At the top the boundary class
now holds 786 buffers, where the layout of commit ebfb90c had 3,949: the port's timing views count the
``clk_ch`` arcs from the mean register arrival since commit b44acde (``runs/view_reference.rst``), so
the channel inputs no longer carry the port's tree as hold. The top's 1,658 buffers on no classed path
(112.8 um2) were not traced further.
