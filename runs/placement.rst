First placements
================

The full-size decoder was taken from synthesis through detailed placement five times on the floorplan of the specification, with the real clocks from the first run. Each run reads the graded Liberty copies at the slow and fast corners, the 1.11 late derate on cells and 1.16 on the SRAMs, and 3% setup uncertainty. The figures below come from ``make placed-report``.

Synthesis
---------

Hierarchical synthesis gave 60,749 cells, against a planned size of about 36,000. The count is not padded or cut. The syndrome array and the input accumulator hold 81% of it, because each of their 2,048 bits has its own update and select logic behind the four read ports and rotators.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - ``syndrome_array``
     - 31,871
     - 163,000
   * - ``input_syndrome``
     - 17,492
     - 108,000
   * - ``output_stage``
     - 3,988
     - 46,800
   * - ``flip_unit`` x 64
     - 2,752
     - 19,300
   * - ``decode_control``
     - 1,867
     - 11,800
   * - ``state_pipeline`` and six ``state_memory`` wrappers
     - 807
     - 5,270 and 6 x 192,000 with the macros
   * - ``ahb_registers``, ``ahb_front_end``, crossings, synchronizers
     - 1,160
     - 17,000
   * - ``sector_control``, ``input_stage``, two ``channel_memory`` wrappers
     - 783
     - 5,880 and 2 x 287,000 with the macros
   * - Total
     - 60,749
     - 2,110,000 with the macros

Placement
---------

The core is 4,129.88 x 1,180.48 um (3.50:1) at a placed utilization of 46.8%, macros counted. ``scripts/check_floorplan.py`` passes on the last run: macro rows and orientations, halos and channel blockages, pin sides, routing layers, 88% of the decoder core's 55,376 cells inside its region, all 660 macro pin registers within 34 um of their pins, and eight chains (six of 955 or 956 flops on ``core_clk``, two of 133 on ``hclk``). The global-route estimate has no overflow, with met1 at 31% and met4 at 13% of its resources.

.. image:: placed.png
   :width: 100%

The picture is now the placement of ``place-7``, at a density of 0.30 (``routing.rst``, Second pass). The runs below, at 0.50, packed the decoder core between x = 1,100 and 2,600 um.

Runs
----

place-1 missed by 0.045 ns. The worst path ran from the ``out_ready`` port, with its 5.6 ns budget, through the output stage's FIFO read logic to the enables of the 64 ``out_data`` registers. Every input port was buffered with a ``clkdlybuf4s15_1`` delay cell, about 0.5 ns, which the resizer chose for port buffers. place-2 buffered the ports with ``buf_4`` (``BUFFER_PORTS_ARGS``), which took the same path to +0.79 ns.

place-3 stitched the eight chains after global placement, and read ``scan_en`` as a free input so that repair would buffer its net, which reaches every flop. The worst paths then ran from ``scan_en``, with a budget of 40% of ``hclk``, to the scan enables of the accumulator's flops, at -2.72 ns. That path exists only in the flow's view with ``scan_en`` free. The function mode holds ``scan_en`` at 0, and the shift mode times it at 50 ns. place-4 kept the case analysis on ``scan_en`` for timing and freed it only for the electrical repair step (``flow/resize_setup.tcl``), so that its net is still buffered. It came back to +0.76 ns.

About a hundred SRAM address pins were still at 0.3 to 0.4 ns against their 0.15 ns limit. place-5 moved every SRAM pin register next to its macro's pins after global placement (``flow/macro_registers.tcl``), kept single-drive and delay buffers out of the repair, and repaired slews to half the limit (``SLEW_MARGIN`` = 50). That left eight address pins over the limit, and setup improved to +1.05 ns.

.. code-block:: text

   Corner slow  setup WNS    1.046 ns  TNS      0.000 ns  hold WNS   -0.305 ns
   Corner fast  setup WNS    4.560 ns  TNS      0.000 ns  hold WNS   -0.103 ns
   Design area 2279738 um^2 47% utilization.

   Startpoint: out_ready (input port clocked by core_clk)
   Endpoint: u_output/out_data[23]$_DFFE_PP_
        5.600    5.600 ^ input external delay
        0.357    5.957 ^ out_ready (in)
        0.571    6.528 ^ input115/X (sky130_fd_sc_hd__buf_4)
        0.250    6.778 v u_output/_3324_/Y (sky130_fd_sc_hd__nor2_2)
        ...
        0.778   10.423 ^ place11570/X (sky130_fd_sc_hd__buf_4)
       -0.375   12.125   clock uncertainty
       -0.653   11.472   library setup time
                 1.046   slack (MET)

