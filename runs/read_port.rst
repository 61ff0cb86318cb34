Read row copies per band
========================

Cause
-----

Sign-off's worst setup path on ``route-18`` (``signoff-13``, func, ss) starts at a read row register in decode control and ends at the syndrome array's ``unsatisfied`` registers. Each read row bit steers the select pins of 256 (bits 1:0) or 64 (bits 3:2) mux4 cells of one read port, and the placer lays the array out by row bit along the strip, so the select net reaches about 2 mm of it. From the register's output to the first mux4 select pin the path takes six buffers and 2.72 ns (``worst_setup.txt``):

.. code-block:: text

     2   25.1697    0.1406    0.8494    4.8477 ^ u_engine/u_control/read_row[8]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_4)
     3  209.0143    0.3364    0.4193    5.2670 ^ place20999/X (sky130_fd_sc_hd__buf_16)
    ...
     2   11.0390    0.1042    0.3812    7.5697 ^ u_engine/u_array/rebuffer25085/X (sky130_fd_sc_hd__buf_2)
     1   14.4807    0.2782    1.5590    9.1286 v u_engine/u_array/g_read_port[2].group[42]\\sky130_fd_sc_hd__mux4_1/X (sky130_fd_sc_hd__mux4_1)

The flow meets this path with an early clock on the read row registers (``clock_tree.rst``, Eighth pass), which makes them the earliest ``core_clk`` sinks and costs 0.5 ns of the clock report's skew.

Fix
---

The syndrome array now holds a copy of the read rows for each band of 16 row bits, four in all at both lane counts, and each copy steers only the mux4 cells of its own band (specification, Read ports). The copies load the code table's block rows from decode control in the same cycle as ``read_row``, which stays for the decision and update stages. They run on the array's gated clock, like the ``unsatisfied`` registers that end the path.

The copies hold equal values, and Yosys merged them back into one register (``syn-band-merged``). ``flow/synth_muxes.tcl`` therefore sets the ``keep`` attribute on their ``$dff`` cells right after ``proc``, before the first ``opt``. An attribute on the wire does not stop the merge.

Synthesis
---------

``make synth`` with two threads, counted in ``1_2_yosys.v`` with every flip-flop of every module instance:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (main)
     - ``syn-band``
     - ``syn-band-merged`` (no keep)
   * - Flip-flops in all
     - 6,002
     - 6,106
     - 6,058
   * - ``syndrome_array`` flip-flops
     - 1,296
     - 1,360
     - 1,312
   * - ``decode_control`` flip-flops
     - 223
     - 263
     - 263
   * - Select pins on one read row bit, bits 1:0 and 3:2
     - 256 and 64
     - 64 and 16
     - 256 and 64
   * - Cells in all
     - 31,398
     - 31,593
     - 31,543

In ``syn-band`` every one of the 1,280 mux4 cells of the read ports takes both selects from the copy of its own band. Decode control gains 40 flip-flops because Yosys, once the table output also leaves the module unregistered, can no longer merge ``read_row`` and ``read_rotation`` into the code table as its output register, and merges the column address register into it instead. The table's 40 bits are then registered a stage early, and ``read_row`` and ``read_rotation`` follow as plain registers. The output stage's RTL did not change, but ABC mapped it to 3,996 cells against 3,956. Two runs of the same RTL gave the same counts.

Function checks
---------------

These ran on the RTL with the copies:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make bench``
     - 12 passed, 0 failed, ``sector_cycles`` 562.6 and ``mean_iterations`` 3.208 as before
   * - ``make lanes32``
     - 1 passed, 0 failed
   * - ``make fourstate``
     - FOURSTATE PASS
   * - ``make test-model PYTHON=/usr/bin/python3``
     - 13 passed

The bench was also run once on a copy of the RTL in which band 3 loaded its copy a cycle late. ``workload`` failed with 48 errors and ``random1`` with 102.

Not run
-------

Placement, clock tree, routing and sign-off were not run, so the setup gain on the read paths is not measured. ``make function`` was not run either. The early clock of ``flow/clock_early.tcl`` still matches ``u_engine/u_control/read_row*`` (``CLOCK_EARLY_SINKS``), whose registers now feed only ``decide_row``. The scan chains will carry 104 more flip-flops than the 5,997 of ``route-18``.

Global route
------------

``x1`` ran the flow from synthesis to global route with the band copies and with the early clock off (``CLOCK_EARLY_SINKS`` empty), on four threads, and the read port's worst path was read at ss from the global-route estimates with the flow's layer values. ``route-18``'s global-route database, which still has the early clock, was read the same way:

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - ``route-18`` (``read_row[4]`` to ``unsatisfied[109]``)
     - ``x1`` (``band_row[40]`` to ``unsatisfied[181]``)
   * - Buffers from the register to the first mux4 select
     - 4
     - 3
   * - Register output to the first select (ns)
     - 2.375
     - 1.143
   * - Read port slack (ns)
     - -0.061, with the early clock
     - +0.031, without it
   * - Worst setup slack (ns)
     - -0.17
     - -0.04 (``u_output/combine_count[3]``)
   * - ``core_clk`` at ss, insertion and skew (ns)
     - 5.945 and 1.337
     - 5.564 and 0.964

Global-route estimates read ``route-18``'s read port 0.49 ns worse than sign-off did (+0.433 ns). The early clock is no longer needed for this path, and the skew at global route falls by 0.37 ns without it. ``make function`` on main with the copies (``fn-s10-1``, three threads) passed its design, bench (16 items), coverage and mutants checks. The copies have not been routed or signed off, and they are not in release 1.3.
