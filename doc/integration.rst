Integration notes
=================

The decoder is a hard block of 4,140.0 um by 1,191.36 um with eight SRAM macros inside. The controller places it twice, once per NAND channel. Each instance takes sectors from its channel interface at the north edge and hands corrected data to the buffer manager at the south edge. It is configured over AHB-Lite from the west end, where its clocks, resets and scan ports also enter. Both instances are the same block, so everything below applies to each of them.

Sign-off passes on the database of release 1.6, but the project's own clock and trunk reports still fail (see the end). Release 1.6 is tag ``v1.6``. Its flow, RTL and constraints are those of commit 7ef3532, and its recorded figures those of commit d250ea6. Its layout, run ``route-29``, is a ``make signoff`` of commit 7ef3532 in a clean checkout, and ``signoff-23`` is its sign-off run, both named in the table of runs. Every layout figure below is read from the routed database of ``route-29`` and from the outputs of ``signoff-23``, and the project's own layout checks of ``route-29`` read the parasitics that ``signoff-23`` extracted. The open misses are listed at the end. Figures that rest on the SRAMs' typical-only views are estimates and are marked so.

Outline and pins
----------------

The outline runs from (0, 0) to (4,140.0, 1,191.36) um. It was fixed at RTL freeze (the specification, section RTL freeze), and the flow takes it as given. The standard-cell rows fill the core from (5.06, 5.44) to (4,134.94, 1,185.92) um, about 5 um inside each edge. The east edge has no signal pins.

The pin positions below were read with OpenROAD from the routed database of ``route-29``. The floorplan script ``flow/floorplan.tcl`` fixes the edge and the range of each group, and the I/O placer chooses the positions inside that range in every run. Positions can therefore move from one run to the next, so take them from the LEF abstract of the run that you integrate.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 25 25

   * - Edge
     - Layer
     - Ports
     - Range set by the floorplan (um)
     - Pin centres in ``route-29`` (um)
   * - North
     - met2
     - ``in_data[31:0]``, ``in_valid``, ``in_last``, ``in_ready`` (35 pins)
     - x = 2,678.7 to 4,104.9, above C0 and C1
     - x = 2,679.27 to 2,710.55
   * - South
     - met2
     - ``out_data[63:0]``, ``out_valid``, ``out_last``, ``out_fail``, ``out_iterations[4:0]``, ``out_corrected[13:0]``, ``out_ready`` (87 pins)
     - x = 3,642.6 to 4,134.9, east of the state row
     - x = 3,737.27 to 4,085.03
   * - West
     - met3
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``scan_mode`` (18 pins)
     - y = 64.5 to 300.6
     - y = 276.42 to 299.54
   * - West
     - met3
     - ``hclk``, ``hresetn`` and the AHB-Lite slave ports (88 pins)
     - y = 359.6 to 713.7
     - y = 360.74 to 712.98, ``hclk`` at 594.66
   * - West
     - met3
     - ``core_clk``
     - y = 817.1 to 821.1, at the height of the decoder core
     - y = 820.42
   * - West
     - met3
     - ``core_rst_n``
     - y = 829.1 to 849.1
     - y = 829.94

Each met2 pin is 0.14 um wide and 0.485 um deep, and each met3 pin is 0.30 um tall and 0.80 um deep. Every signal pin touches its edge.

Keep-outs
---------

The LEF abstract obstructs the wells, li1 and met1 to met4 over the whole outline, so no top-level wire can cross the block on those layers. Met5 carries only the block's own supply straps, which are pins of the abstract (see Power grid). The block's rule is that met5 carries no signal. A top-level signal on met5 between the straps has not been checked, so route top-level signals around the block.

Inside the block, each SRAM has a halo of 10 um in which the rows are cut, so no standard cell is placed there. Soft placement blockages fill the 40 um channels between neighbouring macros, five in the state row and one in the channel row. These keep-outs need nothing from you, but they show where the block holds no logic. The state memories S0 to S5 are ``sky130_sram_1kbyte_1rw1r_32x256_8`` (479.78 um wide) and the channel memories C0 and C1 are ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.10 um wide). In ``route-29`` they stand as follows, where the floorplan script puts them in every run:

