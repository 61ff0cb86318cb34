Releases
========

Release 1.6
-----------

Release 1.6 of the Toccoa-LDPC decoder is tag ``v1.6`` (branch ``release-1.6``). Its RTL, flow, constraints and sign-off configuration are those of commit 7ef3532, its recorded figures those of commit d250ea6, and the commits after it up to the tag change only documents, run excerpts and the pending list. The RTL is release 1.5's. Against release 1.5 it changes the flow:

* every clock trunk net that a trial global route takes beyond 1.25 times a spanning tree over its pins plus 50 um is routed alone and held with the spine nets (``CLOCK_HELD_DETOURS``), and the cells on a held net stay in place until the release;
* the held nets get their antenna diodes while they are routed alone, and the detailed-route stage ends with up to four antenna rounds, each checked after its route (``ANTENNA_LAST_ROUNDS``);
* the clock rebalance reads the held and trunk nets at their routed capacitance and aims each branch 0.1 ns before its target;
* before detailed routing, the trunk nets' met1 and met2 runs in the global-route guides are lifted to met3 and met4 (``flow/trunk_layers.tcl``);
* ``make`` runs the flow on twelve threads on CPUs 0 to 11 by default;
* ``runs/signoff.csv`` holds the figures of ``route-29``, recorded by ``record-9``.

Layout and sign-off
~~~~~~~~~~~~~~~~~~~

``route-29`` is ``make signoff`` at the default twelve threads in a clean clone with ``build/`` empty and the locked limits beside it. Synthesis to the clock tree ran from f63c146 (``make cts``); no later commit changes a file of those stages. Commits 2698d23 and 7ef3532 were then pulled and ``make signoff`` ran from the global route on; the flow took 1 hour 24 minutes in all (global routing 13 minutes, detailed routing with its repairs, the trunk guide lift and its antenna rounds 52). It was stopped 6 minutes into its sign-off run (21 checks had passed and none had failed; the record check had not run), ``record-9`` wrote the layout's figures (commit d250ea6), and ``make signoff`` ran again in the same checkout after d250ea6 was pulled. Its sign-off run ``signoff-23`` ended with **SIGNOFF PASS ldpc_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults**. Setup is +0.608 ns at ss and hold +0.070 ns at ff, with every other sign-off figure within its limit (README, Status).

The layout checks of ``route-29``: the clock report finds no tree pin of either clock over 0.5 ns at any corner in either mode (0.480 ns worst, at ss) and ``core_clk``'s skew at 0.523 ns at ss, within 0.6 ns; it fails only on ``core_clk``'s insertion delay at ss (4.232 ns against 3.5 ns). The trunk report fails with 3,428 problems. The port report, scan shift on all eight chains (6,102 flops) and the four-state run pass. ``make signoff`` exits 2 for the two failing reports.

Against release 1.5 nothing that it reached is given back: every sign-off check passes; the clock-tree slew is met again at every corner (release 1.5: 9 pins over at ss and 5 at tt); ``core_clk``'s insertion delay at ss falls from 4.437 to 4.232 ns, below release 1.4's 4.281 ns, and its skew from 0.737 to 0.523 ns; the trunk report falls from 3,475 to 3,428 problems, and the met1 and met2 wire beyond pin access from 13.9 to 11.3 mm. Setup falls from +0.616 to +0.608 ns and hold rises from +0.064 to +0.070 ns.

Hand-off views
~~~~~~~~~~~~~~

``handoff-9`` is ``make handoff`` and ``make handoff-spoil`` on ``route-29``'s database, in its checkout, on CPUs 12 to 14 beside ``record-9`` and the second ``make signoff``. Every view passes its check, the timing models lie within 0.097, 0.047 and 0.034 ns of the block at ss, tt and ff, and all 6 spoiled views are caught. Its GDS was copied before the second ``make signoff`` merged the layout again from the same inputs; the two compare equal cell by cell and shape by shape.

Open items
~~~~~~~~~~

Each stands in ``signoff/pending`` with ``route-29``'s figure, its cause and the record of every attempt. Neither is a sign-off check.

