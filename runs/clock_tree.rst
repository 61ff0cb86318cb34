Clock tree
==========

The clock tree was built on the placed database of the table's ``place-6`` run. Every figure below is from ``scripts/clock_tree_report.tcl`` at the slow corner (ss, 1.60 V, 100 C, cell derate 1.11) in function mode, with parasitics estimated from placement, unless a row says otherwise. Insertion delay is the latest clock arrival at a register or SRAM clock pin, and skew is the spread of those arrivals.

Stock tree
----------

The first tree came from the flow's tree builder alone (``cts-1``). It clocked the clock gates from the top of the tree, built a separate tree below each gate, and then delayed the ungated registers by fifteen ``clkbuf_16`` stages, about 4 ns, to meet the latest gated branch. The ``core_clk`` port also drove the 2 mm wire to the root buffer directly, at 1.97 ns and a slew of 2.6 ns.

.. code-block:: text

   core_clk: 5747 sinks, insertion delay 10.544 ns (u_c0/u_sram/clk0), earliest 6.212 ns, skew 4.332 ns
   core_clk: 7648 tree pins, worst slew 2.620 ns (clkbuf_0_core_clk/A), 247 over 0.5 ns

Setup repair after that tree found a clock-gating miss of 6.9 ns at the output stage's gate, whose clock pin was 6.7 ns earlier than its registers. Four variants of the builder's options (a root buffer at the pin, balanced levels, buffer spacing, macro clustering) gave insertion delays of 8.9 to 14.7 ns and skews of 4.7 to 11.2 ns, so the tree was designed instead.

Designed tree
-------------

``flow/clock_trunk.tcl`` builds the trunk before the tree builder runs, and ``flow/clock_balance.tcl`` balances the branches after it.

* A ``clkbuf_16`` at the ``core_clk`` pin drives a trunk of ``clkbuf_16`` stages at most 1 mm apart, which splits at the middle of the strip into a tap at the centre of each of four 1,032 um columns. Every tap is six stages and the same wire length from the pin.
* In each column, each clock gate with registers there gets its own copy of the gate, and the ungated registers get a ``clkbuf_16``. Twelve gate copies were added to the five gates of the RTL. Each copy takes the gate's enable and test enable nets, so the gating is unchanged.
* The tree builder then builds a local tree below each of the 21 branch drivers and below ``hclk``, and no more.
* Each branch whose latest sink is early gets ``clkbuf_8`` stages ahead of its driver, at the tap, so that a gate is clocked as late as its registers and keeps the whole period for its enable. The SRAM clock pins, which the builder drives from shallow subtrees, get stages of their own.
* Every net from the pin to the last buffer gets the ``CLOCK_TRUNK`` rule of double width and spacing on met3 and met4 (861 nets).

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion delay (ns)
     - Skew (ns)
     - Slew over 0.5 ns
     - Setup after tree
   * - Stock, ``cts-1``
     - 10.544
     - 4.332
     - 247 pins
     - -2.445 ns before repair
   * - Designed, first probe (trunk stage of 2 mm)
     - 7.061
     - 0.753
     - 54 pins
     - not run
   * - Designed, ``cts-2`` (split at the middle, delay stages stacked at the taps)
     - 6.751
     - 0.971
     - 45 pins
     - -0.905 ns before repair, +0.144 ns after
   * - Designed, ``cts-3`` (delay stages spread towards their branches, rule off the dummy loads)
     - 6.768
     - 0.921
     - 45 pins
     - -0.671 ns before repair, +0.005 ns after

The designed tree at ``cts-3`` in every mode and corner (placement parasitics):

.. code-block:: text

   func slow     core_clk insertion 6.768 ns, skew 0.921 ns, worst slew 0.583 ns (45 pins over 0.5 ns)
   func typical  core_clk insertion 3.670 ns, skew 0.469 ns, worst slew 0.391 ns
   func fast     core_clk insertion 2.510 ns, skew 0.304 ns, worst slew 0.306 ns
   all           hclk insertion 1.709 / 0.945 / 0.649 ns, skew 0.039 / 0.024 / 0.018 ns
   shift         the same figures as func

``cts-2`` stacked every branch's delay stages at its tap, each on a net of the trunk rule, and global routing then overflowed there by up to 188 tracks in one gcell. ``cts-3`` spreads them evenly along the line from the tap to the branch driver. The rule also went on 541 leaf nets whose only other load was one of the builder's dummy loads (an inverter with an open output), and those nets overflowed gcells at the SRAM edges. Leaving dummy loads out of the trunk walk brought the rule down to 320 nets.