============  ========  ===========  ==========================================================  ==================
Row           Macros    Orientation  West edges, x (um)                                          y (um)
============  ========  ===========  ==========================================================  ==================
State row     S0 to S5  R0           454.94, 994.52, 1,534.10, 2,073.68, 2,613.26, 3,152.84      44.70 to 442.20
Channel row   C0, C1    MX           2,678.58 and 3,421.48                                       722.76 to 1,139.30
============  ========  ===========  ==========================================================  ==================

Power grid
----------

The block has one supply pair, ``VDD`` and ``VSS``. Inside it, met1 rails follow the rows, met4 straps of 1.6 um run north to south at a pitch of 27.14 um, and met5 straps run east to west over the whole block, macros included. The SRAMs' own met4 rings join the met5 straps over each macro. Only met5 reaches the edges:

=======  ======  ======  ================================  ================
Rail     Straps  Width   Strap centres, y (um)             Extent, x (um)
=======  ======  ======  ================================  ================
``VDD``  43      3.2 um  32.64 to 1,175.04, every 27.2     0 to 4,140.0
``VSS``  43      3.2 um  19.04 to 1,161.44, every 27.2     0 to 4,140.0
=======  ======  ======  ================================  ================

Join the controller's grid to both ends of every strap, at the west edge and at the east edge. The block draws all of its current through those ends, about 4 mm apart, and its straps are twice the usual width for that reason. ``scripts/power_sources.py`` reads the strap ends from a database and writes them as the feed points of the sign-off configuration, 86 for each rail, at x = 1.60 um and 4,138.40 um. A grid that feeds fewer ends has not been analysed. Under a uniform load, a strap fed from one end drops about four times as much as one fed from both.

=======  ===========================  ==============================  ==============
Rail     Worst static drop            Where                           Run
=======  ===========================  ==============================  ==============
``VDD``  0.47% (8.4 mV), estimate     S3, at (2,313.57, 243.45) um    ``signoff-23``
``VSS``  0.45% (8.1 mV), estimate     S3, at (2,313.57, 243.45) um    ``signoff-23``
=======  ===========================  ==============================  ==============

Sign-off made this analysis with these assumptions:

* Ideal supplies at the 86 feed points of each rail, and the kit's layer resistances.
* The power of the testbench's workload run in function mode at the typical corner (1.80 V, 25 C), 120.8 mW in all (``signoff-23``), or about 67 mA on each rail.
* 5 mW for each SRAM, from the sign-off limits, added to what the SRAM Liberty states. The eight SRAMs come to 60.1 mW. Their real current is not known, so both drops are estimates.

Current density was not checked. The drop of the controller's grid up to the strap ends adds to the block's, and the 3% limit covers both. With the block at 0.47%, the controller's grid may drop up to 2.53% at the strap ends.

Clocks
------

``core_clk`` and ``hclk`` enter at the west edge, and each drives its own tree inside the block. Their periods and uncertainties are in the specification, section Clocks, resets and modes. ``hclk`` clocks only the register file and its side of the two crossings. The ``core_clk`` tree is a spine of ``clkinv_16`` that runs east along the middle of the core, with a repeater every 1.2 mm and taps in four columns on either side of the state row's top edge (the specification, section Clock tree as built). The output stage is fenced into the south-east corner during global placement, so every copy of its clock gate lies in the two eastern columns. The root and spine nets of both clocks are routed first, alone, on met3 and met4, and held there through the rest of the route, and the branches are balanced again on the global route, each against its clock's latest branch, with ``clkbuf_8`` stages ahead of its gate or branch driver. In ``route-29`` the earliest ``core_clk`` sink at ss is the reset synchronizer's ``u_core_reset/stage2`` (3.709 ns) and the latest ``u_syndrome/rotate_word[3][14]`` (4.232 ns).

