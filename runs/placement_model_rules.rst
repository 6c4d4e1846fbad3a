Placement with the protocol models' rules
=========================================

The top was synthesized and placed again after the RTL took in the rules that the Murphi models gave
(commit b2d389c): the landing register of a port is emptied as its ready falls, the engine waits after
the commit until the swap's traffic has left the ports, table writes need one registered engine-idle
flag, and the record is loaded a cycle before it becomes active. The port is the placement of
commit 1abc500. Timing is the flow's report after detailed placement at the SS corner with ideal
clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Top RTL
     - ``clk_core`` WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Worst ``clk_ch`` (ps)
   * - place-top-groups
     - 391c32c
     - +31.7
     - 0
     - 0
     - +271.1
   * - place-top-model-rules
     - b2d389c
     - -23.5
     - -53.7
     - 3
     - +255.6

Synthesis gives 42,318 cells at the top (11,053 registers) against 39,589 before the bank groups and
the leg registers. The three failing endpoints are the address pins of bank 9, at the far end of the
south group (0-3 stands apart, 4-9 is one group):

.. code-block:: text

     0.0   71.4 ^ u_remap.spare[126]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
          ...   five buffers of repeated wire
     58.8 886.2 ^ u_remap.u_table.g_bank[9].u_bank.u_macro/addr_in[4] (fakeram_256x128)

The path runs from the E4 queue's spare entry through the front hold select to the SRAM address, so
the hold select and the far banks' wire share one cycle. The miss is inside the target of -47 ps and is
left for the clock tree stage, where the register copies per bank group can be placed against their
banks. Not checked here: hold, the clock tree, routing and the global-route overflow of the west ports.