After the tree, setup repair fixed the one miss (the output stage's gate copy in column 0, -0.671 ns) and hold repair with ``scan_en`` free added 187 buffers. Its remaining misses are ``scan_en``'s own paths to the scan enables (-1.337 ns), which that view counts from the ``hclk`` arrival, and which both sign-off modes hold constant.

The tree misses its budget of 3.5 ns at the slow corner by 3.3 ns, and its skew of 0.6 ns by 0.37 ns. Six trunk stages take 3.8 ns to the taps at the slow corner with the 1.11 derate, about 0.65 ns a stage against the 0.6 ns a millimetre of the budget, and the builder's local trees add four levels of 0.4 to 0.6 ns for 1,000 sinks. The earliest sinks hang one level up in those local trees (``u_engine/g_lane[55].u_flip/frozen`` at 5.78 ns). The 45 pins over 0.5 ns are leaf-buffer inputs behind two overloaded builder stages in column 2. These misses are listed in ``signoff/pending``.

Second pass
-----------

The second pass changed the tree in two places, each judged with placement parasitics on the ``place-6`` database (``cts-4`` and ``cts-5``), before the full rebuild.

* The trunk's first stage now drives the two split buffers at the middle of the strip directly. The stage that stood between them drove 10 um of wire and added delay only. Insertion delay at the slow corner went from 6.768 to 6.543 ns (``cts-4``), and skew stayed at 0.92 ns.
* ``flow/clock_leaf_split.tcl`` splits slow leaves. The register clock pins over sign-off's 150 ps at the typical corner were almost all SRAM interface registers, which stand in a line along each macro's pin edge, so that a builder cluster of 10 to 20 of them spans several hundred microns. A leaf whose slowest register pin is over 0.20 ns at the slow corner gets a second buffer of its kind on the same input net for the farther half of its loads, and buffers and gates above the leaves are split the same way where the new loads slow them (limit 0.40 ns). Every register keeps its number of stages. On ``cts-4``'s database it split 40 nets, and the register pins over 150 ps at the typical corner fell from 263 to 38 (``cts-5``). Skew rose from 0.92 to 1.08 ns, since the split leaves are faster.

Smaller builder clusters (``-sink_clustering_size 12 -sink_clustering_max_diameter 40``) were tried on the same database and left 300 register pins over 150 ps at the typical corner, against 263, so the builder's options stay as they were.

Hold is now repaired with the scan controls held at 0 and then at 1, as sign-off's two modes hold them. With ``scan_en`` free, the wider placement of the second pass showed its own paths to the scan enables as hold misses of up to 4.2 ns, and repair inserted 474 buffers on them in 1,400 rounds.

The rebuild's tree (``cts-6``, on ``place-7`` at a density of 0.30), with placement parasitics:

.. code-block:: text

   func slow     core_clk insertion 6.844 ns, skew 0.944 ns, worst slew 0.728 ns (24 tree pins over 0.5 ns)
   func typical  core_clk insertion 3.749 ns, skew 0.515 ns, worst slew 0.488 ns
                 register clock pins over 150 ps: 24 of 5,997, worst 0.196 ns
   all           hclk insertion 1.752 / 0.968 ns, skew 0.055 / 0.031 ns (slow / typical)

The 24 tree pins over 0.5 ns at the slow corner are the inputs of leaf buffers whose parent net took the split copies as new loads. On the ``cts-5`` probe, the split read such a net's slowest pin at 0.26 ns in the flow's session, and the report, which reads the written database afresh, at 0.60 ns. That difference is not explained yet, so the split's limit on the nets above the leaves does not hold in the report.

Third pass: local trees by bisection
------------------------------------

The rebuild's tree spends about 3.2 ns from the pin to the taps and another 3.3 to 3.6 ns below them. Below a tap, each branch had the tree builder's local tree, up to six levels of ``clkbuf_16`` for a branch of about 1,000 sinks, and the branches with fewer levels then got delay stages to match the deepest one. On ``cts-6``'s database the deepest branch before balancing was the output stage's gate in column 3 (988 sinks), at 6.917 ns, while most branches stood between 4.6 and 5.9 ns, so every other branch was delayed to it.

``flow/clock_local_tree.tcl`` builds the local trees itself, when ``CLOCK_LOCAL_TREES = 1``:

* Each gate's or the ungated registers' sinks in a column are first split into parts of at most ``CLOCK_GROUP_SINKS`` (200) sinks, and each part gets its own driver on the column's tap: a copy of the clock gate, or a ``clkbuf_16``.
* Below each driver, the sinks are halved along the wider side of their bounding box until each leaf holds at most ``CLOCK_LEAF_SINKS`` sinks within ``CLOCK_LEAF_SPAN`` um of width and height together, and a ``clkbuf_16`` at the centre of each leaf drives it. The leaves are grouped the same way, at most ``CLOCK_UPPER_FANOUT`` (8) to a buffer, and a clock gate drives one ``clkbuf_16`` at the centre of its loads.
* The leaf split of the second pass is not used on these trees, and the branch balancing is unchanged.

The option is off in the sign-off build (``flow/config.mk``) until a routed run has judged it. The figures below are ``scripts/clock_tree_report.tcl`` in function mode with placement parasitics, on ``place-7``'s database (``cts-6``'s), with the typical corner's register clock pins counted against sign-off's 150 ps. Rows marked "tree only" ran the tree stage without the scan enable tree and without timing repair, which change no clock net; ``cts-7`` and ``cts-8`` ran the whole stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Insertion, ss (ns)
     - Skew, ss (ns)
     - Tree pins over 0.5 ns, ss
     - Register pins over 150 ps, tt
   * - ``cts-6``, tree only again
     - the builder's local trees, leaf split
     - 6.844
     - 0.944
     - 24
     - 24
   * - tree only
     - local trees, leaves of 28, fanout 7, no span
     - 5.942
     - 0.434
     - 17
     - 1,813
   * - tree only
     - leaves of 14, no span
     - 6.176
     - 0.663
     - 0
     - 298
   * - ``cts-7``
     - leaves of 8, no span
     - 6.406
     - 0.695
     - 19 (0 tree only)
     - 82
   * - tree only
     - leaves of 8, span 80 um
     - 6.659
     - 0.773
     - 8
     - 0
   * - ``cts-8``
     - leaves of 12, span 60 um
     - 6.466
     - 0.563
     - 16 (0 tree only)
     - 0 (worst 72 ps)
   * - tree only
     - leaves of 12, span 60 um, fanout 12
     - 6.536
     - 0.690
     - 0
     - 0
   * - tree only
     - leaves of 12, span 60 um, parts of 300
     - 6.681
     - 1.015
     - 0
     - 0
   * - tree only
     - leaves of 12, span 60 um, parts of 140
     - 7.068
     - 0.734
     - 0
     - 0

Settings not named are those of ``cts-8``'s row, with no span where it says so: parts of 200 sinks, fanout 8. Cutting the branches to 200 sinks and leaving their local trees to the builder, in a probe whose script is not kept, gave 6.815 ns and 1.827 ns of skew, so the builder's depth, not the branch size alone, made the tree slow.

Large leaves give the shortest tree, but their wires leave the register clock pins slow at the typical corner; leaves limited in count and in span meet that limit at every register, at the cost of a level. ``cts-8`` (``CLOCK_LOCAL_TREES=1``, with the leaf settings that are now the defaults) is the best of these: 0.38 ns less insertion delay and 0.38 ns less skew than ``cts-6``, skew within the 0.6 ns budget, and no register clock pin over 150 ps. After its repair the flow read +0.07 ns of setup and +0.05 ns of hold (``cts-6``: -0.01 and +0.05). It has 10,673 tree pins against 8,628. Its 16 tree pins over 0.5 ns (worst 0.586 ns) are the inputs of the eight buffers below two branch drivers in column 2, whose loads the legalization after repair moved apart; the same tree before repair had none. A fanout or span limit on the levels above the leaves is the next step there.

