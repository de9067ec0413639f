Hand-off views of final 42
==========================

``make views`` and ``make check-views`` ran at eight threads, 15:01 to
15:52, in the clean clone of pass 42 at ``046b02d`` (RTL of ``b4deb62``,
flow of ``8a83ee1``), on final 42 with the SPEF of its whole sign-off run
(``runs/signoff42.txt``). Final 42 is the database of the last whole
sign-off run: no routing marker, routing, DRC and LVS passing, hold met at
every corner. It is not closed: setup misses by 48.1 ps at SS, 56 pins are
over the slew limit and the port register skew of ``clk_core`` misses by
4.3 ps at SS (README, Targets and results). Each model was written in a
session of its own, from an SDC without driving cells, by the scripts of
final 32's views (``runs/views32.rst``).

.. code-block:: text

   write_views: SS: timing models written, 816 clock-to-output tables from the routed block at 0, 5, 10, 20, 40, 80 fF
   write_views: TT: timing models written, 816 clock-to-output tables from the routed block at 0, 5, 10, 20, 40, 80 fF
   write_views: FF: timing models written, 816 clock-to-output tables from the routed block at 0, 5, 10, 20, 40, 80 fF
   check_abstract: PASS, plover_rsu 279.612 x 187.65 um, 757 signal pins on their edges and layers, obstructions on M1 to M7, 137 M7 supply shapes
   check_gds_layers: PASS, no shape above M7 in plover_rsu.gds (top cell plover_rsu)
   compare_port_arcs: PASS, table in build/views/port_arcs/comparison.txt
   check-views: PASS

``make check-models`` compared every port arc of each model with the
block's own timing at that corner with the SPEF, 816 clock-to-output arcs
a side and 658 setup and 658 hold arcs. The table is
``runs/views42_port_arcs.txt``.

.. list-table:: model less block, largest difference either way, ps
   :header-rows: 1

   * - Corner
     - Clock-to-output, latest
     - Clock-to-output, earliest
     - Setup
     - Hold
   * - SS
     - 0.00
     - 0.01 (``s_axil_rdata[14]``)
     - 0.01 (``s_axis_tdata[68]``)
     - 0.01 (``s_axis_tdata[245]``)
   * - TT
     - 0.01 (``wr_mask[2]``)
     - 0.00
     - 0.00
     - 0.01 (``s_axis_tdata[111]``)
   * - FF
     - 0.00
     - 0.01 (``wr_data[142]``)
     - 0.01 (``s_axis_tdata[136]``)
     - 0.00

The hand-off SDC's budgets count from ``u_beat_queue.entry_data[3255]``
for ``clk_core`` (mean arrival 527.6 ps at SS) and
``u_config_regs.rows[26]`` for ``clk_cfg`` (543.4 ps at SS), the registers
nearest each clock's mean arrival on this database, so the SDC applies to
final 42's netlist and SPEF only. The min model's spread, the between-load
interpolation and the derate comparisons of the earlier records were not
measured again on final 42.
