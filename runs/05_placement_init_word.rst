Placement with the slice count from the byte total and the table word registered
================================================================================

Two ``make place`` runs on the old outline (2,286.72 x 1,905.12 um), each in
a scratch checkout, judged the RTL changes that followed run 05.

Commit 80424b1 (the slice byte count taken from ``cnt_bytes``) gave a worst
setup slack of -0.523 ns on ``clk_core``. The slice byte counter left the list;
the worst paths were now the lanes' initialization multipliers::

    Startpoint: u_init.lane_set[2]$_DFFE_PN0P_
    Endpoint: u_sw/u_lane1.u_init_mac.product[12]$_DFF_P_
    1.508    2.945 ^ u_init.g975/Y (sg13g2_a22oi_1)
    0.648    3.593 ^ u_sw/rebuffer17689/X (sg13g2_buf_8)
    ...
    7.235   data arrival time
   -0.523   slack (VIOLATED)

The table select in ``u_init`` (a 4-to-1 choice of 64-bit words by the lane's
set) drove the wires across the die into lane 1's multiplier in the same
cycle. Twenty-two of the 31 failing endpoints were ``u_init_mac.product`` bits;
the rest were within 0.07 ns (``u_ctxsel.bin_ctx``, ``u_sel.sel_row``,
``u_binz.magnitude``).

Commit c5ec42a registers the word at the datapath's input. Its placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - WNS clk_core, slow corner
     - -0.069 ns (bound -0.365 ns): ``u_sw/u_lane2.u_ctxsel.bin_ctx[8]``
       from ``u_binz.bin_rule``
   * - WNS clk_ahb
     - +0.016 ns (``hsel`` through the register decode into ``hrdata``, with
       its 5.0 ns input budget)
   * - hold before the clock tree
     - -0.670 ns (``u_init.pin_data`` into a table macro)
   * - standard cells
     - 880,917 um2 (58.1% over the old L)
   * - repair
     - 33 buffers removed, 99 inserted, 455 cells resized

The repair's own table ended at +0.001 ns; detailed placement then moved the
path to -0.069 ns. The netlist with scan flops measures 865,863 um2 at the
floorplan stage. The timing report and picture of these scratch runs were not
kept; the figures above are the flow's log lines.