The insertion delay stays far over the 3.5 ns budget. Each ``clkbuf_16`` stage takes 0.4 to 0.7 ns at the slow corner with the derate, the trunk needs five stages to cover the 3.6 mm from the pin on the west edge to the farthest tap, and below the taps a branch needs a gate, a root and two levels to keep its leaves small. At the typical corner ``cts-8`` reads 3.55 ns. Paired ``clkbuf_16`` on the trunk stages, which the architecture's budget assumes, took about 0.5 ns off in a probe whose script is not kept; they are not in the flow, since each paired net is a net with two drivers, which sign-off's structure check fails unless it is listed, and which the project's clock report walks once for each driver.

``grt-11`` ran the global-route stage on ``cts-8``'s database: no overflow, 6.60 m of wire (the rebuild's route-4 global route: 6.57 m), the trunk rule on 547 nets (427), and the flow's setup repair ended at -0.125 ns (-0.099 ns). The local trees are therefore routable at the global router's estimate; detailed routing and sign-off of them are still to run.

``route-8`` is a detailed-route probe of ``grt-11`` on three threads. Its first three iterations left 141,256, 110,945 and 107,570 violations, against 136,630, 110,553 and 104,171 on the builder's trees (``route-6``); it was stopped there, so the local trees' route, its extraction and sign-off are still to run.

Fourth pass: a spine of inverters
---------------------------------

The routed tree of ``signoff-5`` spent 3.42 ns from the pin to the output of its taps with sign-off's extracted parasitics, and 3.5 ns below them. The trunk's split at the middle of the strip gave every tap the same wire length, so column 1's branch ran east 2 mm and back 1 mm through four ``clkbuf_16`` to reach a tap 1.5 mm from the pin. Each of those stages took 0.67 to 0.87 ns. Below the tap, the latest branch carried five balancing stages (1.18 ns) to match the deepest local tree.

.. code-block:: text

     Cap     Slew    Delay     Time   Description
   0.161    0.267    0.445    0.557 ^ clock_root/X (sky130_fd_sc_hd__clkbuf_16)
   0.302    0.468    0.672    1.229 ^ clock_trunk_1/X (sky130_fd_sc_hd__clkbuf_16)
   0.344    0.531    0.851    2.081 ^ clock_trunk_3w/X (sky130_fd_sc_hd__clkbuf_16)
   0.249    0.388    0.868    2.949 ^ clock_trunk_4w/X (sky130_fd_sc_hd__clkbuf_16)
   0.051    0.111    0.469    3.418 ^ clock_tap_1/X (sky130_fd_sc_hd__clkbuf_16)

Sign-off's extraction puts about 0.39 ohm/um on double-width met3, so a millimetre adds only 0.04 to 0.08 ns of wire delay and a stage costs what its driver takes to switch the wire. A ``clkbuf_16`` has two stages inside and takes 0.6 ns over a millimetre, where a ``clkinv_16`` takes 0.44 ns over 1.2 mm (OpenSTA on the graded slow Liberty with the derates, a distributed wire and the stage's loads). The stage-by-stage budget is in the specification's clock tree budget.

``flow/clock_trunk.tcl`` now builds a spine of ``clkinv_16`` along the middle of the core, a root at the pin and a repeater every 1.2 mm, and hangs each tap on the last spine net west of it: a ``clkinv_16`` on an inverted net and a ``clkbuf_16`` on a true one. The early taps are early, and balancing delays their branches, which costs nothing against the insertion delay. The first probe (``cts-9``) read 1.48 ns of slew at the root: the tree stage's ``repair_clock_inverters`` had given every load of each trunk inverter its own copy. The trunk's inverters are now ``dont_touch``.

Each probe ran the tree stage with ``CLOCK_LOCAL_TREES=1`` and the leaf settings of ``cts-8`` unless its row says otherwise, without the scan enable tree and timing repair, and was read by ``scripts/clock_tree_report.tcl`` with placement parasitics. Register clock pins were read at the typical corner by a probe script against 150 ps. ``cts-9`` to ``cts-14`` ran on ``place-7``'s database, as ``cts-8`` did, and ``cts-15`` to ``cts-19`` on the placement of the new multiplexer mapping.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Insertion, ss (ns)
     - Skew, ss (ns)
     - Tree pins over 0.5 ns, ss
     - Insertion, tt (ns)
   * - ``cts-8``
     - split trunk of ``clkbuf_16``
     - 6.466
     - 0.563
     - 16
     - 3.55
   * - ``cts-9``
     - spine, inverters copied by the flow
     - 6.304
     - 0.681
     - 53
     - 3.609
   * - ``cts-10``
     - spine, trunk ``dont_touch``
     - 5.160
     - 0.809
     - 16
     - 2.770
   * - ``cts-11``
     - as ``cts-10``, ``CLOCK_UPPER_FANOUT=12``
     - 5.313
     - 0.781
     - 70
     - 2.852
   * - ``cts-12``
     - as ``cts-10``, eight columns
     - 5.171
     - 0.787
     - 19
     - 2.809
   * - ``cts-13``
     - as ``cts-10``, ``CLOCK_LEAF_SPAN=120``
     - 5.346
     - 0.955
     - 7
     - 2.863
   * - ``cts-14``
     - as ``cts-10``, parts limited to 500 um
     - 5.847
     - 0.619
     - 130
     - 3.209
   * - ``cts-15``
     - new placement, split trunk of ``clkbuf_16``
     - 6.747
     - 1.047
     - 47
     - 3.692
   * - ``cts-16``
     - new placement, spine
     - 5.385
     - 0.993
     - 47
     - 2.886
   * - ``cts-17``
     - as ``cts-16``, regions by side of the state row
     - 5.151
     - 0.641
     - 9
     - 2.765
   * - ``cts-18``
     - as ``cts-17``, balancing to the first round's target
     - 4.941
     - 0.721
     - 9
     - 2.672
   * - ``cts-19``
     - as ``cts-18``, the builder's local trees and the leaf split (``CLOCK_LOCAL_TREES=0``, as in the sign-off build)
     - 5.268
     - 0.879
     - 8
     - 2.919

No register clock pin was over 150 ps at the typical corner in ``cts-10``, ``cts-13`` and ``cts-15`` to ``cts-18`` (worst 72 to 81 ps). ``cts-19`` had 9 over it (worst 213 ps). The other rows were not read.

On ``cts-10`` and ``cts-16`` the latest branches were the gated branches of the decoder core and of the state memory in column 1, with four levels below their gate. Their sinks lay on both sides of the 400 um state macros (the state registers in the strip behind them, and the flip units above), and the level wires carried 0.2 to 0.25 pF. A larger upper fanout (``cts-11``), narrower columns (``cts-12``) and larger leaves (``cts-13``) each moved the load from one level to another and gained nothing. Limiting every part to 500 um (``cts-14``) made 208 branches, and the taps then drove up to 50 loads.

