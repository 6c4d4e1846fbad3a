Hold summary
============

Worst hold slack and hold buffers by path class, per level, mode and corner, from ``make own-checks``
on the routed port and the routed top, both built by ``make signoff`` in a fresh clone of commit
827a66e, each level timed alone with the parasitics that sign-off extracted. A path counts as scan when it ends on SI or a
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
   honolulu_tme  func  SS     all           35.0                    u_engine.u_copy.offer_line[0]$_DFFE_PP_/SI
   honolulu_tme  func  SS     scan          35.0    1216     72.43  u_engine.u_copy.offer_line[0]$_DFFE_PP_/SI
   honolulu_tme  func  SS     macro         77.5       7      0.45  u_remap.u_table.g_bank[0].u_bank.u_macro/addr_in[2]
   honolulu_tme  func  SS     boundary      50.9     765     46.76  u_front_end.head_request[65]$_DFFE_PP_/D
   honolulu_tme  func  FF     all            4.6                    u_remap.u_table.g_bank[4].u_bank.u_macro/wd_in[43]
   honolulu_tme  func  FF     scan          10.3    1216     72.43  u_transport.stage5_request[652]$_DFFE_PP_/SI
   honolulu_tme  func  FF     macro          4.6       7      0.45  u_remap.u_table.g_bank[4].u_bank.u_macro/wd_in[43]
   honolulu_tme  func  FF     boundary       8.8     765     46.76  u_front_end.head_set[4]$_DFFE_PP_/D
   honolulu_tme  shift SS     all           35.0                    u_engine.u_copy.offer_line[0]$_DFFE_PP_/SI
   honolulu_tme  shift SS     scan          35.0    1216     72.43  u_engine.u_copy.offer_line[0]$_DFFE_PP_/SI
   honolulu_tme  shift SS     macro         77.5       7      0.45  u_remap.u_table.g_bank[0].u_bank.u_macro/addr_in[2]
   honolulu_tme  shift SS     boundary     132.9     765     46.76  scan_out[31]
   honolulu_tme  shift FF     all            4.6                    u_remap.u_table.g_bank[4].u_bank.u_macro/wd_in[43]
   honolulu_tme  shift FF     scan          10.3    1216     72.43  u_transport.stage5_request[652]$_DFFE_PP_/SI
   honolulu_tme  shift FF     macro          4.6       7      0.45  u_remap.u_table.g_bank[4].u_bank.u_macro/wd_in[43]
   honolulu_tme  shift FF     boundary      44.2     765     46.76  scan_out[31]
   channel_port: 2 hold buffers of 0.17 um2 lie on no classed path
   honolulu_tme: 1461 hold buffers of 97.04 um2 lie on no classed path

The hold buffers are 8.5% of the port's standard-cell area (2,668 buffers, 223.0 um2 of 2,611.0 um2) and
2.4% of the top's (3,449 buffers, 216.7 um2 of 9,098.6 um2), against a budget of 10%. In the port most
sit on the boundary class: every input's minimum delay is 0 against the mean clock arrival, so each
input needs its register's hold time and the hold uncertainty in delay. At the top the boundary class
holds 765 buffers, where the layout of commit ebfb90c had 3,949: the port's timing views count the
``clk_ch`` arcs from the mean register arrival since commit b44acde (``runs/view_reference.rst``), so
the channel inputs no longer carry the port's tree as hold. With 32 scan chains in place of 16 the top
has 3,449 hold buffers, where the layout of commit 067494f had 4,007. The top's 1,461 buffers on no
classed path (97.0 um2) sit between two standard cells, none of them a scan input, lockup, SRAM or
port pin, so they lie on the top's internal register paths or inside a longer path of a class; their
paths were not traced further.
