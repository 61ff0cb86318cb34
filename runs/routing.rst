Routing
=======

Global and detailed routing ran on the ``cts-3`` database, with signals and clocks on met1 to met4. Clock nets stay on met3 and met4, and the 320 trunk nets carry the ``CLOCK_TRUNK`` rule. Figures come from the flow's logs in ``build/flow/logs``.

Global route
------------

The layer adjustments reduce each layer's capacity in the global router, which leaves room for the detailed router's pin access.

.. list-table::
   :header-rows: 1

   * - Run
     - met1, met2, met3, met4
     - Overflow
     - Cause
   * - grt-1
     - 0.5, 0.4, 0.2, 0.15
     - about 12,500 congested gcells after 10 rounds, stopped
     - Horizontal demand of the syndrome array's read ports and rotators between x = 1,500 and 2,500 um
   * - cts-2's route
     - 0.25, 0.25, 0.15, 0.1
     - up to 188 tracks in one gcell, stopped
     - Balancing stages stacked at the taps, each net under the trunk rule, and the rule on leaf nets that drove only a dummy load
   * - grt-3
     - 0.2, 0.2, 0.15, 0.1
     - 25 in 21 gcells, the router stopped (GRT-0116)
     - met2 at the top edge of the state macros, where the gcell row is cut by the macro edge
   * - grt-4
     - 0.2, 0.1, 0.15, 0.1
     - 8 in 8 gcells, allowed
     - Gcells cut by a macro's top edge, with no vertical track counted (capacity 0, usage 1)

grt-4's final report:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            774477        257645           33.27%             0 /  0 /  0
   met2            720824        202381           28.08%             0 /  1 /  7
   met3            504184        134145           26.61%             0 /  0 /  0
   met4            356620         49550           13.89%             0 /  1 /  1
   Total          2356105        643721           27.32%             0 /  2 /  8

After global routing, repair with its parasitics resized 2,002 cells, added 438 buffers for 2,333 slew misses, and fixed the one setup miss (+0.016 ns) and 35 hold misses (34 buffers, +0.050 ns). Antenna repair added 333 jumpers and 2,170 diodes in five rounds, and 2 violations were left before its last round.

Detailed route
--------------

The detailed router's first iteration left 135,818 violations, most of them met1 shorts:

.. code-block:: text

   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
   Cut Spacing          0    102      0      3      0      3      0      1      0
   Metal Spacing        0      0  12436      0   4622      0   2644      0    501
   Min Hole             0      0     22      0      4      0      0      0      0
   Recheck             64      0   3960      0   2152      0   1320      0    264
   Short                0     35  88708     38  13771      0   4621      5    542

Each iteration takes about 17 minutes on eight threads. route-1 was stopped in its second iteration, which had removed about 7% of them at 70% of its work. The database that went to sign-off (``route-2``) stops after the second iteration, so that the first full pass reaches a verdict, and its violations are listed as misses. A run that continues to convergence from the same global route (``route-3``) was started beside sign-off; its progress is noted in ``signoff.rst``.

route-2's second iteration ended at 115,307 violations (86,267 met1 shorts). Sign-off's own checker counts 33,591 on that database (``runs/signoff.rst``). The drop from iteration to iteration was about 15%, and the markers lie almost all between x = 1,000 and 2,500 um and y = 600 and 1,000 um, where the placer packed the decoder core (``runs/layout.png``). The cell area there is 52 to 55% of each 100 um tile, but the syndrome array's small cells and many short nets need more met1 than the tiles hold. The next pass should spread the decoder core over a larger region, with a lower placement density there, before routing again.

Second pass
-----------

The second pass placed the cells at a density of 0.30 (``place-7``), so that the decoder core spreads west over the free rows (``runs/placed.png``). The placer then spread it from x = 650 to 3,100 um, against 1,100 to 2,600 um at 0.50, and a probe at 0.36 (``place-8``) from 850 to 2,800 um.

Global routing with the trunk rule on its 427 nets did not finish on that placement. After each 30 rounds, a few hundred gcells stayed overflowed, most of them cut by a macro's edge with a capacity of 0 or 1 track, and the router then took the rule off one clock net and ran 30 rounds again, six minutes a pass. Probes on the same database (``grt-5`` to ``grt-7``) gave, after 25 rounds:

.. list-table::
   :header-rows: 1

   * - Run
     - met1, met2, met3, met4
     - Overflowed gcells after 25 rounds
   * - grt-5
     - 0.2, 0.1, 0.15, 0.1
     - 527
   * - grt-6
     - 0.2, 0.1, 0.05, 0.05
     - 249, of which 197 have a capacity of 0 or 1
   * - grt-7
     - 0.15, 0.05, 0.1, 0.05
     - 141, of which 129 have a capacity of 0 or 1

The trunk rule now goes on after global routing (``flow/global_route_done.tcl``), so that the detailed router widens and spaces the trunk nets, and the adjustments are 0.2, 0.1, 0.05 and 0.05. Global routing of ``route-4`` (the rebuild below) then finished in its first pass with no overflow: met1 at 41.4%, met2 30.4%, met3 32.2% and met4 9.0% of their resources.

Detailed routing of ``route-4`` then left 136,630 violations after its first iteration, as many as ``route-1`` on the packed placement: 86,023 met1 shorts, 11,966 met3 shorts and 9,719 met2 shorts. The router laid 2.34 m of its 5.46 m of wire on met1, the most of any layer, so spreading the cells did not relieve met1. Global routing counts met1 at 80% of its tracks (adjustment 0.2), but in a 2.72 um row the power rails and the cells' own pin access leave far fewer, and the router's met1 wires then overlap. Probes that held met1 and met2 back on ``route-4``'s tree database, without the trunk rule, overflowed widely in the decoder core and along the bottom strip:

.. list-table::
   :header-rows: 1

   * - Run
     - met1, met2, met3, met4
     - Overflowed gcells
   * - grt-8
     - 0.45, 0.35, 0.1, 0.1
     - 6,264 after 5 rounds, 3,719 after 10
   * - grt-9
     - 0.5, 0.4, 0.2, 0.15
     - 13,821 after 5 rounds
   * - grt-10
     - 0.6, 0.45, 0.2, 0.15
     - 18,038 after 5 rounds

With met1 left to pin access, met2 to met4 do not hold the decoder core's routing in this outline at the global router's estimate. The rebuild stopped the router after two iterations, as the first pass did, and lists its violations. A probe that ran nine iterations on the same global route (``route-5``, below) measured whether more iterations converge.

ECO
---

``flow/eco.tcl`` runs after detailed routing. It extracts the routed wires with the kit's rules (maximum for the slow corner, minimum for the fast one) and the cut resistances of the kit's nominal technology LEF, repairs slew and capacitance, setup in function mode to a margin of 0.3 ns, and hold with the scan controls held at 0 and at 1, places only the new and resized cells, and routes again the nets whose pins changed or moved.

On ``route-4``'s database after two iterations, its extraction read -1.72 ns of setup at the slow corner, at the clock-gating check of the output stage's gate copy in column 0, whose enable comes from the east end of the strip, and 141 slew and 5 capacitance violations. Repair resized 2,844 cells and added 486 buffers, and 6,909 nets lost their wires. The router's first iteration on that database then counted 298,079 violations, against 110,553 before the ECO, so the run was stopped there. The resizer's own view did not see the -1.72 ns miss either: after ``repair_design`` it reads the nets that it changed without parasitics (EST-0027), and its setup repair started from +0.203 ns. The ECO now runs only on a route that the router left clean, and the rebuild's final database is the router's.

``route-5`` ran nine iterations of the router (``DETAILED_ROUTE_END_ITERATION = 8``, six threads) on ``route-4``'s global route, to see whether more iterations converge. Its first two iterations gave the same counts as ``route-4``'s, and then:

.. code-block:: text

   iteration        0        1        2       3       4      5      6      7      8
   violations  136,630  110,553  104,171  34,596  14,796  8,137  5,054  3,917  2,932
   minutes          14       13       13      17       8      5      4      3      5

So the count keeps falling once the router's later iterations widen their search, at about a quarter an iteration by the last ones; whether it reaches zero within the router's 64 iterations was not measured. The first pass judged the route from its first two iterations, which drop little. The flow now leaves the router its stock limit of 64 iterations, with antenna repair after it, and the ECO then runs on the converged route. That full rebuild was not run in this pass.

Third pass: the router's pace
-----------------------------

``route-6`` was ``make signoff NUM_CORES=12`` in a fresh clone of commit 9fad375, which left the router its stock 64 iterations. Synthesis to the end of global routing took 58 minutes, and global routing had no overflow. The router's counts equalled ``route-5``'s iteration for iteration (the same global route, at twelve threads in place of six), and then went on:

.. code-block:: text

   iteration        0        1        2       3       4      5      6      7      8      9
   violations  136,630  110,553  104,171  34,596  14,796  8,137  5,054  3,917  2,932  2,405
   minutes          8        8        8      15       7      5      4      4      6      9

At a fifth fewer violations an iteration and 6 to 9 minutes an iteration, the route would have needed some twenty more iterations and about three more hours to come near zero, before antenna repair, the ECO and sign-off. The run was stopped by hand in its eleventh iteration, so that a complete ``make signoff`` could end within the session, and the flow now stops the router after ten iterations (commit 5388456), with antenna repair after routing and the ECO skipped while violations remain. Twelve threads took the first three iterations in 8 minutes each against 13 to 14 on six threads, but the later ones about as long as six threads did, so more threads do not shorten the route much.