``cts-17`` keeps the registers below the top edge of the state macros in regions of their own, with a tap of their own in each column, so that no branch crosses the macros. That took 0.23 ns off and brought the tree pins over 0.5 ns from 47 to 9, all below one gate root of the output stage that drives eight level buffers. The balancing then raised its target in each round, since a branch that one round had delayed past the target became the next round's target. ``cts-18`` keeps the first round's target and took another 0.21 ns off.

The tree now misses 3.5 ns at the slow corner by 1.44 ns with placement parasitics, against 3.25 ns for the split trunk on the same placement. The latest branches are the output stage's and the decoder core's gated branches, whose local trees under the gate still take 1.4 to 1.7 ns over up to 0.7 mm by 0.5 mm. The typical corner meets the budget (2.67 ns). Skew is 0.12 ns over its budget. The earliest register (``u_output/issue_iterations[4]``, 4.22 ns) is 0.66 ns below the balancing target of 4.88 ns, more than the rounding of a balancing stage explains, so the spread inside the local trees sets the skew. The misses stay listed in ``signoff/pending`` with the figures of ``signoff-5`` until a routed run measures this tree. The budget shows that 3.5 ns at the slow corner needs three light levels below every gate, which a gate copy for each cluster of a few dozen registers would give, at the cost of many more clock gate copies on each enable net.

Trunk wires off met3 and met4
-----------------------------

``scripts/trunk_report.py`` failed ``signoff-5``'s routed database (``route-7``) on 1,046 met1 and met2 wires of the 427 trunk nets, each more than 1.5 um from a pin of its net. A probe script sorted them by the net's global-route guides, first as written before the global-route hook (``route.guide``) and then as the routed database keeps them after the hook's antenna repair.

.. list-table::
   :header-rows: 1

   * - Wires
     - Where they lie
     - Made by
   * - 474
     - outside every guide of the net, up to 13 um long (``clock_trunk_3e_net`` at x = 2,657 um, 430 um from a pin)
     - the detailed router, leaving its guides
   * - 329
     - inside a gcell that holds a pin of the net, 1.6 to 5.3 um from the pin
     - the detailed router's pin access
   * - 144
     - in guides of the global-route stage, such as a 35 um met1 jog of ``clock_trunk_1_net``
     - the global-route stage, before the hook
   * - 99
     - in guides that the hook's antenna repair added
     - the reroutes of the hook's antenna repair

A probe script then ran the global route alone on the spine trees, with the flow's layer settings, and counted the trunk's met1 and met2 guides outside the gcells of the net's own pins.

.. list-table::
   :header-rows: 1

   * - Tree
     - Global route alone
     - After the flow's antenna repair
     - After the hook, jumpers and diodes
     - After the hook, diodes alone
   * - ``cts-18`` (new placement)
     - 32 guides on 7 nets
     - 14 on 5
     - 74 on 10
     - 40 on 8
   * - ``cts-10`` (``place-7``)
     - 114 on 16
     - 286 on 24
     - not run
     - 351 on 28, without the flow's repair

The clock layers hold only where met3 has room. On ``place-7``, whose decoder core is crowded on met3, the first global route already took ``clock_spine_1_net`` down to met1 in 61 guides where it crosses the core, and every later reroute of a trunk net, after an antenna diode or jumper, added more. ``grt-13`` ran the whole global-route stage on ``cts-10``'s database with the hook's repair by diodes alone: no overflow, 6.62 m of wire, the rule on 567 nets, and 1,018 such guides on 181 trunk nets. Its timing repair started from a tree stage without repair, so its slack is not comparable with the sign-off build's. On the new placement the first route is nearly clean, and the hook's repair added 60 guides with jumpers and 26 without. ``flow/global_route_done.tcl`` now repairs by diodes alone, which inserted about 840 more diodes than the jumper and diode rounds and left no violation against two.

Rerouting the trunk nets after the flow's repair, with the rule off, changed nothing (40 guides on eight nets with the diode repair, as without the reroute). Rerouting them with the rule on, so that the global router reserves the double width for the detailed router, gave 304 guides on 23 nets, because the wide nets no longer fit on met3 and met4 where those are crowded. Neither is in the flow.

The 474 wires outside the guides and the 329 pin-access wires come from the detailed router, and no detailed route of the fix has run. Room for the trunk on met3 along the spine, for example by running it where the core's horizontal demand is low, is the next fix to try. The trunk rule has entries only for met3 and met4, so a wide wire that the detailed router cannot fit inside a met3 guide can leave the guide on met1 or met2 at the default width. Whether that is the cause is still open, and the count stays in ``signoff/pending`` with the figure of ``signoff-5``.

Routed: route-9
---------------

``route-9`` routed the spine with local trees on the mux-mapped placement, and sign-off extracted it (``signoff-7``). ``scripts/clock_tree_report.tcl`` on that SPEF:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk insertion (ns)
     - Skew (ns)
     - Tree pins over 0.5 ns
   * - ss 1.60 V 100 C
     - 5.212
     - 1.204
     - 27, worst 0.831 at ``clock_spine_2/A``
   * - tt 1.80 V 25 C
     - 2.852
     - 0.748
     - 2
   * - ff 1.95 V -40 C
     - 1.894
     - 0.487
     - 0

Against ``signoff-5`` (6.950 ns, 1.015 ns, 49 pins at ss) the insertion delay fell by 1.74 ns, but the skew rose. Sign-off's own clock checks pass: no register clock pin over 150 ps at tt, and the port registers within 0.5 ns of their mean. The spine's first two segments were routed partly on met1 and met2 where they cross the decoder core (51.7 and 81.6 um met1 runs of ``clock_spine_1_net`` near x = 1,390 to 1,550 um), which slows the second inverter's input to 0.831 ns, and the trunk report fails on 1,497 wires. The global route's clock layers give way where met3 is full, so the spine needs room on met3 along its line, or a line where the core's horizontal demand is low. That is the next change to the trunk.

Routed: route-11
----------------