* ``core_clk`` insertion delay at ss: 4.232 ns against 3.5 ns. Best attempt: ``relQ``, 4.230 ns, not released.
* Trunk wiring: 3,428 problems, 3,418 of them met1 and met2 wires beyond pin access.

Release 1.5
-----------

Release 1.5 of the Toccoa-LDPC decoder is tag ``v1.5`` (branch ``release-1.5``). Its RTL, flow, constraints and sign-off configuration are those of commit 979a93a, its recorded figures those of commit 4a1c491, and the commits after it up to the tag change only documents and the pending list. Against release 1.4 it changes:

* the register file takes no counter copy from the first status request after ``hresetn``, whose snapshot could be older than the reset, and the ``ahb_reset`` run holds ``hresetn`` for 471 ``hclk`` cycles while sectors leave and reads every counter back to back after it (``runs/function.rst``);
* every output port's last stage stands within 50 um of its pin (``flow/port_stages.tcl``), and ``make port-report`` is among the layout checks;
* ``make trunk-report`` returns the report's status, and the report excuses only the part of a wire within 1.5 um of a pin and measures the trunk's spacing to other nets (``runs/routing.rst``, Thirteenth pass);
* ``runs/signoff.csv`` holds the figures of ``route-23``, recorded by ``record-6``.

Layout and sign-off
~~~~~~~~~~~~~~~~~~~

``route-23`` is ``make signoff NUM_CORES=12 FLOW_CPUS=0-11`` on a clean checkout with ``build/`` empty and the locked limits beside it, started at 04:24 from commit 42e1360. Commits 08c3b6d and 979a93a, which change the trunk report, the make recipes, CI, the bench's ``ahb_reset`` phase and its run list but no flow input, were pulled into the checkout during synthesis, so every file that the run read after that is 979a93a's. The flow took 1 hour 48 minutes. Its sign-off run ``signoff-18`` failed only the record check, on 1,560 excepted endpoints against release 1.4's 1,554. ``record-6`` wrote the run's figures on its own build (commit 4a1c491), and ``signoff-19``, the whole ``signoff run`` on the same build in a checkout of 4a1c491, ended with **SIGNOFF PASS ldpc_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults**. Setup is +0.616 ns at ss and hold +0.064 ns at ff, with every other sign-off figure within its limit (README, Status).

The layout checks of ``route-23``: the port report, scan shift on all eight chains (6,102 flops) and the four-state run pass. The clock report fails at ss on ``core_clk``'s insertion delay (4.437 ns) and skew (0.737 ns), and on nine tree pins over 0.5 ns at ss and five at tt, all on ``clock_branch_4_1_net``; ``hclk`` passes at every corner. The trunk report fails with 3,475 problems. ``make signoff`` exits 2 for those.

Against release 1.4 the clock-tree slew is given back: release 1.4 had no tree pin over 0.5 ns at any corner (``runs/clock_tree.rst``, Twelfth pass). Setup falls from +0.761 to +0.616 ns and hold rises from +0.048 to +0.064 ns; the worst output port's slew falls from 0.838 ns to 0.136 ns. The trunk count is not comparable with release 1.4's, since the report now counts what it excused before.

Hand-off views
~~~~~~~~~~~~~~

``handoff-7`` is ``make handoff`` and ``make handoff-spoil`` on ``route-23``'s database, in its checkout, on four CPUs beside ``signoff-19``; it took 12 minutes. Every view passes its check, the timing models lie within 0.095, 0.047 and 0.034 ns of the block at ss, tt and ff, and all 6 spoiled views are caught.

Open items
~~~~~~~~~~

Each stands in ``signoff/pending`` with ``route-23``'s figure, its cause, its best attempt and the record of every attempt. None is a sign-off check.

* ``core_clk`` insertion delay at ss: 4.437 ns against 3.5 ns. Best attempt: ``xb``, 4.254 ns.
* ``core_clk`` skew at ss: 0.737 ns against 0.6 ns. Best attempt: ``p3``, 0.522 ns, not released.
* Clock-tree slew: 9 pins over 0.5 ns at ss and 5 at tt on ``clock_branch_4_1_net``. Met on release 1.4.
* Trunk wiring: 3,475 problems, 3,463 of them met1 and met2 wires beyond pin access.