The worst register-to-register path on ``core_clk`` is in the output stage's corrected-bit count, at +1.81 ns. The syndrome loop is not among the worst paths at placement.

Open
----

* Hold is before repair (-0.305 ns at the slow corner, from the ``hresetn`` removal check on the AHB front end). Hold repair follows the clock tree.
* The ``out_ready`` path to the 64 output enables is the block's tightest. The architecture asked for a registered ``out_ready`` through a skid buffer, which the RTL does not have yet.
* Eight SRAM address pins are still over their 0.15 ns transition limit after placement repair.
* The clock tree, routing, GDS and the full sign-off are not run.

Global placement run time
-------------------------

With the output stage fenced, global placement took 27 to 29 minutes in ``make signoff`` and 36 of the 45 minutes of ``ci-6``, so CI missed its 20-minute aim. The placer's log shows that almost none of that time is placement. ``gp-s8-1`` repeated the stage from the release run's ``3_2_place_iop.odb`` on three threads with the committed settings, and its database equals the release run's.

.. list-table::
   :header-rows: 1

   * - Phase of ``gp-s8-1``
     - Time (s)
   * - Port buffering, initial placement
     - 11
   * - Nesterov, 427 iterations at 0.05 to 0.11 s each
     - 28
   * - First timing-driven iteration (iteration 270, overflow 0.632): ``repair_design``, then the full rebuffer
     - 878 + 33
   * - Second timing-driven iteration (iteration 378, overflow 0.192): ``repair_design``, then the full rebuffer
     - 660 + 33
   * - Whole ``global_placement`` command
     - 1,692

The fence does not hold placement back. The output stage's region is at 24% utilization against a target of 0.30, and its overflow fell steadily with the rest of the core, to 0.0985 at iteration 396 against 427 for the core. Keeping the timing-driven repairs adds 18.6% to the cell area, but that is not the cost either, since the second repair worked on the grown netlist and still took less time than the first.

A probe stopped placement at overflow 0.632 and ran ``repair_design`` on one thread with the resizer's per-net debug output. It went through 25,600 of the 32,025 drivers in 40 s, and then spent about 1.2 s on each register of the syndrome array, with the fence in place or removed. Stack samples put that time in the Steiner tree, the parasitic reduction and the delay calculation of one large net. Every scan flop's ``SCE`` pin is on ``scan_en``, a single net of 6,002 loads before placement repair, because function mode holds it at 0 and the resizer does not buffer a constant net. Each resized flop changed a pin on that net, so the whole net was estimated and timed again each time.

``flow/scan_enable_split.tcl`` now runs before global placement and puts the loads of ``scan_en`` behind 108 ``buf_4``, in groups of at most 64 by their location after the first placement, and those behind one ``buf_16`` beside the port. The buffers are marked dont-touch so that ``remove_buffers`` keeps them, ``flow/global_place_done.tcl`` frees them for placement repair, and the clock-tree stage replaces them with its own tree as before. It takes the buffer beside the port as its root (``flow/scan_enable_tree.tcl``). In the same probe the syndrome registers then took 0.35 s each. The samples put most of the rest in the gated clock nets of 1,227 to 1,809 sinks, which are left to the clock tree.

.. code-block:: text

   gp-s8-1
   [INFO RSZ-0039] Resized 2196 instances.
   [INFO RSZ-0038] Inserted 2835 buffers in 2370 nets.
   Took 1692 seconds: global_placement -density 0.3 -pad_left 0 -pad_right 0 -timing_driven ...

   gp-s8-2
   Scan enable split: 6002 loads behind 108 buffers
   [INFO RSZ-0039] Resized 2214 instances.
   [INFO RSZ-0038] Inserted 2801 buffers in 2422 nets.
   Took 403 seconds: global_placement -density 0.3 -pad_left 0 -pad_right 0 -timing_driven ...