The count stays high because the decoder core packs met1: at global route, met1 carries 41% of its capacity and met4 9% (``route-6``'s global-route report). Moving horizontal wiring from met1 to met3 at global route, rather than more iterations, is the next thing to try.

A probe of that (``grt-12``, on ``route-6``'s tree database, three threads) set the met1 adjustment to 0.35 in place of 0.2 and left the others. The global router's first estimate had 156 overflowed gcells (18 on met1, 64 on met2, 62 on met3, 12 on met4), met1 carried 291,100 units of demand against 320,377 and met3 212,976 against 184,209, and total demand rose by 8%. The incremental reroute after the stage's timing repair had not ended after 45 minutes, and the probe was stopped there. A smaller step on met1, or relief in the decoder core only, is still to try.

``route-7`` is the route of the uninterrupted ``make signoff`` of commit 5388456 (``runs/signoff.rst``, third pass). Its global route and its router counts equal ``route-6``'s, and the router stopped after iteration 9 with 2,405 violations. Sign-off's router check on it counts 2,230 violations, 1,454 of them met1 shorts, and 648 shorts, against 34,106 and 39,816 on ``route-4``; the kit's deck counts 404 markers against 16,701, and LVS 139 shorts against 1,733. All 2,230 of the router check's markers lie in the decoder core, between x = 1,195 and 2,684 um. Antenna repair after routing and the ECO did not run, since violations remain.

Fourth pass: multiplexer cells in the syndrome units
----------------------------------------------------

The global route of ``route-7`` shows where met1 goes. ``make congestion-report`` on its ``5_1_grt.odb`` (``scripts/congestion_layers.tcl``) finds the decoder core between x = 784 and 2,683 um and y = 558 and 1,107 um, where met1 was used at 85.9% of what the global router was offered, met2 at 67.9%, met3 at 66.5% and met4 at 40.6%, with 4,795 met1 gcells full. The syndrome array's nets hold 220,704 of the core's 357,100 met1 guide gcells and the input accumulator's 97,835, and every one of the twenty busiest core gcells is mostly the syndrome array's.

The synthesis report explains it. ``syndrome_array`` had 31,871 cells, 14,355 of them NAND3 and 10,002 NAND2, and ``input_syndrome`` 17,492, about three and 2.4 times the counts of their structure (``doc/specification.rst``, Cell count). The flow's ABC script maps for delay and broke every select and rotator into NAND trees, each with three or four met1 pins a cell where a multiplexer cell has four pins a bit.

``flow/synth_muxes.tcl`` now maps these two units ahead of the flow's ABC pass (``SYNTH_CANONICALIZE_TCL``). Select trees become mux4 cells, the multiplexers steered by a port or a register go to ABC with only mux2i cells, inverters and two-input NANDs and NORs offered, and the rest of the two units go to ABC's area mapping. A first version with mux2 cells in the rotators (``place-9``) missed setup by 1.68 ns at placement on the read ports, since a mux2 takes 0.8 ns to a falling output at the slow corner and a rotator has six of them in a row. With mux2i cells the levels alternate in phase at about 0.3 ns each.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - ``syndrome_array``
     - ``input_syndrome``
     - Design
   * - route-7 (delay mapping)
     - 31,871
     - 17,492
     - 60,749
   * - place-9 (mux2 and mux4)
     - 10,463
     - 7,291
     - 29,338
   * - route-9 (mux2i and mux4)
     - 12,554
     - 7,518
     - 31,398

Counted with the signal pins of each cell in the Liberty view, ``syndrome_array`` has 51,380 pins against 107,886 in ``route-7``'s synthesis, and ``input_syndrome`` 34,111 against 59,911.

``place-9`` was placed on a core sized from its own synthesis (4,094.00 by 1,169.60 um), before the flow was changed to keep the outline fixed at RTL freeze, so its figures are a probe only. Its global route (``grt-14``) needed about a third less of every layer than ``route-7``'s with the same adjustments of 0.2, 0.1, 0.05 and 0.05:

.. list-table::
   :header-rows: 1

   * - Run
     - met1
     - met2
     - met3
     - met4
     - Wire
     - Overflow
   * - route-7's global route
     - 41.4%
     - 30.4%
     - 32.2%
     - 9.0%
     - 6.57 m
     - none
   * - grt-14
     - 30.0%
     - 22.3%
     - 23.7%
     - 4.5%
     - 4.60 m
     - none

The flow now offers the global router 55% of met1 (adjustment 0.45), runs the router to zero violations with antenna repair after it, and keeps the frozen outline (``route-9``).

On ``route-9``, the first full run of this flow, global routing had no overflow with met1 at 36.1% of its offer, met2 24.4%, met3 33.5% and met4 6.5%, and the router converged in ten iterations, from 49,428 violations after the first to zero, in 30 minutes on twelve threads. In the decoder core the syndrome array's nets hold 105,898 met1 guide gcells and the accumulator's 58,513, against 220,704 and 97,835 on ``route-7`` (``make congestion-report``). Two rounds of antenna repair and the ECO each routed back to zero. The kit's deck then found 906 met3 min-area markers that the ECO's reroute left, and the ECO is off until mended (``signoff.rst``, Fourth pass). The met1 adjustment of 0.45 was not calibrated further against the router's first iteration, which would need a second global and detailed route.

Fifth pass: the output stage fenced
-----------------------------------

``route-10`` and ``route-11`` added the output stage's fence during global placement. The global route of both had no overflow, with met1 at 38.6% of its offer, met2 25.7%, met3 34.8% and met4 5.4%. On ``route-11`` the router converged in nine iterations, from 50,889 violations after the first to zero, in 29 minutes on twelve threads, and two antenna rounds (145 nets, then 5) routed back to zero. ``route-10`` had converged in eight iterations from 50,877 when a restart of the machine stopped it. Sign-off's routing check, the kit's DRC deck and LVS are clean on ``route-11`` (``signoff-8``), and 2 antenna nets remain. The ECO stayed off, so no patch disturbed the route.

``eco-1`` ran ``flow/eco.tcl`` on ``route-11``'s routed database in an OpenROAD session of its own, to see whether the ECO can clear the slew and capacitance misses without the min-area markers of ``route-9``. With the kit's extraction it read +0.37 ns of setup, -0.01 ns of hold and 153 slew and 7 capacitance misses, repaired 301 cells and marked 634 nets for rerouting. The detailed router then stopped with DRT-1010 on non-orthogonal wires of ``out_data[54]`` and a clock leaf net. Inside the flow's detailed-route stage on ``route-9`` the same script had routed to zero. The probe's session loaded the routed database from disk instead, and the cause of the non-orthogonal wires was not found. The ECO stays off.

Sixth pass: delay cells and the ECO stage
-----------------------------------------

On ``route-12``, 96 of the 97 SRAM address pins over their 0.15 ns limit at ss were driven by buffers that global routing's ``repair_design`` had resized into delay cells (``clkdlybuf4s18_1``, ``clkdlybuf4s15_1``, ``dlymetal6s2s_1``). A probe script read 12 such pins over the limit on the clock-tree database, all behind ``buf_2``, and 96 on the global-route database, all behind delay cells, with placement parasitics at ss.

``route-13`` restarted from ``route-12``'s placement with the ``hclk`` spine (``clock_tree.rst``, Sixth pass) and with delay cells kept out of the whole global-route stage, on six threads. Global routing had no overflow (met1 38.6% of its offer, met2 25.6%, met3 34.8%, met4 5.6%, 5.17 m of wire). Its repair left -0.032 ns of setup and -0.040 ns of hold at one scan input, and the address pins over the limit fell to 11. The router converged in eight iterations (49,693, 18,265, 17,306, 2,505, 348, 30, 1 and 0 violations) in 54 minutes, and two antenna rounds (144 nets, then 8) routed back to zero. Sign-off (``signoff-10``) found the routing, DRC and LVS clean, 9 slew pins and 8 capacitance pins at ss against 153 and 7, and one setup miss of -3.821 ns at ss, from ``in_data[16]`` to ``u_input/beat_data[16]``. Without delay cells, hold repair had put two ``clkbuf_2`` on that input near the top edge, and the router took their nets from x = 2,767 um east to x = 3,362 um, south to y = 722 um and back, round the channel SRAM below them, so each carried 343 to 393 fF against a limit of 181 fF. Those two nets give most of the remaining slew and capacitance pins.

The flow now keeps delay cells out of this stage's ``repair_design`` only, and releases them for its setup and hold repair (``flow/route_setup.tcl``). A first try of that as the post-route hook's own repair sequence stopped with EST-0104 (inconsistent parasitics) after the flow's antenna repair, so the flow's timing repair is wrapped instead. ``route-14`` ran it from ``route-13``'s clock-tree database: global routing had the same overflow-free route and left -0.049 ns of setup, the router converged in seven iterations (49,531 to 0) and three antenna rounds (153, 6 and 2 nets) left no antenna net. Sign-off found setup +0.365 ns at ss, 22 slew pins (seven SRAM address pins at 0.151 to 0.193 ns, the rest on five long nets with antenna diodes) and 4 capacitance pins (``signoff.rst``, Sixth pass).

The ECO became a make target of its own, ``make eco``, which is not part of ``make signoff`` (``flow/eco.tcl``, ``flow/eco_extract.tcl``). ``eco-2`` ran it on the release database on six threads. Its first try extracted the wires in the ECO's own session and stopped with DRT-1010 on the same untouched nets as ``eco-1``. A probe script found the wire encoding of 642 nets changed by an extraction in the same session, and a plain detailed route of the untouched release database, with no extraction before it, met no DRT-1010 in the first half of its first iteration. So extraction rewrites the wires in the database in a form that the router then misreads. Extraction now runs in sessions of its own, before and after the ECO. The second try read 153 slew and 7 capacitance misses, repaired them to 52 and 4 by its own count (116 cells resized and 167 buffers inserted, 18 hold buffers, and 97 buffers in a second slew repair), removed the wires of 788 nets, and routed to zero in 1,150 s (7,606, 3,728, 3,589, 148, 10, 0), then three antenna rounds left 1 net. The router had written 241 clock nets with a non-default rule back with segments missing, ``core_clk``'s port segment among them, so the final report stopped on the SPEF. A probe script copied their old wires back from the router's input, and sign-off then read 41 slew pins at ss (12 on the ``hclk`` port net, 17 SRAM address pins, 9 new antenna diodes of one net), 3 capacitance pins, 1 antenna net and setup at -0.070 ns, but the copied wires shorted with nets routed in the gaps: 17 shorts and 80 spacing markers in the routing check, 53 m3.2 and 1 m1.2 markers in the kit's deck, and 16 LVS shorts. ``flow/eco.tcl`` now removes the wires of every net with a rule as well, so that the router lays them whole, and stops if any net's wire has a dropped segment. ``eco-3`` started that version on ``route-13``'s database and was stopped in detailed routing to free its threads for ``route-14``. ``eco-4`` then ran it to the end on the same database, on eight threads in 55 minutes with both extractions: 9 slew and 8 capacitance misses before, 3 and 6 by its own count after repair (369 cells new or resized), 1,243 nets routed again (684 changed nets and the 559 rule nets), zero violations after the route and three antenna rounds (7, 2 and 1 nets), and no dropped segment. Sign-off of that database found routing and LVS clean and 1 antenna net, and removed the 3.82 ns setup miss of ``route-13``, but read 17 slew pins at ss (worst 1.194 ns at ``wire22777/A``, and SRAM address pins up to 0.170 ns), 6 capacitance pins (the state row's ``dout1`` outputs up to 81.5 fF), setup at -0.174 ns at ss on four syndrome-array endpoints, and hold at -0.011 ns at ss and -0.013 ns at ff at two scan inputs. The extraction after the ECO already read 17 slew and 6 capacitance misses: the rerouted nets, the rule nets among them, came out longer than the repair assumed. A second round of repair from that extraction is the next step, and the ECO stays out of ``make signoff``.

Seventh pass: trunk layers
--------------------------

``scripts/trunk_report.py`` fails ``route-14`` on 1,503 met1 and met2 wires of its 559 trunk nets. A probe script sorted them by where they lie against the net's own pins and its global-route guides (``route.guide``, written before the hook, and the guides that ``5_1_grt.odb`` keeps after it):

.. list-table::
   :header-rows: 1

   * - Wires
     - Length (um)
     - Where they lie
   * - 917
     - 3,278
     - in a gcell that holds a pin of the net, inside the net's guide there
   * - 20
     - 29
     - in a gcell that holds a pin of the net, outside its guides
   * - 132
     - 2,701
     - in met1 and met2 guides of the global route away from the pins (43 on ``clock_spine_1_net``, 18 on ``bus_clock_spine_1_net``)
   * - 30
     - 572
     - in guides that the hook's antenna round added
   * - 404
     - 1,896
     - outside every guide of the net and away from its pins, where the detailed router left its guides

By distance from the nearest pin of their net, 564 wires lie within 3 um, 574 within 3 to 7 um (one gcell), 177 within 7 to 20 um and 188 farther. 1,081 of them are on the nets of the local trees, whose loads are the last buffers. So three quarters of the count are the detailed router's connections to a pin that reach past 1.5 um, within about one gcell of it, and the long runs where the spines cross the decoder core are fewer but hold most of the length.

The long runs come from the global router itself. A global route alone on ``route-14``'s tree database (``grt-s8-0``, the flow's settings) gives the same congestion report as ``route-14`` and already 219 met1 and met2 guides outside the pin gcells on 14 trunk nets, 62 of them on ``clock_spine_1_net``. The stage's repair and antenna reroutes take that to 331 guides on 46 nets in ``route.guide`` and 274 on 22 nets after the hook. The clock layer range is not a hard limit in the global router: where a non-leaf clock net finds no room on met3, it is assigned to met1 and met2 rather than left in overflow. Over the whole die met3 carries 34.8% of its offer, but along the spine's line it is full. Between x = 1,380 and 1,700 um and y = 500 and 620 um, each gcell's met3 carries 7 to 10 of its 10 tracks and met1 18 to 21 of its 20 or 21, while met4 carries 1 to 4 of 7 or 8.

Three changes were judged by a global route alone, each from ``route-14``'s tree database with its pin access:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Trunk met1 and met2 guides outside pin gcells
     - Overflow
     - Demand met1, met2, met3, met4
   * - ``grt-s8-0``
     - none (the flow as on ``route-14``)
     - 219 on 14 nets
     - none
     - 193,298, 184,584, 198,840, 20,016
   * - ``grt-s8-1``
     - trunk routed alone first and kept, and two met3 and met4 tracks a trunk net held along its route while the signals route
     - none
     - none
     - 200,364, 190,785, 191,826, 22,672
   * - ``grt-s8-2``
     - the trunk rule on the trunk nets during global routing
     - not reached
     - left after 30 rounds, twice
     - not reached
   * - ``grt-s8-3``
     - the four spine nets drawn on met3 at the rule's width, with via stacks to their inverters
     - 117 on 12 nets
     - none
     - 192,194, 183,987, 198,504, 20,215

``grt-s8-2`` met the failure of the second pass. After 30 rounds the router took the rule off ``clock_local_u_engine_memory_clk_root_0_net`` and started again, and after 30 more off ``clock_local_u_engine_read_clk_root_0_net``, so it was stopped after 13 minutes. ``grt-s8-3`` cleared the spine nets, which the router then skips as routed, but left the branch and local-tree nets on met1 and met2 as before. Its wires were drawn by a probe script and were not checked for DRC, extraction or LVS, and since the drawn nets get no guides it was not taken to detailed routing.

The change of ``grt-s8-1`` is in the flow as ``flow/trunk_route.tcl``, which ``flow/route_setup.tcl`` sources when ``TRUNK_ROUTE_FIRST`` is 1. It is off, for the reason given below. With it on, the stage's global route runs in two steps. The trunk nets are routed alone, with every other net held back, and their route is written as segments. Each trunk net then holds two tracks on met3 and met4 in every gcell of its route, the pitch of the trunk rule (0.6 um wide at 0.6 um spacing against tracks of 0.68 and 0.92 um), through temporary obstructions, and the signals are routed with the trunk held back. The obstructions are removed, and the trunk's segments are read back beside the signals', so every later step of the stage works on both. A first version (``grt-s8-4``) read back the trunk's segments alone, which cleared the signals' routes, and its ``repair_design`` stopped with RSZ-0074 on ``u_output/_1221_``.

The whole stage on 4 threads (``grt-s8-5``) took 23 minutes, 8 of them in pin access, and ended without overflow:

.. code-block:: text

   Trunk route: 559 trunk nets alone
   [INFO GRT-0018] Total wirelength: 146314 um
   Trunk route: 2 met3 and 2 met4 tracks a trunk net held in 17694 gcells
   [INFO GRT-0018] Total wirelength: 5108822 um
   Trunk route: trunk routes restored

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-14``
     - ``grt-s8-5``
   * - Trunk met1 and met2 guides outside pin gcells, ``route.guide``
     - 331 on 46 nets
     - 103 on 27 nets
   * - The same, after the hook
     - 274 on 22 nets
     - 120 on 17 nets
   * - Setup WNS and TNS, worst corner (ns)
     - -0.281, -1.709
     - -0.065, -0.182
   * - Hold WNS, worst corner (ns)
     - -0.038
     - +0.024
   * - Slew and capacitance pins
     - 50 and 11
     - 34 and 1

The timing rows were read by a probe script on each ``5_1_grt.odb`` with the global route's parasitics, all clocks propagated and no case analysis, so they compare the two databases with each other and not with sign-off. The guides that remain belong to trunk nets that the stage rerouted after the first route: 11 of the 17 nets got antenna diodes, and what made the other six dirty was not traced. Those reroutes most likely see the held tracks as full, since the router keeps the obstructions in its capacity until it is set up again, but this was not traced in the router. Two probes on ``grt-s8-5``'s database routed it again in two steps after the hook. ``grt-s8-6`` left no such guide, but 508 nets then failed the antenna check, since the signals' new routes differ from the ones that the antenna rounds repaired. ``grt-s8-7`` followed the new route with the hook's diode round while the trunk nets were held back from it, and ended with 5 antenna nets and 52 guides on 25 trunk nets, at most 4 on any one net. Neither is in the flow, since neither was run as a whole stage with its timing repair.

``route-s8-1`` ran the detailed router on ``grt-s8-5`` on 4 threads with ``DETAILED_ROUTE_END_ITERATION=1`` and no antenna rounds, to judge the trunk early. Its first iteration left more violations than ``route-14``'s, most of them met1 shorts:

.. list-table::
   :header-rows: 1

   * - First iteration
     - ``route-14``
     - ``route-s8-1``
   * - Violations
     - 49,531
     - 63,267
   * - met1 shorts
     - 14,972
     - 30,178
   * - met3 shorts
     - 12,734
     - 10,068
   * - Wire on met1, met2, met3, met4 (m)
     - 1.49, 1.35, 1.31, 0.13
     - 1.77, 1.36, 1.02, 0.09

The guides already show the shift. Summed over every net, ``grt-s8-5``'s guides are 11% longer on met1 and 23% shorter on met3 than ``route-14``'s, although the second step's own report had met1 only 3.7% above ``grt-s8-0`` and met3 8.7% below it. So the shift comes from the stage's reroutes after the trunk's segments are read back, among them the antenna rounds, which inserted 4,392 diodes (``route-14``: 6,376). Reading segments makes the router set up its nets again, and a likely cause is that later reroutes then no longer release their earlier usage, so met3 looks fuller with each reroute. This was not traced in the router. ``TRUNK_ROUTE_FIRST`` therefore stays off. Holding the trunk's tracks through the router's own usage rather than through obstructions and a reread, or routing the trunk first in the flow's last global route after the antenna rounds, is the next thing to try.

The router's second iteration ended at 34,307 violations (``route-14``: 18,268), and the run stopped there as set, in 57 minutes. On that unconverged database the trunk report counts 1,164 wires outside the rule against ``route-14``'s 1,503 on its final route. By the same sorting, 897 lie in a pin's gcell (937), 115 in met1 and met2 guides away from the pins with 1,466 um (132 with 2,701 um), 30 in the hook's antenna guides (30) and 122 outside every guide (404). The spine nets keep only short wires beside their pins, up to 6.1 um. These counts will change as the router converges, and the route was not taken further, so ``route-14``'s 1,503 wires stay the figure of record. Three quarters of them lie between 1.5 and 7 um from a pin of their net, where the detailed router reaches the pin, and the global route does not decide those, so clearing the long runs alone will not bring the report to zero.

Eighth pass: causes of the electrical misses
--------------------------------------------

``route-14`` left 22 slew pins at ss and 4 capacitance pins at every corner. Fifteen of the slew pins lie on three nets, not five as the pending list had it, and the other seven are SRAM ``addr1`` pins. A probe script read each failing net on ``route-14``'s routed database against its guides in ``5_1_grt.odb`` and the span of its pins:

.. list-table::
   :header-rows: 1

   * - Net (failing pins)
     - Span (um)
     - Guide (um)
     - Routed (um)
     - Why it is long
   * - ``write_data_pin[2]`` of ``g_half[0].g_field[2]`` (4)
     - 366
     - 386
     - 2,022
     - in the strip below the state row, routed up one channel, along the macros' top edge and down the next
   * - ``net23725``, a repair buffer's net in the strip (2)
     - 319
     - 324
     - 1,690
     - the same, round the same macro
   * - D of ``g_lane[26].u_flip/frozen``, eight diodes (9)
     - 601
     - 1,918
     - 1,907
     - a lane register placed in the strip, fed from the core through a channel
   * - ``dout1[10]`` of ``g_half[1].g_field[0]`` (capacitance)
     - 40
     - 442
     - 366
     - the guide runs 207 um west along the macro's top edge to the channel and back

Two causes lie in the floorplan. The state macros' blockages on met1, met2 and met4 end 0.62 um below their top edge, and the edge stood 0.8 um above a line of the 6.9 um global-route grid, so the blockages reached 0.18 um into the gcell row above the line. The global router then counts no vertical track on met2 or met4 in that row, and a read data net can leave its pin only sideways, along the edge to a channel. The capture registers already sit above their pins. Below the state row, the strip that the write ports face was open to placement, and ``route-14`` had 73 lane, status and control registers there besides the write ports' registers, whose other nets run to the core. The detailed router can reach them only through the 40 um channels, and where the strip's tracks were full it took nets round a whole macro, 5.2 times their guide. Across ``route-14``, 99% of the signal nets over 30 um came out of detailed routing within 1.29 times their guide (half within 1.03 times), and only 19 over 1.5 times.

The seven ``addr1`` pins have a third cause. Their read address registers sit at the pins, but scan stitching gives each a second load, the next flop of its chain, and slew repair then hung the pin at the end of that chain's buffers. For ``addr1[5]`` of ``g_half[0].g_field[1]`` the register stands at x = 1,415 um, and the pin is reached through a ``buf_12`` at 1,569 um, a ``buf_4`` at 1,853 um and four two-drive buffers back at 1,398 to 1,433 um.

``grt-e1`` and ``grt-e2`` ran the global router alone on ``route-14``'s clock-tree database, two threads each, as it stands and with the state macros 0.2 um lower:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``grt-e1`` (0.8 um)
     - ``grt-e2`` (0.6 um)
   * - Read data nets with a guide over 100 um longer than their span
     - 12 (3,869 um over in all)
     - 0 (544 um under)
   * - met2 capacity (tracks)
     - 720,824
     - 726,251
   * - Extra rounds to clear overflow, run time
     - 22, 5:06
     - 18, 3:55
   * - Overflow at the end
     - 0
     - 0

The 20 write data nets with long guides in both are the ``din0`` pins of the two ``g_flipped`` memories, which lane registers drive directly from the core.

The flow now places the state macros 0.6 um above the line (``flow/floorplan.tcl``). After global placement, ``flow/state_row_clear.tcl`` lifts every cell out of the strip and the channels to just above the row (653 to 697 cells in the runs below), and ``flow/macro_registers.tcl`` then moves the write port's registers back to their pins. A placement blockage over the strip was tried first (``el-1``), but the placer counted its area against the output stage's fence as well, and placement diverged (GPL-0305). After scan stitching, ``flow/macro_pin_drivers.tcl`` puts a ``buf_4`` at each macro input whose net has other loads, 213 to 218 of them. Repair keeps capacitance to 70% of each limit (``CAP_MARGIN``), from the ratio above.

Ninth pass: nets routed again after the last repair
---------------------------------------------------

``route-15`` left 15 slew pins at ss besides the 24 write mask pins of the lifted tie cells. Twelve of them lie on two nets, and a probe read each against its guide in ``route.guide``, which the global-route stage writes before ``flow/global_route_done.tcl`` runs, and in the final ``5_1_grt.odb``:

.. list-table::
   :header-rows: 1

   * - Net (pins over the limit)
     - Driver
     - Span (um)
     - Guide before the hook (um)
     - Final guide (um)
     - Routed (um)
   * - ``net21339``, D of ``read_address_pin[4]`` of ``g_half[1].g_field[1]`` (5, 1.730 ns)
     - ``buf_6``
     - 583
     - 704
     - 2,249
     - 2,079
   * - ``net20541``, D of ``u_c0/write_data_pin[28]`` and ``u_syndrome/entry_column[28]`` (6, 1.667 ns)
     - ``buf_6``
     - 615
     - 2,256
     - 2,256
     - 2,230

The first net was short until the hook's antenna round put two diodes on it. The round routes each repaired net again, and this one went round the state row. The second had its long route already when the hook began, after the incremental routes that follow the stage's timing repair, which also removed 43 buffers. The stage's slew repair runs before both, so neither was seen. The three ``addr1`` pins (0.152 to 0.166 ns against 0.15 ns) end on two-drive buffers, ``clkbuf_2`` for ``addr1[5]`` of ``g_half[0].g_field[1]``, behind five buffers from the register.

The first fix ran slew repair again at the end of the hook, after the antenna round. ``route-17`` (commit 3120142) and ``route-17b`` (eeaa84e, the repair moved ahead of the incremental route as the stage itself orders it) both stopped there with ``EST-0104 inconsistent parasitics state``. Probes on ``route-15``'s global route showed that any database edit outside the resizer, such as a diode connected by hand, leaves the estimator in a state that a fresh ``estimate_parasitics -global_routing`` does not clear, so the resizer cannot run again in the session of an antenna round.

The repair now runs in the detailed-route stage's own session (``flow/route_slew_repair.tcl``, ``PRE_DETAIL_ROUTE_TCL``): pin access, slew repair on the global routes as they stand, timing repair, a ``buf_4`` at least on every SRAM input, the incremental route, and the antenna round again. ``rsr-1`` and ``rsr-3`` ran it on ``route-15``'s ``5_1_grt.odb`` on eight threads:

.. list-table::
   :header-rows: 1

   * - At the global-route estimate
     - Before
     - After slew repair
     - After timing repair
   * - Slew pins over the limit
     - 56
     - 30
     - 23
   * - Setup WNS (ns)
     - -0.58
     - -0.89
     - -0.10
   * - Hold WNS (ns)
     - -0.02
     - -0.02
     - +0.05

Slew repair resized 394 cells and added 140 buffers, and the SRAM inputs took 34 ``buf_4`` upsizes. ``net20541`` was split by a new buffer. ``net21339`` kept its driver and gained one load, a diode, so the probe did not show it repaired. The step adds the pin access pass again (3 minutes on twelve threads) and about 5 minutes of repair.

``route-15``'s three antenna rounds after detailed routing went from 173 nets to 16 and then 3, and stopped with those 3 left; ``route-14``'s third round had cleared its last 2. The flow now allows six rounds, each of which routes only the nets that the last left.

On ``route-18``, the release run of this pass, the repair at the start of detailed routing read 66 slew pins at the estimate and left 11, upsized 90 SRAM input drivers and ended at -0.04 ns of setup. Detailed routing converged in 67 minutes on twelve threads, and the antenna rounds went from 143 nets to 9, 3 and none. Sign-off found no slew, capacitance or antenna miss at any corner; the worst SRAM address pin reads 0.110 ns at ss against 0.15 ns (``signoff.rst``, Eighth pass).

The trunk's pin connections
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three quarters of the trunk report's failing wires lie within 7 um of a pin of their net. To tell the pins' own geometry from the congestion around them, ``trk-s9-0`` removed every signal net but the 535 trunk nets from ``route-15``'s global route, routed the trunk again globally and then in detail, alone, on one thread, and ran the trunk report on the result. With the leaf nets gone, the report's walk from the clock pins finds 308 trunk nets, which are the comparison's basis:

.. list-table::
   :header-rows: 1

   * - Probe
     - Change
     - Wires beyond pin access
   * - ``trk-s9-0``
     - as placed
     - 218
   * - ``trk-s9-2``
     - the 2,197 cells on trunk nets padded by two sites a side and legalized
     - 234
   * - ``trk-s9-via``
     - vias allowed inside the pins, li1 to met2, then li1 to met1
     - not routed: no access point for the clock gates' ``CLK`` pins (DRT-0073)
   * - ``trk-s9-fewer``
     - local trees of 24 registers a leaf and 16 loads a level (482 trunk nets)
     - not routed: ``ORD-2008`` before routing

Even alone the trunk needs met1 and met2 runs beyond 1.5 um at its pins, such as a 5.9 um met1 run on ``clock_spine_1_net``, and room around the cells does not shorten them. The rule's 0.6 um width and spacing on met3 leave few legal landing points above a cell's pin, and the wide inverters' pins are long. The 1.5 um of pin access in the specification is not met by this router on these cells, and no attempt of this pass changed that.

``route-s9-1`` ran the trunk-first route (``TRUNK_ROUTE_FIRST=1``) on ``cts-s9-2``'s tree, on three threads, to judge it at the end of detailed routing rather than after the first iteration. Its global route left 11 overflows, and the incremental pass that puts the trunk's routes back now allows congestion as the main pass does (``flow/trunk_route.tcl``). Detailed routing went 73,021, 37,972, 34,680, 8,569, 1,876, 837, 449, 263, 229, 200, 116, 79, 73 and 73 violations in its first fourteen iterations, on three threads from 23:30 to 02:26, and was stopped there because it no longer converged; ``route-18``'s router went 50,980, 22,093, 19,975 and reached none. Its routed database was not written, so its trunk report, DRC and timing are not known. The trunk-first route gives detailed routing more to repair and does not finish where the committed flow does, so it stays off.

Tenth pass: the trunk held by construction
------------------------------------------

The ninth pass's trunk-alone probe (``trk-s9-0``) let the global router use met1 to met4, and the trunk's met1 and met2 runs then looked like the pins' own geometry. This pass routed the trunk alone with the global router held to met3 and met4, the detailed router under the trunk rule, and every other net made special (``flow/clock_held_route.tcl`` with ``CLOCK_HELD_DRIVERS=trunk``, on ``route-18``'s tree, one thread). All 535 trunk nets routed, the detailed router went 1,445, 92, 42, 4, 4 and 0 violations, and every wire lay on met3 or met4 at 0.6 um: 115.6 mm in all, and each pin reached by a via stack. The trunk report on that database:

.. code-block:: text

   trunk report: held_trunk.odb, 535 trunk nets
     met3: rule width 0.60 um, spacing 0.60 um, 78884 um of trunk wire, widths [0.6]
     met4: rule width 0.60 um, spacing 0.60 um, 46546 um of trunk wire, widths [0.6]
     0 pin access wires within 1.5 um of a pin
     spine net clock_spine_1_net: 1386 um on met3 and met4, 0 um below
   trunk report: PASS (0 problems)

So the pins and the rule allow a trunk with no met1 or met2 run on this placement, and the wires that every routed run leaves come from the global router's freedom to move a clock net to met1 and met2 where met3 is full, and from the detailed router's access to pins beside that congestion. The ninth pass's reading (most of them come from the pins and the rule) does not hold.

Holding the whole trunk through the rest of the route failed in the tool. With the trunk held as special wiring, the flow's ``pin_access`` ahead of global routing stopped on a segmentation fault in ``dbITerm::setAccessPoint`` (``drt::io::Writer::updateDbAccessPoints``):

.. list-table::
   :header-rows: 1

   * - Probe
     - Nets held
     - Result
   * - ``t1``
     - all 535 trunk nets
     - crash in ``pin_access``, global-route stage
   * - ``t1``, second start
     - 533, the port nets left out
     - the same crash
   * - ``t4``
     - 449, the port nets and every net on a clock gate left out
     - the same crash; the router's count showed 6 cell pins without an access point
   * - ``a2`` and ``xa``
     - the six root and spine nets of both clocks
     - no crash

The held via stacks leave a few neighbouring pins without an access point, and the writer then crashes instead of reporting them. No trunk-first route was taken to the end of detailed routing in this pass: ``route-19`` stopped in its antenna repair, and the twelve threads went to the release run (``signoff.rst``, Ninth pass). The fewer-levels attempt (``trk-s9-fewer``) was replaced by the held trunk, which aims at the pin connections. The trunk stays in the pending list with ``route-18``'s 1,446 wires.

Eleventh pass: the trunk-first route taken to the end
-----------------------------------------------------

``tf1`` took the trunk-first route (``TRUNK_ROUTE_FIRST=1``, ``flow/trunk_route.tcl``) to the end of the detailed-route stage. It started from ``route-20``'s clock-tree database, so with release 1.3's netlist, tree and early clock, and ran main's global-route and detailed-route stages (7f6fb5f) on seven threads, on CPUs 8 to 14 beside other probes. The trunk alone took 135,295 um of global route with no overflow, two met3 and two met4 tracks were held for it in 16,598 gcells, and the global route of every net then ended with no overflow, where ``route-s9-1`` had 11. The detailed router went 67,556, 38,340, 34,640, 8,361, 2,568, 1,035, 554, 399, 297, 251, 58, 10, 2, 2 and 0 violations in fifteen iterations; ``route-20`` went from 50,980 to none in ten, and ``route-s9-1``, on three threads, was stopped at 73 after fourteen. Five antenna rounds put in 246, 45, 6, 2 and 1 diodes and left no antenna net. The stage took 2 h 59 min.

Its routed database was read with the flow's probe extraction (``flow/eco_extract.tcl``: the kit's max rules for the slow corner and min rules for the fast one). ``route-20``'s routed database, read the same way, gives the clock report's figures of sign-off exactly (4.998 ns, 1.008 ns, 17 pins), so the two compare like for like:

.. list-table:: ``tf1`` against ``route-20``, routed, function mode, ss
   :header-rows: 1

   * - Item
     - ``route-20``
     - ``tf1``
   * - trunk wires outside the rule
     - 1,446
     - 1,320
   * - ``clock_spine_1_net`` below met3 (um)
     - 715
     - 16
   * - ``core_clk`` insertion, skew (ns)
     - 4.998, 1.008
     - 4.551, 0.843
   * - ``core_clk`` tree pins over 0.5 ns
     - 17
     - 11
   * - ``hclk`` insertion, skew (ns)
     - 3.447, 0.273
     - 3.178, 0.321
   * - worst setup, worst hold, probe extraction (ns)
     - +0.43, +0.05
     - +0.19, +0.01
   * - detailed-route violations, antenna nets at the end
     - 0, 0
     - 0, 0

The trunk report on ``tf1``:

.. code-block:: text

   trunk report: 5_route.odb, 535 trunk nets
     met3: rule width 0.60 um, spacing 0.60 um, 61831 um of trunk wire, widths [0.6]
     met4: rule width 0.60 um, spacing 0.60 um, 36981 um of trunk wire, widths [0.6]
     4529 pin access wires within 1.5 um of a pin
     spine net clock_spine_1_net: 1340 um on met3 and met4, 16 um below
     spine net clock_spine_2_net: 1346 um on met3 and met4, 20 um below
     spine net core_clk_root: 1564 um on met3 and met4, 14 um below
   trunk report: FAIL (1320 problems)

Taking the trunk first puts every spine net on met3 and met4 and takes 0.45 ns off ``core_clk``'s latest arrival without any other change, but it leaves 1,320 trunk wires outside the rule. The report's first forty are on the tap nets, ``clock_tap_1_net`` most of all: met1 runs of up to 49 um and met2 runs of up to 38 um among the branch drivers' pins round x = 1,420 to 1,670 um, where the tap's held tracks end. They were not traced further. The signals routed round the held tracks cost 0.24 ns of setup on the probe's reading. The trunk stays in the pending list with release 1.3's 1,446 wires (``route-20``), its best attempt ``tf1`` at 1,320, and the held trunk of the tenth pass, which aims at the pin connections and stopped on the pin-access crash.