Release 1.4
-----------

Release 1.4 of the Toccoa-LDPC decoder is tag ``v1.4`` (branch ``release-1.4``). Its flow, RTL, constraints and sign-off configuration are those of commit 08ffecb, and the commits after it up to the tag change only documents and the wording of the pending list. Against release 1.3 it holds main's work since then:

* the syndrome array keeps a copy of the read rows for each band of 16 row bits, so that the read port meets setup without the early clock of releases 1.2 and 1.3, which is off (``runs/read_port.rst``);
* the root and spine nets of both clocks are routed first, alone, on met3 and met4, and held as special wiring through the rest of the route (``CLOCK_HELD_DRIVERS``, ``flow/clock_held_route.tcl``);
* the clock branches are balanced again on the global route, in a session of their own between global and detailed routing (``CLOCK_REBALANCE``, ``flow/clock_rebalance.tcl``, ``make grt-rebalance``);
* the clock nets' rules are taken off during the antenna rounds after detailed routing;
* ``runs/signoff.csv`` holds the figures of ``route-21``, the clean candidate run of that flow, recorded by ``record-5``.

Release run
~~~~~~~~~~~

``route-22`` is ``make signoff NUM_CORES=12 FLOW_CPUS=0-11`` on a clean checkout of commit 08ffecb with ``build/`` empty and the locked limits beside it, started at 16:30: the flow took 2 hours 16 minutes (global routing 21 minutes, the rebalance session 4, detailed routing with its slew repair and antenna rounds 79), then sign-off 50 minutes and the layout checks 6, with the hand-off run and a routed probe beside them. Its sign-off run ``signoff-17`` ended with **SIGNOFF PASS ldpc_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults**, the record check included. The final netlist and DEF are byte for byte those of ``route-21``, and the rebalance and the detailed router printed the same counts: setup +0.761 ns at ss and hold +0.048 ns at ff at worst, no slew, capacitance or antenna miss, routing, DRC and LVS clean, register clock pins at 78.0 ps at worst at tt, port-register skew of 0.412 ns on ``core_clk`` and 0.299 ns on ``hclk`` at ss, 4.39 m of wire, 31,585 synthesized cells and 120.5 mW.

The layout checks of ``route-22``: scan shift passes on all eight chains (6,101 flops), the four-state run passes, and the clock report finds no tree pin of either clock over 0.5 ns at ss, tt or ff, which no earlier release met. It fails at ss on ``core_clk``'s insertion delay (4.281 ns) and skew (0.776 ns), and passes at tt and ff; ``hclk`` meets every target at every corner (3.162 ns and 0.380 ns at ss). The trunk report fails with 1,313 wires on 457 trunk nets, with every root and spine net on met3 and met4. ``make signoff`` therefore exits with an error. The block is signed off by ``signoff`` and is not signed off on these layout items.

Against release 1.3 nothing that it passed is given back: every sign-off check passes, setup rises from +0.433 to +0.761 ns, hold falls from +0.073 to +0.048 ns and stays met, the clock-tree slew is met at every corner where release 1.3 had 17 pins over at ss and 11 at tt, ``core_clk`` comes to 4.281 ns and 0.776 ns at ss against 4.998 ns and 1.008 ns, and scan shift and the four-state run pass.

Hand-off views
~~~~~~~~~~~~~~

``handoff-6`` is ``make handoff`` and ``make handoff-spoil`` on ``route-22``'s own database, in its checkout, on two CPUs, started when the flow had ended and beside the sign-off run; it took 14 minutes. Every view passes its check: the GDS with both SRAM layouts merged (470 cells, shapes on 39 layers), the abstract LEF with 232 pins and obstructions on met1 to met4, both netlists (52,211 cells without supply pins, 404,521 with them), both boundary constraint files (2 clocks, 458 port delays each), and the timing models at every corner, each written in a session of its own, whose 527 figures lie within 0.077 ns of the block's at ss_100C_1v60, 0.046 ns at tt_025C_1v80 and 0.034 ns at ff_n40C_1v95, the largest on the clock-to-output delay of ``out_data[42]`` (``out_data[19]`` at ff). ``make handoff-spoil`` caught all 6 spoiled views.