``gp-s8-2`` is the same stage with the split but without the buffer beside the port, which was added after it, continued in the same clone through placement repair and detailed placement. The placed figures come from ``flow/report_placed.tcl``, on the release run's ``3_place.odb`` for the settings before the split. HPWL leaves out the scan enable nets, whose tree the clock-tree stage rebuilds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - With the split
   * - ``global_placement`` (s, three threads)
     - 1,692
     - 403
   * - Stage ``3_3_place_gp`` (s)
     - 1,720
     - 439
   * - ``repair_design`` in the two timing-driven iterations (s)
     - 878, 660
     - 169, 77
   * - Nesterov iterations (output stage, core)
     - 396, 427
     - 395, 427
   * - Timing-driven cell area
     - +18.62%
     - +18.37%
   * - HPWL after global placement (um)
     - 3,377,430
     - 3,422,052
   * - ``repair_design`` in placement repair (s)
     - 1,728 (twelve threads)
     - 323 (three threads)
   * - HPWL after detailed placement (um)
     - 3,358,500
     - 3,404,958
   * - Setup WNS / TNS at ss (ns)
     - -0.222 / -0.492
     - -0.208 / -0.254
   * - Hold WNS at ss before hold repair (ns)
     - -0.282
     - -0.288
   * - Setup WNS at ff (ns)
     - 5.050
     - 5.081
   * - Design area (um2)
     - 2,305,906
     - 2,307,512

The worst setup endpoint is the same register group in both (``u_engine/u_array/unsatisfied``). HPWL rose by 1.3% after global placement and 1.4% after detailed placement, which may come from the pull of the 108 new nets on their flops. It was not separated from the run-to-run change that any netlist edit causes.

``gp-s8-3`` ran the whole CI with the split on three threads, from an empty ``build/flow``, and every step passed in 1,830 s. The earlier three-thread runs ``ci-3`` and ``ci-4`` took 2,842 s and 2,756 s beside other work. The steps took:

.. code-block:: text

   ci: function passed in 452 s
   ci: global-place passed in 1014 s      (3_3_place_gp 447 s, 2_1_floorplan 353 s)
   ci: placed-design passed in 73 s
   ci: floorplan-targets passed in 23 s
   ci: early passed in 242 s
   ci: 8 passed, 0 failed in 1830 s

CI still misses its 20-minute aim on three threads. With ``ci-6``'s eight-thread times for the other steps and this global placement, it would take about 23 minutes. Not checked: global placement on eight threads, since these runs had three CPUs. The ``global_placement`` command took 1,720 s on eight threads in ``ci-6`` against 1,570 s on three in ``ci-4``, and the resizer's incremental timing spent many of its samples in the thread pool's ``sched_yield``, so more threads may not help this stage. No global placement log without the fence is kept, so the time ``route-9`` took (13 minutes) was not compared phase by phase. The floorplan stage's setup repair (``repair_timing`` on the unplaced netlist, 222 s in ``ci-6``) is the next largest step of CI's flow.

Timing-driven weights
---------------------

``route-15`` missed setup by 0.085 ns at one endpoint of the syndrome array's read port, and its read port spread further than ``route-14``'s: the selected bit of the failing path stood at x = 701 um and its aligned bit at 2,118 um, against 1,455 and 2,036 um on ``route-14``. Both runs spread the array over the same band, x = 704 to 2,506 um and y = 577 to 857 um for 90% of its 16,545 cells, so the longer path is where the placer happened to put these bits, not a different shape.

Global placement is timing-driven, but every run since ``route-11`` logs ``GPL-0106 Timing-driven: worst slack -1.2499999e-08`` in both of its timing-driven iterations. ``gp-s9-1`` repeated the stage from ``route-15``'s ``3_2_place_iop.odb`` on four threads with ``-timing_driven_net_weight_max 5 -timing_driven_nets_percentage 20`` in place of the defaults (1.9 and 10), and placed every cell exactly where ``route-15`` had. ``gp-s9-2`` ran the stage again with the placer's timing debug output, which prints each weighted net's slack and weight:

.. code-block:: text

   nets weighted in the first iteration      38,756
   worst slack of a weighted net             +0.044 ns (u_output, weight 1.63)
   slack at the 10th percentile              +2.41 ns
   read port nets of u_engine/u_array        +1.63 ns, weight 1.21

With ideal clocks and the cells still bunched at an overflow of 0.63, the read port has 1.6 ns to spare, and it only becomes critical once the tree's skew and the final wire lengths are in. The weights are scaled against the -12.5 ns of a net that the debug output does not list, so the heaviest weight any listed net gets is 1.63 of 1.9. Which net that is was not found. Raising the weights is therefore no lever on the read port, and the setup miss was taken up in the clock tree instead (``clock_tree.rst``, Eighth pass).
