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
