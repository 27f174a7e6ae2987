ABC script at synthesis
=======================

Placements without setup repair showed the worst paths inside adders: a 20-bit band sum came out as about 28 levels of logic (-305 ps at commit 0ad67a9, variant ci), and the GRU and complex lanes failed on their carry-propagate adds. The platform's speed script for ABC maps against the bare clock period, which leaves out flop delays, uncertainty, derates and wires, so it rebuilds adders as slow chains wherever it sees slack. Its area script maps for delay instead.

Two placements of the same RTL (the working tree of 01:32 on the second day, later committed as 192e56b with the first duplicated control flops of the lanes), without setup repair, differ only in ``ABC_AREA`` (variants abc0 and abc1)::

    abc0  core_clk WNS -138.6 ps  TNS  -9123.4 ps  181 failing
    abc1  core_clk WNS  -80.4 ps  TNS   -690.4 ps   17 failing

.. list-table::
   :header-rows: 1

   * - Figure
     - ABC_AREA = 0 (abc0)
     - ABC_AREA = 1 (abc1)
   * - core_clk WNS (ps)
     - -138.6
     - -80.4
   * - core_clk TNS (ps)
     - -9,123
     - -690
   * - Failing endpoints
     - 181
     - 17
   * - Cell area at synthesis, with macros (um2)
     - 23,811
     - 23,412
   * - Cells after placement
     - 113,894
     - 118,993
   * - SLVT share after placement
     - 7.3%
     - 18.9%

The area script gives 4% more cells, 2% less area and a much shorter tail of failing paths, at the cost of a higher SLVT share, which still leaves 6 points under the 25% limit for repair. The remaining failures of abc1 are ten lane operand registers fed from the weight read data (-72 ps), five ``m_axis_tdata`` outputs driven from ``u_stream_out.beat_data`` (-80 ps), whose flops are placed near the drain buffer rather than at the east edge, and one band lookup (-25 ps). ``ABC_AREA = 1`` is now the flow's setting.
