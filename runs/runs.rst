Runs
====

Every flow run that decided something, with its slow-corner figures in function mode. Placement figures are from ``flow/report_placed.tcl`` (ideal clocks, estimated parasitics, graded Liberty, derates and uncertainty in), and overflow from the global-route estimate of ``flow/congestion.tcl``. Clock-tree and global-route figures are the flow's own after its repair, with propagated clocks. Routed figures are sign-off's. ``clock_tree.rst``, ``routing.rst``, ``signoff.rst`` and ``read_port.rst`` hold the records.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place-1
     - placement, scan flops, no chains
     - -0.045
     - -0.657
     - -0.092
     - 0
     - not run
     - 2,241,115
     - ``placement.rst``
   * - place-2
     - placement, scan flops, no chains
     - 0.791
     - 0
     - -0.305
     - not run
     - not run
     - 2,239,688
     - ``placement.rst``
   * - place-3
     - placement, eight chains
     - -2.722
     - -10,984.6
     - -0.307
     - not run
     - not run
     - 2,244,136
     - ``placement.rst``
   * - place-4
     - placement, eight chains
     - 0.756
     - 0
     - -0.306
     - 0
     - not run
     - 2,248,531
     - ``placement.rst``
   * - place-5
     - placement, eight chains, macro registers placed at their pins
     - 1.046
     - 0
     - -0.305
     - 0
     - not run
     - 2,279,738
     - ``placement.rst``
   * - place-6
     - placement, scan input nets named after their ports
     - as place-5
     - -
     - -
     - -
     - not run
     - as place-5
     - ``clock_tree.rst``
   * - cts-1
     - stock clock tree, a probe
     - -2.445 before repair
     - -
     - -
     - not run
     - not run
     - -
     - ``clock_tree.rst``
   * - cts-2
     - designed tree, stages stacked at the taps
     - 0.144
     - 0
     - 0.05
     - up to 188 tracks a gcell
     - not run
     - -
     - ``clock_tree.rst``
   * - cts-3
     - designed tree, stages spread, trunk rule on 320 nets
     - 0.005
     - 0
     - 0.05
     - see grt-3, grt-4
     - not run
     - -
     - ``clock_tree.rst``
   * - grt-1
     - global route at adjustments 0.5, 0.4, 0.2, 0.15 on met1 to met4
     - not reached
     - -
     - -
     - about 12,500 gcells in the decoder core
     - not run
     - -
     - ``routing.rst``
   * - grt-3
     - global route at 0.2, 0.2, 0.15, 0.1
     - not reached
     - -
     - -
     - 25 in 21 gcells
     - not run
     - -
     - ``routing.rst``
   * - grt-4
     - global route at 0.2, 0.1, 0.15, 0.1, congestion allowed
     - 0.016
     - 0
     - 0.050
     - 8 in 8 gcells at macro edges
     - not run
     - -
     - ``routing.rst``
   * - route-1
     - detailed route, stopped in its second iteration
     - -
     - -
     - -
     - -
     - 135,818 after the first
     - -
     - ``routing.rst``
   * - route-2
     - detailed route stopped after two iterations, fill, GDS
     - -0.520 (sign-off)
     - -14.99 (sign-off)
     - 0.068 (sign-off, ff)
     - 8 (grt-4)
     - 33,591 router, 16,965 deck
     - 2,277,179
     - ``routing.rst``
   * - signoff-1
     - every sign-off check on route-2, misses not yet listed: SIGNOFF FAIL
     - -0.520
     - -14.99
     - 0.068
     - -
     - 16,965
     - 2,277,179
     - ``signoff.rst``
   * - signoff-2
     - the same run with every miss listed: SIGNOFF OPEN, 23 passed, 7 open
     - -0.520
     - -14.99
     - 0.068
     - -
     - 16,965
     - 2,277,179
     - ``signoff.rst``
   * - cts-4
     - probe on place-6: the trunk's first stage drives the middle split directly
     - -
     - -
     - -
     - -
     - not run
     - -
     - ``clock_tree.rst``
   * - cts-5
     - probe on cts-4: slow clock leaves split (``flow/clock_leaf_split.tcl``)
     - -
     - -
     - -
     - -
     - not run
     - -
     - ``clock_tree.rst``
   * - place-7
     - the rebuild from a clean checkout (``make signoff``), placement at density 0.30
     - -
     - -
     - -
     - -
     - not run
     - -
     - ``routing.rst``, ``placement.rst``
   * - place-8
     - probe: placement at density 0.36
     - -
     - -
     - -
     - -
     - not run
     - -
     - ``routing.rst``
   * - cts-6
     - the rebuild's tree, leaves split, hold repaired in both scan states
     - -0.01 (flow)
     - -
     - 0.05 (flow)
     - -
     - not run
     - -
     - ``clock_tree.rst``
   * - grt-5 to grt-7
     - probes on the rebuild's first tree, trunk rule on during global routing
     - -
     - -
     - -
     - 141 to 527 gcells after 25 rounds, then the rule taken off one net a pass
     - not run
     - -
     - ``routing.rst``
   * - grt-8 to grt-10
     - probes on cts-6 with met1 and met2 held back
     - -
     - -
     - -
     - 3,719 to 18,038 gcells
     - not run
     - -
     - ``routing.rst``
   * - route-4
     - the rebuild's global route with the trunk rule after it (no overflow), two router iterations, no ECO
     - -1.720 (sign-off)
     - -1.87 (sign-off)
     - 0.057 (sign-off, ff)
     - 0
     - 110,553 router, 16,701 deck
     - 2,314,260
     - ``routing.rst``
   * - route-5
     - probe: nine router iterations on route-4's global route
     - -
     - -
     - -
     - 0
     - 2,932 router
     - -
     - ``routing.rst``
   * - signoff-3
     - ``make signoff``'s own sign-off run on route-4: SIGNOFF FAIL, 21 passed, two misses unlisted
     - -1.720
     - -1.87
     - 0.057
     - -
     - 16,701
     - 2,314,260
     - ``signoff.rst``
   * - signoff-4
     - sign-off again on route-4 with every miss listed: SIGNOFF OPEN, 21 passed, 8 open
     - -1.720
     - -1.87
     - 0.057
     - -
     - 16,701
     - 2,314,260
     - ``signoff.rst``
   * - cts-7
     - probe: local clock trees, leaves of 8 (``CLOCK_LOCAL_TREES=1``), on place-7
     - -0.01 (flow)
     - -
     - 0.05 (flow)
     - -
     - not run
     - -
     - ``clock_tree.rst``
   * - cts-8
     - probe: local clock trees, leaves of 12 within 60 um, on place-7
     - 0.07 (flow)
     - 0
     - 0.05 (flow)
     - -
     - not run
     - -
     - ``clock_tree.rst``
   * - grt-11
     - probe: global route of cts-8
     - -0.125 (flow)
     - -
     - -
     - 0
     - not run
     - -
     - ``clock_tree.rst``
   * - route-6
     - ``make signoff`` from a clean checkout of 9fad375 (stock 64 router iterations), stopped by hand in the router's eleventh iteration
     - -
     - -
     - -
     - 0
     - 2,405 router
     - -
     - ``routing.rst``
   * - grt-12
     - probe: met1 adjustment 0.35 on route-6's tree, stopped in the incremental reroute after repair
     - -
     - -
     - -
     - 156 (first estimate)
     - not run
     - -
     - ``routing.rst``
   * - route-7
     - ``make signoff`` from a clean checkout of 5388456, uninterrupted: the rebuild's placement and tree, global route without overflow, ten router iterations, no ECO
     - -1.803 (sign-off)
     - -1.99 (sign-off)
     - 0.058 (sign-off, ff)
     - 0
     - 2,405 router, 404 deck
     - 2,314,260
     - ``routing.rst``
   * - signoff-5
     - ``make signoff``'s own sign-off run on route-7: SIGNOFF OPEN, 21 passed, 8 open, every miss listed
     - -1.803
     - -1.99
     - 0.058
     - -
     - 404
     - 2,314,260
     - ``signoff.rst``
   * - signoff-6
     - sign-off again on route-7 with ``--record``, the record rows removed from the pending list: SIGNOFF OPEN, 21 passed, 7 open, record written
     - -1.803
     - -1.99
     - 0.058
     - -
     - 404
     - 2,314,260
     - ``signoff.rst``
   * - route-8
     - probe: three router iterations on grt-11 (local clock trees), three threads, stopped
     - -
     - -
     - -
     - 0
     - 107,570 router
     - -
     - ``clock_tree.rst``
   * - place-9
     - probe: synthesis with the syndrome units in mux2 and mux4 cells (29,338 cells), placed on a core sized from it (4,094.00 x 1,169.60 um)
     - -1.68 (estimate with the platform's layer RC)
     - -94.1
     - -
     - -
     - not run
     - -
     - ``routing.rst``, Fourth pass
   * - grt-14
     - probe: global route of place-9 with adjustments 0.2, 0.1, 0.05, 0.05; met1 30.0%, met2 22.3%, met3 23.7%, met4 4.5%, 4.60 m; stopped in its timing repair
     - -
     - -
     - -
     - 0
     - not run
     - -
     - ``routing.rst``, Fourth pass
   * - cts-9
     - probe: tree only, spine of clkinv_16, inverters copied by the flow, on place-7; insertion 6.304 ns and skew 0.681 ns at ss with placement parasitics
     - -
     - -
     - -
     - -
     - not run
     - -
     - ``clock_tree.rst``, Fourth pass
   * - cts-10
     - probe: tree only, spine, trunk dont_touch, on place-7; insertion 5.160 ns and skew 0.809 ns at ss with placement parasitics
     - -
     - -
     - -
     - -
     - not run
     - -
     - ``clock_tree.rst``, Fourth pass
   * - cts-11
     - probe: tree only, as cts-10, upper fanout 12; insertion 5.313 ns and skew 0.781 ns at ss with placement parasitics
     - -
     - -
     - -
     - -
     - not run
     - -
     - ``clock_tree.rst``, Fourth pass
   * - cts-12
     - probe: tree only, as cts-10, eight columns; insertion 5.171 ns and skew 0.787 ns at ss with placement parasitics
     - -
     - -
     - -
     - -
     - not run
     - -
     - ``clock_tree.rst``, Fourth pass
   * - cts-13
     - probe: tree only, as cts-10, leaf span 120 um; insertion 5.346 ns and skew 0.955 ns at ss with placement parasitics
     - -
     - -
     - -
     - -
     - not run
     - -
     - ``clock_tree.rst``, Fourth pass
   * - cts-14
     - probe: tree only, as cts-10, parts limited to 500 um; insertion 5.847 ns and skew 0.619 ns at ss with placement parasitics
     - -
     - -
     - -
     - -
     - not run
     - -
     - ``clock_tree.rst``, Fourth pass
   * - cts-15
     - probe: tree only, split trunk of clkbuf_16 on place-9; insertion 6.747 ns and skew 1.047 ns at ss with placement parasitics
     - -
     - -
     - -
     - -
     - not run
     - -
     - ``clock_tree.rst``, Fourth pass
   * - cts-16
     - probe: tree only, spine on place-9; insertion 5.385 ns and skew 0.993 ns at ss with placement parasitics
     - -
     - -
     - -
     - -
     - not run
     - -
     - ``clock_tree.rst``, Fourth pass
   * - cts-17
     - probe: tree only, spine, taps by side of the state row, on place-9; insertion 5.151 ns and skew 0.641 ns at ss with placement parasitics
     - -
     - -
     - -
     - -
     - not run
     - -
     - ``clock_tree.rst``, Fourth pass
   * - cts-18
     - probe: tree only, as cts-17, fixed balancing target; insertion 4.941 ns and skew 0.721 ns at ss with placement parasitics
     - -
     - -
     - -
     - -
     - not run
     - -
     - ``clock_tree.rst``, Fourth pass
   * - cts-19
     - probe: tree only, as cts-18 with the tree builder's local trees; insertion 5.268 ns and skew 0.879 ns at ss with placement parasitics
     - -
     - -
     - -
     - -
     - not run
     - -
     - ``clock_tree.rst``, Fourth pass
   * - grt-13
     - probe: global route of cts-10 with diode-only antenna repair; trunk rule on 567 nets, 6.62 m
     - -
     - -
     - -
     - 0
     - not run
     - -
     - ``clock_tree.rst``
   * - ci-1
     - CI of commit 003857b in a clone, four threads, flow through global placement: 1,073 s, every step passed
     - -
     - -
     - -
     - -
     - -
     - -
     - ``README.rst``
   * - ci-2
     - CI of commit f4495f3 in a clone, four threads: 1,230 s, every step passed
     - -
     - -
     - -
     - -
     - -
     - -
     - ``README.rst``
   * - route-9
     - ``make signoff`` of c51ec0f in a fresh clone, moved to db1fa93 before the clock tree: multiplexer cells, fitted layer RC, spine trunk, local trees, router without a cap (converged in ten iterations), ECO on
     - -1.402
     - -1.47
     - 0.075
     - 0
     - 906 (m3.6) and 2 (m2.1)
     - 2,340,746
     - ``signoff.rst``, Fourth pass
   * - signoff-7
     - ``make signoff``'s own sign-off run on route-9: SIGNOFF FAIL, 19 passed, failed grid, ir, lvs (stale row), clocks (stale rows), record
     - -1.402
     - -1.47
     - 0.075
     - -
     - 908
     - 2,340,746
     - ``signoff.rst``, Fourth pass
   * - route-10
     - ``make signoff`` with the output stage fenced, in a clone that took the later commits (the fence lifted after global placement, the supply fix) during placement and the clock tree; killed by a machine restart after detailed routing converged (50,877 violations after the first iteration, 0 after the eighth)
     - 0.001
     - 0
     - -0.013
     - 0
     - not run
     - -
     - ``routing.rst``, Fifth pass
   * - ci-3
     - CI of commit 87de131 in a clone, three threads on the CPUs left beside route-11: 2,842 s, every step passed
     - -
     - -
     - -
     - -
     - -
     - -
     - ``README.rst``
   * - ci-4
     - CI of commit 7fd7c64 in a clone, three threads on the CPUs left beside the release run: 2,756 s, every step passed
     - -
     - -
     - -
     - -
     - -
     - -
     - ``README.rst``
   * - ci-6
     - CI of commit 349810a in a clone with an empty ``HOME``, eight threads with the machine otherwise idle: 2,704 s, every step passed; global placement with the output stage's fence took 2,187 s of it
     - -
     - -
     - -
     - -
     - -
     - -
     - ``README.rst``
   * - route-11
     - ``make signoff`` of 87de131 in a fresh clone with ``build/`` empty: output stage fenced during global placement, ECO off, router converged in nine iterations and two antenna rounds
     - 0.373
     - 0
     - 0.044
     - 0
     - 0
     - 2,345,331
     - ``signoff.rst``, Fifth pass
   * - signoff-8
     - ``make signoff``'s own sign-off run on route-11: SIGNOFF FAIL, 21 passed, failed routing, drc, lvs and slack (stale rows), clocks (hclk port skew and stale rows), record; open antenna, electrical
     - 0.373
     - 0
     - 0.044
     - -
     - 0
     - 2,345,331
     - ``signoff.rst``, Fifth pass
   * - eco-1
     - ``flow/eco.tcl`` with ``ROUTE_ECO=1`` on route-11's routed database, in an OpenROAD session of its own (three threads): read 153 slew and 7 capacitance misses, repaired 301 cells and stopped in detailed routing with DRT-1010 (non-orthogonal wires on ``out_data[54]`` and a clock leaf net)
     - 0.37
     - 0
     - -0.01
     - -
     - not run
     - -
     - ``routing.rst``, Fifth pass
   * - record-2
     - ``signoff run --record --only size,placement,routing,power,slack,exceptions,constrained`` on route-11, which wrote ``signoff.csv``
     - 0.373
     - 0
     - 0.044
     - -
     - -
     - 2,345,331
     - ``signoff.rst``, Fifth pass
   * - route-12
     - Release run: ``make signoff NUM_CORES=12 FLOW_CPUS=0-11`` on a clean checkout of commit 8bcc0cf (release 1.0) with ``build/`` empty; every sign-off figure equals route-11's but the RTL simulation's run time
     - 0.373
     - 0
     - 0.044
     - 0
     - 0
     - 2,345,331
     - ``signoff.rst``, Release run
   * - signoff-9
     - The release run's own sign-off run on route-12: SIGNOFF OPEN, 27 passed, open antenna, clocks (hclk port skew), electrical
     - 0.373
     - 0
     - 0.044
     - -
     - 0
     - 2,345,331
     - ``signoff.rst``, Release run
   * - route-13
     - Restart from route-12's placement on six threads: the ``hclk`` spine in the clock-tree stage, delay cells kept out of the global-route stage; routed clean in eight iterations
     - -3.821
     - -3.821
     - 0.041
     - 0
     - 0
     - 2,346,609
     - ``signoff.rst``, Sixth pass
   * - signoff-10
     - Sign-off of route-13: SIGNOFF FAIL, 24 passed, failed slack (one input path round a channel SRAM), clocks (the stale ``hclk`` port-skew row), record; open antenna (2 nets), electrical (9 slew and 8 capacitance pins at ss)
     - -3.821
     - -3.821
     - 0.041
     - -
     - 0
     - 2,346,609
     - ``signoff.rst``, Sixth pass
   * - eco-2
     - ``make eco`` on route-12's routed database (six threads), with the old wires of 241 rule nets copied back after the router dropped their segments; sign-off of electrical, slack, routing, DRC, LVS, antenna and clocks only: 41 slew and 3 capacitance pins at ss, 1 antenna net, routing and LVS shorts
     - -0.070
     - -0.164
     - 0.091
     - -
     - 54
     - -
     - ``routing.rst``, Sixth pass
   * - eco-3
     - ``make eco`` with every rule net rerouted, on route-13's routed database; stopped in detailed routing to free its threads
     - -
     - -
     - -
     - -
     - not run
     - -
     - ``routing.rst``, Sixth pass
   * - eco-4
     - ``make eco`` of commit 2114209 on route-13's routed database (eight threads, 55 minutes), then fill and finish; sign-off of electrical, slack, routing, DRC, LVS, antenna and clocks only: routing, DRC and LVS clean, 17 slew and 6 capacitance pins at ss, 1 antenna net, setup missed on four endpoints and hold on two scan inputs
     - -0.174
     - -0.418
     - -0.013
     - -
     - 0
     - -
     - ``routing.rst``, Sixth pass
   * - route-14
     - Restart from route-13's clock-tree database on eight threads with commit 2114209: delay cells kept out of global routing's slew repair only, a third antenna round after detailed routing; routed clean in seven iterations, no antenna net left
     - 0.365
     - 0
     - 0.052
     - 0
     - 0
     - 2,346,157
     - ``signoff.rst``, Sixth pass
   * - signoff-11
     - Sign-off of route-14: SIGNOFF FAIL, 26 passed, failed antenna and clocks (both stale pending rows: no antenna net, ``hclk`` port registers within 0.168 ns at ss); open electrical (22 slew and 4 capacitance pins at ss)
     - 0.365
     - 0
     - 0.052
     - -
     - 0
     - 2,346,157
     - ``signoff.rst``, Sixth pass
   * - gp-s8-1
     - Global placement alone from the release run's ``3_2_place_iop.odb``, three threads, committed settings: 1,720 s, of which ``repair_design`` in the two timing-driven iterations took 1,538 s; database equal to the release run's
     - -
     - -
     - -
     - -
     - -
     - -
     - ``placement.rst``, Global placement run time
   * - gp-s8-2
     - As gp-s8-1 with ``scan_en`` split behind 108 buffers before global placement: 439 s; continued through placement repair (334 s) and detailed placement
     - -0.208
     - -0.254
     - -0.288
     - -
     - not run
     - 2,307,512
     - ``placement.rst``, Global placement run time
   * - gp-s8-3
     - CI of the working tree after gp-s8-2 (the split with its buffer beside the port) in the same clone with ``build/flow`` empty, three threads on CPUs 8 to 10: 1,830 s, every step passed; global placement 1,014 s of it, its ``3_3_place_gp`` stage 447 s
     - -
     - -
     - -
     - -
     - -
     - -
     - ``placement.rst``, Global placement run time
   * - grt-e1
     - Global route alone on ``route-14``'s clock-tree database, state macros 0.8 um above a grid line as built, two threads: no overflow, 12 read data nets with guides over 100 um past their span
     - -
     - -
     - -
     - 0
     - -
     - -
     - ``routing.rst``, Eighth pass
   * - grt-e2
     - As grt-e1 with the state macros 0.2 um lower (0.6 um above the line): no overflow, no read data net over 100 um past its span, 5,427 more met2 tracks
     - -
     - -
     - -
     - 0
     - -
     - -
     - ``routing.rst``, Eighth pass
   * - el-1
     - From the release run's first floorplan stage with the macros 0.6 um above the line, the strip cleared after global placement, pin buffers and ``CAP_MARGIN`` 30, four threads, to global route. A first try with a placement blockage over the strip diverged in global placement (GPL-0305). Global route's own figures; its detailed route was stopped when the release run started
     - -0.325
     - -2.2
     - -0.064
     - 0
     - not run
     - -
     - ``routing.rst``, Eighth pass
   * - cts-s8-1 to cts-s8-6
     - Clock tree stage on ``route-14``'s placement with a gate copy for every cluster of leaf buffers; best ``cts-s8-6`` at 4.892 ns insertion and 0.424 ns skew at ss with placement parasitics, against 4.980 and 0.697 for ``route-14``'s tree read the same way
     - -
     - -
     - -
     - -
     - -
     - -
     - ``clock_tree.rst``, Seventh pass
   * - grt-s8-3, grt-s8-6
     - Global route of cts-s8-3 and cts-s8-6, four threads: ``core_clk`` 5.617 and 5.705 ns, skew 1.062 and 1.055 ns at ss with global-route parasitics, against 5.784 and 1.300 for ``route-14``; not taken into the flow
     - -0.128, -0.228
     - -0.818, -1.183
     - +0.169, +0.241
     - 0
     - not run
     - -
     - ``clock_tree.rst``, Seventh pass
   * - grt-s8-0 to grt-s8-5
     - Global routes of ``route-14``'s clock-tree database for the trunk's layers: bare (219 trunk guides on met1 and met2 away from pins), trunk first with held tracks (0), rule on (overflow, stopped), drawn spine (117), and the whole stage with the trunk first (``grt-s8-5``, 120 guides after the hook against 274)
     - -0.065
     - -0.182
     - +0.024
     - 0
     - not run
     - -
     - ``routing.rst``, Seventh pass
   * - route-s8-1
     - Detailed route of grt-s8-5, stopped after two iterations as set: 63,267 violations after the first against ``route-14``'s 49,531, 34,307 after the second
     - -
     - -
     - -
     - -
     - not run
     - -
     - ``routing.rst``, Seventh pass
   * - route-14c
     - ``make signoff NUM_CORES=12 FLOW_CPUS=0-11`` on a clean checkout of 19c96b9 (release 1.1), 2 h 13 min: SIGNOFF OPEN, 29 passed, open electrical, lock passed; every figure equal to route-14's and signoff-11's. Its build folder was not kept
     - 0.365
     - 0
     - 0.052
     - 0
     - 0
     - 2,346,157
     - ``signoff.rst``, Sixth pass; ``doc/release.rst``
   * - handoff-3
     - ``make handoff`` and ``make handoff-spoil`` on route-14's final database with 19c96b9's hand-off scripts, two threads, 14 min: every view check passes, the model check at ss, tt and ff (527 figures each), and 6 of 6 spoiled views caught
     - -
     - -
     - -
     - -
     - -
     - -
     - ``doc/release.rst``, Release 1.1
   * - route-s8-6
     - Detailed route of grt-s8-6, three antenna rounds, no violation and no antenna net left; extracted in a session of its own: ``core_clk`` 4.700 ns and 0.645 ns at ss with 25 tree pins over 0.5 ns, 22 slew and 5 capacitance pins
     - 0.26
     - -
     - 0.01
     - -
     - not run
     - -
     - ``clock_tree.rst``, Seventh pass
   * - route-15
     - ``make signoff NUM_CORES=12 FLOW_CPUS=0-11`` on a clean checkout of 1e2240e (the electrical fixes, the ``scan_en`` split, the trunk-first route off): flow 2 h 12 min, global placement 6 min, detailed routing 71 min, 3 antenna nets left
     - -0.085
     - -0.085
     - 0.017
     - 0
     - 0
     - 2,360,779
     - ``signoff.rst``, Seventh pass
   * - signoff-12
     - Sign-off of route-15: SIGNOFF FAIL, 25 passed; failed antenna (3 nets), slack (setup -0.085 ns at ss), clocks (9 register clock pins over 150 ps at tt), electrical (39 slew pins at ss, 24 of them write mask pins behind lifted tie cells; the capacitance pins are gone, so their pending row failed as stale) and record; lock passed
     - -
     - -
     - -
     - -
     - -
     - -
     - ``signoff.rst``, Seventh pass
   * - ci-7
     - ``.ci/run`` on a clean clone of 5c720b1 (main after release 1.1, with the ``scan_en`` split and the tie-cell fix), empty HOME, ``NUM_CORES=8`` on CPUs 0 to 7 beside the end of route-15's sign-off: all 8 steps pass in 1,370 s, global placement 804 s of it with the ``3_3_place_gp`` stage at 369 s, function sign-off 240 s, early check 210 s; 376 cells lifted out of the strip
     - -
     - -
     - -
     - -
     - -
     - -
     - ``README.rst``, Building and testing
   * - route-16
     - ``make signoff NUM_CORES=7 FLOW_CPUS=0-6`` on a clean checkout of 3fc7e3a (main with the tie-cell fix); stopped in global routing after 36 minutes to give its threads to ``route-17``, which carries a fix for each of ``route-15``'s misses
     - -
     - -
     - -
     - -
     - not run
     - -
     - ``signoff.rst``, Eighth pass
   * - record-3
     - ``signoff run --record --only size,placement,routing,power,slack,exceptions,constrained`` on ``route-15``'s build, which wrote ``signoff.csv`` from its figures (setup -0.085 ns, cell area 647,427 um2, wire 4.54 m, 1,556 excepted endpoints)
     - -0.085
     - -
     - 0.017
     - -
     - -
     - 2,360,779
     - ``signoff.rst``, Eighth pass
   * - gp-s9-1
     - Global placement alone from ``route-15``'s ``3_2_place_iop.odb``, four threads, with timing-driven net weights of up to 5 on 20% of the nets: every cell placed where ``route-15`` placed it
     - -
     - -
     - -
     - -
     - -
     - -
     - ``placement.rst``, Timing-driven weights
   * - gp-s9-2
     - As gp-s9-1 with the committed weights and the placer's timing debug output, stopped after the first timing-driven iteration: weighted nets' slacks from +0.044 ns, read port nets at +1.63 ns, the worst slack of -12.5 ns on a net that the output does not list
     - -
     - -
     - -
     - -
     - -
     - -
     - ``placement.rst``, Timing-driven weights
   * - cts-s9-2
     - Tree stage of commit 3120142 (early clock for the read row registers, leaf splitting on ``hclk``'s trees) from ``route-15``'s placed database, three threads: 16 registers on 9 early leaves, 1 ``hclk`` leaf split; 15 setup endpoints for repair against 100 on ``route-15``, 132 hold buffers
     - 0.01
     - -
     - 0.05
     - -
     - -
     - -
     - ``clock_tree.rst``, Eighth pass
   * - route-17
     - ``make signoff NUM_CORES=12 FLOW_CPUS=0-11`` on a clean checkout of 3120142: stopped in the global-route stage's hook with ``EST-0104 inconsistent parasitics state`` when the final slew repair started after the antenna round; the stage's own timing repair had left -0.112 ns against -0.442 ns on ``route-15``
     - -0.112
     - -
     - 0.020
     - -
     - not run
     - -
     - ``routing.rst``, Ninth pass
   * - route-17b
     - route-17 continued from its clock-tree database at eeaa84e, the repair ahead of the incremental route: stopped with the same error
     - -
     - -
     - -
     - -
     - not run
     - -
     - ``routing.rst``, Ninth pass
   * - rsr-1, rsr-3
     - ``flow/route_slew_repair.tcl`` alone on ``route-15``'s ``5_1_grt.odb``, eight threads: slew pins at the estimate 56 to 23, setup -0.58 to -0.10 ns, hold -0.02 to +0.05 ns, 34 SRAM input drivers upsized (rsr-1 without the timing repair and upsizing: 30 pins, -0.89 ns)
     - -0.10
     - -
     - 0.05
     - -
     - -
     - -
     - ``routing.rst``, Ninth pass
   * - clk-s9-1
     - OpenSTA on the routed databases of ``route-14`` and ``route-15`` with their sign-off SPEFs at ss, one thread: latest and earliest clock paths of both clocks stage by stage, and stage delay fits for the budget
     - -
     - -
     - -
     - -
     - -
     - -
     - ``clock_tree.rst``, Eighth pass
   * - trk-s9-0, trk-s9-2
     - The trunk's 535 nets routed alone on ``route-15``'s global route, every other signal net removed, one thread; the trunk report's walk finds 308 trunk nets there and 218 wires beyond pin access as placed, 234 with the 2,197 trunk cells padded by two sites a side
     - -
     - -
     - -
     - -
     - -
     - -
     - ``routing.rst``, Ninth pass
   * - trk-s9-via
     - As trk-s9-0 with vias allowed inside the pins, from li1 to met2 and from li1 to met1: the router found no access point for the clock gates' clock pins (DRT-0073) either way
     - -
     - -
     - -
     - -
     - not run
     - -
     - ``routing.rst``, Ninth pass
   * - trk-s9-fewer
     - Tree stage from ``route-15``'s placement with 24 registers a leaf and 16 loads a level (482 trunk nets against 535), its global route, and the trunk routed alone: stopped on ``ORD-2008 unknown master term type`` before routing
     - -
     - -
     - -
     - -
     - not run
     - -
     - ``routing.rst``, Ninth pass
   * - route-s9-1
     - ``cts-s9-2``'s tree routed with ``TRUNK_ROUTE_FIRST=1`` on three threads: global routing left 11 overflows, so its incremental pass needed ``-allow_congestion`` too; detailed routing from 73,021 violations to 73 in fourteen iterations (three hours), stopped there as it no longer converged; no routed database
     - -
     - -
     - -
     - 11
     - not run
     - -
     - ``routing.rst``, Ninth pass
   * - route-18
     - Release run of release 1.2: ``make signoff NUM_CORES=12 FLOW_CPUS=0-11`` on a clean checkout of f7de397 with ``build/`` empty: flow 2 h 3 min, detailed routing 67 min with four antenna rounds (143, 9, 3, none), all in 2 h 37 min
     - 0.433
     - 0
     - 0.073
     - 0
     - 0
     - 2,355,259
     - ``signoff.rst``, Eighth pass
   * - signoff-13
     - Sign-off of route-18 in its ``make signoff``: SIGNOFF FAIL, 29 passed, failed only record (setup, wire length and excepted endpoints against ``route-15``'s record); lock passed
     - -
     - -
     - -
     - -
     - 0
     - -
     - ``signoff.rst``, Eighth pass
   * - record-4
     - ``signoff run --record --only size,placement,routing,power,slack,exceptions,constrained`` on route-18's build, which wrote ``signoff.csv`` (commit 709c3ed)
     - 0.433
     - -
     - 0.073
     - -
     - -
     - 2,355,259
     - ``signoff.rst``, Eighth pass
   * - signoff-14
     - ``signoff run`` of commit 709c3ed on route-18's build, ten threads, output folder of its own: SIGNOFF PASS, 30 passed, record within every tolerance
     - -
     - -
     - -
     - -
     - -
     - -
     - ``signoff.rst``, Eighth pass
   * - handoff-4
     - ``make handoff`` and ``make handoff-spoil`` on route-18's own database, two threads: every view's check passes, model differences up to 0.108 ns on ``out_ready`` setup, 6 of 6 spoils caught
     - -
     - -
     - -
     - -
     - -
     - -
     - ``doc/release.rst``, Release 1.2
   * - ci-8
     - ``.ci/run`` on a clean clone of f7de397 with the steps in parallel, empty HOME, ``NUM_CORES=8`` on CPUs 0 to 7 beside signoff-13: all 8 steps pass in 963 s, synthesis to global placement 781 s with the function sign-off (210 s) beside it, early check 157 s beside the other two
     - -
     - -
     - -
     - -
     - -
     - -
     - ``README.rst``, Building and testing
   * - cts-s9-3 to cts-s9-5
     - Tree stage from ``route-15``'s placement on six threads: the early leaves on the branch net (as f7de397), below a copy of the branch driver, and below the copy behind one ``clkbuf_8``; the last takes the leaves off the branch nets with the read row registers 0.63 ns ahead, and 17 tree pins over 0.5 ns at ss against 35, at placement estimates
     - 0.01
     - 0
     - 0.05
     - -
     - -
     - -
     - ``clock_tree.rst``, Eighth pass
   * - syn-band and syn-band-merged
     - Synthesis only, two threads, with the read rows copied for each band of 16 row bits in the syndrome array: 6,106 flip-flops and 31,593 cells against 6,002 and 31,398, every read port mux4 steered by its own band's copy. Without the ``keep`` step the copies merge (6,058 flip-flops)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``read_port.rst``
   * - route-19
     - clean ``make signoff NUM_CORES=12 FLOW_CPUS=0-11`` of 7269931 (main with ``cts-s9-5``): detailed routing reached no violation in 44 minutes, and the first antenna round after it stopped on GRT-0183 (heap underflow in the global router, right after it took the rule off ``clock_tap_2_net``). No database was written; global route read by the clock report: ``core_clk`` 6.298 ns and 1.715 ns at ss
     - -
     - -
     - -
     - -
     - 0 (router)
     - -
     - ``signoff.rst``, Ninth pass
   * - route-20
     - clean ``make signoff NUM_CORES=12 FLOW_CPUS=0-11`` of 2bffa44 (release 1.3: release 1.2's flow with ``route-18``'s recorded figures): ``signoff-15`` SIGNOFF PASS, 30 passed, every figure equal to ``signoff-13``'s; layout checks as ``route-18``
     - 0.433
     - 0
     - 0.073
     - -
     - 0
     - 2,355,259
     - ``signoff.rst``, Ninth pass
   * - held-s10-1 and held-s10-2
     - ``route-18``'s tree, one thread: the two spine nets routed alone on met3 and met4 under the trunk rule (no violation, no met1 or met2 run), then all 535 trunk nets alone (no violation after six iterations, 115.6 mm on met3 and met4; the trunk report passes with no problem)
     - -
     - -
     - -
     - -
     - 0
     - -
     - ``routing.rst``, Tenth pass
   * - a1
     - global route from ``route-18``'s tree with ``clock_spine_1_net`` and ``clock_spine_2_net`` held: ``core_clk`` 5.089 ns and 1.225 ns at ss, no tree pin over 0.5 ns at tt; ``hclk``'s spine lost met3 room (4.196 ns)
     - -
     - -
     - -
     - allowed
     - -
     - -
     - ``clock_tree.rst``, Ninth pass
   * - a2
     - global route from ``route-18``'s tree with both clocks' root and spine nets held: ``core_clk`` 4.843 ns and 1.285 ns, ``hclk`` 3.324 ns and 0.646 ns at ss, none over 0.5 ns at tt
     - -0.28 (read again with the held nets loaded, tenth pass; -0.45 read without their wire)
     - -
     - -
     - allowed
     - -
     - -
     - ``clock_tree.rst``, Ninth pass
   * - c1
     - tree stage and global route from ``route-18``'s placement with group spans (250 um), eight drivers a tap, level spans (120 um) and ten registers a leaf: 14,674 tree pins, ``core_clk`` 6.881 ns and 1.760 ns at ss
     - -
     - -
     - -
     - allowed
     - -
     - -
     - ``clock_tree.rst``, Ninth pass
   * - b1
     - floorplan to global route of ``route-18``'s netlist with the macro rows, fence and stream pins 400 um west: 3,945 overflowed gcells, stopped in the stage's repair; its first start stopped on FLW-0941 (a ``bufbuf_16`` port buffer)
     - -
     - -
     - -
     - 3,945
     - -
     - -
     - ``clock_tree.rst``, Ninth pass
   * - t1 and t4
     - global-route stage from ``route-18``'s tree with 535, 533 and 449 trunk nets held: each stopped in ``pin_access`` on a crash in ``dbITerm::setAccessPoint``
     - -
     - -
     - -
     - -
     - -
     - -
     - ``routing.rst``, Tenth pass
   * - x1
     - synthesis to global route with the read port's band copies and no early clock, four threads: read port +0.031 ns with three select buffers, ``core_clk`` 5.564 ns and 0.964 ns at ss at global route
     - -0.04
     - -
     - -
     - allowed
     - -
     - -
     - ``read_port.rst``
   * - fn-s10-1
     - ``make function`` of main with the band copies, three threads: design, bench (16 items), coverage and mutants pass
     - -
     - -
     - -
     - -
     - -
     - -
     - ``read_port.rst``
   * - xa
     - global route from ``x1``'s tree with both clocks' root and spine nets held: ``core_clk`` 4.771 ns and 1.099 ns at ss, none over 0.5 ns at tt; read again with the held nets loaded (tenth pass), read port -0.035 ns and output stage -0.29 ns, where the ninth pass read -0.210 and -0.46 ns without their wire; first detailed-route start stopped on DRT-0218 (the held routes ran again in that stage), restarted; the machine's restart ended that route in its first antenna round. Routed again from its global route on eight threads (tenth pass): the router reached no violation and five antenna rounds (334, 43, 27, 17 and 8 diodes) left no antenna net in 2 h 26 min, and the release of the held nets then stopped on ``core_clk_root lost its wiring``, so no routed database was written
     - -0.29
     - -
     - -
     - allowed
     - none at the end of the stage
     - -
     - ``clock_tree.rst``, Ninth and Tenth passes
   * - handoff-5
     - ``make handoff`` and ``make handoff-spoil`` on ``route-20``'s database, two threads: every view passes with ``handoff-4``'s figures, 6 of 6 spoils caught
     - -
     - -
     - -
     - -
     - -
     - -
     - ``doc/release.rst``, Release 1.3
   * - ci-9
     - ``.ci/run`` on a clean clone of 3b303e7 (main with the band copies), empty HOME, ``NUM_CORES=8`` on six CPUs beside ``signoff-15``: all 8 steps pass in 1,189 s, synthesis to global placement 979 s with the function sign-off (320 s) beside it
     - -
     - -
     - -
     - -
     - -
     - -
     - ``README.rst``, Building and testing
   * - c2
     - tree stage from ``route-18``'s placement with only the clock gates' parts held to 250 um, eight drivers a tap, level spans and ten registers a leaf: ended in the stage's hold repair (419 hold buffers) without a status; not traced, not run again
     - -
     - -
     - -
     - -
     - -
     - -
     - ``clock_tree.rst``, Ninth pass
   * - tf1
     - trunk first (``TRUNK_ROUTE_FIRST=1``) from ``route-20``'s tree through main's route stages (7f6fb5f), seven threads: global route with no overflow, detailed routing 67,556 to 0 in fifteen iterations, five antenna rounds (246, 45, 6, 2, 1 diodes) to none, 2 h 59 min; trunk report 1,320 wires outside the rule against 1,446, every spine net on met3 and met4; ``core_clk`` 4.551 ns and 0.843 ns with 11 pins over 0.5 ns at ss, ``hclk`` 3.178 ns and 0.321 ns (probe extraction, which reads ``route-20`` as sign-off does)
     - +0.19
     - 0.00
     - +0.01
     - none
     - 0
     - -
     - ``routing.rst``, Eleventh pass
   * - xr
     - the clock rebalance in the detailed-route stage's set-up on ``xa``'s global route, four threads: stopped on reading an arrival before the timing graph existed (segmentation fault), then on the global router's incremental start after a net had been destroyed (segmentation fault), then on the format of its last report; its fourth start rebalanced (86 and 3 stages in two rounds) and the resizer then stopped on EST-0104, so the rebalance moved to the end of the global-route stage
     - -
     - -
     - -
     - -
     - -
     - -
     - ``clock_tree.rst``, Tenth pass
   * - xb
     - ``xa``'s global route with the clock rebalance (86, 3 and 0 stages in three rounds) and its antenna round, eight threads: ``core_clk`` 4.121 ns and 0.759 ns at ss, 21 pins over 0.5 ns at ss and none at tt, ``hclk`` 2.915 ns and 0.137 ns, read port +0.438 ns, at global route; the detailed-route stage's repair took setup from -0.30 to +0.02 ns on its estimates, its router went 52,163 to 0 in twelve iterations, three antenna rounds (313, 38, 3 diodes) left none, and the held nets were released with their own wiring, 1 h 23 min; routed, with the kit's extraction: ``core_clk`` 4.254 ns and 0.752 ns at ss with no tree pin over 0.5 ns, ``hclk`` 3.148 ns and 0.375 ns, every spine net on met3 and met4, 1,285 trunk wires outside the rule on 456 trunk nets; sign-off on its build (``so-xb``, not a clean run): setup +0.805 ns and hold +0.080 ns, routing, DRC, LVS and antenna clean, no clock-tree pin over 0.5 ns at any corner; failed electrical (``hrdata[19]`` at 1.181 ns against 1.0 ns), the gate-level steps (three added nets named as their stages) and record
     - +0.805
     - 0.00
     - +0.080
     - none
     - 0
     - -
     - ``clock_tree.rst``, Tenth pass
   * - xg
     - main's global-route stage (d8e5af9) from ``x1``'s tree with the held spines and the rebalance at the end of the stage's own session, seven threads: the rounds read the channel memory's ``clk0`` 0.93 ns later than a fresh session does, aimed at 4.558 ns and left ``core_clk`` at 4.887 ns and 1.447 ns with 29 pins over 0.5 ns at ss; the rebalance moved to a session of its own
     - -0.07
     - -
     - -
     - none
     - -
     - -
     - ``clock_tree.rst``, Tenth pass

   * - route-21
     - candidate for the next release: ``make signoff NUM_CORES=12 FLOW_CPUS=0-11`` on a clean checkout of fc29169 (held spines and rebalance on by default), ``build/`` empty, from 12:59; 543ed45, which changes only ``flow/clock_rebalance.tcl``, was pulled into the checkout while the run was in the global-route stage, before the rebalance session read that file. Rebalance 83, 4 and 3 stages in three rounds, branch ends 3.662 to 4.168 ns at global route; detailed routing 54,109 to 0 in ten iterations, three antenna rounds (228, 36, 5 diodes) to none, the held nets released with their wiring; detailed-route stage 1 h 15 min. Sign-off (``signoff-16``): **SIGNOFF FAIL ldpc_decoder: 29 passed; failed: record** (its figures are ``route-20``'s: setup 0.761 against 0.433 ns, excepted endpoints 1,554 against 1,586); setup +0.761 ns, hold +0.048 ns, power 120.45 mW, 31,585 synthesized cells. Read with the probe extraction beside it: ``core_clk`` 4.281 ns and 0.776 ns at ss with no tree pin over 0.5 ns, 1.570 ns and 0.329 ns at ff, ``hclk`` 3.162 ns and 0.380 ns; trunk report 1,313 wires outside the rule on 457 trunk nets, every spine net on met3 and met4
     - +0.761
     - 0.00
     - +0.048
     - none
     - 0
     - -
     - ``clock_tree.rst``, Tenth pass
   * - record-5
     - ``signoff run --record --only size,placement,routing,power,slack,exceptions,constrained -j 8`` on ``route-21``'s build, in a checkout of main at 756c7da; wrote its 13 figures to ``runs/signoff.csv`` (commit 08ffecb)
     - +0.761
     - 0.00
     - +0.048
     - -
     - -
     - -
     - ``signoff.rst``, Tenth pass
   * - route-22
     - release run of release 1.4: ``make signoff NUM_CORES=12 FLOW_CPUS=0-11`` on a clean checkout of 08ffecb, ``build/`` empty, from 16:30; flow 2 h 16 min; the rebalance's and the detailed router's counts equal ``route-21``'s, and the final netlist and DEF are byte for byte ``route-21``'s. Sign-off (``signoff-17``): **SIGNOFF PASS ldpc_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults**; setup +0.761 ns, hold +0.048 ns. Layout checks: ``core_clk`` 4.281 ns and 0.776 ns at ss (fail), no clock-tree pin over 0.5 ns at any corner, ``hclk`` passes; trunk report 1,313 wires (fail); scan shift 8 of 8 chains (6,101 flops) and four-state pass
     - +0.761
     - 0.00
     - +0.048
     - none
     - 0
     - 2,356,265
     - ``signoff.rst``, Tenth pass
   * - p1
     - ``route-21``'s global placement with the output port stages (127 stages on 33 ports) through main's resize, placement, tree and global route, then the windowed rebalance (held nets at 0.158 fF/um, window 0.40 ns, three rounds), three threads: port report passes at global route (worst output 0.116 ns against 0.848 ns on ``route-21``); ``core_clk`` 4.470 ns and 0.688 ns at ss read with the held nets at 0.158 fF/um (``route-21`` 4.420 and 0.756 ns); its detailed routing was stopped to aim the attempt again
     - -
     - -
     - -
     - none
     - -
     - -
     - ``clock_tree.rst``, Eleventh pass; ``routing.rst``, Twelfth pass
   * - p2
     - ``p1``'s global route rebalanced again, six rounds (two stages put on and taken off in each of rounds two to six) and the leaf round (62 stages ahead of 62 leaves), three threads: ``core_clk`` 4.427 ns and 0.684 ns at ss read the same way, one register beside an SRAM pin's stages left 0.68 ns early
     - -
     - -
     - -
     - none
     - -
     - -
     - ``clock_tree.rst``, Eleventh pass
   * - p3
     - ``p2``'s global route with the leaf round again, registers beside buffers included (14 stages, 76 in all): 4.427 ns and 0.479 ns at global route; detailed routing on eight threads, 52,554 to 0 violations, six antenna rounds (the last found 1); with the probe extraction: ``core_clk`` 4.280 ns and 0.522 ns at ss and 1.577 ns and 0.215 ns at ff, no tree pin over 0.5 ns at ss or ff, ``hclk`` 3.256 ns and 0.272 ns, setup +0.78 ns, hold +0.04 ns, two slew pins on one signal net (1.13 ns), 1,555 trunk wires, port report passes (worst output 0.145 ns). ``so-p3``, ``signoff run`` on its build: **SIGNOFF FAIL: 27 passed; failed: electrical (one net, 1.131 ns), record (1,558 excepted endpoints against 1,554)**; setup +0.811 ns, hold +0.077 ns, antenna, DRC and LVS clean; clock report on its parasitics 4.280 and 0.522 ns at ss, 0.306 ns at tt, 0.215 ns at ff, no tree pin over 0.5 ns at any corner
     - +0.811
     - -
     - +0.077
     - none
     - 0
     - -
     - ``clock_tree.rst``, Eleventh pass
   * - ci-10
     - CI of main at 38252fd (port stages on, skew attempt off) in a clean clone, empty HOME, eight CPUs: 8 passed, 0 failed in 954 s; synthesis to global placement 727 s with the function sign-off (231 s) beside it, the early check (208 s) beside the placed-design (63 s) and floorplan (18 s) checks
     - -
     - -
     - -
     - -
     - -
     - -
     - ``signoff.rst``, Tenth pass
   * - fn-s13
     - ``make function`` of main at 979a93a (the counter repair, the held-``hresetn`` phase in ``ahb_reset``), three threads: lock, design, bench (16 items), coverage and mutants pass; the same four mutants survive
     - -
     - -
     - -
     - -
     - -
     - -
     - ``function.rst``, Counter copy after a long register reset
   * - trk-cases
     - ``make trunk-report-cases`` on main at 08c3b6d: the repaired trunk report passes the good database and fails each of the four bad ones on its one fault; the earlier script passed all five; ``make trunk-report`` exits 2 with no database and on the ``met2_run`` and ``spacing`` databases
     - -
     - -
     - -
     - -
     - -
     - -
     - ``routing.rst``, Thirteenth pass
   * - route-23
     - layout of release 1.5: ``make signoff NUM_CORES=12 FLOW_CPUS=0-11`` on a clean checkout of 42e1360, ``build/`` empty, from 04:24; 08c3b6d and 979a93a (trunk report, recipes, CI, the bench phase and its run list; no flow input) were pulled into the checkout during synthesis, so the run is of 979a93a. Port stages 119 on 29 outputs; rebalance 62, 6 and 4 stages; detailed routing 54,396 to 0 violations in 19 iterations, six antenna rounds (159, 8, 1, 1, 2, 1 violations); flow 1 h 48 min. Sign-off (``signoff-18``): **SIGNOFF FAIL ldpc_decoder: 29 passed; failed: record** (1,560 excepted endpoints against 1,554); setup +0.616 ns, hold +0.064 ns. Layout checks: ``core_clk`` 4.437 ns and 0.737 ns at ss (fail), 9 tree pins over 0.5 ns at ss and 5 at tt (fail), ``hclk`` passes; trunk report 3,475 problems (fail); port report, scan shift 8 of 8 chains (6,102 flops) and four-state pass
     - +0.616
     - 0.00
     - +0.064
     - none
     - 0
     - 2,361,943
     - ``signoff.rst``, Eleventh pass; ``clock_tree.rst``, Twelfth pass; ``routing.rst``, Thirteenth pass
   * - record-6
     - ``signoff run --record --only size,placement,routing,power,slack,exceptions,constrained -j 8`` on ``route-23``'s build, in its checkout at 979a93a; wrote its 13 figures to ``runs/signoff.csv`` (commit 4a1c491)
     - +0.616
     - 0.00
     - +0.064
     - -
     - -
     - -
     - ``signoff.rst``, Eleventh pass
   * - signoff-19
     - sign-off of release 1.5: ``signoff run signoff/ldpc_decoder.toml -j 10 --out build/signoff/signoff19`` on ``route-23``'s build in a checkout of 4a1c491, 37 minutes with ``handoff-7`` beside it: **SIGNOFF PASS ldpc_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults**, the record check included; worst setup path ``update_rotation[0]`` to ``syndrome[552]``
     - +0.616
     - 0.00
     - +0.064
     - none
     - 0
     - 2,361,943
     - ``signoff.rst``, Eleventh pass
   * - handoff-7
     - ``make handoff`` and ``make handoff-spoil`` on ``route-23``'s database, four CPUs, 12 minutes: every view passes, models within 0.095, 0.047 and 0.034 ns of the block at ss, tt and ff, 6 of 6 spoiled views caught
     - -
     - -
     - -
     - -
     - -
     - -
     - ``doc/release.rst``, Release 1.5
   * - ci-11
     - CI of main at 979a93a in a clean clone, empty HOME, three CPUs beside ``route-23``'s flow: 9 passed, 0 failed in 949 s; synthesis to global placement 800 s with the function sign-off (432 s) beside it, the trunk report's cases 4 s
     - -
     - -
     - -
     - -
     - -
     - -
     - ``signoff.rst``, Eleventh pass

Area is the core's cell area with the macros (1,713,356 um2 of it) as the placer reports it, and for routed runs sign-off's cell area (563,827 um2) with the macros.
