Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and later read again for a second set of cases (S1 to S5). A third set (C1 to C6) comes from a reading of the first full pass's run records, flow scripts, RTL and reports, in which nothing was run; each was then confirmed or refuted by the runs named. A fourth set (V1 to V7) comes in the same way from the records of release 1.0 and of the runs after it, and a fifth (W1 to W6) from the records of release 1.1 and ``route-15``. The set P1 to P14 comes from one reviewer who had only the requirements and the changed clock plan with its stage budget; nothing was run for it. The set X1 to X6 comes from a reading of the records of release 1.2, and the last (Y1 to Y6) from a reading of release 1.3 and of ``route-21``. Each row gives the failing case, the fix now in the specification, and the bench run (``+test=NAME``), test or flow run that covers it. A row marked open has its fix in the specification but no covering run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A clean sector, or a one-error sector that converges at column 13 of iteration 1, follows a heavily corrected one and drains the old ``flipped`` bits. The first sector after reset reads random SRAM contents.
     - high
     - Each slot carries a clean flag, and a clean sector drains with ``flipped`` forced to zero. The first iteration ignores the stored state and writes all 144 columns.
     - ``mixed`` (sectors 3 to 4 and 6 to 7 of the mixed set, and the first sector after reset), and sign-off's gate-level runs of every bench run on the synthesized and final netlists from random and all-ones starts (run ``signoff-1`` in ``runs/runs.rst``).
   * - R2
     - Under the revert policy a frozen bit is restored without updating its checks, and the syndrome reaches zero on a wrong word.
     - high
     - Checks are updated with ``old flipped XOR new flipped``. The model checks the syndrome against ``H`` after every iteration.
     - ``revert`` (32 reverts in 12 sectors, the same inputs under the freeze policy, and the ``freeze`` set, in which every lane freezes a flipped bit). The model's syndrome check in ``tests/test_model.py``.
   * - R3
     - The drain has about four reads in flight, and a two-entry output buffer loses beats when ``out_ready`` falls.
     - high
     - The drain issues against credits from an eight-entry FIFO (a six-cycle round trip plus two).
     - ``stall`` (``out_ready`` low at every beat position, the last included), ``mixed`` and ``random`` with random ``out_ready``.
   * - R4
     - Three channel slots but two syndrome stores: a third arrival overwrites a waiting syndrome.
     - high
     - ``in_ready`` is low at a sector's first beat while the accumulator holds a syndrome that the array has not taken.
     - ``mixed`` (a 24-iteration sector followed by two arrivals) and ``stall`` (six noisy sectors with ``out_ready`` held low).
   * - R5
     - A reset of one domain leaves the core and the register file with different configurations, and a write in mid-decode changes a sector part-way.
     - medium
     - The configuration crosses as one set into a shadow copy, taken into the working set at the sector's load. The register file sends the set again after either reset.
     - ``core_reset``, ``ahb_reset`` and ``config`` (a write swept over 28 cycle positions around a decode start).
   * - R6
     - A table that meets the spacing, row-weight and girth rules can have rank 1,012 and be unencodable.
     - high
     - The construction also requires rank 1,023 for ``H`` and its parity part, and the model records both.
     - ``tests/test_model.py`` (rule checks, a failing residue-pattern table, and an encode and syndrome round trip on every vector).
   * - R7
     - The decoder's clock gate stops the drain's state reads.
     - medium
     - The state read path has its own gate, enabled while decoding or draining.
     - ``workload`` and ``drain`` (back-to-back decoded sectors), on the RTL and, through sign-off's gate-level runs, on the final netlist with its gate copies (``signoff-1``, ``signoff-3``, ``signoff-5``).
   * - R8
     - Insertion delay of 3.5 ns across a 4 mm strip is not met by the stock tree.
     - high
     - A designed tree with four trunk stages and cloned gates, budgeted at 3.38 ns derated (see S4).
     - ``scripts/clock_tree_report.tcl`` on the first tree and on the routed databases (``runs/clock_tree.rst``, ``cts-1`` to ``cts-8``, ``signoff-1``, ``signoff-3`` and ``signoff-5``). The designed tree is built, but it misses the budget at the slow corner (6.95 ns against 3.5 ns, skew 1.0 ns against 0.6 ns on ``signoff-5``; local trees, an option not yet routed, reach 6.47 ns and 0.56 ns on ``cts-8``), which is open in ``signoff/pending``.
   * - R9
     - SRAM address and mask pins carry a 0.04 ns transition limit that no sky130hd driver meets. The kit's views set it on 164 pins, not 74 as first counted.
     - high
     - The grade script writes run-time copies of the SRAM views with 0.15 ns on those pins, and the address registers sit at the pins. OpenSTA does not take a transition limit on a pin in the SDC, so the limit lives in the run-time Liberty.
     - The placements in ``runs/placement.rst`` and sign-off's electrical check on the routed databases (``signoff-1``, ``signoff-3``, ``signoff-5``), which reads the 0.15 ns limit from the run-time views.
   * - R10
     - Two rows of state macros facing a central band leave the decoder core at 71% density.
     - medium
     - One row of state macros along the south edge, the decoder core above its middle, and the channel macros at the east end of the north edge.
     - The first placement's density, congestion and picture in ``runs/``, and the second pass's placement at a density of 0.30 (``place-7``, ``runs/routing.rst``), whose routing is still open.
   * - R11
     - ``LANES`` = 32 cannot meet the throughput requirement.
     - medium
     - The plan states that only 64 lanes meets it; 32 stays a legal build.
     - ``workload`` (``FIGURE sector_cycles`` 562.6 at 64 lanes) and the 32-lane short run of ``scripts/run_bench.sh lanes32``.
   * - S1
     - A noisy sector whose last beat arrives during the previous drain, while the array's clock is gated off, is never loaded and leaves uncorrected.
     - high
     - The array's clock gate is enabled in every cycle that loads it, as well as while decoding.
     - ``drain`` (last beats swept from 39 cycles before to 151 cycles after the drain start).
   * - S2
     - An AHB access in the first cycle after ``hresetn`` rises is lost while the reset synchronizer still holds the slave, yet completes with OKAY.
     - high
     - The address-phase capture and ``hreadyout`` are reset by ``hresetn`` directly, which AMBA releases synchronously to ``hclk``. A transfer captured before the register file leaves reset is held with ``hreadyout`` low and then performed.
     - ``ahb_reset`` (a write in the first cycle after ``hresetn``, with ``hready`` driven by another slave, read back).
   * - S3
     - An asynchronous reset of the sending domain changes the configuration bits within the receiver's capture window.
     - medium
     - Each crossing's data registers have no reset and load only while the handshake is idle. Resets clear only requests and flags, and each reset's minimum length covers the receiver seeing the request fall.
     - ``reset_sweep`` (minimum-length resets, alone and together, at 24 positions of a configuration transfer). A zero-delay run cannot show a capture-window fault, so the structure is also held by sign-off's crossing check.
   * - S4
     - Three trunk stages at 0.6 ns a millimetre reach only 3 mm, and the farthest sinks are 3.9 mm from the clock pin.
     - high
     - Four trunk stages, with clock gates cloned at the register clusters and driving registers directly (3.05 ns, or 3.38 ns derated).
     - The tree as built has six trunk stages to four column taps and a gate copy per column (``runs/clock_tree.rst``). It is measured by ``scripts/clock_tree_report.tcl`` and misses the 3.5 ns budget, which is open.
   * - S5
     - The trunk rule and report covered only the first buffer stages, and listed wires by layer only.
     - medium
     - Every ``core_clk`` and ``hclk`` net that drives a clock buffer or gate is a trunk net, and the report gives layer, width and spacing of each wire.
     - ``scripts/trunk_report.py`` on the routed databases (``signoff-1``, ``signoff-3``, ``signoff-5``), which lists trunk wire by layer, width and spacing and fails on any wire outside the rule beyond pin access. It was seen to fail on a database whose trunk nets had neither the rule nor wiring.
   * - C1
     - Detailed routing leaves about 136,000 violations after its first iteration, mostly met1 shorts in the decoder core. The global router is offered 80% of met1, and spreading the core lowered no met1 demand, the mark of wiring-bound logic.
     - high
     - Confirmed. At ``route-7``'s global route the core used 85.9% of the met1 offered, and the syndrome array's and accumulator's nets held 318,500 of its 357,100 met1 guide gcells (``make congestion-report``). The two units are mapped to multiplexer cells (C2), and global routing is offered 55% of met1.
     - ``grt-14`` (a third less demand on every layer than ``route-7``'s global route), ``route-9`` and ``route-11`` (``runs/routing.rst``, Fourth and Fifth passes). On ``route-11`` the router converged in nine iterations, and sign-off's routing check, DRC and LVS are clean (``signoff-8``).
   * - C2
     - ``syndrome_array`` (31,871 cells) and ``input_syndrome`` (17,492) are about three times what their structure needs, since synthesis breaks the selects and rotators into NAND trees.
     - high
     - Confirmed. ``flow/synth_muxes.tcl`` maps the selects to mux4 cells, the rotators to mux2i cells and the rest of the two units for area. They synthesize to 12,554 and 7,518 cells, and the design to 31,398 against 60,749.
     - The synthesis of ``route-9``, and the count by structure in ``doc/specification.rst``, Cell count.
   * - C3
     - Each ``clkbuf_16`` trunk stage takes 0.67 to 0.76 ns at ss with the derates, so six stages spend about 3.2 ns before any tap, and the trees tried share that trunk.
     - high
     - Confirmed. The trunk is a spine of ``clkinv_16`` every 1.2 mm, at 0.44 ns a stage, with a tap for each column and side of the state row. With placement parasitics the tree reads 4.94 ns at ss against 6.75 ns with the old trunk on the same placement. The stage budget in ``doc/specification.rst`` shows 3.5 ns only with three light levels below every gate, so the target stays open.
     - ``cts-15`` to ``cts-19`` (``runs/clock_tree.rst``, Fourth pass), and the clock reports of ``route-9`` (5.212 ns at ss) and ``route-11`` (4.670 ns at ss, met at tt and ff). The 3.5 ns target at ss stays open.
   * - C4
     - The worst setup path, -1.80 ns, is the clock-gating check of the output stage's gate copy in column 0, whose enable crosses the strip on two nets of 0.65 and 0.71 pF driven by single ``clkbuf_16`` cells.
     - high
     - Confirmed. The copy served the status counters, which placement had pulled to the status crossing at the west end. The flow read the two nets at 0.51 and 0.66 pF with far-end slews of 0.9 and 1.2 ns, against 1.8 and 2.1 ns at sign-off, so repair left them (``runs/parasitics.rst``). The flow now reads layer RC fitted to sign-off's extraction, and the output stage is fenced into its corner of the floorplan, so its gate gets no copy across the strip.
     - ``route-9`` for the parasitics, and ``route-11`` for the fence: setup passes at every corner (+0.373 ns at ss, ``signoff-8``), and the gate's enable no longer crosses the strip. The fence also drew most of the register bus east, which moved the ``hclk`` tree's root into the middle of the strip (``runs/clock_tree.rst``, Routed: route-11). ``hclk`` now has a spine of its own from its pin, and on ``route-13`` its port registers lie within 0.171 ns of their mean at ss against 1.048 ns (``signoff-10``).
   * - C5
     - The flow stops the router after ten iterations, so the ECO, antenna repair, DRC and LVS inherit an unfinished route.
     - high
     - Confirmed. The cap is removed, and the router runs to zero violations with antenna repair after it. The ECO acted on ``route-9``'s clean route but left 906 met3 min-area markers and worse setup, so it was taken out of the route stage, and a probe of it on ``route-11``'s database stopped in detailed routing (DRT-1010). It is now ``make eco``, outside ``make signoff``, with extraction in sessions of its own: on ``route-13``'s database it routed clean with DRC and LVS clean, but left setup at -0.174 ns, hold at -0.013 ns and 17 slew pins (``eco-4``).
     - ``route-9``, ``route-11``, ``eco-2`` and ``eco-4`` (``runs/routing.rst``).
   * - C6
     - CI takes about 45 minutes, with the flow through placement and repair, against 20 minutes with the flow through global placement.
     - medium
     - Confirmed. CI runs the flow through global placement, with the placed-design, floorplan and early checks on that database.
     - ``ci-2``: 1,230 s on four threads, before the output stage was fenced. Since the fence, global placement takes about 36 minutes of it, and ``ci-6`` took 2,704 s on eight threads on an idle machine, so the 20-minute aim is missed again (``README.rst``, Building and testing).
   * - V1
     - Every trunk count since ``route-7`` (1,046 to 1,503 wires) is one mechanism: the global router's clock layers are met3 and met4, and the trunk rule comes after global routing. The failing wires are long runs where the spines cross the decoder core, such as met1 and met2 wires of 21 to 41 um on ``clock_spine_1_net``.
     - medium
     - Confirmed in part. A bare global route of ``route-14``'s tree puts 219 trunk guides on met1 and met2 outside the gcells of the nets' pins, 62 of them on ``clock_spine_1_net``, since the layer range is not a hard limit where met3 is full. Of ``route-14``'s 1,503 failing wires, 1,138 lie within 7 um of a pin of their net, where the detailed router reaches the pin, and only 132 lie in global-route guides away from the pins. Three attempts were judged at global route: the trunk routed first and its tracks held (guides 274 to 120, but detailed routing left 63,267 violations after its first iteration against 49,531, so it stays off as ``TRUNK_ROUTE_FIRST``), the rule during global routing (overflow, stopped), and a drawn met3 spine (117 guides, only the spine nets cleared). Open.
     - ``grt-s8-0`` to ``grt-s8-5`` and ``route-s8-1`` (``runs/routing.rst``, Seventh pass), and the trunk report of the release run.
   * - V2
     - The fix of S4, gate copies at the register clusters driving registers directly, was never built. The tree has one gate copy per column and region with three levels below it.
     - high
     - Confirmed. On ``route-14`` the three levels below the gate took 1.50 ns against the budget's 1.15 ns. A tree with a gate copy for every cluster of three leaf buffers, so that each register sits one level below its gate, was built and routed. Extracted after detailed routing it read 4.700 ns and 0.645 ns at ss against ``route-14``'s 4.820 ns and 0.808 ns, because the time moved into the tap and feed nets that span each region, with 25 tree pins over 0.5 ns against 3 and more than five times the gate copies. It was not taken into the flow. Open.
     - ``cts-s8-1`` to ``cts-s8-6``, ``grt-s8-3``, ``grt-s8-6`` and ``route-s8-6`` (``runs/clock_tree.rst``, Seventh pass).
   * - V3
     - A balancing stage sits on the latest branch (``memory_clk_7_0_delay_0`` ahead of ``gate_7_0``), against the budget's rule that the latest branch carries none.
     - medium
     - Confirmed. The balancer rounded a deficit of 0.27 ns up to a whole stage, and that stage drove half the wire from the tap to the gate, 0.77 ns at global route. Balancing without rounding up, with stages that a whole tap needs placed once, was built with the tree of V2, but at global route the latest branch again carries stages, because the target is set with placement parasitics. Not taken into the flow. Open.
     - ``cts-s8-6`` and ``grt-s8-6`` (``runs/clock_tree.rst``, Seventh pass).
   * - V4
     - ``clock_spine_2`` takes 0.754 ns against 0.50 ns, with 365 fF of load and an input slew of 0.567 ns, on the net whose met1 and met2 runs are in V1.
     - medium
     - Confirmed. At global route the stage takes 1.13 ns on ``route-14``'s tree and 1.00 ns on ``grt-s8-6``'s, and its input slew rises from 0.33 ns to 0.79 ns over one spine segment. It is bound to the trunk's layers (V1), which stay open.
     - ``grt-s8-6`` (``runs/clock_tree.rst``, Seventh pass).
   * - V5
     - No record gives, for each long net and each over-capacitance pin, why it is long. No buffer or capture register at the state SRAM ``dout1`` pins was tried, and seven ``addr1`` pins miss although their registers sit at the pins.
     - high
     - Confirmed, with three causes. The state macros' top edges stood 0.8 um above a line of the global-route grid, so their blockages reached 0.18 um into the row above it, the router saw no vertical track there, and it took 12 read data nets along the edge to the channels and back (up to 400 um for a 40 um net). The capture registers already sit at those pins. Placement put lane and control registers in the strip below the state row, and the detailed router took nets to them round a macro, 5.2 times their guide. Scan stitching gave each address register a second load, and slew repair hung the pin behind buffers that ran 440 um east and back. The state macros now stand 0.6 um above the line, the strip is cleared after global placement, a buffer stands at each macro input whose net has other loads, and repair keeps 30% of the capacitance limit in hand.
     - ``grt-e1`` and ``grt-e2`` (``runs/routing.rst``, Eighth pass), and ``route-15`` (``signoff-12``, ``runs/signoff.rst``, Seventh pass), on which no capacitance pin is left at any corner and three ``addr1`` pins miss against seven. Its slew misses rose to 39 pins at ss, 24 of them write mask pins whose tie cells the strip clearing had lifted, which the flow now leaves in place, and it missed setup by 0.085 ns, so electrical stays open and the fixes are not in release 1.1.
   * - V6
     - Global placement with the fence takes 2,187 s of ``ci-6``'s 2,704 s, and the cause is not recorded.
     - medium
     - Confirmed, with another cause. The fence does not slow the placer. ``scan_en`` is one constant net of 6,002 loads, which the resizer never buffers, and every flop that the timing-driven repair resized had the whole net timed again. ``flow/scan_enable_split.tcl`` splits it before global placement, which took the stage from 1,720 s to 439 s on three threads.
     - ``gp-s8-1`` to ``gp-s8-3`` (``runs/placement.rst``, Global placement run time), and ``ci-7``: CI passes in 1,370 s on eight threads, 170 s over the 20-minute aim.
   * - V7
     - The README's table gives ``signoff-8``'s figures while its text gives ``route-14``'s.
     - low
     - Confirmed. The table and the status now come from the release run of release 1.1 alone.
     - ``README.rst`` against the release run's records.
   * - W1
     - ``route-15`` ends SIGNOFF FAIL with 25 checks passed against 29 for release 1.1. Its setup miss (-0.085 ns at the syndrome array's read port, the capture clock 0.52 ns ahead at global route) and its lower hold margin (+0.017 ns at ff against +0.052 ns) came with the new placement and were not traced, and the tie-cell fix had not been run.
     - high
     - Confirmed. The failing path's selected and aligned bits stood 1.4 mm apart against 0.6 mm on ``route-14``, over the same band of the array, and the last 207 um to the register ran through three long-wire buffers (0.84 ns); the next endpoint had +0.315 ns. The timing-driven placer gives the read port no weight, since with ideal clocks it has 1.6 ns to spare. The read row registers now take an early clock from their branch drivers' nets (about 0.5 ns). The 12 slew pins on two nets came from routes made after the last slew repair, which now runs again in the detailed-route stage, and the ``addr1`` pins ended on two-drive buffers, which that repair upsizes. Antenna repair after detailed routing gets six rounds. The hold margin rose to +0.073 ns without a change aimed at it.
     - ``route-18``: ``signoff-13`` passes every check but record (setup +0.433 ns, hold +0.073 ns, no slew, capacitance or antenna miss), and ``signoff-14`` on the recorded commit ends SIGNOFF PASS with 30 checks passed (``runs/signoff.rst``, Eighth pass). The early clock loads one branch net, and 11 clock-tree pins are over 0.5 ns at tt, which release 1.1 met. Open.
   * - W2
     - On ``route-14``'s latest path the root and the two spine stages take 2.1 ns of 5.78 ns at global route, each driving 0.40 to 0.48 pF, and seven passes kept that spine. ``core_clk`` reads 4.820 ns at ss against 3.5 ns.
     - high
     - Confirmed. The specification's budget is now derived stage by stage from ``route-14`` and ``route-15`` with sign-off's extraction and fitted stage delays. It closes at 3.43 ns for ``core_clk`` only with the first spine net kept on met3 across the decoder core, where both runs have it on met1 and met2 for 605 to 749 um and the second stage takes 0.78 to 0.83 ns against 0.48 ns. Its review gave P1 to P14. The spine was not rebuilt; the trunk-first route that holds its tracks was run as the trial of P2 (W4). Open.
     - ``clk-s9-1`` (``runs/clock_tree.rst``, Eighth pass), ``route-s9-1``.
   * - W3
     - The three trunk attempts aimed at 132 global-route guides away from the pins; none aimed at the 1,138 met1 and met2 wires within 7 um of a pin, which the detailed router makes to reach them.
     - high
     - Confirmed. Routed alone on ``route-15``'s placement, with every other signal net removed, the trunk still left 218 wires beyond pin access on the 308 nets that the report's walk finds there, so most of these wires come from the pins and the rule rather than from congestion. Padding the 2,197 trunk cells by two sites a side gave 234. Vias inside the pins (li1 to met2, and li1 to met1) left the clock gates' clock pins without an access point. Local trees with 24 registers a leaf and 16 loads a level cut the trunk nets from 535 to 482, but their trunk-only route stopped on a database error. Open.
     - ``trk-s9-0``, ``trk-s9-2``, ``trk-s9-via``, ``trk-s9-fewer`` (``runs/routing.rst``, Ninth pass).
   * - W4
     - ``TRUNK_ROUTE_FIRST`` was turned off on the violation count after the first detailed-routing iteration, which does not predict where the router ends, and it was never run to the end.
     - medium
     - Confirmed in part. ``route-s9-1`` routes ``cts-s9-2``'s tree with the trunk first on three threads; global routing needed ``-allow_congestion`` on its incremental pass too (11 overflows), and detailed routing went from 73,021 violations to 73 in fourteen iterations, where it stopped converging and was stopped, against none on ``route-18``. Its trunk report, DRC and timing were not reached. Open.
     - ``route-s9-1`` (``runs/routing.rst``, Ninth pass).
   * - W5
     - 246 of the 266 ``hclk`` registers lie 2.2 to 3.6 mm east, ``hclk`` insertion rose to 3.665 ns at ss on ``route-15``, and nine register clock pins are over 150 ps at tt.
     - medium
     - Confirmed, with the reason from ``route-15``'s database: 197 are the status crossing's copies, whose inputs come from the output stage's counters in its fence, so the registers stay beside it. The nine clock pins were on one builder leaf with a 400 um wire; the leaf split, which had been left out with the local trees, now runs on ``hclk``'s trees.
     - ``route-18``: ``hclk`` at 3.447 ns and 0.273 ns at ss, no tree pin over 0.5 ns at any corner, and every register clock pin under 150 ps at tt (126.2 ps worst).
   * - W6
     - CI takes 1,370 s, 170 s over its 20-minute aim.
     - medium
     - Confirmed. The function checks now run beside synthesis and global placement, and the early sign-off run beside the placed-design and floorplan checks, with all eight steps kept. A failing step, in the background or not, still fails CI (checked with stand-in commands).
     - ``ci-8``: 963 s on eight threads, every step passed.
   * - P1
     - The changed clock plan holds only the spine nets on met3, and names no width or spacing, while every net from the root to the last buffer is a trunk net under the double-width, double-spacing rule. Hundreds of such nets below the taps would compete for met3 and met4, and the budget's wire figures would not hold under the rule.
     - high
     - Refuted in part. Every trunk net already gets the ``CLOCK_TRUNK`` rule after global routing (Clock tree budget, last paragraph), and the measured columns of the budget come from ``route-14`` and ``route-15``, whose trunk nets were routed under it. The plan's page left this out. Whether holding all of them on met3 and met4 routes is the question of P2. Open.
     - ``tr1`` (``runs/routing.rst``, Ninth pass).
   * - P2
     - The budget needs the second spine stage to fall from 0.78 to 0.83 ns to 0.48 ns, which only a first spine net kept on met3 gives, and no mechanism or check secures that. If the net drops to met1 and met2 again, insertion delay returns to about 3.78 ns and the next stage sees 0.53 to 0.65 ns of slew.
     - high
     - Confirmed. ``TRUNK_ROUTE_FIRST`` routes the trunk nets alone first and holds two met3 and two met4 tracks under each through the signals' route, and the trunk report checks the routed database. A trial route of the new flow's tree with it on runs to the end of detailed routing.
     - ``tr1`` (``runs/routing.rst``, Ninth pass).
   * - P3
     - The budget keeps 0.07 ns back, less than the error of straight-line fits used beyond their data, and leaves out IR drop, coupling between the two spines and the via stacks of each stage.
     - high
     - Confirmed, and open. The held spine nets (``flow/clock_held_route.tcl``) build the spine the plan assumes. On ``route-22``, release 1.4's run, the budget's ``route-22`` column shows the second spine stage at 0.539 ns against 0.48 ns (0.892 ns on ``route-18``), but the first at 0.494 ns against 0.43 ns: held on met3, its net extracts at 0.251 pF, and with little resistance in the wire the inverter sees the whole load, which the fits, made on nets that ran partly on met1 and met2, do not give. The fits were not refitted to held nets. Insertion delay misses by 0.78 ns, far more than the 0.07 ns held back, so the reserve is not what decides it.
     - ``a1``, ``a2`` (``runs/clock_tree.rst``, Ninth pass); ``xb`` (Tenth pass); ``route-22`` (specification, Clock tree budget).
   * - P4
     - The budget bounds only the far-east branch. Near taps may drive 0.25 pF, gates off the latest branch have no limit, the tree builder sets ``hclk``'s levels, and the balancing target is read with parasitics that exist only after routing.
     - medium
     - Confirmed, and open. ``CLOCK_REBALANCE`` reads the branches again on the global route, and on ``route-22`` no tree pin is over 0.5 ns at any corner. But the tap of column 2 drives 18 loads on 0.33 pF, since the rebalance's stages hang on it beside 12 branch drivers and gates, and the rebalance read the held spine nets 30% light, so its target was off by 0.29 to 0.34 ns in columns 2 and 3 and the latest branch kept a stage (``runs/clock_tree.rst``, Eleventh pass). ``CLOCK_GROUP_SPAN``, ``CLOCK_TAP_FANOUT`` and ``CLOCK_LEVEL_SPAN`` hold gates, taps and levels to the budget's loads; applied to every group they loaded the spine (``c1``). The near taps' and the gates' loads are not bounded.
     - ``c1``, ``c2`` (``runs/clock_tree.rst``, Ninth pass); ``xb`` (Tenth pass); ``route-22`` (Eleventh pass).
   * - P5
     - The skew line counts one balancing stage at 0.27 ns, but the measured stage on the latest branch took 0.64 to 0.66 ns, which with 0.19 ns of spread gives 0.85 ns.
     - medium
     - Confirmed, and open with P4. A stage costs 0.27 ns only when it drives a short net: on ``route-22`` the latest branch's stage drives the gate over 0.062 pF and takes 0.511 ns with its input wire, and the rebalance, which puts a new stage halfway between a far tap and its end, moved one gate by 0.96 ns with one stage on ``p2``. The registers of one branch spread up to 0.306 ns (``clock_branch_6_1``), not 0.19 ns. ``route-22``'s skew is 0.776 ns.
     - ``route-18``, ``route-22`` (specification, Clock tree budget); ``xb`` (``runs/clock_tree.rst``, Tenth pass); ``p2`` (Eleventh pass).
   * - P6
     - Only the port and root are shared between west and east registers, so about 0.4 ns of derate difference plus skew falls on every path across branches, which costs hold buffers and setup, and the west branches need about 1 ns of padding.
     - medium
     - Confirmed as a cost. Hold repair after the tree found 137 endpoints at -0.757 ns worst and inserted 132 buffers on ``cts2``, as it did on ``route-15`` (136 and 131). A spine fed from the middle of the strip was not tried. Open.
     - ``cts2`` (``runs/clock_tree.rst``, Eighth pass).
   * - P7
     - The plan does not say how the shift clock reaches the trees, how the gates are forced on in shift, how chains are ordered, or where they cross branches.
     - medium
     - Refuted for the block as built. Each chain shifts on its own functional clock with no clock multiplexer (chains 0 to 5 on ``core_clk``, 6 and 7 on ``hclk``), every gate is an ``sdlclkp`` whose test enable ``scan_en`` holds open in shift, chains are stitched by location, sign-off times the shift mode at every corner, and ``scripts/scan_shift.py`` shifts all eight chains on the final netlist. The plan's page left these out.
     - ``signoff-12``'s shift mode and the scan shift check of ``route-15``.
   * - P8
     - The latest gate sees the clock about 1.5 ns before its registers, so every enable path loses that much of the cycle, more if balancing stages sit below the gate.
     - medium
     - Refuted in part. Balancing stages go ahead of the gate's clock input (``flow/clock_balance.tcl``), so the gate is clocked as late as its branch, and sign-off times every clock-gating check. The 1.5 ns of levels below the gate do cost the enable paths; none of them is among the worst endpoints of ``signoff-12``. Open for the budget.
     - ``signoff-12``.
   * - P9
     - The eight SRAM clock pins have no line, load or slew in the budget, and their views are typical only.
     - medium
     - Confirmed. The budget now states how the SRAM clock pins are fed, with ``route-18``'s latest one (4.594 ns at ss, a leaf of 0.010 pF, 0.065 ns of slew at the pin).
     - ``route-18`` (specification, Clock tree budget).
   * - P10
     - The plan gives slews at the typical corner and none per stage at ss, and the heaviest stages it allows have no slew figure.
     - medium
     - Confirmed. The budget now gives each line's output slew at its budget load beside ``route-18``'s measured slews at ss; the branch driver's 0.801 ns is the one over 0.5 ns on the latest path.
     - ``route-18`` (specification, Clock tree budget).
   * - P11
     - Skew is balanced at ss only, and the spine and the padding scale differently at tt and ff.
     - low
     - Refuted for the runs so far: the clock report runs at every corner, and ``route-14`` and ``route-15`` meet insertion and skew at tt and ff.
     - ``route-14`` and ``route-15`` (``runs/clock_tree.rst``).
   * - P12
     - The plan's measured column sums to 5.000 ns against 4.872 ns, quotes the second stage as 0.78 to 0.83 ns in one place and 0.71 to 0.83 ns in another, and gives 0.13 fF/um without its layer or width.
     - low
     - Confirmed for the plan's page, which mixed the worse of two runs in one column. The specification gives each run's path in a column of its own, each summing to its arrival, and names the nets and the layer of the figure.
     - Clock tree budget, in the specification.
   * - P13
     - ``hclk`` runs the full length of the strip, although its port is on the west edge.
     - low
     - Refuted, with the reason from ``route-15``'s database: 197 of the 266 ``hclk`` registers are the status crossing's copies, whose inputs come from the output stage's counters at a median x of 3,348 um inside its fence, and the bus registers follow them. Moving them west would take 197 crossing paths across the strip in place of the bus's 88 ports.
     - ``route-15`` (``runs/clock_tree.rst``, Eighth pass).
   * - P14
     - Twelve scan flops and their wire within 60 um come to about 0.042 pF, over the leaf line of 0.04 pF.
     - low
     - Confirmed, barely. Of ``route-18``'s 1,646 ``core_clk`` leaves one is over 0.04 pF (0.0403 pF, 12 scan flops), and the 99th percentile is 0.028 pF. ``c1`` used ten registers a leaf.
     - ``route-18`` (specification, Clock tree budget), ``c1``.
   * - X1
     - No clean run has ended SIGNOFF PASS. ``signoff-13``, release 1.2's release run, failed the record check because ``runs/signoff.csv`` at f7de397 held ``route-15``'s figures, and ``signoff-14`` passed on ``route-18``'s database from a later commit.
     - high
     - Confirmed. The candidate of main (``route-19``) stopped in its detailed-route stage's first antenna round on a heap underflow in the global router (GRT-0183). Release 1.3 is therefore commit 2bffa44, whose flow inputs equal release 1.2's and whose ``runs/signoff.csv`` holds ``route-18``'s figures, and its release run repeats release 1.2's flow at the same twelve threads.
     - ``route-20`` and ``signoff-15`` (``runs/signoff.rst``, Ninth pass).
   * - X2
     - Setup on the read port was met by clocking the read row registers 0.5 ns early, which took ``core_clk``'s skew from 0.708 to 1.008 ns and loaded a branch net to 11 tree pins over 0.5 ns at tt. Six buffers took 2.72 ns to carry one read row bit to 1,280 select pins across the array.
     - high
     - Confirmed. The syndrome array now holds a copy of the read rows for each band of 16 row bits, and each copy steers only its own band's selects (specification, Read ports). At global route the read port's worst path then needs three buffers and 1.14 ns and has +0.031 ns with no early clock, against -0.061 ns with it on ``route-18``, and the skew at global route falls from 1.337 to 0.964 ns. The RTL is on main after release 1.3 and has not been routed.
     - ``syn-band``, ``make function`` on main (``fn-s10-1``: design, bench, coverage and mutants pass), ``x1`` (``runs/read_port.rst``).
   * - X3
     - The budget's two largest lines were never built: no balancing on the latest branch, and the first spine net on met3 across the decoder core.
     - high
     - Confirmed, and built on main, not in release 1.3. The spine and root nets of both clocks are routed first and held on met3 and met4 by construction (``CLOCK_HELD_DRIVERS``), and the clock branches are balanced again on the global route in a session of their own, aimed at the latest branch with its stages taken out (``CLOCK_REBALANCE``); both are on by default on main since fc29169, and their clean candidate run ``route-21`` passes every sign-off check but the record of release 1.3's figures, with ``core_clk`` at 4.281 ns and 0.776 ns at ss and no tree pin over 0.5 ns at any corner. Routed (``xb``), every spine and root net lies on met3 and met4 with nothing below, and with the kit's extraction ``core_clk`` comes to 4.254 ns and 0.752 ns at ss with no tree pin over 0.5 ns, against 4.998 ns, 1.008 ns and 17 on ``route-20``. Five branches end with no stage; the latest keeps one, since taking it out would put it 0.34 ns early. Insertion delay and skew still miss their targets. Open.
     - ``a1``, ``a2``, ``xa``, ``xb``, ``xg`` (``runs/clock_tree.rst``, Ninth and Tenth passes).
   * - X4
     - The west tenth of the strip holds no logic, so the farthest sinks are about 0.4 mm farther from the clock pin than the outline requires.
     - medium
     - Tried, and not taken. ``MACRO_WEST_SHIFT`` moves both macro rows, the output stage's fence and the stream pins west. ``b1`` moved them 400 um, and its global route left 3,945 overflowed gcells against none on ``route-18``, 3,535 of them with no capacity at all, between x = 2,000 and 2,800 um over the full height. The west end stays empty in release 1.3. Open.
     - ``b1`` (``runs/clock_tree.rst``, Ninth pass).
   * - X5
     - The trunk's best attempt (trunk first) was never read at the end of detailed routing, and the fewer-levels attempt stopped on ORD-2008.
     - medium
     - Confirmed. Routed alone with met3 and met4 only, the whole trunk passes the trunk report with no wire outside the rule, so the pins and the rule allow it. Held as special wiring through the rest of the route, the trunk stopped the flow's pin access with a crash, with 535, 533 and 449 nets held. The trunk-first route taken to the end (``tf1``, on ``route-20``'s tree) converged in fifteen iterations with no violation and no antenna net, put every spine net on met3 and met4 and took ``core_clk`` to 4.551 ns and 0.843 ns, but left 1,320 trunk wires outside the rule against 1,446, most on the tap nets beside the branch drivers' pins, and 0.24 ns less setup. The trunk stays pending. Open.
     - ``t1``, ``t4`` (``runs/routing.rst``, Tenth pass); ``tf1`` (``runs/routing.rst``, Eleventh pass).
   * - X6
     - P3, P4, P5, P9, P10 and P14 had no covering run.
     - low
     - Confirmed. P9, P10 and P14 are answered from ``route-18``'s routed tree in the specification's budget, and P3, P4 and P5 name the runs of this pass and stay open.
     - The rows above.
   * - Y1
     - Main's clock work was in no release. ``route-21`` closed the clock slew at every corner and took 0.72 ns off insertion delay and 0.23 ns off skew, but it was a candidate: ``flow/clock_rebalance.tcl`` was pulled into its checkout during the run, and ``runs/signoff.csv`` held ``route-20``'s figures.
     - high
     - Confirmed and fixed. Commit 08ffecb records ``route-21``'s figures and changes no flow input; release 1.4's run ``route-22`` is one clean ``make signoff NUM_CORES=12 FLOW_CPUS=0-11`` of that commit, and its sign-off ends SIGNOFF PASS with every figure equal to ``route-21``'s but the simulation's run time.
     - ``route-22``, ``signoff-17`` (``runs/signoff.rst``, Tenth pass).
   * - Y2
     - The earliest ``core_clk`` sinks were about 0.75 ns ahead of the latest, and the record did not say on which branch and leaf they hang or why the rebalance left them there. Failing case: ``route-21``'s skew, 0.776 ns against 0.6 ns.
     - high
     - Confirmed, with three causes read on ``route-21``: the rebalance loaded the held spine nets at 0.111 fF/um where sign-off extracts 0.158 fF/um, so columns 2 and 3 arrived 0.29 to 0.34 ns later at sign-off than it read and column 0's branches were aimed early; it aimed each branch at its latest register only, so ``clock_branch_6_1`` stayed 0.216 ns early with registers 0.3 ns ahead of its latest; and it counted an SRAM pin's own stages in a branch. 422 sinks on 141 leaves of seven branches were more than 0.6 ns ahead. The attempt, on main after release 1.4 and off by default, loads the held nets at 0.158 fF/um, places each branch by its earliest register as well as its latest, and delays core_clk's early leaves. Its routed probe ``p3`` reads 0.522 ns of skew at ss on sign-off's parasitics (``so-p3``) with the insertion delay unchanged (4.280 ns), no tree pin over 0.5 ns at any corner, and better setup, hold and port-register skew, but one signal net's slew went to 1.131 ns after the detailed-route stage's timing repair took its middle buffers out, which fails sign-off's electrical check, and the trunk report counts 242 more wires, so it is not released and skew stays open.
     - ``route-21``, ``p1``, ``p2``, ``p3`` (``runs/clock_tree.rst``, Eleventh pass).
   * - Y3
     - The specification's budget table stopped at ``route-18``, and the pending list's insertion row gave ``route-20``'s cause (``clock_spine_1_net`` on met1 and met2), which ``route-21`` no longer has. No line was named as the one over. Failing case: insertion 4.281 ns against 3.5 ns.
     - medium
     - Fixed. The budget table has ``route-22``'s column, built the same way from its latest launch path at ss on ``signoff-17``'s parasitics, and names the six lines over their budget and why; the largest is the balancing stage left on the latest branch (0.511 ns against 0). The insertion row of ``signoff/pending`` gives that figure, those lines and the best attempt.
     - Clock tree budget, in the specification; ``signoff/pending``.
   * - Y4
     - An AHB output's slew changed from run to run: ``hrdata[19]`` was 1.181 ns against 1.0 ns on ``xb`` and passed on ``route-20`` and ``route-21``. Nothing in the flow kept a port's last buffer near its pin.
     - high
     - Confirmed. On ``route-21`` the timing-driven placement's repair had replaced 23 of the 32 ``hrdata`` port buffers by chains whose last buffer stood 0.9 to 1.45 mm from the pin, and the router put 12 of those nets mostly on met1 (``hrdata[15]``: 0.838 ns). Fixed in release 1.5: ``flow/port_stages.tcl`` puts every output port's last stage within 50 um of its pin and repeats the net behind it every 400 um or less, before the resize stage's repair, and ``scripts/port_report.tcl`` (``make port-report``, in the layout checks) reports each interface's worst outputs with their margin and fails on a last stage beyond reach; it failed on 34 ports of ``route-21``. At global route (``p1``) the report passes and the worst output reads 0.116 ns against 0.848 ns; routed (``p3``) it passes with the worst output at 0.145 ns against 0.838 ns. On ``route-23``, release 1.5's layout, it passes with the worst ``hrdata`` at 0.125 ns and the worst output at 0.136 ns (``out_data[63]``).
     - ``route-21``, ``p1``, ``p3`` (``runs/routing.rst``, Twelfth pass); ``route-23``.
   * - Y5
     - The run excerpts in ``runs/`` were stale: the clock and trunk reports from ``signoff-9`` (release 1.0), the verdict from the rerun ``signoff-14``, the worst setup path from ``signoff-13``.
     - medium
     - Fixed. ``runs/clock_report.txt``, ``runs/trunk_report.txt``, ``runs/signoff_verdict.txt`` and ``runs/worst_setup.txt`` are taken from the release's layout run and its sign-off run (release 1.6: ``route-29`` and ``signoff-23``), and each names that run in its first line.
     - ``route-29``, ``signoff-23``.
   * - Y6
     - The open items were hard to read: each pending row ran to 1,000 to 1,800 characters with every attempt inline, and the README's status was three paragraphs of history.
     - low
     - Fixed. Each pending row gives the release run's figure, its cause, its best attempt and the record that lists every attempt (``runs/clock_tree.rst``, Attempts on core_clk; ``runs/routing.rst``, Attempts on the trunk). The README's status lists what is closed and what is open at the release commit, and the history is in ``doc/release.rst``.
     - ``signoff/pending``, the README.
