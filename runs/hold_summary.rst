Hold summary
============

Worst hold slack and hold buffers by path class, per level, mode and corner, from the own checks on
the build of release 1.3 (``make signoff`` in a fresh clone of commit b832d9f, its own checks run again
at a802ae6) on the routed port and top, each level timed alone with the parasitics that sign-off
extracted. A path counts as scan when it ends on SI or a lockup, as macro when it starts or ends at an SRAM pin, and as boundary
when it starts or ends at a level's port or a port instance's pin. A path may fall in several classes.
Each hold buffer counts once, in the first of scan, macro and boundary that its logic cone reaches,
traced through combinational cells forward and backward to registers, blocks and ports, and as internal
when the cone holds only the level's own registers. The boundary buffers are split by the groups of
ports and block pins in their cones. Sign-off's own hold figures, in the run records, are the ones that
sign the levels off.

.. code-block:: text

   hold summary: worst hold slack by path class, and the hold buffers of each class at the level
   level         mode  corner class     worst ps buffers  area um2  worst endpoint
   channel_port  func  SS     all           19.4                    u_channel_side.read_data_beat[241]$_DFF_P_/D
   channel_port  func  SS     scan          36.7     168     13.06  u_read_data_fifo.g_entry[4].entry[23]$_DFF_P_/SI
   channel_port  func  SS     macro            -       0      0.00  no timed path
   channel_port  func  SS     boundary      19.4     418     35.11  u_channel_side.read_data_beat[241]$_DFF_P_/D
   channel_port  func  FF     all            6.7                    u_write_data_fifo.g_entry[3].entry[161]$_DFF_P_/SI
   channel_port  func  FF     scan           6.7     168     13.06  u_write_data_fifo.g_entry[3].entry[161]$_DFF_P_/SI
   channel_port  func  FF     macro            -       0      0.00  no timed path
   channel_port  func  FF     boundary       8.1     418     35.11  u_channel_side.read_data_beat[241]$_DFF_P_/D
   channel_port  shift SS     all           36.7                    u_read_data_fifo.g_entry[4].entry[23]$_DFF_P_/SI
   channel_port  shift SS     scan          36.7     168     13.06  u_read_data_fifo.g_entry[4].entry[23]$_DFF_P_/SI
   channel_port  shift SS     macro            -       0      0.00  no timed path
   channel_port  shift SS     boundary     150.1     418     35.11  scan_out[3]
   channel_port  shift FF     all            6.7                    u_write_data_fifo.g_entry[3].entry[161]$_DFF_P_/SI
   channel_port  shift FF     scan           6.7     168     13.06  u_write_data_fifo.g_entry[3].entry[161]$_DFF_P_/SI
   channel_port  shift FF     macro            -       0      0.00  no timed path
   channel_port  shift FF     boundary      66.9     418     35.11  scan_out[3]
   honolulu_tme  func  SS     all           32.7                    u_tracker.stage1_select_low[1]$_DFFE_PP_/SI
   honolulu_tme  func  SS     scan          32.7    1382     82.54  u_tracker.stage1_select_low[1]$_DFFE_PP_/SI
   honolulu_tme  func  SS     macro         91.1     736     47.94  u_remap.u_table.g_bank[15].u_bank.u_macro/addr_in[5]
   honolulu_tme  func  SS     boundary      55.2    1789    109.06  u_port[2]/ch_rd_data[243]
   honolulu_tme  func  FF     all           10.8                    u_remap.pair_tag_x[3]$_DFFE_PP_/SI
   honolulu_tme  func  FF     scan          10.8    1382     82.54  u_remap.pair_tag_x[3]$_DFFE_PP_/SI
   honolulu_tme  func  FF     macro         18.5     736     47.94  u_engine.u_staging.u_buffer0.u_macro/addr_in[4]
   honolulu_tme  func  FF     boundary      15.1    1789    109.06  u_port[2]/core_req_attr[0]
   honolulu_tme  shift SS     all           32.7                    u_tracker.stage1_select_low[1]$_DFFE_PP_/SI
   honolulu_tme  shift SS     scan          32.7    1382     82.54  u_tracker.stage1_select_low[1]$_DFFE_PP_/SI
   honolulu_tme  shift SS     macro         91.1     736     47.94  u_remap.u_table.g_bank[15].u_bank.u_macro/addr_in[5]
   honolulu_tme  shift SS     boundary     138.8    1789    109.06  scan_out[29]
   honolulu_tme  shift FF     all           10.8                    u_remap.pair_tag_x[3]$_DFFE_PP_/SI
   honolulu_tme  shift FF     scan          10.8    1382     82.54  u_remap.pair_tag_x[3]$_DFFE_PP_/SI
   honolulu_tme  shift FF     macro         18.5     736     47.94  u_engine.u_staging.u_buffer0.u_macro/addr_in[4]
   honolulu_tme  shift FF     boundary      48.2    1789    109.06  scan_out[31]
   channel_port: 0 hold buffers of 0.00 um2 lie only on paths between the level's own registers
   honolulu_tme: 145 hold buffers of 8.68 um2 lie only on paths between the level's own registers
   channel_port: 418 boundary hold buffers of 35.11 um2 on paths with ch_* inputs
   honolulu_tme: 822 boundary hold buffers of 48.36 um2 on paths with channel_port core_* inputs
   honolulu_tme: 495 boundary hold buffers of 28.94 um2 on paths with channel_port core_* outputs
   honolulu_tme: 472 boundary hold buffers of 31.76 um2 on paths with host_* inputs

The hold buffers are 1.93% of the port's standard-cell area (586 buffers, 48.2 um2 of 2,501.4 um2) and
2.68% of the top's (4,052 buffers, 248.2 um2 of 9,252.1 um2), against a budget of 10%.

.. list-table::
   :header-rows: 1

   * - Level
     - Scan
     - Macro
     - Boundary
     - Internal
     - All, against 10% of cell area
   * - ``channel_port``
     - 168 (13.06 um2)
     - 0
     - 418 (35.11 um2), all on ``ch_*`` inputs
     - 0
     - 586, 48.2 um2, 1.93%
   * - ``honolulu_tme``
     - 1,382 (82.54 um2)
     - 736 (47.94 um2)
     - 1,789 (109.06 um2): 822 into the ports' ``core_*`` inputs, 495 from their ``core_*`` outputs, 472
       on host inputs
     - 145 (8.68 um2)
     - 4,052, 248.2 um2, 2.68%

Against release 1.2, whose top was release 1.1's layout with the ECO, the top holds 54 more hold
buffers in all: 734 fewer on paths into the SRAMs, 433 more on paths from the ports' ``core_*`` outputs
(495 against 62), 76 fewer into their ``core_*`` inputs, 209 more on host inputs, 102 more on scan paths
and 120 more between its own registers. Why the share moved from the SRAM paths to the port outputs
was not traced. The port holds 11 more: 22 more on the ``ch_*`` inputs and 11 fewer on scan paths. In all the block's hold-buffer area is
8 x 48.2 + 248.2 = 633.8 um2, against 616.3 um2 in releases 1.1 and 1.2 and 1,560.0 um2 in release 1.0.

Until commit 0129c36 a buffer's class was read only from the cells at the two ends of its own chain of
hold buffers, so 1,461 of the top's buffers of 5195509, which sit between two logic cells, fell in no
class. Traced through their cones, most of them lie on paths into the SRAMs' data and address pins.
The layout of 6f57926 gave 1,135 scan, 1,459 macro, 514 boundary and 243 internal buffers.