Open items
~~~~~~~~~~

Each stands in ``signoff/pending`` with ``route-22``'s figure, its cause, its best attempt and the record of every attempt. None is a sign-off check.

* ``core_clk`` insertion delay at ss: 4.281 ns against 3.5 ns. Six lines of its latest path are over the specification's budget; the largest is the balancing stage left on the latest branch (0.511 ns). Best attempt: ``xb``, 4.254 ns.
* ``core_clk`` skew at ss: 0.776 ns against 0.6 ns. Best attempt: ``xb``, 0.752 ns.
* Trunk wiring: 1,313 met1 and met2 trunk wires beyond pin access on 457 trunk nets. Best attempt: ``xb``, 1,285.

Release 1.3
-----------

Release 1.3 of the Toccoa-LDPC decoder is commit 2bffa44 (tag ``v1.3``, branch ``release-1.3``). Its flow, RTL, constraints and sign-off configuration are those of release 1.2 (f7de397), its ``runs/signoff.csv`` holds ``route-18``'s figures from commit 709c3ed, and its pending list gives ``route-18``'s layout-check misses. It was cut so that one clean run of one commit ends SIGNOFF PASS: the release run of release 1.2 failed only its record check, and the candidate of main for this release (``route-19``) stopped in detailed routing's first antenna round on a fault of the global router (GRT-0183), which left no time for a second candidate. The clock work and the read port's band copies on main since release 1.2 are therefore not in this release (``runs/clock_tree.rst``, Ninth pass; ``runs/read_port.rst``).

Release run
~~~~~~~~~~~

``route-20`` is ``make signoff NUM_CORES=12 FLOW_CPUS=0-11`` on a clean checkout of commit 2bffa44 with ``build/`` empty and the locked limits beside it, started at 04:44 and ended at 07:50: the flow 2 hours 12 minutes (global routing 25 minutes, detailed routing with its slew repair and antenna rounds 73), then sign-off 46 minutes and the layout checks 7, slowed by CI and the hand-off run beside them. Its sign-off run ``signoff-15`` ended with **SIGNOFF PASS ldpc_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults**, the record check included. Every one of its 95 figures equals that of ``signoff-13`` on ``route-18`` but the simulation's run time: setup +0.433 ns at ss and hold +0.073 ns at ff at worst, no slew, capacitance or antenna miss, routing, DRC and LVS clean, register clock pins at 126.2 ps at worst at tt, port-register skew of 0.415 ns on ``core_clk`` and 0.194 ns on ``hclk`` at ss, 4.39 m of wire and 1,586 excepted endpoints. The detailed router's counts matched ``route-18``'s from its first iteration (50,980, then 22,093), and the layout picture is the same file.

The layout checks of ``route-20`` are those of ``route-18``: scan shift passes on all eight chains (5,997 flops), the four-state run passes, the clock report fails at ss on ``core_clk`` (insertion 4.998 ns, skew 1.008 ns, 17 tree pins over 0.5 ns) and at tt (11 tree pins over 0.5 ns, up to 0.560 ns) and passes at ff, ``hclk`` meets every target at every corner, and the trunk report fails with 1,446 wires on 535 trunk nets. ``make signoff`` therefore exits with an error. The block is signed off by ``signoff`` and is not signed off on these layout items.

Hand-off views
~~~~~~~~~~~~~~

``handoff-5`` is ``make handoff`` and ``make handoff-spoil`` on ``route-20``'s own database, in its checkout, on two threads, started when the flow had ended and beside the sign-off run. Every view passes the same checks as in release 1.2, with the same figures: the GDS with both SRAM layouts merged, the abstract LEF with 232 pins, both netlists, both boundary constraint files, and the timing models at every corner, whose largest difference from the block is on the setup requirement of ``out_ready`` (0.108 ns at ss_100C_1v60, 0.069 ns at tt_025C_1v80, 0.052 ns at ff_n40C_1v95). Each corner's model is written in a session of its own, so the fast model carries no slow delay. ``make handoff-spoil`` caught all 6 spoiled views.

Open items
~~~~~~~~~~

