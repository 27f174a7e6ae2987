First placement of the full RTL
===============================

The RTL was synthesized from the working tree as it stood at 23:45 on 21 December, with the flow's own settings (slang front end, ABC speed script, no adder map, LVT first). It gave 111,242 cells and 24,522 um2 including the macros. The outline hook sized the core for 53% and 1.6:1 from that area::

    outline: cells 14202.8 um2, macros 10537.7 um2, core 273.996 x 170.370 um, die 276.156 x 172.530 um (aspect 1.601)
    [INFO FLW-0903] macro row 181.57 um wide, 46.21 um left at each end
    [INFO FLW-0913] 13909 flops swapped to scan flops, 4 plain flops left
    [INFO FLW-0923] 13823 scan flops in 16 chains, 46 synchronizer pairs kept together

The four flops left are the asynchronously reset stages of the two reset synchronizers, which have no scan twin.

Failures on the way
-------------------

The register file group was first written into the functional constraints. The scan swap destroys each flop and creates its scan twin under the same name, so the group kept a pointer to deleted instances, and the constraints written after the floorplan could not be read back::

    [ERROR STA-0560] group_path -from missing value.
    Error: 2_1_floorplan.sdc, 805 STA-0560

The group now stands in its own file (constraints/groups.sdc), which the placement report and sign-off read after the mode's constraints.

Detailed placement then stopped on the register file region::

    [WARNING DPL-0008] Region placement check failed (75).
    [ERROR DPL-0033] detailed placement checks failed.

The detailed improver (improve_placement) moved 75 register file flops out of their region after legalization. It is switched off (ENABLE_DPO = 0), which costs about 2% of wire length.

Result
------

Without setup repair after placement, the slow corner (ideal clocks, 5% derates, 28 ps uncertainty) read as follows. The worst classes were arithmetic inside the complex lanes and GRU lanes, not wires across the macro row.

.. list-table::
   :header-rows: 1

   * - Group
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - core_clk
     - -389.9
     - -175,307
     - 1,696
   * - fab_clk
     - 978.8
     - 0
     - 0
   * - regfile
     - 268.2
     - 0
     - 0
   * - path delay (crossings)
     - 569.6
     - 0
     - 0

The floorplan check passed on this database (175,743 items). It was shown to fail on a copy in which G was turned to R90 and left unfixed, with exit code 1::

    FAIL macro u_gmem.u_macro is turned R90
    FAIL macro u_gmem.u_macro is not fixed
    FAIL macro u_wbuf0.u_macro faces 0.2 um on its pin side
    FAIL 2293 cells inside a macro halo
    check_floorplan: 175743 checks, 4 failed

Hold, the fast corner, global routing and the power grid's drop were not looked at.