``route-11`` built the same spine on a placement with the output stage fenced into the south-east corner. ``scripts/clock_tree_report.tcl`` on ``signoff-8``'s SPEF, function mode (shift mode reads the same):

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk insertion (ns)
     - core_clk skew (ns)
     - hclk insertion (ns)
     - hclk skew (ns)
     - Tree pins over 0.5 ns
   * - ss 1.60 V 100 C
     - 4.670
     - 0.693
     - 4.833
     - 1.294
     - 1 on core_clk (0.514 at ``clock_spine_2/A``), 22 on hclk (1.467)
   * - tt 1.80 V 25 C
     - 2.570
     - 0.446
     - 2.591
     - 0.702
     - 11 on hclk
   * - ff 1.95 V -40 C
     - 1.722
     - 0.295
     - 1.659
     - 0.449
     - 11 on hclk

``core_clk`` came 0.54 ns earlier and 0.51 ns tighter at ss than on ``route-9``, and it meets every target at tt and ff. The fence took the output stage's gate copies out of the far columns, so the latest branch no longer carries the balancing stages that matched them. The spine still crosses the decoder core on met1 and met2 in places (1,451 wires outside the rule in the trunk report), and its second inverter's input is the one ``core_clk`` pin over 0.5 ns.

``hclk`` is new to the misses. Most of the register bus, whose status side feeds the output stage, followed the fenced output stage to the east end (``layout.png``), while the ``hclk`` pin and the configuration registers stay at the west edge. The tree builder's sink region for ``hclk`` spans about 3.5 mm of the strip (its log gives 3,624 um of average sink wire), and it placed the root buffer ``clkbuf_0_hclk`` between the two groups at x = 1,800 um, so the port net runs 1.8 mm from the west edge before the first buffer, and the antenna rounds hung ten diodes on it. That net's slew (1.467 ns at ss) delays every ``hclk`` register, and the port registers spread 1.048 ns from their mean at ss against sign-off's 0.75 ns. On ``route-7`` the same tree read 1.646 ns and 0.061 ns at ss with the root near the pin. Holding the register bus at the west end, or giving ``hclk`` a trunk from its pin like ``core_clk``'s, is the next change. Neither has been run.

Three routed trees that differ in structure have now missed 3.5 ns at ss: the ``clkbuf_16`` trunk (``route-7``, 6.950 ns), the ``clkinv_16`` spine (``route-9``, 5.212 ns) and the spine with the output stage fenced (``route-11``, 4.670 ns). The bound is the budget in the specification, which reaches 3.5 ns only with at most three light levels below every gate. The gated branches of the decoder core need 1.4 to 1.7 ns below their gate against about 1.6 ns for three levels (``cts-18``), and the spine and taps take about 1.9 ns to the farthest column.

Sixth pass: a spine for ``hclk``
--------------------------------

``hclk`` now gets a spine of its own from its pin, 20 um north of ``core_clk``'s, with ``clkinv_16`` stages every 1.2 mm (``flow/clock_trunk.tcl``). Its sinks are grouped by column, each group gets a tap on the spine above its centre and a ``clkbuf_16`` branch driver at its centre, and the tree builder builds the tree below each branch driver. ``flow/clock_balance.tcl`` then balances the branches of each clock against that clock's own latest branch, so ``hclk``'s branches are no longer held to ``core_clk``'s target.

The sinks fall into three groups: 20 front-end and reset registers in column 0 by the pin, 19 in column 2 and 227 (the status copies and the read data registers) in column 3. On the clock-tree database of ``route-13``, the balancing gave the column-0 branch eight ``clkbuf_8`` stages and the column-2 branch two, and a probe script read the ``hclk`` register arrivals at ss with placement parasitics from 3.414 to 3.487 ns (mean 3.459 ns), against 4.161 to 5.567 ns (mean 4.343 ns) on ``route-12``'s tree database. The ``core_clk`` arrivals read the same on both.

``scripts/clock_tree_report.tcl`` on ``signoff-10``'s SPEF (``route-13``), function mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk insertion (ns)
     - core_clk skew (ns)
     - hclk insertion (ns)
     - hclk skew (ns)
     - Tree pins over 0.5 ns
   * - ss 1.60 V 100 C
     - 4.896
     - 0.856
     - 3.430
     - 0.233
     - 3 on core_clk (0.592 at ``clock_spine_2/A``), 1 on hclk (0.584 at ``bus_clock_spine_2/A``)
   * - tt 1.80 V 25 C
     - 2.700
     - 0.581
     - 1.899
     - 0.217
     - none
   * - ff 1.95 V -40 C
     - 1.801
     - 0.379
     - 1.291
     - 0.154
     - none

``hclk`` now meets its insertion and skew targets at every corner, and sign-off's port-register skew for ``hclk`` at ss fell from 1.048 ns to 0.171 ns (``signoff-10``). The one ``hclk`` pin over 0.5 ns is the input of the spine's second inverter, 1.2 mm from the first. ``core_clk``'s tree is the same as ``route-11``'s, but its insertion delay rose by 0.23 ns and its skew by 0.16 ns at ss, and three of its tree pins are now over 0.5 ns. Its latest register is a write data register of a state memory in column 3 (``write_data_pin[31]`` of ``g_half[1].g_field[2]``). The routes of the two spines share the met3 tracks along the middle of the core, and the trunk report counts 1,431 trunk wires on met1 and met2 against 1,451. Whether the second spine took met3 room from the first has not been measured.

``route-14`` routed the same tree again after a new global route: at ss ``core_clk`` read 4.820 ns and 0.808 ns with 3 pins over 0.5 ns, and ``hclk`` 3.423 ns and 0.230 ns with 1 pin (0.578 ns at ``bus_clock_spine_2/A``). At tt ``core_clk`` read 2.649 ns and 0.528 ns and ``hclk`` 1.898 ns and 0.217 ns, and at ff 1.772 and 0.348 ns and 1.292 and 0.156 ns, so both clocks meet every target at tt and ff. The trunk report counts 1,503 wires.

Seventh pass: gate copies at the clusters
-----------------------------------------

The seventh pass rebuilt the tree stage from ``route-14``'s placed database and judged each tree at global route, where ``route-14``'s own ``5_1_grt.odb`` was read the same way. ``scripts/clock_tree_report.tcl`` reads only a SPEF or placement estimates, so a probe script outside the repository ran the same walk of the tree on the global-route database, with ``estimate_parasitics -global_routing``, the layer RC of ``flow/layer_rc.tcl`` for the corner, the graded views and the function-mode constraints. Global-route parasitics read ``route-14``'s tree 0.96 ns later at ss than sign-off's extraction (5.784 ns against 4.820 ns), 0.38 ns of it on the second spine inverter, so the figures below compare trees with each other and not with the 3.5 ns limit.