Each stands in ``signoff/pending`` with its figure, cause and attempts, and none is a sign-off check. They are those of release 1.2:

* Clock insertion delay and skew at ss: ``core_clk`` at 4.998 ns and 1.008 ns against 3.5 ns and 0.6 ns. About 0.5 ns of the skew is the read row registers' early clock. Both clocks meet them at tt and ff, and ``hclk`` at ss.
* Clock-tree slew: 17 ``core_clk`` pins over 0.5 ns at ss and 11 at tt.
* Trunk wiring: 1,446 met1 and met2 trunk wires beyond pin access on 535 trunk nets.

Release 1.2
-----------

Release 1.2 of the Toccoa-LDPC decoder is commit f7de397. Against release 1.1 it places the state macros 0.6 um above a line of the global-route grid, clears the strip below the state row after global placement but leaves the cells on macro pins, buffers each shared SRAM input, keeps 30% of the capacitance limit in hand, splits ``scan_en`` before global placement, clocks the syndrome array's read row registers about 0.5 ns early from their branch drivers' nets, splits slow leaves of ``hclk``'s built trees, repairs slew and timing again at the start of detailed routing with a ``buf_4`` at least on every SRAM input, and allows six antenna rounds after detailed routing. The RTL, the outline, the limits and the targets are those of release 1.0.

Release run
~~~~~~~~~~~

