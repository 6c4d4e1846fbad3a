Channel budgets at the top and the port's timing view
=====================================================

Flat timing across the hierarchy (``make own-flat-timing``) missed setup at SS in functional mode on
the ports' channel inputs, while each level passed its own sign-off. This record gives the diagnosis,
the fix in the port's timing view, and the figures before and after.

Before
------

On the top of commit ebfb90c (``runs/top_signoff.rst``) the flat session at SS reported:

.. code-block:: text

   MISS func SS worst setup slack -48.2 ps, ch0_wd_ready to a channel-side register of u_port[0]

A flat debug session on the same layout at SS traced the path. The top had put about 300 ps of delay
cells on each channel input (an HB1, an HB4 and an HB2 behind the input buffer), and flat timing charged
that delay to setup against the channel budget of 500 ps.

Diagnosis
---------

The top's constraints count each channel's budget from the mean ``clk_chN`` arrival at the registers,
as the specification does. The top holds no ``clk_chN`` register, so that mean is the ideal clock edge
there. The port's timing view, as the timer writes it, counts every arc from the clock pin, with the
port's own ``clk_ch`` tree inside: the mean arrival at the port's registers was 155.4 ps at SS,
116.7 ps at TT and 95.4 ps at FF. The view therefore asked for 55 ps of hold at FF and 72 ps at SS on
``ch_wd_ready``, measured from the pin, which the top met by padding each input; flat timing, which
counts the budget from the port's registers, saw the padding as delay on a path that needed none.
The timer ignores a source latency on the clock when it writes the view: a view written with one set
was the same file.

Fix
---

Commit b44acde: the port's abstract session writes the mean ``clk_ch`` arrival beside each view, and
``scripts/reference_view.py`` moves the ``clk_ch`` setup arcs up by it and the hold and clock-to-output
arcs down by it. Each corner's view had 268 setup, 267 hold and 706 clock-to-output arcs moved. At FF
the hold of ``ch_wd_ready`` went from 55.8 ps to -39.6 ps and its setup from 99.5 ps to 194.9 ps.
``clk_core`` arcs keep the port's tree, since the top's tree is balanced against it.

After
-----

The view was first tried on a fresh build of commit 16f4caa (route-top-7 in ``runs/runs.csv``), where
the top's hold repair inserted 1,138 buffers after the tree, 2,396 after global routing and 270 after
detailed routing, and flat timing passed: func SS setup +46.5 ps, FF hold +5.8 ps. The layout that is
signed off is that of commit 067494f (route-top-8), whose scan pins carry a functional budget as well.
There, the hold repair inserted 1,175, 2,467 and 365 buffers: 4,007 hold buffers, 2.8% of the top's
cell area, where the route-5 top had 8,406 hold cells. ``make own-checks`` on it gave:

.. code-block:: text

   ok   func SS worst setup slack 23.8 ps, host_req_valid to u_front_end.head_set[11]$_DFFE_PP_/D
   ok   func SS worst hold slack 35.8 ps, u_port[7]/u_request_fifo.g_entry[1].entry[19]$_DFF_P_/QN
        to u_port[7]/u_request_fifo.g_entry[3].entry[70]$_DFF_P_/SI
   ok   func FF worst setup slack 223.4 ps, host_req_valid to u_front_end.head_set[11]$_DFFE_PP_/D
   ok   func FF worst hold slack 5.2 ps, u_registers.u_table.apb_tbl_wdata[36]$_SDFFE_PP0P_/QN
        to u_engine.u_select.entry[32]$_DFF_P_/SI
   ok   shift SS worst setup slack 149.6 ps, worst hold slack 35.8 ps
   ok   shift FF worst setup slack 564.4 ps, worst hold slack 5.2 ps

The worst flat paths are now the host inputs and a scan link inside the top, not the channels.

What remains
------------

The top now times each channel input from the ideal edge, while in the flat design the signal also
crosses the top's ``clk_chN`` wire to the port's pin. The top's view of hold on those inputs is
pessimistic, and its view of setup optimistic, by that wire's delay, which the flat sessions include.