``route-14``'s latest path at global route, at ss:

.. code-block:: text

     Cap     Slew    Delay     Time   Description
   0.457    0.494    0.514    0.726 v clock_root/Y (sky130_fd_sc_hd__clkinv_16)
   0.401    0.330    0.486    1.212 ^ clock_spine_1/Y (sky130_fd_sc_hd__clkinv_16)
   0.478    0.563    1.132    2.344 v clock_spine_2/Y (sky130_fd_sc_hd__clkinv_16)
   0.162    0.239    0.496    2.841 ^ clock_tap_3_behind/Y (sky130_fd_sc_hd__clkinv_16)
   0.243    0.642    0.765    3.605 ^ u_engine/memory_clk_7_0_delay_0/X (sky130_fd_sc_hd__clkbuf_8)
   0.019    0.133    0.683    4.288 ^ u_engine/u_memory_gate/gate_7_0/GCLK (sky130_fd_sc_hd__sdlclkp_4)
   0.221    0.345    0.522    4.810 ^ clock_local_u_engine_memory_clk_7_0_root_0/X (sky130_fd_sc_hd__clkbuf_16)
   0.201    0.318    0.607    5.417 ^ clock_local_u_engine_memory_clk_7_0_level1_3/X (sky130_fd_sc_hd__clkbuf_16)
   0.005    0.050    0.367    5.783 ^ clock_local_u_engine_memory_clk_7_0_leaf_21/X (sky130_fd_sc_hd__clkbuf_16)

Three stages on it were over the specification's clock tree budget:

* The three levels below the gate took 1.50 ns against 1.15 ns, on levels of 0.20 to 0.22 pF. The gate drove one root buffer with four loads, a level that only widened the fanout by four.
* The balancing stage took 0.77 ns. It sat on a branch that was 0.27 ns before the target at placement, and the balancer rounded up from 0.7 of a stage. The stage drove half the wire from the tap to the gate, at 0.64 ns of slew, so it cost three times the 0.25 ns that the balancer counts, and the branch and its SRAM clock pin became the latest.
* The second spine inverter took 1.13 ns. Its input slew was 0.79 ns at global route (0.567 ns at sign-off), against 0.33 ns at ``clock_spine_1/Y``. Double-width met3 would not lose that much over 1.2 mm, and the record of ``route-9`` found ``clock_spine_1_net`` on met1 and met2 where it crosses the decoder core. The guides of this pass were not read.

The pass built the tree as follows, in a working copy of ``flow/clock_trunk.tcl``, ``flow/clock_local_tree.tcl`` and ``flow/clock_balance.tcl``:

* The sinks of each gate and of the ungated registers in a region are split into leaves of at most 12 sinks within 120 um, and the leaves into clusters of at most three (``CLOCK_GATE_FANOUT``). Each cluster gets its own copy of the gate, or a ``clkbuf_16``, which drives the cluster's leaf buffers directly. Every register is therefore one level below its gate.
* Each tap feeds its cluster drivers through one level of ``clkbuf_16`` feed buffers, at most six on a tap. Column 2's region above the state row, with 79 drivers, gets a second level.
* Balancing gives a branch only the whole stages that fit below the target. The stages that every branch below a tap or feed buffer needs go once, ahead of that buffer, and stand at it, and each branch then gets the rest of its own.

Each attempt, with placement parasitics and the probe script at ss after the whole tree stage:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Insertion (ns)
     - Skew (ns)
     - Tree pins over 0.5 ns
   * - ``route-14``'s tree
     - as built
     - 4.980
     - 0.697
     - 24
   * - ``cts-s8-1``
     - parts of 64 sinks, feed buffers, spine pitch of 0.8 mm
     - 5.53 before balancing
     - not read
     - not read
   * - ``cts-s8-2``
     - clusters of eight leaves of 60 um, each driver driving its leaves, spine pitch of 1.2 mm
     - 5.480
     - 0.529
     - 1,288
   * - ``cts-s8-3``
     - clusters of three leaves for each gate, eight for ungated registers, leaves of 120 um
     - 4.807
     - 0.407
     - 18
   * - ``cts-s8-4``
     - three leaves for every driver, ten feed buffers on a tap
     - 4.906
     - 0.468
     - 38
   * - ``cts-s8-5``
     - six feed buffers on a tap, stages shared ahead of taps and feed buffers, spread along the line
     - 5.32 before the branches' own stages
     - not read
     - not read
   * - ``cts-s8-6``
     - as ``cts-s8-5``, with the shared stages at the buffer
     - 4.892
     - 0.424
     - 21

At a pitch of 0.8 mm (``cts-s8-1``) the tap of column 2 hung on a true spine net and became a ``clkbuf_16``, and column 2 got an extra spine stage. With that run's feed buffers also in the path, its branches read up to 5.53 ns before balancing, so the run was stopped and the spine stays at 1.2 mm. On ``cts-s8-2`` an ``sdlclkp_4`` copy drove eight leaf buffers, and its output slew reached 0.85 ns. With three leaves it read 0.33 ns (``cts-s8-3``). On ``cts-s8-5`` the shared stages spread along the spine drove its wire, and the eight ahead of the column-0 tap overshot the target by 0.6 ns, so the run was stopped. Sharing took ``core_clk``'s balancing stages from 809 on ``cts-s8-3`` to 624 on ``cts-s8-6`` (60 of them shared), against 201 on ``route-14``, since every cluster driver still gets the part of its own deficit that its feed buffer does not share.