``route-18`` is ``make signoff NUM_CORES=12 FLOW_CPUS=0-11`` on a clean checkout of commit f7de397 with ``build/`` empty and the locked limits beside it. It took 2 hours 37 minutes: the flow 2 hours 3 minutes (detailed routing 67 minutes), then sign-off and the layout checks. Its sign-off run ``signoff-13`` ended with **SIGNOFF FAIL ldpc_decoder (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults**. Every check of the design passed: setup +0.433 ns at ss and hold +0.073 ns at ff at worst, no slew, capacitance or antenna miss, routing, DRC and LVS clean, register clock pins at 126.2 ps at worst at tt, and port-register skew of 0.415 ns on ``core_clk`` and 0.194 ns on ``hclk`` at ss. The record check failed because ``runs/signoff.csv`` at f7de397 held ``route-15``'s figures, which three of ``route-18``'s figures left: setup slack (+0.433 against -0.085 ns), wire length (4.39 against 4.54 m) and excepted endpoints (1,586 against 1,556).

Commit 709c3ed records ``route-18``'s figures (``record-4``) and changes no input of the flow. ``signoff run`` of that commit on ``route-18``'s own database, ``signoff-14``, ended with **SIGNOFF PASS ldpc_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults**. No clean ``make signoff`` of 709c3ed was run.

The layout checks of ``route-18``: scan shift passes on all eight chains (5,997 flops) and the four-state run passes. The clock report fails at ss on ``core_clk`` (insertion 4.998 ns, skew 1.008 ns, 17 tree pins over 0.5 ns) and at tt (11 tree pins over 0.5 ns, up to 0.560 ns), and passes at ff; ``hclk`` meets every target at every corner (3.447 ns and 0.273 ns at ss). The trunk report fails with 1,446 wires on 535 trunk nets. Against release 1.1 this gives back the clock-tree slew at tt, which release 1.1 met: ten of the 11 pins are on ``clock_branch_4_1``'s net, which the read row registers' early leaves load.

Hand-off views
~~~~~~~~~~~~~~

``handoff-4`` is ``make handoff`` and ``make handoff-spoil`` on ``route-18``'s own database, in its checkout, on two threads.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - View
     - Check in ``handoff-4``
   * - ``ldpc_decoder.gds``, with the SRAM layouts merged in
     - PASS: read with KLayout, 474 cells, the outline from (0, 0) to (4,140.0, 1,191.36) um, and both SRAM layouts merged with shapes on 39 layers
   * - ``ldpc_decoder.lef``, abstract with pins, met5 supply pins and obstructions on met1 to met4
     - PASS: read into OpenROAD with the three models, 232 pins, ``VDD`` and ``VSS`` each on 43 met5 straps, obstructions on met1 to met4
   * - ``ldpc_decoder_ss_100C_1v60.lib``, ``ldpc_decoder_tt_025C_1v80.lib``, ``ldpc_decoder_ff_n40C_1v95.lib``, timing models in function mode
     - PASS at every corner: 527 port figures compared with the routed block's own timing, largest difference on the setup requirement of ``out_ready``, 0.108 ns at ss_100C_1v60, 0.069 ns at tt_025C_1v80 and 0.052 ns at ff_n40C_1v95
   * - ``ldpc_decoder.v`` and ``ldpc_decoder.pg.v``, final netlists without and with supply pins
     - PASS: each links in OpenSTA (51,231 cells without supply pins) and reads both boundary constraint files
   * - ``ldpc_decoder_ss_100C_1v60.spef``, ``ldpc_decoder_tt_025C_1v80.spef``, ``ldpc_decoder_ff_n40C_1v95.spef``
     - Written by the kit's extraction rules per corner, each in a session of its own, and read by the model and port-timing sessions
   * - ``ldpc_decoder_func.sdc`` and ``ldpc_decoder_shift.sdc``, boundary constraints of each mode
     - PASS: each reads cleanly on the final netlist, with 2 clocks and 458 port delays

``make handoff-spoil`` spoiled each kind of view once (``tests/cases/handoff_spoils.txt``) and caught all 6.

Open items
~~~~~~~~~~

Each stands in ``signoff/pending`` with its figure, cause and attempts. None is a sign-off check.

* Clock insertion delay and skew at ss: ``core_clk`` at 4.998 ns and 1.008 ns against 3.5 ns and 0.6 ns. About 0.5 ns of the skew is the read row registers' early clock. Both clocks meet them at tt and ff, and ``hclk`` at ss.
* Clock-tree slew: 17 ``core_clk`` pins over 0.5 ns at ss and 11 at tt.
* Trunk wiring: 1,446 met1 and met2 trunk wires beyond pin access on 535 trunk nets.

Release 1.1
-----------

Release 1.1 of the Toccoa-LDPC decoder is commit 19c96b9. Against release 1.0 it gives ``hclk`` a spine of its own from its pin, keeps delay cells out of global routing's slew repair, adds a third antenna round after detailed routing, and writes the early value of each hold check into both columns of the derated SDF, so the timing models agree with the block at every corner. The RTL, the outline, the limits and the targets are those of release 1.0.

The block is **not signed off**. Routing, DRC, LVS and the antenna check are clean, setup and hold are met in both modes at every corner, the ``hclk`` port registers lie within 0.168 ns of their mean at ss, and the misses below stay open.

Release run
~~~~~~~~~~~

``route-14c`` is ``make signoff NUM_CORES=12 FLOW_CPUS=0-11`` on a clean checkout of commit 19c96b9 with ``build/`` empty and the locked limits beside it. It took 2 hours 13 minutes: global placement 21 minutes, placement repair 23, the clock tree 4, global routing 16, detailed routing 31 and sign-off 25. Its sign-off run ended with **SIGNOFF OPEN ldpc_decoder (not signed off): 29 passed; open: electrical**, and the lock check passed. Every figure equals that of ``route-14`` and its sign-off run ``signoff-11`` (``runs/signoff.rst``, Sixth pass): setup +0.365 ns at ss and hold +0.052 ns at ff at worst, 22 slew pins at ss, 4 capacitance pins, ``core_clk`` at 4.820 ns and 0.808 ns at ss, ``hclk`` at 3.423 ns and 0.230 ns, 4 clock-tree pins over 0.5 ns, 1,503 trunk wires outside the rule, 31,390 synthesized cells and 120.7 mW. Its build folder was not kept, so the figures in the documents are read from ``route-14`` and ``signoff-11``.

Hand-off views
~~~~~~~~~~~~~~

``handoff-3`` is ``make handoff`` and ``make handoff-spoil`` on the final database of ``route-14``, whose sign-off figures the release run repeated, in a checkout whose hand-off scripts equal those of commit 19c96b9. ``make handoff`` writes these into ``build/handoff/`` and ``make handoff-checks`` reads each back (the integration notes, section Hand-off views):

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - View
     - Check in ``handoff-3``
   * - ``ldpc_decoder.gds``, with the SRAM layouts merged in
     - PASS: read with KLayout, 471 cells, the outline from (0, 0) to (4,140.0, 1,191.36) um, and both SRAM layouts merged with shapes on 39 layers
   * - ``ldpc_decoder.lef``, abstract with pins, met5 supply pins and obstructions on met1 to met4
     - PASS: read into OpenROAD with the three models, 232 pins, ``VDD`` and ``VSS`` each on 43 met5 straps, obstructions on met1 to met4
   * - ``ldpc_decoder_ss_100C_1v60.lib``, ``ldpc_decoder_tt_025C_1v80.lib``, ``ldpc_decoder_ff_n40C_1v95.lib``, timing models in function mode
     - PASS at every corner: 527 port figures compared with the routed block's own timing, largest difference on the setup requirement of ``out_ready``, 0.101 ns at ss_100C_1v60, 0.068 ns at tt_025C_1v80 and 0.054 ns at ff_n40C_1v95
   * - ``ldpc_decoder.v`` and ``ldpc_decoder.pg.v``, final netlists without and with supply pins
     - PASS: each links in OpenSTA (52,220 cells without supply pins, 406,021 with them) and reads both boundary constraint files
   * - ``ldpc_decoder_ss_100C_1v60.spef``, ``ldpc_decoder_tt_025C_1v80.spef``, ``ldpc_decoder_ff_n40C_1v95.spef``
     - Written by the kit's extraction rules per corner, and read by the model and port-timing sessions
   * - ``ldpc_decoder_func.sdc`` and ``ldpc_decoder_shift.sdc``, boundary constraints of each mode
     - PASS: each reads cleanly on the final netlist, with 2 clocks and 458 port delays

``make handoff-spoil`` spoiled each kind of view once (``tests/cases/handoff_spoils.txt``) and caught all 6.

Open items
~~~~~~~~~~

Each stands in ``signoff/pending`` of commit 19c96b9 with its figure, cause and attempts:

* Slew: 22 pins over their limit at ss and 2 at tt. Fifteen lie on three nets that detailed routing took round a state macro or loaded with antenna diodes (worst 1.806 ns against 1.0 ns), and seven are SRAM ``addr1`` pins at 0.151 to 0.193 ns against 0.15 ns.
* Capacitance: 4 SRAM ``dout1`` outputs of the state row at every corner, up to 80.88 fF against 27.56 fF.
* Clock insertion delay and skew at ss: ``core_clk`` at 4.820 ns and 0.808 ns against 3.5 ns and 0.6 ns. Both clocks meet them at tt and ff, and ``hclk`` meets them at ss.
* Clock-tree slew at ss: 3 ``core_clk`` pins and 1 ``hclk`` pin over 0.5 ns, up to 0.578 ns.
* Trunk wiring: 1,503 met1 and met2 trunk wires beyond pin access on 559 trunk nets.

Release 1.0
-----------

Release 1.0 of the Toccoa-LDPC decoder is commit 8bcc0cf. It holds the frozen RTL, the flow, the constraints, the sign-off configuration and the pending list from which the release run below was made. The commits after it add that run's records and documents and reword the reason of one pending row, and change no input of the flow.

The block is **not signed off**. Routing, DRC and LVS are clean, setup and hold are met in both modes at every corner, and the misses below stay open.

Release run
~~~~~~~~~~~

``route-12`` is ``make signoff NUM_CORES=12 FLOW_CPUS=0-11`` on a clean checkout of commit 8bcc0cf with ``build/`` empty. It took 3 hours 14 minutes: synthesis and floorplan 7 minutes, global placement 29, placement repair 29, the clock tree 5, global routing 17, detailed routing with two antenna rounds 49, fill, report and GDS 5, sign-off 44 and the layout checks 8. ``make signoff`` exited with an error, since the project's clock and trunk reports fail.

Its own sign-off run, ``signoff-9``, ended with **SIGNOFF OPEN ldpc_decoder (not signed off): 27 passed; open: antenna, clocks, electrical; not applicable: frozen, rebuilt, levels, faults**. The lock check passed, and every open item stands under a row of ``signoff/pending`` (``runs/signoff.rst``, Release run). Of the project's layout checks, scan shift and the four-state run pass, and the clock and trunk reports fail.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` writes these into ``build/handoff/`` from the final database, and ``make handoff-checks`` reads each back (the integration notes, section Hand-off views):

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - View
     - Check on the release database
   * - ``ldpc_decoder.gds``, with the SRAM layouts merged in
     - PASS: read with KLayout, 475 cells, the outline from (0, 0) to (4,140.0, 1,191.36) um, and both SRAM layouts merged with shapes on 39 layers
   * - ``ldpc_decoder.lef``, abstract with pins, met5 supply pins and obstructions on met1 to met4
     - PASS: read into OpenROAD with the three models, 232 pins, ``VDD`` and ``VSS`` each on 43 met5 straps, obstructions on met1 to met4
   * - ``ldpc_decoder_ss_100C_1v60.lib``, ``ldpc_decoder_tt_025C_1v80.lib``, ``ldpc_decoder_ff_n40C_1v95.lib``, timing models in function mode
     - Read into OpenROAD and OpenSTA. The model check compares 527 port figures at each corner with the routed block's own timing. With the release commit's scripts it passes at ff_n40C_1v95 and fails at ss_100C_1v60 on 5 hold requirements, where the model is up to 22.5 ps below the block against a tolerance of 10 ps, and at tt_025C_1v80 on 4, up to 13 ps. With commit d10a81c, which mends the derated SDF's hold checks, it passes at every corner on the same database (``handoff-2``)
   * - ``ldpc_decoder.v`` and ``ldpc_decoder.pg.v``, final netlists without and with supply pins
     - PASS: each links in OpenSTA (52,572 cells without supply pins, 406,505 with them) and reads both boundary constraint files
   * - ``ldpc_decoder_ss_100C_1v60.spef``, ``ldpc_decoder_tt_025C_1v80.spef``, ``ldpc_decoder_ff_n40C_1v95.spef``
     - Written by the kit's extraction rules per corner, and read by the model and port-timing sessions
   * - ``ldpc_decoder_func.sdc`` and ``ldpc_decoder_shift.sdc``, boundary constraints of each mode
     - PASS: each reads cleanly on the final netlist, with 2 clocks and 458 port delays

``make handoff-spoil`` spoils each kind of view once (``tests/cases/handoff_spoils.txt``) and requires its check to fail. On the release views it caught all 5 spoiled views, and with commit d10a81c, which adds a model with a lowered hold arc, all 6.

Open items
~~~~~~~~~~

Each stands in ``signoff/pending`` with its figure, cause and attempts, or in the integration notes:

* Slew: 153 pins over 1.0 ns at ss, 53 at tt and 20 at ff, worst 2.775 ns at the antenna diodes of a repair buffer's net. Detailed routing and its antenna diodes lengthen and load nets after the last repair, and the ECO after routing that would repair them is off.
* Capacitance: 7 pins at ss, 6 at tt and 4 at ff, SRAM ``dout1`` outputs of the state row up to 62.18 fF against 27.56 fF, and one repair buffer at 474.6 fF against 353.4 fF.
* Antenna: 2 nets after the two repair rounds that follow detailed routing.
* ``hclk`` port-register skew: 1.048 ns at ss against 0.75 ns. Most of the register bus followed the fenced output stage east, so the ``hclk`` tree's root stands in the middle of the strip.
* Clock insertion delay at ss: 4.670 ns on ``core_clk`` and 4.833 ns on ``hclk`` against 3.5 ns. Both clocks meet it at tt and ff.
* Clock skew at ss: 0.693 ns on ``core_clk`` and 1.294 ns on ``hclk`` against 0.6 ns, and 0.702 ns on ``hclk`` at tt.
* Clock-tree slew: 1 ``core_clk`` pin and 22 ``hclk`` pins over 0.5 ns at ss.
* Trunk wiring: 1,451 met1 and met2 trunk wires beyond pin access, most of them where the spine crosses the decoder core.
* The release commit's timing models are up to 22.5 ps optimistic on four hold requirements at ss and tt (see above). Build the views with commit d10a81c or later, whose models pass their check at every corner.