Most ``hclk`` registers belong to the status crossing, which takes the output stage's counters, and the placer puts them east beside the fenced output stage. Of the 267 ``hclk`` registers in ``route-29``, 20 lie at the west end by the pin and 247 between x = 2,730 um and 3,615 um. ``hclk`` therefore has a spine of its own from its pin, 19 um north of the ``core_clk`` spine: a ``clkinv_16`` at the pin, a repeater every 1.2 mm, and a tap with a ``clkbuf_16`` branch driver in each of the three columns that hold its registers (20 registers on the branch of column 0, 18 on column 2's and 229 on column 3's). Its branches are balanced against its own latest branch, not against ``core_clk``'s, so the short branch at the pin carries six ``clkbuf_8`` delay stages in ``route-29`` and column 2's branch three. Both trees can change from one run to the next, so take their figures from the run that you integrate.

The first three figure columns are from ``scripts/clock_tree_report.tcl`` (``make clock-report``) on the extracted parasitics of ``signoff-23`` (``route-29``). They are late arrivals with the corner's derates, from the clock pin to each register and SRAM clock pin. The last column is sign-off's figure for the same database (``signoff-23``), the mean arrival over the clock's port registers that its port-skew check reports. The constraints count the port budgets from the register nearest that mean. Shift mode gives the same figures as function mode.

======================  ==================  ==================  =========  ==========================
Clock, corner           Insertion delay     Earliest sink       Skew       Mean register arrival
======================  ==================  ==================  =========  ==========================
``core_clk``, ss        4.232 ns            3.709 ns            0.523 ns   3.743 ns
``core_clk``, tt        2.270 ns            1.948 ns            0.321 ns   2.049 ns
``core_clk``, ff        1.534 ns            1.313 ns            0.221 ns   1.373 ns
``hclk``, ss            3.179 ns            2.767 ns            0.412 ns   2.894 ns
``hclk``, tt            1.751 ns            1.465 ns            0.286 ns   1.626 ns
``hclk``, ff            1.188 ns            0.992 ns            0.195 ns   1.104 ns
======================  ==================  ==================  =========  ==========================

The ``core_clk`` tree has 5,851 sinks and the ``hclk`` tree 267. When you balance the controller's tree, take the mean register arrival as the block's latency at its clock pin. Each port budget holds as given when the controller's register at the other end is clocked at that time, and any difference between the two clocks adds to or takes from the budget. The timing models carry the block's insertion delay on their clock pins, and the boundary constraints add the mean arrival of the corner that you set (see Hand-off views).

No port carries a gated clock, but the block gates its own clocks with the kit's ``sdlclkp`` cell. The registers that drive ``out_data``, ``out_last``, ``out_fail``, ``out_iterations`` and ``out_corrected`` are clocked through the output stage's gate. The gate is open while the stage has work, and these registers change only when a beat is loaded, so the outputs keep the last beat's values while the stage is idle, as they would on a free-running clock. ``out_valid``, ``in_ready`` and the registers that capture the input stream run on the ungated clock, and the ``hclk`` side has no clock gate. ``scan_en`` is the test enable of every gate, so every gate is open in shift mode. In ``signoff-23`` the ``core_clk`` port registers lie within 0.294 ns of their mean arrival at ss against a limit of 0.5 ns, and the ``hclk`` port registers within 0.321 ns against a limit of 0.75 ns.

Resets
------

Both resets are active low. Each is asserted asynchronously and acts at once on its own clock domain. The effect of each reset applied alone, and what the other domain does meanwhile, are given in the interface description, section Resets. A reset of one domain leaves the other domain running, and neither leaves a broken handshake between them. The minimum lengths hold with both clocks running:

.. list-table::
   :header-rows: 1
   :widths: 15 15 35 35

   * - Reset
     - Domain
     - Minimum length
     - Release
   * - ``core_rst_n``
     - ``core_clk``
     - 8 ``core_clk`` cycles and 4 ``hclk`` cycles, whichever is longer (100 ns at 80 and 40 MHz)
     - Asynchronous. A two-stage synchronizer inside releases the decoder on ``core_clk``.
   * - ``hresetn``
     - ``hclk``
     - 4 ``hclk`` cycles and 8 ``core_clk`` cycles, whichever is longer (100 ns)
     - Synchronous to ``hclk``, as AMBA requires. It is timed as a bus input (see Port budgets).

``scan_mode`` bypasses the reset synchronizers, so that the tester controls every reset pin. Hold both resets high while the chains shift.

