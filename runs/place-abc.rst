ABC script at synthesis
=======================

Placements without setup repair of the RTL of commit 0ad67a9 (variant ci) and fc564f9 showed the worst paths inside adders: a 20-bit band sum came out as about 28 levels of logic (-305 ps), and the GRU and complex lanes failed on their carry-propagate adds. The platform's speed script for ABC rebuilds adders as near-ripple chains wherever it sees slack against the bare clock period, which leaves out flop delays, uncertainty, derates and wires. Its area script maps for delay instead.

Two placements of the same RTL (commit fc564f9), without setup repair, differ only in ``ABC_AREA``::

    ABC_AREA = 0:  variant abc0
    ABC_AREA = 1:  variant abc1
    core_clk  -80.4 ps  TNS -690.4 ps  17 failing endpoints   (abc1)

.. list-table::
   :header-rows: 1

   * - Figure
     - ABC_AREA = 0 (ci, commit 0ad67a9)
     - ABC_AREA = 1 (abc1, commit fc564f9)
   * - core_clk WNS (ps)
     - -305.3
     - -80.4
   * - core_clk TNS (ps)
     - -73,855
     - -690
   * - Failing endpoints
     - 988
     - 17
   * - Cells at synthesis
     - 104,640
     - 105,538
   * - Cell area with macros (um2)
     - 23,742
     - 23,412
   * - SLVT share after placement
     - 7.5%
     - 18.9%

The RTL differs between the two columns by the pipelining of commits 0ad67a9 to fc564f9, so part of the gain is the RTL's. The abc0 placement of fc564f9 had not finished when this was written. The remaining failures of abc1 are ten lane operand registers fed from the weight read data (-72 ps), five output ports driven from ``u_stream_out.beat_data`` (-80 ps) and one band lookup (-25 ps). The SLVT share stays under the 25% limit, with 6 points left for repair. ``ABC_AREA = 1`` is now the flow's setting.
