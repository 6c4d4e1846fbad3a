Port placement density
======================

The placed port of commit 6f57926 left the south-east fifth of its core empty
(``runs/channel_port_placed.png`` of that commit). With ``PLACE_DENSITY`` at 0.68 in a core that the
cells fill to 58%, the placer packs the cells toward the west and north pin edges, where every
``ch_*`` and ``core_*`` pin pulls its register. We placed and routed the port at 0.60 and 0.64 from
the same netlist and compared each with 0.68 at global route and after routing. Each run took about a
minute. The 0.60 and 0.64 runs used 4 threads, and 0.64 was built again with 8 threads in a fresh
clone of commit c11aa09 with the same figures.

.. list-table::
   :header-rows: 1

   * - ``PLACE_DENSITY``
     - 0.68
     - 0.60
     - 0.64
   * - setup at global route (ps)
     - +11.1
     - +11.8
     - +10.9
   * - hold at global route (ps)
     - +1.1
     - +4.6
     - +5.8
   * - setup after routing (ps)
     - +15.0
     - +16.8
     - +19.2
   * - hold after routing (ps)
     - +5.2
     - +4.1
     - +6.1
   * - hold buffers (after the tree, after global route)
     - 2,176 + 492
     - 2,186 + 178
     - 1,751 + 176
   * - global route overflow (tracks, all layers)
     - 10
     - 1
     - 6
   * - routed wire length (um)
     - 95,152
     - 98,023
     - 95,223
   * - cell area after routing (um2)
     - 2,631.3
     - 2,616.6
     - 2,571.0

The slacks are the flow's own reports. At 0.60 the cells fill the core, but the registers of the
west and north pins move away from them and the wire grows by 3%. At 0.64 the wire stays as it was,
the south-east corner fills, and hold repair needs 741 fewer buffers, because the spread registers
have longer wires to their inputs. We kept 0.64.

The top depends on the port's views, so it was built again on the new port. With the route ECO as it
stood, sign-off's slack check then failed hold at FF by 4.5 ps on one scan path inside the top
(``u_engine.u_landing.g_leg[1].held_data[46]`` to ``g_landing[4].held_data[44]``/SI), where the ECO
had seen 18 ps. The ECO log showed the cause:

.. code-block:: text

   [INFO LPN-0014] Timing and power see no wires until write_spef and read_spef bring them this extraction
   [WARNING EST-0328] no estimated parasitics. They are estimated from the placement now.

The ECO had repaired against the placement's estimates since it was written, and its 18 ps margin had
stood in for the difference. It now writes the extraction and reads it back for each corner, and its
margin is 5 ps. Sign-off's slack and electrical checks on the fresh clone of commit c11aa09 gave:

.. list-table::
   :header-rows: 1

   * - Level
     - 6f57926 (0.68, ECO on estimates)
     - c11aa09 (0.64, ECO on extracted wires)
   * - port setup, hold (ps)
     - +15.2, +5.1
     - +20.5, +2.2
   * - top setup, hold (ps)
     - +53.0, +6.4
     - +40.6, +2.8

The top's worst hold is now a host input (``host_req_addr[32]`` to ``u_front_end.head_set[11]``), which
the ECO saw 10 ps better than sign-off and could not repair further without the setup of the same bus.
The port's worst hold is 2.9 ps closer to zero than before. Both pass, with less room than at 0.68.
