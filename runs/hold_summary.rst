Hold summary
============

Worst hold slack and hold buffers by path class, per level, mode and corner, from the own checks of the
release run (``make signoff`` in a fresh clone of commit 3c91ca7) on the routed port and the routed top,
each level timed alone with the parasitics that sign-off extracted. A path counts as scan when it ends
on SI or a lockup, as macro when it starts or ends at an SRAM pin, and as boundary when it starts or ends
at a level's port or a port instance's pin. A path may fall in several classes. Each hold buffer counts
once, in the first of scan, macro and boundary that its logic cone reaches, traced through combinational
cells forward and backward to registers, blocks and ports, and as internal when the cone holds only the
level's own registers. Sign-off's own hold figures, in the run records, are the ones that sign the
levels off.

.. code-block:: text

   hold summary: worst hold slack by path class, and the hold buffers of each class at the level
   level         mode  corner class     worst ps buffers  area um2  worst endpoint
   channel_port  func  SS     all           20.3                    u_channel_side.read_valid_in$_DFF_P_/D
   channel_port  func  SS     scan          39.2     117      9.46  u_write_data_fifo.g_entry[3].entry[195]$_DFF_P_/SI
   channel_port  func  SS     macro            -       0      0.00  no timed path
   channel_port  func  SS     boundary      20.3    1810    153.47  u_channel_side.read_valid_in$_DFF_P_/D
   channel_port  func  FF     all            2.5                    u_channel_side.read_valid_in$_DFF_P_/D
   channel_port  func  FF     scan           8.6     117      9.46  u_write_data_fifo.g_entry[5].entry[216]$_DFF_P_/SI
   channel_port  func  FF     macro            -       0      0.00  no timed path
   channel_port  func  FF     boundary       2.5    1810    153.47  u_channel_side.read_valid_in$_DFF_P_/D
   channel_port  shift SS     all           39.2                    u_write_data_fifo.g_entry[3].entry[195]$_DFF_P_/SI
   channel_port  shift SS     scan          39.2     117      9.46  u_write_data_fifo.g_entry[3].entry[195]$_DFF_P_/SI
   channel_port  shift SS     macro            -       0      0.00  no timed path
   channel_port  shift SS     boundary     161.1    1810    153.47  scan_out[3]
   channel_port  shift FF     all            8.6                    u_write_data_fifo.g_entry[5].entry[216]$_DFF_P_/SI
   channel_port  shift FF     scan           8.6     117      9.46  u_write_data_fifo.g_entry[5].entry[216]$_DFF_P_/SI
   channel_port  shift FF     macro            -       0      0.00  no timed path
   channel_port  shift FF     boundary      63.6    1810    153.47  scan_out[3]
   honolulu_tme  func  SS     all           36.8                    u_remap.stage1_request[14]$_DFFE_PP_/SI
   honolulu_tme  func  SS     scan          36.8    1309     77.67  u_remap.stage1_request[14]$_DFFE_PP_/SI
   honolulu_tme  func  SS     macro         89.2    1476    102.53  u_remap.u_table.g_bank[4].u_bank.u_macro/addr_in[6]
   honolulu_tme  func  SS     boundary      46.2    1125     69.33  u_front_end.head_set[11]$_DFFE_PP_/D
   honolulu_tme  func  FF     all            3.4                    u_front_end.head_set[11]$_DFFE_PP_/D
   honolulu_tme  func  FF     scan          12.7    1309     77.67  u_tracker.stage1_row[29]$_DFFE_PP_/SI
   honolulu_tme  func  FF     macro         17.1    1476    102.53  u_tracker.g_bloom[2].u_bank.u_sram.u_macro/addr_in[5]
   honolulu_tme  func  FF     boundary       3.4    1125     69.33  u_front_end.head_set[11]$_DFFE_PP_/D
   honolulu_tme  shift SS     all           36.8                    u_remap.stage1_request[14]$_DFFE_PP_/SI
   honolulu_tme  shift SS     scan          36.8    1309     77.67  u_remap.stage1_request[14]$_DFFE_PP_/SI
   honolulu_tme  shift SS     macro         89.2    1476    102.53  u_remap.u_table.g_bank[4].u_bank.u_macro/addr_in[6]
   honolulu_tme  shift SS     boundary     115.0    1125     69.33  scan_lockup_15_0/D
   honolulu_tme  shift FF     all           12.7                    u_tracker.stage1_row[29]$_DFFE_PP_/SI
   honolulu_tme  shift FF     scan          12.7    1309     77.67  u_tracker.stage1_row[29]$_DFFE_PP_/SI
   honolulu_tme  shift FF     macro         17.1    1476    102.53  u_tracker.g_bloom[2].u_bank.u_sram.u_macro/addr_in[5]
   honolulu_tme  shift FF     boundary      43.7    1125     69.33  scan_lockup_15_0/D
   channel_port: 0 hold buffers of 0.00 um2 lie only on paths between the level's own registers
   honolulu_tme: 120 hold buffers of 7.29 um2 lie only on paths between the level's own registers

The hold buffers are 6.39% of the port's standard-cell area (1,927 buffers, 162.9 um2 of 2,550.6 um2)
and 2.75% of the top's (4,030 buffers, 256.8 um2 of 9,347.5 um2), against a budget of 10%.

.. list-table::
   :header-rows: 1

   * - Level
     - Scan
     - Macro
     - Boundary
     - Internal
     - All, against 10% of cell area
   * - ``channel_port``
     - 117 (9.46 um2)
     - 0
     - 1,810 (153.47 um2)
     - 0
     - 1,927, 162.9 um2, 6.39%
   * - ``honolulu_tme``
     - 1,309 (77.67 um2)
     - 1,476 (102.53 um2)
     - 1,125 (69.33 um2)
     - 120 (7.29 um2)
     - 4,030, 256.8 um2, 2.75%

In the port most buffers sit on the boundary class, because every input's minimum delay is 0 against
the mean clock arrival, so each input needs its register's hold time and the hold uncertainty in delay.
Placed at a density of 0.64 the port needs 1,927 of them, where the layout of 6f57926 at 0.68 had 2,668
(run record Port placement density). At the top the route ECO now times the extracted wires of each
corner, and its 5 ps margin leaves the worst hold at FF on a host input, 3.4 ps in this session and
2.8 ps at sign-off.

Until commit 0129c36 a buffer's class was read only from the cells at the two ends of its own chain of
hold buffers, so 1,461 of the top's buffers of 5195509, which sit between two logic cells, fell in no
class. Traced through their cones, most of them lie on paths into the SRAMs' data and address pins.
The layout of 6f57926 gave 1,135 scan, 1,459 macro, 514 boundary and 243 internal buffers.
