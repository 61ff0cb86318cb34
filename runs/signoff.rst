First sign-off run
==================

``signoff-1`` is ``signoff run signoff/ldpc_decoder.toml -j 15 --record`` on the database of ``route-2``: the ``place-6`` placement, the ``cts-3`` clock tree, global route ``grt-4`` and two iterations of detailed routing, then fill cells and the merged GDS. Before the run, the net names of that database were made unique by ``flow/unique_names.tcl`` (180 nets that shared their names with their buffers), which the flow now runs after the clock tree. The project's layout checks ran on the same database and on sign-off's extracted parasitics.

The run ended with ``SIGNOFF FAIL ldpc_decoder (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical``, because its misses had not yet been listed in ``signoff/pending``. It took 27 minutes on 15 cores, most of it in DRC. It also wrote ``runs/signoff.csv``. ``signoff-2`` repeated the run on the same database with every miss listed, and ended with ``SIGNOFF OPEN ldpc_decoder (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults``. Its record check passed against ``runs/signoff.csv``, and its figures equal signoff-1's. Each check's line is in ``runs/signoff_verdict.txt``.

.. code-block:: text

   PASS  lock, design, size, bench, coverage, structure, crossings, mutants, grid, placement,
         macros, gatesim, parasitics, corners, power, constrained, exceptions, sdc, equiv, ir, rtl, goals
   FAIL  antenna      161 nets break an antenna rule
   FAIL  electrical   7 of 19 items passed
   FAIL  slack        47 of 48 items passed
   FAIL  clocks       14 of 16 items passed
   FAIL  routing      33,591 router violations
   FAIL  lvs          10 of 11 items passed (1,462 shorts)
   FAIL  drc          3 of 18 items passed (16,965 markers)

Timing
------

Worst slack per mode and corner, with every loaded net extracted:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func, ss 1.60 V 100 C
     - -0.520
     - 0.123
   * - func, tt 1.80 V 25 C
     - 3.054
     - 0.114
   * - func, ff 1.95 V -40 C
     - 4.472
     - 0.068
   * - shift, ss
     - 2.170
     - 0.123
   * - shift, tt
     - 7.211
     - 0.145
   * - shift, ff
     - 9.110
     - 0.079

The one setup miss is in the decoder core. The path runs from ``u_engine/u_control/read_row[5]`` in column 2 through six fanout buffers and an overloaded ``buf_4`` (401 fF, itself an electrical miss) to ``u_engine/u_array/unsatisfied[70]`` in column 1. The launch clock arrives 0.94 ns after the capture clock, which is the tree's skew between the ungated registers of column 2 and the decoder gate's branch in column 1 (``runs/worst_setup.txt``). Hold is met everywhere after the repair of the clock tree and global route stages.

Electrical misses are 141 slew pins at the slow corner (18 at typical, 2 at fast), led by the scan enable's trunk nets at up to 3.96 ns. Those nets cross the decoder core, and their routed wire is longer than the global route estimate that repair read. Five pins break a capacitance limit, four of them SRAM ``dout1`` outputs that drive their capture registers through long wires (up to 104 fF against 27.56 fF). The ``clocks`` check finds 262 register clock pins over its 150 ps slew at typical, the worst at 477.75 ps behind the builder's overloaded stage in column 2.

Clock tree
----------

``scripts/clock_tree_report.tcl`` with the extracted parasitics (``runs/clock_report.txt``):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` insertion (ns)
     - Skew (ns)
     - Worst clock slew (ns)
     - ``hclk`` insertion, skew (ns)
   * - ss, 1.60 V, 100 C
     - 6.588
     - 0.959
     - 0.706, 72 pins over 0.5
     - 1.637, 0.037
   * - tt, 1.80 V, 25 C
     - 3.473
     - 0.488
     - 0.478
     - 0.884, 0.023
   * - ff, 1.95 V, -40 C
     - 2.306
     - 0.316
     - 0.333
     - 0.593, 0.016

The shift mode gives the same figures. The report fails at the slow corner on all three limits. ``scripts/trunk_report.py`` finds 320 trunk nets, with 40,718 um of wire on met3 and 28,478 um on met4, all at the rule's 0.6 um width and 0.6 um spacing, and 2,145 short wires on met1 and met2 within 1.5 um of a pin. It fails on 512 wires on met1 and met2 that lie farther from a pin, up to 9.66 um long, where the router reached a buffer's pin from its met3 trunk (``runs/trunk_report.txt``).

Layout
------

The die is 4,140.0 um by 1,191.36 um (4.932 mm2), the core 4,129.88 um by 1,180.48 um, with 69,741 placed cells of 0.564 mm2 and 1.713 mm2 of macros at 47.7% utilization. Placement, macros and the grid pass. The routing check counts 33,591 violations, antenna 161 nets, and the kit's DRC deck 16,965 markers in 15 rules, led by met1 spacing (11,405), met2 spacing (3,154), met1 area (1,122) and met3 spacing (1,004). LVS matches every pin but finds 1,462 shorts, all left by the unfinished routing. Signal wire is 4.54 m, 41% of it on met1.

Function and power
------------------

Bench (16 items), coverage (99.7% of lines, 98.9% of branches), mutants, gate-level runs on the synthesized and final netlists (24 items), the equivalence of the final netlist with the synthesized one and with the RTL, structure and crossings all pass. The structure check needed two listed cases: ``hresp``, which is tied to OKAY, and 28 inputs that no register bit reads (``htrans[0]`` and 27 bits of ``hwdata``). ``scripts/scan_shift.py`` shifts all eight chains on the final netlist (5,997 flops, 191 s), and ``scripts/run_fourstate.sh`` passes.

Power of the workload at the typical corner is 118.2 mW: 60.1 mW reported for the eight SRAMs, 19.0 mW in the clock tree, and 0.09 mW of leakage. With current fed only at the met5 strap ends on the west and east edges, the worst static drop is 8.4 mV (0.47%) on VDD and 8.1 mV (0.45%) on VSS, against 3%.

Not done in this pass
---------------------

* Detailed routing stopped after its second iteration with 115,307 violations. A run to convergence was started on spare cores and stopped when sign-off began, after its first iteration.
* Antenna repair after detailed routing was skipped, since each round reruns the router.
* No ECO stage was run on the routed database.
* The database was not rebuilt from a clean checkout by ``make signoff`` in this pass. The flow scripts that built it are committed, and the rename of 180 nets, run by hand on the final database, is now part of the clock-tree stage.

Second pass: the rebuild from a clean checkout
----------------------------------------------

``make signoff`` ran in a fresh clone of the repository, with ``build/`` empty, on eight cores. Its stages ran in four invocations of the same command in that clone. The first (commit 66ee180) ran synthesis, floorplan, placement (``place-7``) and the clock tree, and was stopped in global routing, which was taking the trunk rule off one clock net a pass (``routing.rst``). Each later invocation pulled the commit that changed a later stage, removed that stage's outputs, and let ``make`` rebuild from there: the clock tree and global routing (89e610d), detailed routing and the ECO (0bdfd72, stopped when the ECO made the route worse), and detailed routing again to the end (c686bc2). No file or setting that an earlier stage reads changed between the invocations, so one uninterrupted ``make signoff`` of c686bc2 at eight threads should give the same database. That single run was not made.

``signoff-3`` is that command's own ``signoff run`` (``-j 8``) on the ``route-4`` database: two iterations of the router, no ECO (it stops on a route with violations), fill and the merged GDS. It ended with ``SIGNOFF FAIL ldpc_decoder (not signed off): 21 passed; failed: clocks, record; open: routing, antenna, drc, lvs, slack, electrical``. Two misses were not yet listed: ``core_clk`` port skew at ss (0.552 ns against 0.5 ns) and five figures of the record check, which compares the run with ``runs/signoff.csv`` from ``signoff-1``. The lock check is not applicable in the clone, which has no copy of the locked limits beside it. ``signoff-4`` ran sign-off again on the same build with those misses listed (``signoff run ... -j 7 --out build/signoff/rerun``), and ended with ``SIGNOFF OPEN ldpc_decoder (not signed off): 21 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults``. Its figures equal signoff-3's, apart from the RTL simulation's run time (``runs/signoff_verdict.txt``).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func, ss 1.60 V 100 C
     - -1.720 (3 endpoints, TNS -1.87)
     - 0.098
   * - func, tt 1.80 V 25 C
     - 3.526
     - 0.105
   * - func, ff 1.95 V -40 C
     - 4.461
     - 0.057
   * - shift, ss
     - 2.721
     - 0.098
   * - shift, tt
     - 7.421
     - 0.155
   * - shift, ff
     - 9.191
     - 0.069

The setup miss is the clock-gating check of the output stage's gate copy in column 0 (``runs/worst_setup.txt``). Its enable starts at the east end of the strip and crosses it on two nets of 2.7 and 3.4 mm, each driven by one ``clkbuf_16`` at 0.63 and 0.69 pF, and a ``nor4_4`` at the end takes 2.1 ns with a 0.54 ns input slew. Global routing's estimate after repair had read +0.030 ns for the design.

Other figures of ``signoff-3``: DRC 16,701 markers in 14 rules (m1.2 11,028, m2.2 2,186, m3.2 2,184, m1.7 1,030); LVS 1,733 shorts and every pin matched; sign-off's router check 34,106 violations and 39,816 shorts; 229 antenna nets; IR drop 0.48% (8.65 mV) on VDD and 0.47% on VSS; power of the workload 125.7 mW; 85 register clock pins over 150 ps at tt; 141 slew pins at ss, led by the gate copy's enable at 2.22 ns; 5 capacitance pins, all SRAM ``dout1``; cell area 600,908 um2; die 4,140.0 x 1,191.36 um, 48.5% utilization; 77,016 placed cells. The project's layout checks on the same database: clock report FAIL at ss (insertion 6.936 ns, skew 1.011 ns, 47 tree pins over 0.5 ns) and at tt (insertion 3.655 ns), PASS at ff; trunk report FAIL (807 met1 and met2 wires beyond pin access; 54,584 um on met3 and 38,294 um on met4, all at 0.6 um). ``runs/clock_report.txt`` and ``runs/trunk_report.txt`` hold their output.

The rest of ``make signoff`` ran the project's layout checks on the same database: the clock report and the trunk report fail as listed above, ``scripts/scan_shift.py`` gave ``SCAN PASS: 8 of 8 chains shift, 5997 flops`` in 126 s on the final netlist, and the four-state run passed. The command then exited with an error, as it does while any check fails. The four invocations took 62 minutes of wall time for the last one, from detailed routing to the end.

Third pass: one uninterrupted rebuild
-------------------------------------

``make signoff NUM_CORES=12 FLOW_CPUS=0-11`` ran once, uninterrupted, in a fresh clone of commit 5388456 with ``build/`` empty, from 12:08 to 14:52: synthesis to the clock tree 35 minutes, global routing 12, detailed routing 70 (ten iterations, 2,405 violations left, ``route-7``), fill and the merged GDS 3, ``signoff run`` 32 and the layout checks 12. A first attempt on commit 9fad375, which left the router its stock 64 iterations, was stopped by hand in the router's eleventh iteration (``route-6``, ``routing.rst``).

``signoff-5`` is that command's own ``signoff run signoff/ldpc_decoder.toml -j 12``. It ended with ``SIGNOFF OPEN ldpc_decoder (not signed off): 21 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical, record``: every failing item was under a row of ``signoff/pending`` as committed, and no row was left without a failing item (``runs/signoff_verdict.txt``). ``route-7`` kept ``route-4``'s placement, tree and global route (the same counts for the router's first iterations), so its timing and clock figures differ from ``signoff-3``'s only through the longer routing.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func, ss 1.60 V 100 C
     - -1.803 (4 endpoints, TNS -1.99)
     - 0.096
   * - func, tt 1.80 V 25 C
     - 3.516
     - 0.106
   * - func, ff 1.95 V -40 C
     - 4.476
     - 0.058
   * - shift, ss
     - 2.676
     - 0.096
   * - shift, tt
     - 7.379
     - 0.153
   * - shift, ff
     - 9.161
     - 0.073

The setup miss is still the clock-gating check of the output stage's gate copy in column 0 (``runs/worst_setup.txt``): the two enable nets of 2.7 and 3.4 mm load their ``clkbuf_16`` drivers with 0.65 and 0.71 pF, the ``buf_16`` after the first takes 1.96 ns and the ``nor4_4`` after the second 2.15 ns, both from the slew at the far end of the wire. The other three endpoints miss by 0.02 to 0.14 ns: two output-stage status registers (``failed[30]`` and ``failed[31]``) from the same start point, and one syndrome-array register from the decode control (``unsatisfied[63]``, -0.025 ns).

Other figures of ``signoff-5``: sign-off's router check 2,230 violations (1,454 met1 shorts, 363 met1 spacing, 268 met2 shorts, 131 met2 spacing) and 648 shorts; DRC 404 markers in 7 rules (m1.2 275, m2.2 94, m1.7 26, m1.1 3, m2.7 3, m3.2 2, ct.2 1); LVS 139 shorts, every pin matched; 296 antenna nets (repair after routing is skipped while violations remain); IR drop 0.48% (8.65 mV) on VDD and 0.47% (8.39 mV) on VSS, both at a state memory; power of the workload 125.7 mW (60.1 mW in the SRAMs, 22.5 mW in the clock tree); 159 slew pins at ss, led by the gate copy's enable at 2.311 ns, and 4 capacitance pins, all SRAM ``dout1``; 85 register clock pins over 150 ps at tt, worst 364 ps; ``core_clk`` port skew 0.554 ns; cell area 600,908 um2; die 4,140.0 x 1,191.36 um, 48.5% utilization; 77,016 placed cells; 5.45 m of wire (2.24 m on met1, 1.64 on met2, 1.32 on met3, 0.25 on met4).

The layout checks on the same database: the clock report fails at ss (insertion 6.950 ns, skew 1.015 ns, 49 tree pins over 0.5 ns) and at tt (insertion 3.663 ns), and passes at ff; the trunk report fails with 1,046 met1 and met2 trunk wires beyond pin access, all met3 and met4 trunk wire at 0.6 um (53,397 um and 37,389 um); ``scripts/scan_shift.py`` gave ``SCAN PASS: 8 of 8 chains shift, 5997 flops, 133 s``; the four-state run passed. ``runs/clock_report.txt`` and ``runs/trunk_report.txt`` hold their output. ``make signoff`` then exited with an error, as it does while a layout check fails.

The record check compared the figures with ``runs/signoff.csv`` of ``signoff-1`` and found five moved: setup slack, cell area, wire length, power and excepted endpoints, each listed. After this run the record rows left ``signoff/pending``, and the figures were recorded again (below).

``signoff-6`` is ``signoff run signoff/ldpc_decoder.toml -j 12 --record --out build/signoff/record`` in the same clone, on the same database, after the clone took commit f869e01, which changed only ``signoff/pending`` and documents: the rows carry ``signoff-5``'s figures, and the five record rows are gone. It ended with ``SIGNOFF OPEN ldpc_decoder (not signed off): 21 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record``, with the same figures as ``signoff-5``, and wrote its 17 record figures to ``runs/signoff.csv``, which ``signoff run --record`` generates and which is committed as it wrote it. The record check now compares later runs with ``route-7``'s figures: setup -1.80245 ns, hold 0.057771 ns, cell area 600,908 um2, 5.4522 m of wire, 125.704 mW, 29,698 timed and 1,554 excepted endpoints.

Fourth pass: multiplexer cells, fitted parasitics and a spine of inverters
--------------------------------------------------------------------------

``route-9`` is ``make signoff NUM_CORES=12 FLOW_CPUS=0-11`` in a fresh clone with ``build/`` empty, started at commit c51ec0f. During placement, before the clock-tree stage began, the clone's checkout was moved to commit db1fa93, which changed only the clock-tree scripts (the spine of ``clkinv_16``), the diode-only antenna repair after global routing, documents and the pending list. Synthesis, floorplan and placement read the same inputs at both commits, so the run equals a clean run of db1fa93. It took 2 hours 3 minutes: synthesis 22 s, floorplan 2 minutes, global placement 13, placement repair 20, the clock tree 5, global routing 14, detailed routing with its two antenna rounds and the ECO 42, sign-off 23 and the layout checks 12.

Global routing had no overflow, with met1 at 36.1% of its offer (adjustment 0.45), met2 24.4%, met3 33.5% and met4 6.5%, and 5.00 m of wire. Its repair left -1.87 ns at the clock-gating check of the output stage's gate. The router converged without a cap: 49,428, 19,480, 17,794, 2,821, 447, 44, 7, 5, 5 and 0 violations in ten iterations, against 136,630 after the first iteration of ``route-7``. Antenna repair found 129 nets and the router cleared its changes in seven more iterations, then 8 nets and 7. The ECO then read -0.82 ns of setup and 108 slew and 3 capacitance misses with the kit's extraction, repaired 333 cells, rerouted 722 nets back to zero violations, and read -1.40 ns after it, worse than before.

Its own sign-off run, ``signoff-7``, ended **SIGNOFF FAIL: 19 passed; failed: grid, ir, lvs, clocks, record; open: routing, antenna, drc, slack, electrical**.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func, ss 1.60 V 100 C
     - -1.402 (2 endpoints, TNS -1.47)
     - 0.154
   * - func, tt 1.80 V 25 C
     - 3.494
     - 0.166
   * - func, ff 1.95 V -40 C
     - 4.713
     - 0.075
   * - shift, ss
     - 2.224
     - 0.154
   * - shift, tt
     - 7.139
     - 0.166
   * - shift, ff
     - 9.008
     - 0.075

What each failed item says, and its cause:

* LVS is clean, and every pin matches, so the pending row for shorts failed as stale. The two clock rows (register clock-pin slew at tt and core_clk port skew) failed as stale in the same way, since both now pass.
* The grid check found 44 supply pins on no net, all on the eleven cells of the clock trunk. ``global_connect`` skips cells marked ``dont_touch``, and the trunk was marked before its supplies were tied. The IR analysis could not count those cells' current and stopped. The flow now ties them first and releases any such cell for ``global_connect`` (``flow/supplies.tcl``).
* The routing check and the kit's deck each find 906 met3 min-area markers (m3.6), and the deck 2 m2.1 markers at one output pin, none of which the router's own check reported. The router's ``check_drc`` on the database saved before the ECO (``5_2_route_drt.odb``) found 137 spacing and 22 NS-metal markers and no min-area marker. On the database after the ECO it stopped counting at 10,000 markers of each of four kinds, far more than sign-off found, so only the kind of marker is compared: the min-area markers appear after the ECO's reroute. The ECO is now off (``ROUTE_ECO``).
* Setup misses at the output stage's clock-gating check, -1.40 ns: its largest part still lay with the status counters at the west end. The output stage is now fenced into its corner during global placement.
* Antenna: 3 nets on met2 at repair buffers, ratio 657 to 873 against 400. Electrical: 16 slew pins at ss (worst 1.07 ns in the syndrome array) and one capacitance pin at each corner (an SRAM ``dout1`` at 39.5 fF against 27.56 fF).
* The record check found six moved figures (setup slack, cell area, wire length, power, excepted endpoints and synthesized cells).

Other figures: 31,030 cells by sign-off's count (buffers and ties aside) and 31,390 synthesized, cell area 627,390 um2, signal wire 4.07 m, power of the workload 119.4 mW at tt, die 4,140.0 by 1,191.36 um. The layout checks: the clock report fails at ss (core_clk insertion 5.212 ns, skew 1.204 ns, 27 tree pins over 0.5 ns with the worst 0.831 ns at ``clock_spine_2/A``) and at tt (insertion 2.852 ns, skew 0.748 ns, 2 pins over), and passes at ff (1.894 ns, 0.487 ns); the trunk report fails with 1,497 wires, most of them met1 and met2 on the spine where it crosses the decoder core; scan shift passes on all eight chains (5,997 flops, 65 s), and the four-state run passes.

Fifth pass: the output stage fenced, and the ECO off
----------------------------------------------------

``route-11`` is ``make signoff NUM_CORES=12 FLOW_CPUS=0-11`` in a fresh clone of commit 87de131 with ``build/`` empty. Against ``route-9`` it fences the output stage into the south-east corner during global placement, ties the supplies of the clock trunk before the trunk is marked untouchable, and leaves the ECO off. It took 3 hours 19 minutes, longer than ``route-9`` because CI (``ci-3``) shared the machine during placement and an ECO probe during sign-off: synthesis 1.5 minutes, floorplan 5, global placement 27, placement repair 31, the clock tree 7, global routing 25, detailed routing with two antenna rounds 51, fill, report and GDS 5, sign-off 40 and the layout checks 4.

Global routing had no overflow, with met1 at 38.6% of its offer, met2 25.7%, met3 34.8% and met4 5.4%, and 5.17 m of wire. Its repair left +0.001 ns of setup and -0.013 ns of hold at one scan input in the state memories. The router converged in nine iterations (50,889, 18,645, 16,842, 2,451, 152, 17, 11, 11 and 0 violations) in 29 minutes. Antenna repair then found 145 nets and the router cleared its changes, then 5 nets, and routed back to zero again.

Its own sign-off run, ``signoff-8``, ended **SIGNOFF FAIL: 21 passed; failed: routing, drc, lvs, slack, clocks, record; open: antenna, electrical**. Five of the failures were stale rows: the routing check, the kit's DRC deck, LVS and setup now pass, so their pending rows failed with "nothing fails under the pending row".

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func, ss 1.60 V 100 C
     - 0.373
     - 0.256
   * - func, tt 1.80 V 25 C
     - 4.023
     - 0.141
   * - func, ff 1.95 V -40 C
     - 4.890
     - 0.044
   * - shift, ss
     - 3.538
     - 0.256
   * - shift, tt
     - 7.864
     - 0.141
   * - shift, ff
     - 9.505
     - 0.044

What each failed or open item says, and its cause:

* Setup now passes at every corner. The fence keeps the output stage's registers in its corner, so its clock gate gets no copy in column 0 and the enable no longer crosses the strip (C4 in the design review).
* The ``hclk`` port registers spread 1.048 ns from their mean at ss against 0.75 ns. Most of the register bus followed the fenced output stage to the east end, while the ``hclk`` pin stays at the west edge, and the tree builder placed the root buffer ``clkbuf_0_hclk`` between them at x = 1,800 um, so the port net runs 1.8 mm from the west edge. The antenna rounds hung ten diodes on that net, and its slew reaches 1.467 ns at ss. ``signoff-5`` had the root buffer near the west end, with 1.646 ns of ``hclk`` insertion delay at ss against 4.833 ns now.
* Antenna: 2 nets, a syndrome-array net on met1 (ratio 935 against 400) and an SRAM ``din0`` net on met4.
* Electrical: 153 slew pins at ss, 53 at tt and 20 at ff, and 7 capacitance pins at ss. The worst slew, 2.775 ns, lies at the antenna diodes of ``net21159``, which the placement repair buffer ``place21160`` drives with 474.6 fF against its limit of 353.4 fF. The other capacitance pins are SRAM ``dout1`` outputs of the state row, up to 62.18 fF against 27.56 fF. The last repair runs at global routing, and detailed routing and its diodes then lengthen and load these nets. The ECO that repaired 92 of 108 such pins on ``route-9`` is off, because it broke DRC there.
* The record check found six moved figures (setup slack, cell area, wire length, power, excepted endpoints and synthesized cells) against ``route-7``'s record. ``record-2`` (``signoff run --record --only size,placement,routing,power,slack,exceptions,constrained``) wrote them to ``signoff.csv`` from this database.

Other figures: 31,030 cells by sign-off's count and 31,390 synthesized, 52,564 placed cells with fill and taps, cell area 631,979 um2 (49.1% utilization with the macros), 4.26 m of signal wire (1.53 m met1, 1.35 m met2, 1.25 m met3, 0.13 m met4), IR drop 0.47% (8.51 mV), power of the workload 120.5 mW (60.1 mW in the SRAMs, 30.6 mW in the clock network), die 4,140.0 by 1,191.36 um. The layout checks: the clock report fails at ss (``core_clk`` insertion 4.670 ns, skew 0.693 ns, one tree pin over 0.5 ns at 0.514 ns; ``hclk`` 4.833 ns, 1.294 ns, 22 pins) at tt on ``hclk`` (skew 0.702 ns, 11 pins) and at ff on ``hclk`` (11 pins), while the ``core_clk`` tree meets every target at tt and ff; the trunk report fails with 1,451 wires; scan shift passes on all eight chains (5,997 flops, 81 s), and the four-state run passes. ``signoff_verdict.txt``, ``worst_setup.txt``, ``clock_report.txt`` and ``trunk_report.txt`` hold the output.

Release run
-----------

``route-12`` is the release run of release 1.0: ``make signoff NUM_CORES=12 FLOW_CPUS=0-11`` on a clean checkout of commit 8bcc0cf with ``build/`` empty, in a checkout beside the locked limits so that the lock check ran. Commit 8bcc0cf holds ``route-11``'s flow and constraints, the pending list and record written from ``route-11`` (``record-2``), and two fixes to ``make handoff``. The flow repeated ``route-11`` at the same thread count: the same repair counts after the tree and global routing, the same router counts (50,889 to 0 in nine iterations), and every one of sign-off's 95 figures equal but the RTL simulation's run time. It took 3 hours 14 minutes: synthesis and floorplan 7 minutes, global placement 29, placement repair 29, the clock tree 5, global routing 17, detailed routing with two antenna rounds 49, fill, report and GDS 5, sign-off 44 and the layout checks 8. ``make signoff`` exited with an error, since the project's clock and trunk reports fail.

Its own sign-off run, ``signoff-9``, ended **SIGNOFF OPEN ldpc_decoder (not signed off): 27 passed; open: antenna, clocks, electrical; not applicable: frozen, rebuilt, levels, faults**. The lock check passed, and routing, DRC, LVS, slack and the record passed now that their stale rows are gone. Every open item stands under a row of ``signoff/pending``: the 2 antenna nets, the ``hclk`` port-register skew of 1.048 ns, and the slew and capacitance pins. The layout checks gave the figures of ``route-11``: the clock report and the trunk report fail, scan shift and the four-state run pass, so ``make signoff`` exits with an error. ``signoff_verdict.txt``, ``worst_setup.txt``, ``clock_report.txt`` and ``trunk_report.txt`` hold the output of this run.

``make handoff`` on the release database wrote every view and read each back. The GDS, abstract and netlist checks pass, and the timing models fail their check at ss_100C_1v60 on 5 hold figures (up to 22.5 ps below the block) and at tt_025C_1v80 on 4 (up to 13 ps), and pass at ff_n40C_1v95. ``make handoff-spoil`` caught all 5 spoiled views.

The models' hold misses came from the SDF that carries the derates. For ``in_valid`` at ss_100C_1v60, the block and a session that reads the derated SDF agree on the data arrival (5.506 ns), the capture clock's latency (3.920 ns), the uncertainty and the pessimism removal, and differ only in the library hold time of ``u_input/mid_sector``, -0.250 ns in the block and -0.270 ns from the SDF. The SDF holds both, ``(HOLD (posedge D) (posedge CLK) (-0.250030::-0.270057))``, and OpenSTA's SDF reader takes a check's max column for both analyses. At ss, 7,667 of the 40,450 hold checks have a lower max column, by up to 86 ps, and only a few inputs have one as their worst endpoint. Setup agreed within 0.1 ps but for the known ``out_ready`` case. Commit d10a81c writes each hold and removal check's early value into both columns, and adds a spoiled model with a hold arc lowered by 20 ps.

``handoff-2`` is ``make handoff`` and ``make handoff-spoil`` of commit d10a81c on the release database, on two threads (12.5 minutes): every check passes, the model check at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 alike (largest difference the setup requirement of ``out_ready``, 0.102 ns at ss_100C_1v60), and all 6 spoiled views are caught.

Sixth pass: the ``hclk`` spine
------------------------------

``route-13`` restarted from ``route-12``'s placement, whose inputs the changes of this pass leave as they were: it built the ``hclk`` spine in the clock-tree stage and kept delay cells out of the global-route stage (``routing.rst``, Sixth pass). It ran on six threads: the clock tree took 7 minutes, global routing 29 and detailed routing with two antenna rounds 91. Its sign-off run, ``signoff-10``, ended **SIGNOFF FAIL: 24 passed; failed: slack, clocks, record; open: antenna, electrical**, and the lock check was not applicable in that checkout.

* Clocks: the ``hclk`` port registers now lie within 0.171 ns of their mean at ss (0.169 ns at tt, 0.122 ns at ff) against 0.75 ns, so the pending row for that item failed as stale. ``core_clk``'s ports read 0.353 ns.
* Slack: setup misses at ss by 3.821 ns at one endpoint, ``in_data[16]`` to ``u_input/beat_data[16]``, through two hold buffers whose nets the router took round a channel SRAM. Hold passes at every corner (+0.155 ns at ss, +0.121 ns at tt, +0.041 ns at ff). Setup at tt and ff passes (+1.383 and +3.308 ns), and shift mode passes at every corner (+3.194 ns at ss).
* Electrical: 9 slew pins at ss, 4 at tt and 4 at ff, worst 3.59 ns at ``hold24481/A``, and 8 capacitance pins at ss and tt and 6 at ff, worst ``hold25217/X`` at 392.6 fF against 181.3 fF and the state row's ``dout1`` outputs up to 79.4 fF against 27.56 fF. The SRAM address pins, 97 over their limit on ``route-12``, no longer appear.
* Antenna: 2 nets of the syndrome array on met1, ratios 433.6 and 401.9 against 400.
* Record: the setup figure moved from +0.373 to -3.821 ns.

Routing, DRC and LVS pass, the IR drop is 0.47% (8.51 mV), the workload's power 120.7 mW (60.1 mW in the SRAMs, 30.8 mW in the clock network), the cell area 633,257 um2 (49.2% utilization with the macros) and the signal wire 4.27 m. The clock report fails at ss on ``core_clk`` (4.896 ns, 0.856 ns, 3 pins over 0.5 ns) and on one ``hclk`` pin, and passes at tt and ff, the trunk report fails with 1,431 wires (``clock_tree.rst``, Sixth pass), scan shift passes on all eight chains (5,997 flops, 157 s) and the four-state run passes.

``route-14`` restarted from ``route-13``'s clock-tree database on eight threads with commit 2114209, which keeps delay cells out of global routing's slew repair only and gives detailed routing a third antenna round. Global routing took 26 minutes and left -0.049 ns of setup and -0.040 ns of hold at one scan input. The router converged in seven iterations (49,531, 18,268, 17,247, 2,571, 160, 2 and 0 violations), and three antenna rounds (153 nets, 6, then 2) each routed back to zero, in 98 minutes with the rounds. Its sign-off run, ``signoff-11``, ended **SIGNOFF FAIL: 26 passed; failed: antenna, clocks; open: electrical**. Both failures are stale pending rows: no net breaks an antenna rule, and the ``hclk`` port registers lie within 0.168 ns of their mean at ss. With those rows removed, ``pending-check`` (``signoff run --only antenna,clocks,electrical`` on the same database) passed antenna and clocks and left electrical open under its rows.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, ss 1.60 V 100 C
     - 0.365
     - 0.188
   * - func, tt 1.80 V 25 C
     - 4.075
     - 0.142
   * - func, ff 1.95 V -40 C
     - 4.633
     - 0.052
   * - shift, ss
     - 3.268
     - 0.188
   * - shift, tt
     - 7.693
     - 0.142
   * - shift, ff
     - 9.400
     - 0.052

* Electrical: 22 slew pins at ss, 2 at tt and none at ff. Fifteen sit on five nets that detailed routing took long and loaded with antenna diodes, worst 1.806 ns at ``u_engine/u_state/g_half[0].g_field[2].g_history.u_memory/place18930/A``, and seven are SRAM ``addr1`` pins at 0.151 to 0.193 ns against 0.15 ns. Four capacitance pins at every corner, all ``dout1`` outputs of the state row, up to 80.88 fF against 27.56 fF.
* Routing, DRC and LVS pass, and the record check passes against ``record-2``'s figures.

Other figures: 31,030 cells by sign-off's count and 31,390 synthesized, 52,212 placed cells with fill and taps, cell area 632,804 um2 (49.2% utilization with the macros), 4.27 m of signal wire, IR drop 0.47% (8.51 mV), power of the workload 120.7 mW (60.1 mW in the SRAMs, 30.8 mW in the clock network), die 4,140.0 by 1,191.36 um. The layout checks: the clock report fails at ss on ``core_clk`` (insertion 4.820 ns, skew 0.808 ns, 3 tree pins over 0.5 ns) and on one ``hclk`` pin (0.578 ns), and passes at tt and ff, where both clocks meet every target; ``hclk`` meets its insertion and skew targets at ss too (3.423 ns, 0.230 ns). The trunk report fails with 1,503 wires on 559 trunk nets, scan shift passes on all eight chains (5,997 flops, 128 s), and the four-state run passes. ``route14_checks.txt`` holds the verdict lines and the clock report's summary.

Seventh pass: the release candidate of the electrical fixes
-------------------------------------------------------------

``route-15`` is ``make signoff NUM_CORES=12 FLOW_CPUS=0-11`` on a clean checkout of commit 1e2240e with ``build/`` empty and the locked limits beside it, which holds the floorplan fixes of the electrical misses (``routing.rst``, Eighth pass), the split of ``scan_en`` before global placement (``placement.rst``, Global placement run time) and the trunk-first global route, off. The flow took 2 hours 12 minutes: synthesis and floorplan 7 minutes, global placement 6, placement repair 6, the clock tree 10, global routing 28, detailed routing with three antenna rounds 71 and fill, report and GDS 4. During detailed routing a probe script read the global-route database for its worst paths, and its log, written into the run's log folder, was deleted before sign-off started. The router went from 47,708 violations to none, and the antenna rounds repaired 173 nets, then 16, and left 3.

Global routing's repair ended at -0.442 ns of setup on 52 endpoints, against -0.049 ns on 2 for ``route-14``, all in the syndrome array's read port. Before repair the global route read -1.341 ns against ``route-14``'s -0.882 ns. On the worst path, from ``u_engine/u_control/read_row[9]`` through the read port's multiplexers to ``u_engine/u_array/unsatisfied[153]``, the capture clock arrived 0.52 ns before the launch clock.

Its sign-off run, ``signoff-12``, ended with **SIGNOFF FAIL ldpc_decoder (not signed off): 25 passed; failed: antenna, slack, clocks, electrical, record**, in about 50 minutes, 47 of them in DRC. The lock check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-14`` (``signoff-11``)
     - ``route-15`` (``signoff-12``)
   * - Setup WNS, func ss (ns)
     - +0.365
     - -0.085, one endpoint
   * - Hold WNS, worst (ns)
     - +0.052 (ff)
     - +0.017 (ff)
   * - Slew pins at ss, tt, ff
     - 22, 2, 0
     - 39, 28, 12
   * - Capacitance pins at every corner
     - 4, up to 80.88 fF
     - none (``dout1`` at 9.3 fF at most)
   * - Antenna nets
     - none
     - 3
   * - Register clock pins over 150 ps at tt
     - none (140.9 ps)
     - 9 (202.1 ps)
   * - ``core_clk`` insertion and skew at ss (ns)
     - 4.820, 0.808
     - 4.872, 0.708
   * - ``hclk`` insertion and skew at ss (ns)
     - 3.423, 0.230
     - 3.665, 0.482
   * - Clock-tree pins over 0.5 ns at ss
     - 3 and 1
     - 3 and 1 (0.658 ns at ``bus_clock_spine_2/A``)
   * - Trunk report
     - 1,503 wires on 559 nets
     - 1,472 on 535 nets
   * - Cell area (um2), signal wire (m)
     - 632,804, 4.27
     - 647,427, 4.54
   * - Power (mW), IR drop
     - 120.7, 0.47%
     - 119.8, 0.47%

Routing, DRC, LVS, equivalence, the gate-level runs, the grid and IR drop pass. The state row's read data pins are fixed at their cause: no capacitance pin is left at any corner. The slew pins are new misses, and most of them are self-inflicted:

* All 24 write mask pins of the state row, up to 1.558 ns at ss against 0.15 ns. Their tie cells sat in the strip below the row, and ``flow/state_row_clear.tcl`` lifted them out with the other cells, so each tie cell drove its pin across the macro over up to 1.7 mm of wire with up to 44 antenna diodes. The script now leaves every cell on a macro pin's net in place (commit 5c7b2c8). On release 1.0's placement it would lift 403 cells and leave the pins' own cells.
* Three ``addr1`` pins at 0.152 to 0.166 ns against seven at up to 0.193 ns on ``route-14``, with a ``buf_4`` at each pin.
* Nets to registers at macro pins that are fed from the core (``read_address_pin[4]`` of ``g_half[1].g_field[1]`` at 1.730 ns through the channels of the state row, a write data register of the channel memory ``u_c0`` at 1.667 ns) and one syndrome register.

The other misses came with the new placement. The setup miss is the syndrome array's read port (above), the three antenna nets remained after the third round, and the nine register clock pins at tt and ``hclk``'s later insertion follow from the bus clock's branch trees, which the tree builder makes below the branch drivers. None of them was traced further in this pass. Since the run is worse than release 1.1's on setup, antenna and the clocks, it did not become release 1.1, and its figures were not recorded in ``signoff.csv``. The layout checks ran after sign-off: the clock report fails at ss as above and passes at tt and ff, the trunk report fails with 1,472 wires, and scan shift (8 of 8 chains, 5,997 flops, 149 s) and the four-state run pass. ``make signoff`` exited with an error, as it must while any of them fails.

Eighth pass: release 1.2
------------------------

This pass aimed one fix at each of ``route-15``'s misses: an early clock for the read row registers (setup), slew and timing repair again at the start of detailed routing with a ``buf_4`` at least on every SRAM input (slew), six antenna rounds after detailed routing (antenna), leaf splitting on ``hclk``'s built trees (register clock pins at tt), and the tie cells left on the write mask pins (``clock_tree.rst``, Eighth pass; ``routing.rst``, Ninth pass). ``route-16``, a clean run of main with the tie-cell fix alone, was stopped in global routing to give its threads to the candidate. The candidate's first two starts, ``route-17`` and ``route-17b``, stopped in the global-route stage's hook, where the final slew repair first ran, and the repair moved to the detailed-route stage.

``route-18`` is the release run: ``make signoff NUM_CORES=12 FLOW_CPUS=0-11`` on a clean checkout of commit f7de397 with ``build/`` empty. Global routing had no overflow. The repair at the start of detailed routing read 66 slew pins at the global-route estimate and left 11, upsized 90 SRAM input drivers, and ended at -0.04 ns of setup and +0.05 ns of hold at the estimate. The router converged to no violation in 67 minutes, and the antenna rounds went from 143 nets to 9, 3 and none. Its sign-off run ``signoff-13`` ended with **SIGNOFF FAIL ldpc_decoder (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults**, with the lock check passing.

.. list-table::
   :header-rows: 1

   * - Check
     - ``route-15`` (``signoff-12``)
     - ``route-18`` (``signoff-13``)
   * - Setup WNS, func ss (ns)
     - -0.085
     - +0.433
   * - Hold WNS, ff (ns)
     - +0.017
     - +0.073
   * - Slew pins at ss, tt, ff
     - 39, 28, 12
     - 0, 0, 0 (``addr1[4]`` of ``g_flipped`` at 0.110 ns worst against 0.15 ns)
   * - Capacitance pins
     - 0
     - 0
   * - Antenna nets
     - 3
     - 0
   * - Register clock pins over 150 ps at tt
     - 9 (202.1 ps)
     - 0 (126.2 ps at ``hrdata[8]``)
   * - Port-register skew at ss, ``core_clk`` and ``hclk`` (ns)
     - 0.200, 0.389
     - 0.415, 0.194
   * - Routing, DRC, LVS
     - clean
     - clean
   * - Cell area (um2), wire (m)
     - 647,427, 4.54
     - 641,907, 4.39
   * - Power of the workload (mW), IR drop
     - 119.8, 0.47%
     - 119.7, 0.47% (8.37 mV)

The worst setup path at ss is still on the syndrome array's read port, from ``read_row[8]`` to ``unsatisfied[153]``, the endpoint that ``route-15`` missed, now with +0.433 ns (``runs/worst_setup.txt``). The record check failed on three figures that moved from ``route-15``'s record in ``runs/signoff.csv``: setup slack, wire length (4.39 against 4.54 m, 3.4%) and the excepted endpoints (1,586 against 1,556, which must match exactly). ``record-4`` wrote ``route-18``'s figures with ``signoff run --record --only size,placement,routing,power,slack,exceptions,constrained``, and commit 709c3ed holds them. ``signoff-14`` ran the whole ``signoff`` from a checkout of 709c3ed on ``route-18``'s own build, with an output folder of its own, and ended with **SIGNOFF PASS ldpc_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults**. The flow's inputs in 709c3ed equal those of f7de397, and no clean ``make signoff`` of 709c3ed was run.

The layout checks of ``route-18``: ``SCAN PASS: 8 of 8 chains shift, 5997 flops, 84 s``, the four-state run passes, the trunk report fails with 1,446 wires on 535 trunk nets, and the clock report:

.. list-table::
   :header-rows: 1

   * - At ss
     - ``route-14``
     - ``route-15``
     - ``route-18``
   * - ``core_clk`` insertion, skew (ns)
     - 4.820, 0.808
     - 4.872, 0.708
     - 4.998, 1.008
   * - ``core_clk`` tree pins over 0.5 ns at ss, tt
     - 3, 0
     - 3, 0
     - 17, 11
   * - ``hclk`` insertion, skew (ns)
     - 3.423, 0.230
     - 3.665, 0.482
     - 3.447, 0.273
   * - ``hclk`` tree pins over 0.5 ns at ss
     - 1
     - 1
     - 0

The earliest ``core_clk`` sink at ss is now ``read_row[6]`` at 3.990 ns, clocked early on purpose, so the skew counts about 0.5 ns of useful skew. Ten of the 11 tree pins over 0.5 ns at tt are on ``clock_branch_4_1``'s net: the early clock's three leaves hang on it beside its seven level-one buffers, and the net reads 0.560 ns at tt and 0.866 ns at ss at ``clock_local_clock_branch_4_1_level1_6/A``. Release 1.1 had no tree pin over 0.5 ns at tt, so this is given back. A driver of their own for the early leaves, fed from the branch driver's input, would keep them off that net; it was tried at the tree stage only (``clock_tree.rst``, Eighth pass).

CI of commit f7de397 (``ci-8``) passed all eight steps in 963 s on eight threads beside ``signoff-13``, within its 20-minute aim.

Ninth pass: release 1.3
-----------------------

The candidate of main, ``route-19``, was ``make signoff NUM_CORES=12 FLOW_CPUS=0-11`` on a clean checkout of 7269931, which differs from release 1.2's flow only in ``flow/clock_early.tcl``: the read row registers' early leaves hang on a copy of their branch driver behind one ``clkbuf_8`` (``cts-s9-5``). Its detailed routing reached no violation in 44 minutes, against 67 for ``route-18``. The first antenna round after it then stopped the stage:

.. code-block:: text

   [INFO GRT-0015] Inserted 259 diodes.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_tap_2_net
   [ERROR GRT-0183] Net u_engine/u_state/g_half\\[1\\].g_field\\[2\\].g_history.u_memory/net22259: heap underflow during 3D maze routing.
   Error: detail_route.tcl, 71 GRT-0183

The antenna round's incremental global route took the trunk rule off a clock net to relieve congestion and then failed on a signal net. Main now takes the clock nets' rules off for the rounds after detailed routing and puts them back after each (``flow/route_slew_repair.tcl``); that has not run yet. Read at global route by the clock report, ``route-19``'s tree was no better than ``route-18``'s: ``core_clk`` at 6.298 ns and 1.715 ns at ss against 5.945 and 1.337 ns, with one tree pin over 0.5 ns at tt (``clock_spine_2/A``) against 11.

With ``route-19`` stopped at 04:42 and a clean run taking about 2 hours 40 minutes, there was time for one more run of twelve threads and not for a candidate and a release run after it. Release 1.3 is therefore release 1.2's flow with ``route-18``'s recorded figures: branch ``release-1.3`` from 709c3ed, with the pending list brought to ``route-18``'s misses (commit 2bffa44, no input of the flow changed). Runs repeat exactly at a fixed thread count (``route-14c`` against ``route-14``), so its release run at twelve threads had to give ``route-18``'s figures.

``route-20`` is that release run: ``make signoff NUM_CORES=12 FLOW_CPUS=0-11`` on a clean checkout of 2bffa44, 04:44 to 07:50. Its detailed router went 50,980 and 22,093 violations in its first two iterations, as ``route-18``'s did, and reached none. Its sign-off run ``signoff-15`` ended with **SIGNOFF PASS ldpc_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults**, and its 95 figures equal ``signoff-13``'s except the RTL simulation's run time, so the record check passed. The layout checks repeat ``route-18``'s (clock report and trunk report fail, scan shift and the four-state run pass). ``handoff-5`` on its database passes every check with ``handoff-4``'s figures and catches all 6 spoiled views. CI of main after the records of this pass (``ci-9``, commit 3b303e7, six CPUs beside ``signoff-15``) passed all eight steps in 1,189 s, synthesis to global placement taking 979 s with the function sign-off (320 s) beside it.

Tenth pass: release 1.4
-----------------------

Main's flow had one clean candidate run, ``route-21`` (``runs/clock_tree.rst``, Tenth pass), whose sign-off failed only the record check, since ``runs/signoff.csv`` held release 1.3's figures. ``record-5`` ran ``signoff run --record`` on ``route-21``'s own build, in a checkout of main at 756c7da (every flow input equal to the files that ``route-21`` read), and wrote its 13 figures; commit 08ffecb holds them and changes no other file. The figures that moved against release 1.3's: setup 0.761 against 0.433 ns, hold 0.048 against 0.073 ns, 1,554 against 1,586 excepted endpoints, 30,155 against 29,755 timed endpoints, 31,585 against 31,390 synthesized cells, 120.45 against 119.71 mW and 4.387 against 4.386 m of wire.

``route-22`` is the release run: ``make signoff NUM_CORES=12 FLOW_CPUS=0-11`` on a clean checkout of 08ffecb with ``build/`` empty, from 16:30. The flow took 2 hours 16 minutes. The rebalance session printed the same rounds as ``route-21``'s, the detailed router the same counts from its first iteration, and the final netlist and DEF are byte for byte ``route-21``'s. Its sign-off run ``signoff-17`` (50 minutes, with ``handoff-6`` and the routed probe ``p3`` beside it) ended with **SIGNOFF PASS ldpc_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults**, the record check included. The layout checks repeat ``route-21``'s: the clock report fails at ss on ``core_clk``'s insertion delay and skew with no tree pin over 0.5 ns at any corner, the trunk report fails with 1,313 wires, and scan shift and the four-state run pass. ``handoff-6`` on its database passes every check and catches all 6 spoiled views (``doc/release.rst``, Release 1.4). Its worst setup path is now an input path of the register bus, from ``haddr[11]`` to the read data register ``hrdata[28]`` 3 mm east of the pin, at +0.761 ns (``runs/worst_setup.txt``); the read port's paths, release 1.3's worst, have more. CI of main after the release records (``ci-10``, commit 38252fd, eight CPUs, empty HOME) passed all eight steps in 954 s.
