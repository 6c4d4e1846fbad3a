Hold summary
============

Worst hold slack and hold buffers by path class, per level, mode and corner, from the own checks of the
release run of release 1.2 (``make signoff`` in a fresh clone of commit 7dd7fc6) on the routed port and
the ECO'd top, each level timed alone with the parasitics that sign-off extracted. A path counts as
scan when it ends on SI or a lockup, as macro when it starts or ends at an SRAM pin, and as boundary
when it starts or ends at a level's port or a port instance's pin. A path may fall in several classes.
Each hold buffer counts once, in the first of scan, macro and boundary that its logic cone reaches,
traced through combinational cells forward and backward to registers, blocks and ports, and as internal
when the cone holds only the level's own registers. The boundary buffers are split by the groups of
ports and block pins in their cones. Sign-off's own hold figures, in the run records, are the ones that
sign the levels off.

.. code-block:: text

   hold summary: worst hold slack by path class, and the hold buffers of each class at the level
   level         mode  corner class     worst ps buffers  area um2  worst endpoint
   channel_port  func  SS     all           25.6                    u_write_data_fifo.g_entry[1].entry[218]$_DFF_P_/D
   channel_port  func  SS     scan          31.6     179     13.84  u_write_data_fifo.u_write_pointer.index[3]$_DFFE_PP_/SI
   channel_port  func  SS     macro            -       0      0.00  no timed path
   channel_port  func  SS     boundary      25.6     396     31.41  u_write_data_fifo.g_entry[1].entry[218]$_DFF_P_/D
   channel_port  func  FF     all            7.5                    u_write_data_fifo.g_entry[1].entry[159]$_DFF_P_/SI
   channel_port  func  FF     scan           7.5     179     13.84  u_write_data_fifo.g_entry[1].entry[159]$_DFF_P_/SI
   channel_port  func  FF     macro            -       0      0.00  no timed path
   channel_port  func  FF     boundary       8.5     396     31.41  u_channel_side.read_data_beat[119]$_DFF_P_/D
   channel_port  shift SS     all           31.6                    u_write_data_fifo.u_write_pointer.index[3]$_DFFE_PP_/SI
   channel_port  shift SS     scan          31.6     179     13.84  u_write_data_fifo.u_write_pointer.index[3]$_DFFE_PP_/SI
   channel_port  shift SS     macro            -       0      0.00  no timed path
   channel_port  shift SS     boundary     159.0     396     31.41  scan_out[3]
   channel_port  shift FF     all            7.5                    u_write_data_fifo.g_entry[1].entry[159]$_DFF_P_/SI
   channel_port  shift FF     scan           7.5     179     13.84  u_write_data_fifo.g_entry[1].entry[159]$_DFF_P_/SI
   channel_port  shift FF     macro            -       0      0.00  no timed path
   channel_port  shift FF     boundary      63.4     396     31.41  scan_out[3]
   honolulu_tme  func  SS     all           35.6                    u_engine.u_copy.batch_line[32]$_DFFE_PP_/SI
   honolulu_tme  func  SS     scan          35.6    1280     75.42  u_engine.u_copy.batch_line[32]$_DFFE_PP_/SI
   honolulu_tme  func  SS     macro         98.0    1470    102.44  u_tracker.g_bloom[1].u_bank.u_sram.u_macro/wd_in[184]
   honolulu_tme  func  SS     boundary      49.9    1223     75.41  u_front_end.head_request[3]$_DFFE_PP_/D
   honolulu_tme  func  FF     all           11.7                    u_front_end.head_set[11]$_DFFE_PP_/D
   honolulu_tme  func  FF     scan          12.0    1280     75.42  u_engine.u_copy.batch_line[32]$_DFFE_PP_/SI
   honolulu_tme  func  FF     macro         18.9    1470    102.44  u_tracker.g_bloom[1].u_bank.u_sram.u_macro/wd_in[184]
   honolulu_tme  func  FF     boundary      11.7    1223     75.41  u_front_end.head_set[11]$_DFFE_PP_/D
   honolulu_tme  shift SS     all           35.6                    u_engine.u_copy.batch_line[32]$_DFFE_PP_/SI
   honolulu_tme  shift SS     scan          35.6    1280     75.42  u_engine.u_copy.batch_line[32]$_DFFE_PP_/SI
   honolulu_tme  shift SS     macro         98.0    1470    102.44  u_tracker.g_bloom[1].u_bank.u_sram.u_macro/wd_in[184]
   honolulu_tme  shift SS     boundary     129.7    1223     75.41  scan_out[31]
   honolulu_tme  shift FF     all           12.0                    u_engine.u_copy.batch_line[32]$_DFFE_PP_/SI
   honolulu_tme  shift FF     scan          12.0    1280     75.42  u_engine.u_copy.batch_line[32]$_DFFE_PP_/SI
   honolulu_tme  shift FF     macro         18.9    1470    102.44  u_tracker.g_bloom[1].u_bank.u_sram.u_macro/wd_in[184]
   honolulu_tme  shift FF     boundary      58.4    1223     75.41  scan_lockup_3_0/D
   channel_port: 0 hold buffers of 0.00 um2 lie only on paths between the level's own registers
   honolulu_tme: 25 hold buffers of 1.46 um2 lie only on paths between the level's own registers
   channel_port: 396 boundary hold buffers of 31.41 um2 on paths with ch_* inputs
   honolulu_tme: 898 boundary hold buffers of 53.11 um2 on paths with channel_port core_* inputs
   honolulu_tme: 62 boundary hold buffers of 3.62 um2 on paths with channel_port core_* outputs
   honolulu_tme: 263 boundary hold buffers of 18.68 um2 on paths with host_* inputs