Port budgets
------------

The budgets are the specification's. Each is the part of the clock period that the block leaves to the logic outside, counted from the clock's arrival at the register nearest the mean register arrival. ``constraints/func.sdc`` and ``constraints/shift.sdc`` set them, and ``signoff/ldpc_decoder.limits.toml`` holds them as sign-off limits. Every minimum input and output delay is 0 ns, so the block meets hold without help from outside.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Clock
     - Function mode (ns)
     - Shift mode (ns)
   * - ``in_data``, ``in_valid``, ``in_last``, ``out_ready`` (inputs)
     - ``core_clk``
     - 5.6
     - 5.6
   * - ``in_ready``, ``out_data``, ``out_valid``, ``out_last``, ``out_fail``, ``out_iterations``, ``out_corrected`` (outputs)
     - ``core_clk``
     - 5.0
     - 5.0
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``, ``hresetn`` (inputs)
     - ``hclk``
     - 12.5
     - 12.5
   * - ``hreadyout``, ``hrdata``, ``hresp`` (outputs)
     - ``hclk``
     - 12.5
     - 12.5
   * - ``scan_in[5:0]``, ``scan_out[5:0]``, ``scan_en``, ``scan_mode``
     - ``core_clk``
     - 5.0 (40% of 12.5)
     - 20.0 (40% of 50)
   * - ``scan_in[7:6]``, ``scan_out[7:6]``, ``scan_en``, ``scan_mode``
     - ``hclk``
     - 10.0 (40% of 25)
     - 20.0 (40% of 50)
   * - ``core_rst_n``
     - none
     - 12.5 inside the block, no hold check
     - 12.5 inside the block, no hold check

Every input is taken as driven by a ``sky130_fd_sc_hd__buf_4``, and every port is loaded with 20 fF. Inside the block the transition limit is 1.0 ns on data and 0.5 ns on clock paths. In ``signoff-23`` every port path met its budget in both modes at all three corners, since setup and hold were met at every endpoint. The outputs kept at least 3.462 ns of setup slack (``scan_out[5]`` at ss) and 0.175 ns of hold slack (``hreadyout`` at ff) in function mode. Every output port's last stage stands within 50 um of its pin (``flow/port_stages.tcl``). In ``route-29`` the farthest stands 42 um from its pin (``out_data[63]``). The port report (``make port-report``) reads the worst output slew at ss as 0.136 ns, also at ``out_data[63]``, and 0.125 ns on the AHB outputs (``hrdata[8]``). The port registers of both clocks lie within sign-off's skew limits in both modes at every corner (see Clocks).

Scan chains
-----------

The block has full scan with eight chains. Chains 0 to 5 shift on ``core_clk`` and chains 6 and 7 on ``hclk``. To shift, hold ``scan_en`` and ``scan_mode`` at 1 and run both clocks at 20 MHz (50 ns). In function mode, hold both at 0. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``:

=====  ============  =========================  ==========================  =====================
Chain  Clock         ``scan_in`` pin, y (um)    ``scan_out`` pin, y (um)    Flops in ``route-29``
=====  ============  =========================  ==========================  =====================
0      ``core_clk``  285.94                     294.10                      972
1      ``core_clk``  284.58                     299.54                      973
2      ``core_clk``  283.22                     295.46                      972
3      ``core_clk``  281.86                     292.74                      973
4      ``core_clk``  280.50                     290.02                      972
5      ``core_clk``  279.14                     296.82                      973
6      ``hclk``      277.78                     291.38                      133
7      ``hclk``      276.42                     298.18                      134
=====  ============  =========================  ==========================  =====================

``scripts/scan_shift.py`` (``make scan-shift``) traced these chains in the final netlist of ``route-29`` and shifted a pseudo-random sequence through each in Icarus, with both clocks at 50 ns, ``hclk`` 12.5 ns after ``core_clk`` and both resets held high. All eight shift, with 6,102 flops in all. Every flop of these chains shifts on the rising edge and no chain inverts, so ``scan_out[n]`` gives each bit back after as many cycles as the chain has flops.