``grt-s8-3`` and ``grt-s8-6`` ran the global-route stage (``do-5_1_grt``, four threads) on the databases of ``cts-s8-3`` and ``cts-s8-6``. The probe script read them and ``route-14``'s ``5_1_grt.odb`` the same way, in function mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-14``
     - ``grt-s8-3``
     - ``grt-s8-6``
   * - ``core_clk`` insertion, ss (ns)
     - 5.784
     - 5.617
     - 5.705
   * - ``core_clk`` skew, ss (ns)
     - 1.300
     - 1.062
     - 1.055
   * - ``core_clk`` tree pins over 0.5 ns, ss
     - 49 (0.790 at ``clock_spine_2/A``)
     - 56 (0.769)
     - 58 (0.736 at ``clock_spine_2/A``)
   * - ``hclk`` insertion and skew, ss (ns)
     - 3.890, 0.403
     - 4.040, 0.553
     - 3.672, 0.188
   * - ``hclk`` tree pins over 0.5 ns, ss
     - 1
     - 1
     - 0
   * - ``core_clk`` insertion and skew, ff (ns)
     - 2.034, 0.485
     - 1.968, 0.411
     - 2.004, 0.400
   * - ``hclk`` insertion and skew, ff (ns)
     - 1.421, 0.195
     - 1.483, 0.256
     - 1.353, 0.128
   * - Setup WNS and TNS, ss (ns)
     - -0.281, -1.709
     - -0.128, -0.818
     - -0.228, -1.183
   * - Hold WNS, ss (ns)
     - -0.014
     - +0.169
     - +0.241
   * - Setup and hold WNS, ff (ns)
     - +4.379, +0.022
     - +4.398, +0.086
     - +4.482, +0.085
   * - Global-route overflow
     - 0
     - 0
     - 0
   * - Nets given the trunk rule
     - 559
     - 1,153
     - 1,013

Of the pass, ``cts-s8-6`` came closest. Its ``hclk`` tree is unchanged, and its figures moved with the route of the ``hclk`` spine: ``bus_clock_spine_2`` took 0.819 ns on ``route-14``, 0.916 ns on ``grt-s8-3`` and 0.563 ns on ``grt-s8-6``. The ``core_clk`` tree came 0.08 ns earlier and 0.25 ns tighter at ss than ``route-14``'s, which is far from the 3.5 ns limit. Its latest path at global route:

.. code-block:: text

     Cap     Slew    Delay     Time   Description
   0.409    0.442    0.478    0.690 v clock_root/Y (sky130_fd_sc_hd__clkinv_16)
   0.444    0.412    0.464    1.155 ^ clock_spine_1/Y (sky130_fd_sc_hd__clkinv_16)
   0.413    0.489    1.003    2.157 v clock_spine_2/Y (sky130_fd_sc_hd__clkinv_16)
   0.483    0.496    0.668    2.826 ^ clock_tap_3/Y (sky130_fd_sc_hd__clkinv_16)
   0.340    0.522    0.896    3.721 ^ clock_feed_3_0_5/X (sky130_fd_sc_hd__clkbuf_16)
   0.014    0.077    0.477    4.198 ^ clock_branch_6_17_delay_0/X (sky130_fd_sc_hd__clkbuf_8)
   0.019    0.081    0.260    4.710 ^ clock_branch_6_17_delay_2/X (sky130_fd_sc_hd__clkbuf_8)
   0.290    0.448    0.563    5.273 ^ clock_branch_6_17/X (sky130_fd_sc_hd__clkbuf_16)
   0.006    0.054    0.433    5.705 ^ u_output/read_address[1]$_DFFE_PN0P_/CLK (leaf_0)

The level below the gate is now one stage, but the tap and its feed buffer carry the spread of the whole region: 0.48 and 0.34 pF against the budget's 0.15 pF, 1.56 ns between them. The stage count from the pin to a register fell from eight to seven, and the time went into those two wires. The latest branch again carries balancing stages. The balancer sets its target from placement parasitics, and at global route the branches move against each other by some tenths of a nanosecond, with the antenna diodes on the feed nets and the met1 and met2 detours, so the branch that is latest there is not the one that was latest at placement. The second spine inverter still takes 1.0 ns behind the met1 and met2 detours of ``clock_spine_1_net``. The ``core_clk`` pins over 0.5 ns at global route rose from 49 to 58, on the feed buffers' inputs in columns 1 and 3 and the leaves of a few heavy clusters.

``route-s8-6`` then routed ``grt-s8-6`` on four threads (three CPUs for most of it): the router converged and three antenna rounds left no antenna net. Extracted with the kit's rules in a session of its own (``flow/eco_extract.tcl``, which reads ``route-14``'s routed database exactly as sign-off does: 4.820 ns, 0.808 ns, 3 pins, 22 slew and 4 capacitance pins), the clock report read at ss:

.. list-table::
   :header-rows: 1

   * - Figure at ss, func
     - ``route-14``
     - ``route-s8-6``
   * - ``core_clk`` insertion and skew (ns)
     - 4.820, 0.808
     - 4.700, 0.645
   * - ``core_clk`` tree pins over 0.5 ns
     - 3 (0.567 ns)
     - 25 (0.589 ns at ``clock_feed_1_0_5_delay_0/A``)
   * - ``hclk`` insertion and skew (ns)
     - 3.423, 0.230
     - 3.200, 0.094
   * - ``hclk`` tree pins over 0.5 ns
     - 1
     - 0
   * - Setup and hold WNS (ns)
     - +0.37, -0.00
     - +0.26, +0.01
   * - Slew and capacitance pins
     - 22, 4
     - 22, 5

The structure was not taken into the flow. It gains 0.12 ns of insertion delay and 0.16 ns of skew on ``core_clk``, still over both limits, against 22 more tree pins over 0.5 ns, three times the balancing stages and more than five times the gate copies. The committed tree stays that of ``route-14``.

What stays open:

* ``core_clk`` misses 3.5 ns and 0.6 ns at ss at global route on every tree of this pass.
* The region-wide tap and feed nets. A tap for each half column, or feed buffers at a fixed pitch across the region, would shorten them. Neither has been run.
* Balancing to global-route parasitics, or after global route, so that the target and the branches are read with the parasitics that the tree is judged by. Not run.
* The spine's met1 and met2 detours, which belong to the routing of the trunk and were left to it.
* The tree has 624 ``clkbuf_8`` balancing stages against 201 on ``route-14``, and 243 clock gate drivers against 44 (86 of them for the decoder core's gate). Their clock power has not been estimated, and each gate's enable now fans out to every copy.
* The register clock pins against 150 ps at tt were not read on these trees. Leaves of 120 um met it on ``cts-13``.
* Antenna violations left after the global-route hook rose from 6 to 15. Detailed routing repairs them, but that has not run.

Eighth pass: the read port's launch, hclk's leaves, and a budget from measured stages
------------------------------------------------------------------------------------

``route-15`` missed setup at one endpoint, ``u_engine/u_array/unsatisfied[153]`` (-0.085 ns at ss), and the next endpoint had +0.315 ns. The path starts at ``u_engine/u_control/read_row[9]``, fans out through five buffer levels to the select pins of the read port's ``mux4`` cells, and ends at a register 207 um from its ``aligned`` bit behind three long-wire buffers that placement repair had inserted (0.84 ns). The launch clock arrived at 4.26 ns and the capture clock 0.40 ns earlier (0.52 ns at global route). The read row registers' own inputs had 4.78 ns of setup slack, and the paths out of the unsatisfied registers had 4.81 ns.

``flow/clock_early.tcl`` now takes the 16 read row registers off their local trees and hangs them on leaves of their own, built the way the local trees build theirs, straight on their branch driver's net (``CLOCK_EARLY_SINKS``). That skips the local tree's upper level and leaf, about 0.5 ns at ss. Hold repair after the tree sees the earlier launch. ``cts-s9-2`` built the tree stage from ``route-15``'s placed database with it: 9 and 7 registers of ``clock_branch_4_0`` and ``clock_branch_4_1`` went onto 6 and 3 leaves, and 5 local tree buffers left without loads were removed. The stage's setup repair found 15 endpoints with violations against 100 on ``route-15``, and hold repair found 137 endpoints (worst -0.757 ns at a reset synchronizer) against 136 and inserted 132 buffers against 131. The early registers become the earliest sinks of ``core_clk``, so the clock report's skew counts the 0.5 ns.

Nine register clock pins were over 150 ps at tt on ``route-15``, all on one leaf of ``hclk``'s tree (``clkbuf_1_1__f_bus_clock_branch_2``), which drove 9 registers on 0.16 pF with a 400 um wire to ``u_front_end/hrdata[8]``. The tree builder still builds ``hclk``'s trees, and ``flow/clock_leaf_split.tcl`` had been left out together with the local trees of ``core_clk``, whose buffers it passes over by name anyway. It now runs always. On ``cts-s9-2`` it split one leaf.

``hclk``'s registers lie at the east end, not by the bus port on the west edge. Their placement on ``route-15``'s database, with the median x of the logic on their inputs and outputs:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - x at 5%, 50%, 95% (um)
     - Inputs from x (um)
     - Outputs to x (um)
   * - ``u_status``
     - 197
     - 3,290, 3,497, 3,607
     - 3,348
     - 3,505
   * - ``u_front_end``
     - 50
     - 52, 3,162, 3,304
     - 3,299
     - 2,292
   * - ``u_config``
     - 9
     - 2,951, 3,016, 3,117
     - 3,004
     - 3,064
   * - ``u_registers``
     - 8
     - 2,749, 2,987, 3,147
     - 2,988
     - 3,000
   * - ``u_bus_reset``
     - 2
     - 26, 34, 34
     - 29
     - 44

197 of the 266 are the status crossing's copies, whose inputs are the output stage's counters inside its fence in the east corner. The read multiplexer and the bus registers follow them. Placed by the bus port, the crossing would carry 197 paths across the 3.3 mm strip in place of the 88 bus ports' wires, so the registers stay beside the output stage, and ``hclk``'s spine has to reach them.

The specification's clock tree budget is now derived from the stages of ``route-14`` and ``route-15`` as extracted by sign-off, with fitted stage delays (``clk-s9-1``, a probe of OpenSTA on each run's routed database and sign-off's SPEF at ss). It sums to 3.43 ns for ``core_clk`` and 3.03 ns for ``hclk`` and shows which stage is over on each run. The tightest line of both is the second spine stage, which needs the first spine net kept on met3 across the decoder core. The plan change was read by one reviewer who had only the requirements and the changed plan; the 14 findings are in the design review (P1 to P14). A tree rebuilt to the budget was not built in this pass. The trunk-first route that holds the spine's met3 tracks is the trial of P2 (``routing.rst``, Ninth pass).

On ``route-18``, the release run of this pass, the early clock met its aim: sign-off's worst setup endpoint is again ``unsatisfied[153]``, now at +0.433 ns, and the read row registers are the earliest ``core_clk`` sinks (``read_row[6]`` at 3.990 ns at ss). The leaf split left no register clock pin over 150 ps at tt (126.2 ps worst, at ``hrdata[8]``), and ``hclk`` met every target of the clock report at every corner (3.447 ns and 0.273 ns at ss). ``core_clk`` read 4.998 ns and 1.008 ns at ss with 17 tree pins over 0.5 ns, and 11 at tt, where ``route-14`` and ``route-15`` had none. Ten of those 11 are on ``clock_branch_4_1``'s net, 0.560 ns at tt and 0.866 ns at ss at ``clock_local_clock_branch_4_1_level1_6/A``: the branch net now carries the early clock's three leaves beside its seven level-one buffers and a longer wire to reach them.

``cts-s9-3`` to ``cts-s9-5`` rebuilt the tree stage from ``route-15``'s placement on six threads to take the early leaves off the branch net, read with placement parasitics at ss by a probe script and by the clock report without a SPEF:

.. list-table::
   :header-rows: 1

   * - At ss, placement parasitics
     - ``cts-s9-3``, leaves on the branch net
     - ``cts-s9-4``, a copy of the branch driver
     - ``cts-s9-5``, the copy behind one ``clkbuf_8``
   * - ``clock_branch_4_0`` net: loads, worst slew (ns)
     - 14, 0.536
     - 8, 0.441
     - 8, 0.441
   * - ``clock_branch_4_1`` net: loads, worst slew (ns)
     - 10, 0.589
     - 7, 0.547
     - 7, 0.547
   * - Read row registers ahead of the other registers (ns)
     - 0.41
     - 0.85
     - 0.63
   * - Worst setup from the read row registers (ns)
     - +0.06
     - +0.10
     - +0.09
   * - Hold buffers
     - 132
     - 140
     - 139
   * - Clock-tree pins over 0.5 ns
     - 35
     - 17
     - 17
   * - Clock report at tt
     - PASS, skew 0.372 ns
     - PASS, skew 0.563 ns
     - PASS, skew 0.445 ns

``flow/clock_early.tcl`` now copies the branch driver beside it, puts one ``clkbuf_8`` stage ahead of the copy, and hangs the early leaves on the copy (``cts-s9-5``). The early leaves no longer load the branch net. ``clock_branch_4_1``'s net stays over 0.5 ns at ss on its own seven level-one buffers, as does ``clock_branch_6_1``'s, so that branch's fanout needs a fix of its own. Neither change has been routed, so the tt figures of ``route-18`` are not known to be mended, and release 1.2 carries the committed script of f7de397.