The hold buffers are 1.81% of the port's standard-cell area (575 buffers, 45.2 um2 of 2,499.3 um2) and
2.80% of the top's (3,998 buffers, 254.7 um2 of 9,109.0 um2), against a budget of 10%. The ECO of release
1.2 added no hold buffer; the top's worst hold at FF moved from 11.0 to 11.7 ps in this session, on the
same path.

.. list-table::
   :header-rows: 1

   * - Level
     - Scan
     - Macro
     - Boundary
     - Internal
     - All, against 10% of cell area
   * - ``channel_port``
     - 179 (13.84 um2)
     - 0
     - 396 (31.41 um2), all on ``ch_*`` inputs
     - 0
     - 575, 45.2 um2, 1.81%
   * - ``honolulu_tme``
     - 1,280 (75.42 um2)
     - 1,470 (102.44 um2)
     - 1,223 (75.41 um2): 898 into the ports' ``core_*`` inputs, 62 from their ``core_*`` outputs, 263
       on host inputs
     - 25 (1.46 um2)
     - 3,998, 254.7 um2, 2.80%

Against release 1.0 (commit 3c91ca7), the port has 1,352 fewer hold buffers, and none of those left serves a
``core_*`` input, where 1,185 did (98.78 um2), since the port takes a minimum delay of 30 ps there, which
the top promises (run record Core-side hold budget). Every input but the two mission clocks and the scan enable now has a
buffer at its pin (657 port buffers, 13 before), and those buffers also delay the ``ch_*`` inputs, whose hold buffers fell from 625 to
396. The top holds 898 buffers on paths into the ports' ``core_*`` inputs, where its tree still launches
earlier than the promise, and 62 on paths from their outputs, where it held 807. In all the block's
hold-buffer area is 8 x 45.2 + 254.7 = 616.3 um2, against 8 x 162.9 + 256.8 = 1,560.0 um2 in release 1.0.

Until commit 0129c36 a buffer's class was read only from the cells at the two ends of its own chain of
hold buffers, so 1,461 of the top's buffers of 5195509, which sit between two logic cells, fell in no
class. Traced through their cones, most of them lie on paths into the SRAMs' data and address pins.
The layout of 6f57926 gave 1,135 scan, 1,459 macro, 514 boundary and 243 internal buffers.