``flow/scan_stitch.tcl`` stitches the chains after global placement. It splits the flops of each clock domain into bands of equal count from south to north, and orders each band as a loop from the west edge to the east and back. Which flops form a chain, and in which order, therefore follow the placement, and the lengths follow each domain's flop count (5,835 on ``core_clk`` and 267 on ``hclk`` in ``route-29``). Both can change in every run, so take the lengths of the run that you integrate from ``make scan-shift`` or from the ``Scan chain`` lines of the flow's global placement log.

At the top level, each instance brings its own eight chains, sixteen in all. Connect each ``scan_in`` and ``scan_out`` to the controller's test logic, or join chains of the same clock into longer chains. The chains have no lockup latch at either end, so put one between a block chain and a top-level chain segment on another clock. Chain stitching puts a ``buf_4`` next to each ``scan_in`` and ``scan_out`` pin. In ``route-29`` the flow's repair put a hold delay cell (``dlygate4sd3_1``) between the pin and its buffer on ``scan_in[0]``, ``scan_in[1]``, ``scan_in[2]`` and ``scan_in[7]``, and resized the buffer of the other four to ``buf_12`` (``scan_in[3]`` and ``scan_in[4]``) or ``buf_16`` (``scan_in[5]`` and ``scan_in[6]``), while every ``scan_out`` is driven by its ``buf_4``. No chain ends on the first stage of a synchronizer. In function mode each ``scan_out`` carries the last flop of its chain, and its value has no meaning.

Estimates
---------

The SRAMs have only a typical view, which every corner reads. The constraints derate it by 10% both ways, and by 16% late at the slow corner. These figures rest on it and are estimates:

* Every timing figure of a path that starts or ends at an SRAM, at every corner, and every figure of the timing models that passes through an SRAM.
* The power of the workload, 120.8 mW (``signoff-23``), with 5 mW for each SRAM from the sign-off limits besides what their Liberty states, and the IR drop that follows from it.
* The capacitance limit of 27.56 fF on the SRAM ``dout1`` outputs, which no pin misses at any corner in ``signoff-23``.
* The clock arrival at the SRAM clock pins, whose load is the typical view's pin capacitance.

Open misses
-----------

``signoff-23`` ended with **SIGNOFF PASS ldpc_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults**. Setup and hold were met in both modes at all three corners, the worst setup slack being 0.608 ns (function mode, ss) and the worst hold slack 0.070 ns (ff, in both modes). Sign-off's electrical check found no pin over its slew or capacitance limit. No net breaks an antenna rule, detailed routing ended with no violation, and DRC and LVS were clean. The clock tree's 0.5 ns slew limit is measured by the clock report: no tree pin of either clock is over it at any corner in either mode on ``route-29`` (0.480 ns worst, at ss, ``clock_local_clock_branch_6_1_level1_6/A``), and ``core_clk``'s skew (0.523 ns at ss) meets the 0.6 ns target.

