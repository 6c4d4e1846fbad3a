Hold summary
============

Worst hold slack and hold buffers by path class, per level, mode and corner, from ``make own-checks``
on the routed port and the routed top, both built by ``make signoff`` in a fresh clone of commit
6f57926, each level timed alone with the parasitics that sign-off extracted. A path counts as scan when
it ends on SI or a lockup, as macro when it starts or ends at an SRAM pin, and as boundary when it
starts or ends at a level's port or a port instance's pin. A path may fall in several classes. Each hold
buffer counts once, in the first of scan, macro and boundary that its logic cone reaches, traced through
combinational cells forward and backward to registers, blocks and ports, and as internal when the cone
holds only the level's own registers.
Sign-off's own hold figures, in the run records, are the ones that sign the levels off.

.. code-block:: text

   hold summary: worst hold slack by path class, and the hold buffers of each class at the level
   level         mode  corner class     worst ps buffers  area um2  worst endpoint
   channel_port  func  SS     all           24.2                    u_core_side.request_unit[9]$_DFF_P_/D
   channel_port  func  SS     scan          35.8     160     12.60  u_request_fifo.g_entry[3].entry[70]$_DFF_P_/SI
   channel_port  func  SS     macro            -       0      0.00  no timed path
   channel_port  func  SS     boundary      24.2    2508    210.36  u_core_side.request_unit[9]$_DFF_P_/D
   channel_port  func  FF     all            4.9                    u_channel_side.read_data_beat[40]$_DFF_P_/D
   channel_port  func  FF     scan           6.7     160     12.60  u_write_data_fifo.g_entry[0].entry[236]$_DFF_P_/SI
   channel_port  func  FF     macro            -       0      0.00  no timed path
   channel_port  func  FF     boundary       4.9    2508    210.36  u_channel_side.read_data_beat[40]$_DFF_P_/D
   channel_port  shift SS     all           35.8                    u_request_fifo.g_entry[3].entry[70]$_DFF_P_/SI
   channel_port  shift SS     scan          35.8     160     12.60  u_request_fifo.g_entry[3].entry[70]$_DFF_P_/SI
   channel_port  shift SS     macro            -       0      0.00  no timed path
   channel_port  shift SS     boundary     146.0    2508    210.36  scan_out[3]
   channel_port  shift FF     all            6.7                    u_write_data_fifo.g_entry[0].entry[236]$_DFF_P_/SI
   channel_port  shift FF     scan           6.7     160     12.60  u_write_data_fifo.g_entry[0].entry[236]$_DFF_P_/SI
   channel_port  shift FF     macro            -       0      0.00  no timed path
   channel_port  shift FF     boundary      65.5    2508    210.36  scan_out[3]
   honolulu_tme  func  SS     all           45.0                    u_engine.u_landing.g_leg[0].held_data[66]$_DFF_P_/SI
   honolulu_tme  func  SS     scan          45.0    1135     66.91  u_engine.u_landing.g_leg[0].held_data[66]$_DFF_P_/SI
   honolulu_tme  func  SS     macro         85.8    1459     98.28  u_tracker.g_bloom[2].u_bank.u_sram.u_macro/wd_in[21]
   honolulu_tme  func  SS     boundary      58.5     514     33.15  u_port[1]/ch_wd_ready
   honolulu_tme  func  FF     all            7.7                    u_remap.u_table.g_bank[15].u_bank.u_macro/wd_in[78]
   honolulu_tme  func  FF     scan          12.3    1135     66.91  u_engine.u_landing.g_landing[1].held_data[102]$_DFF_P_/SI
   honolulu_tme  func  FF     macro          7.7    1459     98.28  u_remap.u_table.g_bank[15].u_bank.u_macro/wd_in[78]
   honolulu_tme  func  FF     boundary      16.3     514     33.15  u_front_end.head_set[11]$_DFFE_PP_/D
   honolulu_tme  shift SS     all           45.0                    u_engine.u_landing.g_leg[0].held_data[66]$_DFF_P_/SI
   honolulu_tme  shift SS     scan          45.0    1135     66.91  u_engine.u_landing.g_leg[0].held_data[66]$_DFF_P_/SI
   honolulu_tme  shift SS     macro         85.8    1459     98.28  u_tracker.g_bloom[2].u_bank.u_sram.u_macro/wd_in[21]
   honolulu_tme  shift SS     boundary     161.0     514     33.15  scan_lockup_23_0/D
   honolulu_tme  shift FF     all            7.7                    u_remap.u_table.g_bank[15].u_bank.u_macro/wd_in[78]
   honolulu_tme  shift FF     scan          12.3    1135     66.91  u_engine.u_landing.g_landing[1].held_data[102]$_DFF_P_/SI
   honolulu_tme  shift FF     macro          7.7    1459     98.28  u_remap.u_table.g_bank[15].u_bank.u_macro/wd_in[78]
   honolulu_tme  shift FF     boundary      61.2     514     33.15  scan_out[31]
   channel_port: 0 hold buffers of 0.00 um2 lie only on paths between the level's own registers
   honolulu_tme: 243 hold buffers of 14.19 um2 lie only on paths between the level's own registers

The hold buffers are 8.5% of the port's standard-cell area (2,668 buffers, 223.0 um2 of 2,611.0 um2) and
2.35% of the top's (3,351 buffers, 212.5 um2 of 9,046.6 um2), against a budget of 10%. In the port most
sit on the boundary class: every input's minimum delay is 0 against the mean clock arrival, so each
input needs its register's hold time and the hold uncertainty in delay. At the top the boundary class
holds 514 buffers, where the layout of commit ebfb90c had 3,949: the port's timing views count the
``clk_ch`` arcs from the mean register arrival since commit b44acde (``runs/view_reference.rst``), so
the channel inputs no longer carry the port's tree as hold.

Until commit 0129c36 a buffer's class was read only from the cells at the two ends of its own chain of
hold buffers, so 1,461 of the top's buffers of 5195509, which sit between two logic cells, fell in no
class. Traced through their cones, most of them lie on paths into the SRAMs' data and address pins:
on the layout of 5195509 the classes then held 1,216 scan, 1,107 macro, 1,006 boundary and 120
internal buffers, where the end cells alone had given 7 macro and 765 boundary. The layout of 6f57926
gives 1,135, 1,459, 514 and 243.