The project's own layout checks below fail on the database of ``route-29``, with the parasitics that ``signoff-23`` extracted. Each of these misses stands in ``signoff/pending`` with its figure. The other layout checks pass there: the clock tree's slew and skew, scan shift through all eight chains, the port report and the four-state run.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Figure in ``route-29`` (``signoff-23``'s parasitics)
   * - Clock insertion delay (``make clock-report``)
     - ``core_clk`` 4.232 ns at ss, against 3.5 ns. ``hclk`` meets it at every corner (3.179 ns at ss), and ``core_clk`` at tt and ff.
   * - Clock trunk wiring (``make trunk-report``)
     - 3,428 problems on the 483 trunk nets. 3,418 met1 and met2 wires run beyond pin access, 4,155 um on met1 and 7,099 um on met2, most of them within a few um of a pin. In 9 places a signal wire lies 0.385 to 0.455 um from a held net on met3 or met4 (``clock_spine_1_net``, ``clock_spine_2_net``, ``bus_clock_spine_1_net``, ``bus_clock_spine_2_net``, ``clock_local_clock_branch_6_1_level1_6_net``), against the rule's 0.6 um. The held nets are special wires while the detailed router runs, so it keeps only the layer's own spacing from them. One leaf net, ``clock_local_u_engine_memory_clk_7_0_leaf_1_net``, drives the delay stage ahead of an SRAM clock pin but lacks the ``CLOCK_TRUNK`` rule. Every root and spine net lies wholly on met3 and met4.

Hand-off views
--------------

The decoder is handed off as a hard block of 4,140.0 um by 1,191.36 um with its eight SRAM macros inside. Its signal pins are on met2 at the north and south edges and on met3 at the west edge, and its supply straps run east to west on met5. ``make handoff`` writes the views from the final database (``build/flow/results/sky130hd/ldpc_decoder/base/6_final.odb``) into ``build/handoff/`` and then reads each one back. None of them is committed.

Building the views
~~~~~~~~~~~~~~~~~~

You need the routed database and its GDS from ``make final`` (or ``make signoff``) and the graded kit views from ``make kit``. Then run:

.. code-block:: shell

   make handoff HANDOFF_CPUS=14

Each step is an OpenROAD or OpenSTA session on one thread, pinned to ``HANDOFF_CPUS`` (by default the flow's CPUs). ``make handoff-views`` writes the views alone and ``make handoff-checks`` reads them back. Every session's log is kept in ``build/handoff/work/`` with the intermediate files.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``ldpc_decoder.gds``
     - The layout with the SRAM layouts merged in, copied from the flow's ``6_final.gds``.
   * - ``ldpc_decoder.lef``
     - Abstract of class BLOCK. Every signal pin has the shape and layer of the routed port. ``VDD`` and ``VSS`` are pins on met5 that cover each strap end to end. Obstructions cover the whole outline on the wells, li1 and met1 to met4, and there is none on met5.
   * - ``ldpc_decoder.v``
     - Final netlist without supply pins and without the physical-only cells (taps, decaps and fill). Antenna diodes stay in.
   * - ``ldpc_decoder.pg.v``
     - Final netlist with supply pins and every cell, for LVS.
   * - ``ldpc_decoder_ss_100C_1v60.lib``, ``ldpc_decoder_tt_025C_1v80.lib``, ``ldpc_decoder_ff_n40C_1v95.lib``
     - Timing model of the block in function mode at each corner.
   * - ``ldpc_decoder_ss_100C_1v60.spef``, ``ldpc_decoder_tt_025C_1v80.spef``, ``ldpc_decoder_ff_n40C_1v95.spef``
     - Parasitics of the routed wires, extracted with the kit's maximum, nominal and minimum rules and the kit's resistance per via.
   * - ``ldpc_decoder_func.sdc``, ``ldpc_decoder_shift.sdc``
     - Constraints of each mode at the block's boundary.

Timing model
~~~~~~~~~~~~

Each corner's model is written by ``write_timing_model`` in an OpenROAD session that holds only that corner, from the routed database, that corner's SPEF and ``constraints/func.sdc``. A session with several corners would give the fast model the slow corner's clock-to-output delays. The constraints are read without their ``set_driving_cell``, which would otherwise add a ``buf_4`` delay to every arc through the clock port. At the top level, the real driver of each port is timed against the model's pin capacitance instead.

``write_timing_model`` sets the constraints' derates aside. To keep them, the session writes the block's delays to an SDF, ``scripts/handoff/derate_sdf.py`` scales each early and late delay by the derates that the constraints set at that corner, and the scaled SDF is read back before the model is written. The session stops if any delay arc is left without a derated delay. OpenSTA's SDF reader takes a timing check's max column for both analyses, and a hold check's max column, computed with the late slews, can lie below its early one. ``derate_sdf.py`` therefore writes each hold and removal check's early value into both columns. The models therefore carry the block's derates: 5% early and late on cells and nets, 6% more late on cells at ss_100C_1v60, and 10% (16% late at ss_100C_1v60) on the SRAMs. Do not derate the model's arcs again at the top level.

The model has these arcs:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Arc
     - Value
   * - Setup and hold of an input
     - Worst check of the input's paths, from the clock edge at the clock port. Input slew does not change it.
   * - Clock to output
     - The late delay from the clock edge at the clock port, as a table over the output load. The output pin's capacitance is the block's own wire to the pin.
   * - Clock tree path of ``core_clk`` and ``hclk``
     - The block's insertion delay, which OpenSTA uses for a propagated clock.

Time the model with propagated clocks. With an ideal clock, OpenSTA takes the insertion delay out of the clock-to-output arcs, so on the routed database of run ``route-7`` the outputs looked 6.77 ns early at ss_100C_1v60. The SRAMs have a typical view only, so every figure of the models that passes through an SRAM is an estimate.

Boundary constraints
~~~~~~~~~~~~~~~~~~~~

``ldpc_decoder_func.sdc`` and ``ldpc_decoder_shift.sdc`` are written by ``scripts/handoff/write_boundary_sdc.tcl`` from each mode's constraints. They hold the clocks at the ports with their periods and uncertainties, the input and output delays of every port, the mode's case analysis on ``scan_en`` and ``scan_mode``, and the exceptions that name only ports (the bound and the hold exception on ``core_rst_n``). The exceptions between registers, the derates, the transition limits, the drivers and the loads stay in the block's own constraints.

The block takes each port budget from the arrival of its clock at a register near the mean of its tree, the late arrival in a setup check and the early one in a hold check. The boundary files add these arrivals to the input delays and subtract them from the output delays, so that the budgets hold from the clock edge at the port. The arrivals differ by corner, so set the corner before you read a file:

.. code-block:: tcl

   set ldpc_decoder_corner ss_100C_1v60
   read_sdc build/handoff/ldpc_decoder_func.sdc

Read-back checks
~~~~~~~~~~~~~~~~

``make handoff-checks`` runs these checks. Each prints its progress and ends with PASS or FAIL, and any FAIL stops the make. The model check compares every corner before it fails, so that one corner's miss does not hide another's.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Script
     - What it checks
   * - ``check_gds.py``
     - The GDS reads into KLayout with one top cell, ``ldpc_decoder``, whose shapes span the abstract's size. Both SRAM macros have layout and are placed six and two times, and no cell is empty.
   * - ``check_abstract.tcl``
     - The abstract and the three models read into OpenROAD beside the routed database. The abstract's size, every pin's direction, use, layer and shapes match the block's ports, every signal pin touches an edge, the supply pins cover every met5 strap, and met1 to met4 are obstructed over the whole outline. Every signal pin of the abstract is a pin of each model.
   * - ``check_netlist_sdc.tcl``
     - Each netlist links in OpenSTA with the ss_100C_1v60 views, and both boundary files read onto it without a warning.
   * - ``port_timing.tcl`` and ``check_model.tcl``
     - For each corner, one OpenROAD session measures the routed block's port timing with that corner's SPEF and the same constraints as the model: each input's setup and hold requirement and each output's clock-to-output delay into 20 fF. An OpenSTA session then reads the model under a top level of its own, reads the same figures from it, and compares them.

A model figure may be 10 ps below the block's (rounding) and 150 ps above it. The model is pessimistic for two reasons. The SDF that carries the derates holds one delay per arc and edge, so a cell with arcs of both senses (xor, xnor, a mux select) gets the worse of the two. On the routed database of run ``route-7``, that added 0.11 ns to the setup requirement of ``out_ready`` at ss_100C_1v60 at one ``xor2_1``. The model also lumps an output's wire capacitance with its load, which added up to 0.08 ns there.

On the views that run ``handoff-9`` wrote from the database of ``route-29`` with the hand-off scripts of commit 7ef3532, every check passes. The model check compares 527 figures at each corner. The largest difference from the block is 0.097 ns at ss_100C_1v60, on the setup requirement of ``out_ready``. At tt_025C_1v80 it is 0.047 ns, on the clock-to-output delay of ``out_data[19]``, and at ff_n40C_1v95 0.034 ns, on that of ``out_data[18]``. Before the hold checks' early values went into both columns of the SDF, the models of release 1.0's database were below the block on 5 hold figures at ss_100C_1v60, by up to 22.5 ps, and on 4 at tt_025C_1v80, by up to 13 ps.

``make handoff-spoil`` shows that the checks can fail. ``scripts/handoff/spoil_views.py`` takes each line of ``tests/cases/handoff_spoils.txt``, writes a spoiled copy of one view under ``build/handoff/spoil/`` (an abstract without a pin, a model with a setup, hold or output arc moved, a boundary file with a port renamed, a GDS with an SRAM emptied), runs that view's check on it, and fails unless the check fails. On the views of ``handoff-9`` it caught all 6 spoiled views.

Limits of the views
~~~~~~~~~~~~~~~~~~~

* The model has no early clock-to-output delay. A hold check at a register that an output feeds sees the late delay, which is later than the block's early delay by up to the figure that ``check_model.tcl`` prints for each corner. On the views of ``handoff-9`` that is 1.360 ns at ss_100C_1v60, 0.496 ns at tt_025C_1v80 and 0.324 ns at ff_n40C_1v95 (all ``hrdata[11]``). Check hold on those paths with the netlist and SPEF, or keep that margin.
* Models written with release 1.0's scripts (commit 8bcc0cf) are up to 22.5 ps optimistic on the hold requirements of ``hsel``, ``htrans[1]``, ``in_last`` and ``in_valid`` at ss_100C_1v60 and tt_025C_1v80. Build the views with commit d10a81c or later.
* There is no timing model of shift mode. Time scan shift with the netlist, the SPEF and ``ldpc_decoder_shift.sdc``.
* ``write_timing_model`` writes ``VDD`` and ``VSS`` into the models as input pins without arcs. Leave them unconnected in a timing netlist.
* Common clock pessimism removal, which the block's own checks apply, is not in the model.
* The views come from the database of ``route-29``, on which sign-off passes and the project's clock insertion-delay and trunk reports fail. The README lists what is open.

Grade script and trunk report
-----------------------------

``scripts/grade.py`` writes the kit views that the flow and sign-off read (``make kit``). It reads the kit's three sky130_fd_sc_hd Liberty files (ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95) and the typical Liberty and LEF of the two SRAM macros under ``$PDK_ROOT``, and writes graded copies to ``build/kit/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Change
   * - Cell Liberty files
     - ``default_max_transition`` and every larger pin ``max_transition`` lowered to 1.0 ns.
   * - SRAM Liberty files
     - ``max_transition`` of the ``addr0``, ``addr1`` and ``wmask0`` pins raised from 0.04 ns, the edge of their tables, to 0.15 ns.
   * - SRAM LEF files
     - ``ANTENNAGATEAREA 0.06`` added to every input pin.

Each file opens with a comment that names its source and its changes. The script stops with an error when a source is missing, when a cell library has no limit above 1.0 ns, when an SRAM view lacks one of those pins, or when an SRAM LEF already states antenna values. To grade the installed kit yourself, run:

.. code-block:: shell

   python3 scripts/grade.py build/kit --pdk-root $PDK_ROOT

The clock tree's 0.5 ns limit is not in these views. The constraints set it, and ``make clock-report`` measures it.

``scripts/trunk_report.py`` reports the clock trunk wiring of a routed database. It walks ``core_clk`` and ``hclk`` from their ports through every clock buffer, inverter and clock gate, and keeps each net that drives one as a trunk net. It then reads every wire of those nets and fails when a net lacks the ``CLOCK_TRUNK`` rule or is not routed, or when a wire lies off met3 and met4 or below the rule's width anywhere beyond 1.5 um from a pin of its net. Only the part of such a wire within 1.5 um of a pin counts as pin access. It also measures the spacing from every met3 and met4 trunk wire to the wires, vias and special wires of other nets on its layer, and fails on any gap below the rule's 0.6 um that is not beside pin access. Cell and macro pins and obstructions are not measured. It lists the trunk wires by layer and width with their length, the length beyond pin access and the nearest other net, counts the problems of each kind, and ends with PASS or FAIL. It fails as well when the database, a clock port or the rule is missing. Run it in OpenROAD's Python on the final database:

.. code-block:: shell

   make trunk-report

which runs ``openroad -python scripts/trunk_report.py --odb build/flow/results/sky130hd/ldpc_decoder/base/6_final.odb``, keeps its output in ``build/reports/trunk.log`` and exits with the script's status. ``make trunk-report-cases`` runs it on five small generated databases, one good and four with a single fault each.
