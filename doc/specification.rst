Toccoa-LDPC decoder specification
=================================

The decoder corrects sectors read from NAND flash with a hard-decision bit-flipping algorithm on a quasi-cyclic LDPC code. The flash controller places it twice, once per channel. A sector arrives over a 32-bit stream from the channel interface on the north side, is corrected, and leaves over a 64-bit stream to the buffer manager on the south side. Firmware configures the decoder and reads its counters over an AHB-Lite slave. The ports and registers are given in the interface description. This document gives the function, the micro-architecture, the memories, the clocks, and the floorplan with its budgets.

Code
----

A codeword is 9,216 bits: 1,024 data bytes and 128 parity bytes. It is arranged as 144 block columns of 64 bits. Columns 0 to 127 carry data and columns 128 to 143 carry parity. The parity-check matrix ``H`` has 16 block rows of 64 checks, 1,024 checks in all.

Every column has exactly four non-zero 64 x 64 circulants, in four different block rows. Entry ``k`` (0 to 3) of column ``c`` is a block row ``row[c][k]`` and a shift ``shift[c][k]``. Column bit ``j`` of column ``c`` takes part in check ``64 * row[c][k] + ((j + shift[c][k]) mod 64)`` for each ``k``. The syndrome is ``H`` times the word, and its bit for each check is the XOR of the bits that take part in it.

The code table obeys these rules:

* Columns ``c``, ``c+1`` and ``c+2`` (mod 144) share no block row.
* Every block row holds 36 circulants.
* The Tanner graph has no cycle of length four.
* The rank of ``H`` over GF(2) is 1,023, and so is the rank of its parity part (columns 128 to 143).

Since every column has weight four, the rows of ``H`` sum to zero and 1,023 is the highest rank possible. The parity part's rank of 1,023 makes every data word encodable: the encoder solves ``H_p p = H_d d`` with one free parity bit set to zero (bit 63 of column 143). The construction and the ranks are given below.

Code table
----------

The code table is built by the model and carried into the RTL as the generated package ``ldpc_code_pkg`` in ``rtl/ldpc_code_pkg.sv``. You regenerate the package with ``python3 -m model.generate`` from the repository root. The construction draws every random choice from a SplitMix64 generator that the model implements itself, with the seed 0x4C44_5043 (the ASCII of "LDPC", as in the ``ID`` register). It uses no library random stream, dictionary order or hash seed, so every run gives the same table.

The construction has three steps:

1. Block rows. Column ``c`` starts with block rows ``c mod 4``, ``c mod 4 + 4``, ``c mod 4 + 8`` and ``c mod 4 + 12``. This pattern meets the spacing and row-weight rules, but its ranks are far too low. The model then mixes it with 10,000 row swaps. Each swap exchanges one block row between a column and one of the eight columns that follow it, and is kept only if neither column then shares a block row with the two columns on either side of it. A swap never changes a row weight. Further batches of 200 swaps follow until the 16 x 16 base matrix of the parity part has rank 15 over GF(2), which a parity part of rank 1,023 requires.
2. Data shifts. Columns 0 to 127 get random shifts, one column at a time. A draw is rejected when, for any pair of its block rows, the difference of its two shifts (mod 64) equals that of an earlier column on the same pair of rows, because such a pair of columns closes a cycle of length four.
3. Parity shifts. Columns 128 to 143 are drawn in the same way, and the draw is repeated until the parity part has rank 1,023.

The model then checks every rule again on the finished table, independently of the construction:

* Every column has four distinct block rows in ascending order and shifts from 0 to 63.
* Every block row holds 36 circulants.
* Columns ``c``, ``c+1`` and ``c+2`` (mod 144, with wrap) share no block row.
* No two columns ``a`` and ``b`` that share block rows ``r1`` and ``r2`` have ``shift[a][r1] - shift[b][r1] + shift[b][r2] - shift[a][r2] = 0 (mod 64)``.
* No two code bits of the expanded 1,024 x 9,216 matrix share two checks. This also covers two bits of one column.
* ``H`` and its parity part each have rank 1,023, by GF(2) elimination.

The table that the seed gives has these properties:

.. list-table::
   :header-rows: 1

   * - Property
     - Result
   * - Row swaps kept
     - 10,200 (the first base-matrix check failed, the second passed)
   * - Draws of data shifts and of parity shifts
     - 1 and 1
   * - Circulants per block row
     - 36 in every block row
   * - Pairs of block rows used
     - all 120, by 2 to 15 columns each
   * - Rank of ``H``
     - 1,023
   * - Rank of the parity part
     - 1,023
   * - Cycles of length four
     - none
   * - Girth
     - 6, with 3,034 six-cycles of circulants (each stands for 64 cycles of the expanded graph)
   * - Free parity bit of the encoder
     - bit 63 of column 143 (codeword bit 9,215)

The encoder eliminates the parity part with pivots taken in ascending column order. Exactly one column has no pivot, and that bit is the free parity bit, which the encoder sets to zero.

A draw that breaks a rule is discarded and drawn again. Each of the three searches stops with an error after 1,000 attempts. If the final check finds a broken rule, ``python3 -m model.generate`` lists each one and exits with an error without writing the package. The model's tests run the check on broken tables (a closed four-cycle, a block row of column 1 moved into one of column 0, a block row repeated in one column, and the residue pattern of step 1, whose ranks are 1,012 for ``H`` and 1,006 for the parity part), and the check reports each of them.

Decoding rule
-------------

Each bit has three state bits: ``flipped`` (the current value differs from the channel value), ``last_flip`` (the bit toggled in the previous pass over its column) and ``frozen``. The decoder passes over the columns in order, 0 to 143, and one pass over all columns is an iteration. In each pass over a column, each of its 64 bits counts its unsatisfied checks ``u`` (0 to 4) in the syndrome as it stands at that moment, and compares ``u`` with the threshold ``T``.

.. list-table::
   :header-rows: 1

   * - Condition
     - Action
   * - ``frozen``, or ``u < T``
     - No change. ``last_flip`` is cleared.
   * - ``u >= T`` and ``last_flip`` clear
     - Toggle. ``flipped`` inverts and ``last_flip`` is set.
   * - ``u >= T`` and ``last_flip`` set
     - The bit is frozen and an oscillation is recorded. With the revert policy, ``flipped`` is cleared, which restores the channel value. With the freeze policy, ``flipped`` keeps its value. ``last_flip`` is cleared. If ``flipped`` is already clear under the revert policy, nothing but ``frozen`` and ``last_flip`` changes, and the oscillation is still recorded.

The four checks of a bit are updated with ``old flipped XOR new flipped``, so a revert updates them like a toggle. A bit changes when its ``flipped`` value changes.

Updates of a column take effect before the next column's bits count their checks. The decoder's pipeline gives exactly this result, because columns fewer than three slots apart share no block row.

The first iteration of a sector ignores the stored state and starts every bit from ``flipped``, ``last_flip`` and ``frozen`` all clear. It visits all 144 columns and writes the state of every column, even when the syndrome reaches zero on the way.

Threshold control
~~~~~~~~~~~~~~~~~

The working configuration gives the initial threshold ``T0`` (1 to 4), the floor ``F`` (1 to 4) and the policy. ``T`` starts at ``T0`` for each sector. After the last column of each iteration:

* if an oscillation was recorded during the iteration, ``T`` becomes ``min(T + 1, 4)``;
* otherwise, if no bit changed during the iteration and ``T > F``, ``T`` becomes ``T - 1``;
* otherwise ``T`` is unchanged.

The new threshold applies from the first column of the next iteration. Since ``T`` is never below 1, a bit with no unsatisfied check never changes. If ``T0`` is below ``F``, ``T`` starts below the floor and can only rise.

Iterations and the end of decoding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sector whose input syndrome is zero is clean. It is not decoded, and it leaves with ``out_iterations`` = 0, ``out_fail`` = 0, ``out_corrected`` = 0 and its channel data.

A sector with a non-zero input syndrome is decoded. Iterations are numbered from 1. Decoding ends:

* at the column update after which the syndrome is zero, in iteration ``i`` of 2 or more. The sector reports ``i`` iterations and ``out_fail`` = 0;
* at the end of iteration 1, if the syndrome was zero after any column update in it. The sector reports 1 iteration and ``out_fail`` = 0;
* at the end of iteration 24 with a non-zero syndrome. The sector reports 24 iterations and ``out_fail`` = 1.

A sector whose syndrome reaches zero in iteration 24 reports 24 iterations with ``out_fail`` = 0, so the iteration count alone does not tell a failure.

In the hardware the last few columns after a zero syndrome may still be decided, but with a zero syndrome no bit changes, so the result is the same. The state of those columns is the only difference, and no later step reads it.

The output is ``channel XOR flipped`` for data columns 0 to 127. The corrected count is the number of ``flipped`` bits in those columns, even for a failed sector.

Reference model
~~~~~~~~~~~~~~~

The Python model in ``model/`` decodes column by column as above. After every iteration it checks that the syndrome it keeps equals ``H`` times ``channel XOR flipped``. The testbench's expected outputs come from it, and the RTL must match it bit for bit on data, iterations, corrected count and fail flag.

Sectors in flight
-----------------

The channel memory has three slots of 144 columns. A slot is free, arriving, waiting, decoding, or draining, and slots pass through these states in the order in which their sectors arrived. There are two syndrome stores: the input accumulator, which builds the syndrome of the arriving sector, and the syndrome array, which the decoder updates.

Arrival
~~~~~~~

The first beat of a sector is accepted only when a slot is free and the accumulator is empty. The input stage then writes each column into the slot and XORs the column's four rotated circulants into the accumulator. After the last column the accumulator is tested for zero:

* zero: the slot is marked clean and the accumulator is emptied;
* non-zero: the slot is marked noisy, and the accumulator holds the sector's syndrome until the syndrome array takes it.

A short sector empties the accumulator and frees its slot.

Load, decode and drain
~~~~~~~~~~~~~~~~~~~~~~

The syndrome array takes the accumulator's syndrome in one cycle, when the oldest noisy slot that has not been loaded is the one whose syndrome the accumulator holds and the decoder is idle or has just ended a sector. That frees the accumulator for the next arrival. The decoder copies the shadow configuration into its working set in the same cycle. The array's clock gate is enabled in every cycle that loads it, as well as while decoding, so a syndrome that arrives during a drain is taken at once.

Sectors are decoded and drained in arrival order:

* A clean slot needs no decoding. It drains as soon as every older sector has drained, and its drain reads no state memory.
* A noisy slot starts decoding when its syndrome is in the array, and no earlier decoded sector is still draining or waiting to drain. This keeps the decoder and the drain from reading the state memories at the same time.
* A decoded slot starts draining once every older sector has drained and the last state write of its decode has landed in the state memories.

A slot is freed when its drain has read its last column from the channel memory.

Output drain
~~~~~~~~~~~~

The drain reads columns 0 to 127 of its slot from C0 and C1, and the ``flipped`` bits of the same columns from S0 and S3, through read pipelines that cannot be stalled once a read is issued. It issues a read only against a credit from the output FIFO. It issues a read in every cycle in which it holds a credit. A read reaches the FIFO six cycles after its address is issued (address register at the pins, macro, capture register, return register, XOR and count register, FIFO write), so the FIFO has 6 + 2 = 8 entries. With ``out_ready`` held high, a sector's 128 beats leave in 128 consecutive cycles. The output register of the stream sits behind the FIFO, so ``out_ready`` is used only at the FIFO's read side and at the credit counter.

Micro-architecture
------------------

The number of column bits handled per cycle, ``LANES``, sets the size. The planned build has 64 lanes and handles one column per cycle. A build with 32 lanes is legal and handles a column in two cycles with the same memories, but it cannot meet the throughput requirement (see Throughput).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``input_stage``
     - Registers the stream, packs two beats into a column, writes C0 and C1, and checks the sector length.
   * - ``input_syndrome``
     - The input accumulator. 1,024 flip-flops, updated from the four rotated circulants of each arriving column, with a zero test at the end of the sector.
   * - ``syndrome_array``
     - The decoder's 1,024 syndrome bits, loaded from the accumulator in one cycle, with four read ports (16-way block-row select and rotation) and an XOR update port (reverse rotation). The read ports take their selects from a copy of the read rows in each band of 16 row bits.
   * - ``flip_unit``
     - One per lane. Unsatisfied count, threshold compare, state update and change decision.
   * - ``state_pipeline``
     - Prefetches each column's 192-bit state word from S0 to S5 and writes back the new word, with registers at the macro pins.
   * - ``decode_control``
     - Column counter, code table, iteration and threshold control, zero-syndrome detection and the end of decoding.
   * - ``sector_control``
     - The three channel-memory slots and their order, the load of the syndrome array, and the start of decode and drain.
   * - ``output_stage``
     - Reads data columns with their ``flipped`` bits, forms ``channel XOR flipped``, counts corrected bits, and holds the credit FIFO and the status.
   * - ``ahb_registers``
     - AHB-Lite slave and register file in the ``hclk`` domain, with the configuration and status handshakes.
   * - wrappers
     - SRAM macros, clock gates, synchronizers and reset synchronizers.

Syndrome loop
~~~~~~~~~~~~~

The loop that sets the clock runs from a column's syndrome read to its update. It has three stages:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - t1
     - Block-row select and rotation for the four read ports, registered.
   * - t2
     - Unsatisfied count, threshold compare and state update in the flip units, registered.
   * - t3
     - Reverse rotation of the change vector into the four block rows, and XOR into the array.

Column ``c + 3`` reads the array in the cycle after column ``c``'s update lands, and columns ``c + 1`` and ``c + 2`` share no block row with ``c``. The pipelined decoder therefore gives the serial result exactly.

An iteration takes 146 cycles, 144 columns and two idle slots. The idle slots let the threshold chosen after column 143 reach the flip units before column 0 of the next iteration is decided. The state word has no loop, since a column's state is next needed 146 cycles later, so its reads and writes are pipelined as deeply as the floorplan needs.

Read ports
~~~~~~~~~~

Each read port picks one of the 16 block rows for every one of the 64 row bits in two levels of mux4 cells. Bits 1:0 of the block row steer the first level, four cells per row bit, and bits 3:2 steer the second, one cell per row bit. A single set of select registers would drive 256 and 64 select pins spread over the whole array, which the placer lays out by row bit along the strip. On ``route-18`` such a select net took six buffers and 2.72 ns at ss.

The array therefore holds its own copy of the read rows for each band of 16 row bits, and each copy steers only the mux4 cells of its band, so a bit of a copy drives 64 or 16 select pins. The copies load the code table's block rows in the same cycle as ``read_row`` in ``decode_control``, which still feeds the decision and update stages.

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Bits
     - Drives
   * - ``read_row``
     - ``decode_control``
     - 4 x 4
     - ``decide_row``, then ``update_row``
   * - ``band_row[0]`` to ``band_row[3]``
     - ``syndrome_array``
     - 4 x 4 each
     - The selects of row bits 16b to 16b + 15 of all four read ports, for band b

The copies run on the array's gated clock, which runs in every cycle of a decode, so they equal ``read_row`` in every slot that is read. There are four bands at 32 lanes too, because a column's two halves are both read through all 64 row bits and the rotation picks the half. Synthesis would merge the four copies, since they always hold equal values, so ``flow/synth_muxes.tcl`` marks their registers to be kept.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 12 38 25 25

   * - Name
     - Macro
     - Contents
     - Address
   * - C0, C1
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - Channel bits, column bits 31:0 in C0 and 63:32 in C1
     - slot x 144 + column (432 of 512 words)
   * - S0, S1, S2
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - ``flipped``, ``last_flip`` and ``frozen`` of lanes 0 to 31
     - column (144 of 256 words)
   * - S3, S4, S5
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - The same for lanes 32 to 63
     - column

Port 0 (read and write) writes and port 1 (read only) reads. The macros give read data after the falling edge, and only a typical-corner timing view exists. Every macro output is therefore captured by a flip-flop placed at the macro before any logic, and every address, mask and write-data pin is driven by a flip-flop at the macro. Timing figures that involve the macros rest on the typical view with a derate, and are estimates.

The address and mask pins of both macros (``addr0``, ``addr1`` and ``wmask0``, 164 pins in all) carry a 0.04 ns transition limit in the kit's Liberty, which no sky130hd driver meets. The grade script writes run-time copies of the macro views in which those pins carry 0.15 ns instead, a limit that a ``dfxtp_4`` or ``buf_4`` driving 20 fF meets at the slow corner with margin. The flow and sign-off read those copies. The limit lives in the Liberty copy rather than the SDC, because OpenSTA takes ``set_max_transition`` only on clocks, ports and the design.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty (hold, setup)
   * - ``core_clk``
     - 12.5 ns
     - 50 ns
     - 50 ps, 3% of the period
   * - ``hclk``
     - 25 ns, asynchronous to ``core_clk``
     - 50 ns
     - 50 ps, 3% of the period

In ``shift``, ``scan_en`` and ``scan_mode`` are held at 1, and in ``func`` at 0. Eight scan chains are stitched after placement, each inside one clock domain, and none ends on a synchronizer's first stage.

Clock gates are the kit's ``sdlclkp`` cell behind a wrapper, with the test enable driven by ``scan_en``. They gate the syndrome array and flip units (enabled while decoding and in every cycle that loads the array), the state read path of S0 and S3 with its capture registers (enabled while decoding or draining), the input accumulator between sectors, and the output stage while it is idle.

The configuration crosses from ``hclk`` to ``core_clk`` as one set on a four-phase request and acknowledge handshake with two-stage synchronizers. The sending registers have no reset and are loaded only while the handshake is idle, so a reset of the sending domain cannot change them while the receiver captures them. Resets clear only the requests and the flags of each side. The counters cross back on a handshake of the same kind. Its request can stay raised through a reset of the register file, with a snapshot taken before that reset, so after ``hresetn`` the register file acknowledges the first request it sees without copying it and takes the next one, which the core raises with a fresh snapshot. Resets are described in the interface description.

Throughput
----------

A clean sector costs 294 cycles: its 288 input cycles and the six after its last beat in which ``in_ready`` is low. A decoded sector occupies the decoder for 146 cycles an iteration, and its drain then reads 128 columns before the next sector may start decoding. With ``I`` iterations, a sector therefore takes about ``146 I + 128 + 10`` cycles, where the last term covers the load, the end of decoding and the write-back. At the mean of three iterations that is 576 cycles, against the requirement of 720 cycles a sector, a margin of 20%. The testbench's workload run, whose sectors average more than three iterations, prints the measured figure.

With 32 lanes an iteration takes 290 cycles, so three iterations and the drain take about 1,010 cycles, which misses the requirement. That build is kept only as a legal configuration of the RTL.

Floorplan
---------

The block is one level, ``ldpc_decoder``, implemented flat with hierarchical synthesis so that module names survive into placement. It is a strip of about 3.5:1 between the channel interface on the north side and the buffer manager on the south side.

Size
~~~~

The eight macros cover 1.713 mm2 (six of 479.78 x 397.5 um and two of 683.1 x 416.54 um). The standard cells were estimated at 0.36 mm2 before synthesis. At the starting utilization of 44%, macros counted, the core is (1.713 + 0.36) / 0.44 = 4.71 mm2, which at 3.5:1 gives a core of about 4,060 um by 1,160 um. The first synthesis measured 0.393 mm2 of cells, or 0.431 mm2 with their scan twins, so the flow sizes the core at 4,129.88 um by 1,180.48 um (``flow/core_size.tcl``).

Cell count
^^^^^^^^^^

The table counts each unit's cells from its RTL and sets them beside the synthesized count from the flow's synthesis report (``make synth``). The synthesized counts are those of run ``route-9`` (commit c51ec0f), except for the syndrome array, decode control and output stage, which are from the synthesis with the read rows' band copies (see Read ports). The output stage's RTL did not change there, but ABC mapped it to 40 more cells. That synthesis maps the selects of the two syndrome units to mux4 cells, their rotators to mux2i cells and the rest of those units for area, and every other unit for delay. Every register bit counts as one flip-flop, and a memory wrapper's macro as one cell. The logic is counted in sky130hd cells by these rules:

* A two-way select is one mux2 per bit, a four-way select one mux4, an eight-way select two mux4 and a mux2, and a 16-way select five mux4.
* A 64-bit rotator is six levels of 64 mux2i, or 384 cells. The levels alternate in phase, so six levels need no inverter.
* An AND, OR or zero test of n inputs, and a compare of n bits with a constant, takes about n/3 four-input cells.
* A counter takes about three cells per bit, and an adder about five cells per full adder. A population count of 64 bits needs about 57 full adders.
* An XOR is one xor2 per bit.
* The code table (144 entries of 40 bits) is a decoder of the column number into 144 lines, about 180 cells, and for each of the 40 bits an OR of the entries in which the bit is set or clear, whichever are fewer. From the table's contents these ORs take about 815 cells, so the table takes about 1,000.
* A port driven straight from another port or from a constant gets one buffer per bit, and a constant gets a tie cell.

Flip-flop counts are exact. Logic counts are estimates and are rounded.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 10 10 44

   * - Unit
     - Instances
     - By structure, each
     - By structure, in all
     - Synthesized, in all
     - Main structures
   * - ``input_stage``
     - 1
     - 175
     - 175
     - 228
     - 88 flip-flops, beat and address counters
   * - ``input_syndrome``
     - 1
     - 7,380
     - 7,380
     - 7,518
     - 1,440 flip-flops, four rotators (1,536 mux2), per-row entry select (1,024 mux4), XOR update with clear, code table, zero test
   * - ``syndrome_array``
     - 1
     - 12,294
     - 12,294
     - 12,626
     - 1,360 flip-flops (64 in the band copies of the read rows), four 16-way selects (1,280 mux4), eight rotators (3,072 mux2i), the load select (3,072 NAND2), row update and XOR (3,072), row-zero reduction
   * - ``flip_unit``
     - 64
     - 32
     - 2,048
     - 2,752
     - 5 flip-flops, unsatisfied count, threshold compare, state update
   * - ``state_pipeline``
     - 1
     - 270
     - 270
     - 285
     - 257 flip-flops, read address select
   * - ``state_memory`` wrappers
     - 6
     - 87
     - 522
     - 522
     - 82 flip-flops at the macro pins, the macro
   * - ``channel_memory`` wrappers
     - 2
     - 121
     - 242
     - 242
     - 116 flip-flops at the macro pins, the macro
   * - ``decode_control``
     - 1
     - 1,370
     - 1,370
     - 1,925
     - 223 flip-flops, code table, column and iteration counters, two 64-input ORs. Synthesis adds 40 flip-flops, since it registers the code table's output a stage early once the table also feeds the band copies.
   * - ``decode_engine``, own cells
     - 1
     - 3
     - 3
     - 7
     - Clock gate enables
   * - ``sector_control``
     - 1
     - 200
     - 200
     - 310
     - 52 flip-flops, three slot state machines, drain status select
   * - ``output_stage``
     - 1
     - 2,630
     - 2,630
     - 3,996
     - 1,128 flip-flops (680 in the FIFO, 192 in the counters), FIFO read select, population count, six 32-bit counters
   * - ``ahb_front_end``
     - 1
     - 112
     - 112
     - 153
     - 50 flip-flops, address select, 32 buffers for the write data
   * - ``ahb_registers``
     - 1
     - 215
     - 215
     - 547
     - 8 flip-flops, read data selects, address decode
   * - ``config_crossing``, own cells
     - 1
     - 26
     - 26
     - 45
     - 14 flip-flops, shadow load select
   * - ``status_crossing``, own cells
     - 1
     - 395
     - 395
     - 401
     - 390 flip-flops, the 193-bit status held at the source and copied at the target
   * - ``synchronizer``
     - 4
     - 2
     - 8
     - 8
     - 2 flip-flops
   * - ``reset_synchronizer``
     - 2
     - 4
     - 8
     - 14
     - 2 flip-flops, test-mode bypass select, tie cell
   * - ``clock_gate``
     - 5
     - 1
     - 5
     - 5
     - One ``sdlclkp_4``
   * - ``ldpc_decoder``, own cells
     - 1
     - 9
     - 9
     - 9
     - Tie cell and eight buffers for ``scan_out``
   * - Total
     -
     -
     - 27,914
     - 31,593
     - 6,066 flip-flops by the RTL and 6,106 in synthesis, eight macros

The two syndrome units land within 3% of their structure count, since ABC's area mapping takes each load select as three NAND2 cells rather than a mux2i and an inverter. The units mapped for delay come out above it, by 1.3 times in the flip units, 1.4 times in decode control, 1.6 times in the output stage and 2.5 times in the register file, mostly in NAND and NOR trees, inverters and small buffers. Before the syndrome units were mapped to multiplexer cells, synthesis gave them 31,871 and 17,492 cells, about three and 2.4 times their structure count, and the design 60,749, as the run record First placements gives under Synthesis. The placed count, with scan flip-flops, the clock tree and the buffers of repair, is given in the run records.

RTL freeze
~~~~~~~~~~

The RTL is frozen. At the freeze it synthesized to 60,749 cells with 0.393 mm2 of cell area, or 0.431 mm2 once every flip-flop is replaced by its scan twin. With the 1.713 mm2 of macros at 44% utilization and 3.5:1, that fixed the core at 4,129.88 um by 1,180.48 um and the die at 4,140.0 um by 1,191.36 um, with a margin of about 5 um on each side. The flow takes this outline as given (``FROZEN_CORE_AREA`` and ``FROZEN_DIE_AREA``). Since the syndrome units are mapped to multiplexer cells, the same RTL synthesizes to 31,398 cells, and the design fills 43.2% of the frozen core with scan (``route-9``). From the freeze on, the RTL changes only for a reason found in a report, a review or a failing test, and each such change is recorded with its reason in the run records.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - West end
     - 0 to 450
     - full height
     - AHB slave and registers, synchronizers, reset synchronizers, clock entry and scan, with their pins on the west edge
   * - State row
     - 450 to 3,630
     - 0 to 438
     - S0 to S5 in R0, 60 um apart, read port facing north, with their pin registers
   * - Decoder core
     - 1,300 to 2,600
     - 450 to 1,160
     - Syndrome array interleaved with the input accumulator, read ports, flip units and decode control
   * - Channel row
     - 2,600 to 4,030
     - 694 to 1,160
     - C0 and C1 in MX, read port facing south, write port facing north
   * - Input stage
     - 2,600 to 4,060
     - north edge
     - Input registers and packing under the input pins, writing C0 and C1
   * - Output stage
     - 3,630 to 4,060
     - 0 to 684
     - Credit FIFO, XOR and status at the output pins

Six state macros in one row take 6 x 479.78 + 5 x 60 = 3,179 um of the 4,060 um width, which leaves the west end for the register bus. The state row is 397.5 um tall, so the region above it is about 710 um tall. The decoder core, about 0.27 mm2 of cells, then sits in 1,300 x 710 um = 0.92 mm2 at under 35% density before the clock tree and repair. The state word from the farthest state macro to the flip units travels about 1.5 mm, register to register, which costs about 1.0 ns of buffered wire at the slow corner.

As built, the decoder core has 57,164 placed cells (``scripts/check_floorplan.py`` on ``place-7``), and the placer spreads them at a density of 0.30, from about x = 650 to 3,100 um (``runs/routing.rst``, Second pass). At 0.50 it packed them between 1,100 and 2,600 um, and the router's first iterations left over 100,000 violations there in both placements.

The output stage is fenced into its region during global placement, from 5 um east of the state row's halo to the core's east edge and from 30 um above the core's south edge to 5 um below the channel row's halo. The fence holds every cell of the stage except those on SRAM signal nets, and it is lifted after global placement, since the legalizer keeps every cell that joins no group out of a fence, the repair and clock buffers among them. Without it the placer pulled the status counters to the west end, and the output stage's gate enable crossed the strip. As built on ``route-11``, the register bus no longer stands in the west end as the table plans: 246 of the 266 ``hclk`` registers, most of them the status crossing's, lie between x = 2,216 and 3,607 um beside the fenced stage, and 20 stay in the west end (``runs/layout.png``). That spread moved the ``hclk`` tree's root into the middle of the strip and is an open miss.

Halos are 10 um. The channels between macros carry soft placement blockages, since the placer otherwise fills them with logic and global routing overflows at their mouths. Signals use met1 to met4. The power grid has met4 straps running north to south and met5 straps running east to west over the whole block, macros included, and met5 carries no signal.

Timing budgets
~~~~~~~~~~~~~~

At the slow corner a 12.5 ns cycle loses 0.375 ns to uncertainty, which leaves 12.125 ns. With the late derate of 1.11 on cells, that is about 10.9 ns of underated cell delay in a register-to-register path, less the wire. The syndrome loop's read stage has two mux4 levels and a six-level rotation, about 7 ns with buffering at the slow corner.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget outside
     - Left inside, slow corner
   * - ``in_*`` to the first register
     - 5.6 ns
     - 12.5 - 5.6 - 0.375 = 6.5 ns
   * - Last register to ``out_*``
     - 5.0 ns
     - 12.5 - 5.0 - 0.375 = 7.1 ns
   * - ``h*`` each way
     - 12.5 ns
     - 25 - 12.5 - 0.75 = 11.75 ns
   * - ``scan_*``
     - 40% of the period
     - 60% of the period, less uncertainty

Port budgets count from the mean clock arrival at the registers, so the insertion delay does not take from them. Each stream and bus port has one register at the pin.

Clock tree budget
~~~~~~~~~~~~~~~~~

The ``core_clk`` pin is on the west edge at the height of the decoder core, and the farthest sinks (C1, the output stage) are about 3.9 mm east and up to 0.7 mm north or south of it. The budget is 3.5 ns of insertion delay and 0.6 ns of skew at every corner, with the slow corner's derates (1.11 on cells, 1.05 on nets) and sign-off's extraction.

On sign-off's extraction of ``route-15`` (``signoff-12``), a spine net that stays on met3 and met4, such as ``core_clk_root`` or ``bus_clock_root_net``, has about 0.3 ohm/um and 0.13 fF/um. A 1.2 mm segment of it adds only 0.05 to 0.09 ns of wire delay and 0.01 to 0.03 ns of slew, and a spine stage costs what its driver takes to switch the net. Where a spine net drops to met1 and met2 it has about 1.0 ohm/um and 0.18 fF/um. A ``clkinv_16`` covers 1.2 mm in about 0.45 ns with its wire (``clock_root`` on ``route-15``, 0.371 ns in the cell and 0.077 ns on the wire). A ``clkbuf_16``, which has two inverting stages inside, takes about 0.25 ns more at the same load (``clock_tap_1`` against ``clock_tap_2`` on ``route-15``). The inverter's input is five times heavier (41 fF against 8 fF), so inverters suit the spine but not the fanout levels.

The cell delay of each clock stage at the slow corner, with the late derate, is close to a straight line in its load and its input slew. The fits below were made to the stages of the routed trees of ``route-14`` and ``route-15`` with sign-off's extraction, and the budget takes each stage's largest load from them. C is the total capacitance of the net that the stage drives, pins included, in pF, and S is the slew at the stage's input in ns. The wire into the stage adds to its delay.

.. list-table::
   :header-rows: 1

   * - Cell
     - Delay (ns)
     - Output slew (ns)
     - Fitted to
   * - ``clkinv_16``, net on met3 and met4
     - 0.002 + 0.809 C + 0.475 S
     - 0.022 + 0.851 C + 0.130 S
     - 21 root, spine and tap stages, rms error 0.014 ns
   * - ``clkbuf_16``
     - 0.188 + 1.264 C + 0.479 S
     - 0.039 + 1.338 C up to 0.1 pF, 0.033 + 1.422 C above
     - 3,959 stages of 0.002 to 0.30 pF, rms error 0.004 ns
   * - ``clkbuf_8``
     - 0.181 + 2.093 C + 0.507 S
     - 0.036 + 2.397 C
     - 415 balancing stages, rms error 0.005 ns
   * - ``sdlclkp_4``
     - 0.276 + 4.225 C + 0.391 S
     - 0.050 + 4.086 C
     - 86 gates of 0.008 to 0.047 pF, rms error 0.002 ns

The nine inverters whose nets have more than 120 um of met1 and met2 are left out of the inverter's fit. On the six spine stages among them the cell reads 0.04 to 0.12 ns faster than the fit gives, because the wire's resistance hides part of the load, but the wire after them takes 0.15 to 0.30 ns instead of 0.05 to 0.09 ns.

The tables follow the latest path of each clock stage by stage. Each line is the wire into the stage plus the stage's cell, as the timing report prints it, so the lines add up to the arrival. The measured columns are the launch clock paths at ss in function mode, read with OpenSTA on each run's routed database with the SPEF that its sign-off run extracted, to the latest and earliest sinks that ``scripts/clock_tree_report.tcl`` names. The budget column gives each line and, in parentheses, the largest load at which the fits meet it.

.. list-table:: ``core_clk`` at ss
   :header-rows: 1
   :widths: 16 16 16 18 18 16

   * - Stage
     - ``route-14``, ``signoff-11`` (ns)
     - ``route-15``, ``signoff-12`` (ns)
     - ``route-18``, ``signoff-13`` (ns)
     - ``route-22``, ``signoff-17`` (ns)
     - Budget (ns)
   * - Port to the root's input
     - 0.217
     - 0.217
     - 0.217
     - 0.217
     - 0.22
   * - Root (``clock_root``)
     - 0.375 (0.31 pF)
     - 0.371 (0.31 pF)
     - 0.374 (0.30 pF)
     - 0.383 (0.31 pF)
     - 0.38 (0.31 pF)
   * - Spine stage 1 (``clock_spine_1``)
     - 0.398 (0.30 pF)
     - 0.422 (0.32 pF)
     - 0.381 (0.33 pF)
     - 0.494 (0.31 pF), over its line
     - 0.43 (0.23 pF)
   * - Spine stage 2 (``clock_spine_2``)
     - 0.826 (0.37 pF, input slew 0.56 ns)
     - 0.782 (0.42 pF, input slew 0.53 ns)
     - 0.892 (0.37 pF), over its line
     - 0.539 (0.38 pF, input slew 0.34 ns), over its line
     - 0.48 (0.32 pF, input slew 0.28 ns)
   * - Tap
     - 0.427 (``clock_tap_3_behind``, 0.14 pF, 7 loads)
     - 0.525 (``clock_tap_3_behind``, 0.13 pF, 7 loads)
     - 0.458 (``clock_tap_2``, 0.24 pF, 12 loads), over its line
     - 0.510 (``clock_tap_2``, 0.33 pF, 18 loads), over its line
     - 0.38 (0.145 pF, 8 loads)
   * - Balancing stages
     - 0.659 (one ``clkbuf_8``, 0.20 pF)
     - 0.643 (one ``clkbuf_8``, 0.18 pF)
     - 0.719 (two ``clkbuf_8``), over its line
     - 0.511 (one ``clkbuf_8``, 0.06 pF), over its line
     - 0
   * - Clock gate, or the branch driver of ungated registers
     - 0.618 (``gate_7_0``, input slew 0.54 ns)
     - 0.577 (``gate_7_0``, input slew 0.50 ns)
     - 0.773 (``clock_branch_4_1``, 0.53 pF, 10 loads), over its line
     - 0.396 (``gate_4_1``, input slew 0.18 ns)
     - 0.46 (0.016 pF, input slew 0.22 ns)
   * - Level 1 below the gate
     - 0.437 (0.16 pF, 4 loads)
     - 0.414 (0.14 pF, 3 loads)
     - 0.869 (0.10 pF, 7 loads, input slew 0.80 ns), over its line
     - 0.446 (0.17 pF, 7 loads), over its line
     - 0.35 (0.08 pF)
   * - Level 2
     - 0.526 (0.16 pF, 7 loads)
     - 0.548 (0.20 pF, 8 loads)
     - none
     - 0.465 (0.11 pF, 7 loads), over its line
     - 0.39 (0.10 pF)
   * - Leaf
     - 0.336 (0.011 pF, SRAM ``clk0``)
     - 0.372 (0.021 pF, 5 registers)
     - 0.315 (0.025 pF, 6 registers)
     - 0.319 (0.027 pF, 6 registers)
     - 0.33 (0.04 pF)
   * - Wire to the sink
     - 0.001
     - 0.001
     - 0.001
     - 0.001
     - 0.01
   * - Not allocated
     -
     -
     -
     -
     - 0.07
   * - Latest arrival
     - 4.820 (``clk0`` of the state SRAM in ``g_half[1].g_field[2]``)
     - 4.872 (``write_data_pin[20]`` of the same memory)
     - 4.998 (``u_c0/write_address_pin[0]``)
     - 4.281 (``u_engine/u_array/syndrome[781]``, column 2)
     - 3.50
   * - Earliest arrival
     - 4.011 (``u_output/combine_valid``, column 3)
     - 4.164 (``u_engine/u_array/syndrome[599]``, column 1)
     - 3.990 (``u_engine/u_control/read_row[6]``, clocked early)
     - 3.505 (``u_c1/write_data_pin[7]``, column 3)
     - 
   * - Skew
     - 0.808
     - 0.708
     - 1.008
     - 0.776
     - 0.46

On ``route-18`` five lines are over the budget:

* The second spine stage takes 0.892 ns, because ``clock_spine_1_net`` has 715 um of its 1,613 um on met1 and met2 (trunk report). The global router gives clock nets met3 and met4 only where met3 has room. Holding the spine nets on met3 and met4 by construction (``flow/clock_held_route.tcl``) took 0.86 ns off the latest arrival at global route (``runs/clock_tree.rst``, Ninth pass).
* ``clock_tap_2`` drives 12 loads on 0.24 pF against 8 on 0.145 pF, because column 2 above the state row holds 12 branch drivers and clock gates and the flow gives each region one tap.
* The latest branch carries two balancing stages. The flow balances with placement estimates (``flow/clock_balance.tcl``), by which this branch was 0.5 ns early, and its driver's 0.53 pF then made it the latest once routed.
* ``clock_branch_4_1`` drives seven level-one buffers spread over its region and the early clock's three leaves, 0.53 pF against the gate buffer's 0.08 pF, and hands its level 0.80 ns of slew.
* The level-one buffer behind it takes 0.869 ns, most of it for that input slew.

On ``route-22`` the spine nets are held on met3 and met4 and the branches are balanced again on the global route (``runs/clock_tree.rst``, Tenth pass), and six lines are over the budget:

* The latest branch, ``u_decode_gate/gate_4_1``'s in column 2, carries one balancing stage, 0.511 ns with its input wire. The rebalance read that branch 0.45 ns before the target at global route, because it loaded the held spine nets at 0.111 fF/um where sign-off extracts 0.125 to 0.190 fF/um, and the taps behind the second spine stage then arrived 0.29 to 0.34 ns later at sign-off than the rebalance read (``runs/clock_tree.rst``, Eleventh pass).
* ``clock_tap_2`` drives 18 loads on 0.33 pF against 8 on 0.145 pF: column 2 holds 12 branch drivers and clock gates, and the rebalance's first stages hang on the tap's net beside them.
* The first spine stage takes 0.494 ns on 0.31 pF against 0.43 ns on 0.23 pF. Held on met3 and met4, ``clock_spine_1_net`` extracts at 0.251 pF for its 1,365 um, and with little resistance in its wire the inverter sees the whole load, where ``route-18``'s met1 and met2 runs hid part of it (0.302 ns for its cell on 0.33 pF).
* The second spine stage takes 0.539 ns on 0.38 pF against 0.48 ns on 0.32 pF, with 0.34 ns of input slew. It is 0.35 ns faster than on ``route-18``, whose ``clock_spine_1_net`` ran 715 um on met1 and met2.
* The two levels below the gate take 0.446 and 0.465 ns, on 0.17 and 0.11 pF with seven loads each, against 0.35 and 0.39 ns on 0.08 and 0.10 pF: the builder spreads the branch's 166 registers over seven leaves a level.

No line is over by much besides the balancing stage, so ``route-22``'s latest arrival is 0.78 ns over 3.5 ns with the gate, the leaf and the wires within their lines. The earliest sink, ``u_c1/write_data_pin[7]``, hangs alone on a leaf of ``clock_branch_6_1`` in column 3, a branch with no stage whose registers spread 0.306 ns.

The state SRAMs' and channel SRAMs' ``clk0`` pins take their clock from the same levels, delayed to their registers' arrival (``flow/clock_balance.tcl``), and each leaf that drives one is the line below, loaded by one pin. On ``route-18`` the latest SRAM clock pin is the state SRAM in ``g_half[1].g_field[2]`` at 4.594 ns, behind the memory gate ``gate_7_0``, its buffer (0.18 pF), one level (0.15 pF) and a leaf of 0.010 pF, with 0.065 ns of slew at the pin. The SRAM views are typical only and are derated at ss like the cells.

Every clock-tree pin must stay under 0.5 ns of slew at every corner. The fits give each line's output slew at its budget load, and the measured output slews of ``route-18``'s and ``route-22``'s latest paths at ss are:

.. list-table:: Output slew at ss
   :header-rows: 1

   * - Stage
     - Budget load's slew (ns)
     - ``route-18`` (ns)
     - ``route-22`` (ns)
   * - Root
     - 0.32
     - 0.330
     - 0.338
   * - Spine stages
     - 0.26 and 0.33
     - 0.289 and 0.435
     - 0.321 and 0.413
   * - Tap
     - 0.18
     - 0.270
     - 0.343
   * - Balancing stage
     - 0.11 to 0.14
     - 0.110 and 0.104
     - 0.184
   * - Gate, or branch driver
     - 0.12
     - 0.801
     - 0.091
   * - Level 1 and level 2
     - 0.14 and 0.17
     - 0.184
     - 0.278 and 0.186
   * - Leaf
     - 0.09
     - 0.074
     - 0.076

The slews at the budget loads come from the fits' output slew columns. Over all of ``route-18``'s 1,646 ``core_clk`` leaves the largest load is 0.0403 pF, on a leaf of 12 scan flops (``clock_local_clock_branch_6_0_leaf_35``), and the 99th percentile is 0.028 pF.

The ``core_clk`` budget holds under these conditions:

* The spine is a ``clkinv_16`` at the pin and a repeater every 1.2 mm along the middle of the core, and every spine net stays on met3 and met4 from its driver to its last load, with its met3 tracks held through global routing. On both routed runs ``clock_spine_1_net`` left met3 where the spines cross the decoder core (749 of its 1,515 um on met1 and met2 on ``route-14``, 605 of 1,421 um on ``route-15``, between about x = 1,200 and 2,400 um). Its wire then took 0.26 and 0.23 ns, and the second spine stage took 0.826 and 0.782 ns behind 0.56 and 0.53 ns of input slew.
* The last spine stage may drive 0.32 pF at 0.28 ns of input slew. It carries the four tap inverters of columns 2 and 3 (0.16 pF), which leaves 1.2 mm of net at 0.13 fF/um, and that sets the pitch. The first stage carries the next repeater and column 1's two ``clkbuf_16`` taps (0.06 pF) and may drive 0.23 pF, and the root, with the next repeater and column 0's two taps, 0.31 pF. Those limits would allow 1.35 and 1.45 mm.
* Each tap's phase is set by its cell, a ``clkinv_16`` on an inverted spine net and a ``clkbuf_16`` on a true one, and not by the pitch. Column 1's taps hang on the true net of the first spine stage and are buffers, but that net reaches them about 0.5 ns before column 3's taps, so they stay inside the budget.
* A column-3 tap, at the far end of its 1.2 mm segment, drives at most eight loads on about 600 um of net (0.145 pF at the tap nets' 0.19 fF/um). Column 2's taps stand within 0.2 mm of their spine driver, and their shorter input wire allows 0.25 pF. Both runs keep column 3's regions within that (7 and 8 loads). A region that needs more drivers gets a second tap, whose input counts against its spine stage's load (0.041 pF for an inverter).
* On the latest branch the tap drives the clock gate directly, and each gate drives one ``clkbuf_16`` within about 50 um (0.016 pF).
* Below each gate there are three levels: the gate's buffer with at most 0.08 pF, level buffers with at most 0.10 pF, and leaves of at most 12 registers within 60 um (0.04 pF). ``u_output/u_gate/gate_7_2`` on ``route-15`` is built so, with 178 registers and its level buffers within about 100 um of each other, and takes 0.339, 0.402 and 0.321 ns, 1.065 ns below its gate. The memory and read gates, whose registers line an SRAM's pin edge, spread their level buffers over 400 to 850 um, load the gate's buffer with 0.14 to 0.28 pF and take 1.30 to 1.52 ns below the gate. Such a gate needs a copy for every 200 um or so of pin edge.
* Balancing stages go only on branches that are not the latest. The target is the arrival of the latest sink, read with the parasitics that the tree is judged by, and each other branch gets the whole ``clkbuf_8`` stages that keep its own latest sink at or below it. On both runs the latest branch carried one stage of 0.64 to 0.66 ns, which drove 0.18 to 0.20 pF of the tap's wire and handed the gate 0.50 to 0.54 ns of slew.
* The skew budget is one balancing stage, 0.27 ns (the slowest lightly loaded ``clkbuf_8`` on ``route-15``), and 0.19 ns of spread between the registers of one branch, 0.46 ns in all. On ``route-15`` that spread is at most 0.175 ns below any gate, and 0.104 ns below the gates whose buffer drives at most 0.10 pF.

The tightest line is the second spine stage, which must come down from 0.78 to 0.83 ns to 0.48 ns. Only a ``clock_spine_1_net`` held on met3 gives that: its wire then takes 0.08 ns instead of 0.23 to 0.26 ns, the stage's input slew falls to about 0.28 ns, which is worth about 0.12 ns in the cell, and the stage needs no more than the 0.32 pF that its 1.2 mm segment and four tap inverters come to. The tap's line rests on the same condition, since its input wire and slew come from ``clock_spine_2_net``. No routed run has yet kept ``clock_spine_1_net`` on met3 across the decoder core. At the typical corner both runs already meet both limits (``core_clk`` at 2.649 and 0.528 ns on ``route-14``, 2.686 and 0.473 ns on ``route-15``).

.. list-table:: ``hclk`` at ss
   :header-rows: 1
   :widths: 22 26 26 26

   * - Stage
     - ``route-14``, ``signoff-11`` (ns)
     - ``route-15``, ``signoff-12`` (ns)
     - Budget (ns)
   * - Port to the root's input
     - 0.216
     - 0.216
     - 0.22
   * - Root (``bus_clock_root``)
     - 0.341 (0.25 pF)
     - 0.334 (0.24 pF)
     - 0.34 (0.25 pF)
   * - Spine stage 1 (``bus_clock_spine_1``)
     - 0.400 (0.38 pF)
     - 0.360 (0.36 pF)
     - 0.40 (0.24 pF)
   * - Spine stage 2 (``bus_clock_spine_2``)
     - 0.714 (0.26 pF, input slew 0.56 ns)
     - 0.802 (0.30 pF, input slew 0.65 ns)
     - 0.40 (0.24 pF, input slew 0.30 ns)
   * - Tap (``bus_clock_tap_3``)
     - 0.255 (0.029 pF)
     - 0.422 (0.034 pF, input slew 0.49 ns)
     - 0.26 (0.06 pF)
   * - Branch driver (``bus_clock_branch_3``)
     - 0.239 (0.009 pF)
     - 0.255 (0.008 pF)
     - 0.26 (0.02 pF)
   * - Level 1 (``clkbuf_0_bus_clock_branch_3``)
     - 0.289 (0.056 pF)
     - 0.290 (0.058 pF)
     - 0.30 (0.06 pF)
   * - Level 2
     - 0.518 (0.23 pF, 13 loads)
     - 0.526 (0.235 pF, 13 loads)
     - 0.44 (0.15 pF)
   * - Leaf
     - 0.446 (0.058 pF, 12 registers)
     - 0.457 (0.055 pF, 12 registers)
     - 0.40 (0.06 pF)
   * - Wire to the sink
     - 0.005
     - 0.002
     - 0.01
   * - Not allocated
     -
     -
     - 0.47
   * - Latest arrival
     - 3.423 (``u_status/copy[23]``)
     - 3.665 (``u_status/copy[141]``)
     - 3.50
   * - Earliest arrival
     - 3.193 (``u_front_end/write_address[9]``, column 0)
     - 3.183 (``u_front_end/phase_write``, column 0)
     -
   * - Skew
     - 0.230
     - 0.482
     - 0.32

``hclk`` has no clock gate. Its spine follows the same rules as ``core_clk``'s, and each tap drives one ``clkbuf_16`` branch driver, below which the tree builder builds three levels. Its spine nets carry at most two taps and, held on met3, come to 0.20 to 0.24 pF, within the limits in the table, and the budget leaves 0.47 ns unallocated. The builder's levels must drive at most 0.06, 0.15 and 0.06 pF, while on both runs its middle level drove 13 leaves on 0.23 pF and took 0.52 ns. Balancing follows the same rule against ``hclk``'s own latest branch, and the skew budget is one ``clkbuf_8`` (0.23 ns) and the 0.09 ns spread of column 3's tree on ``route-15``. On ``route-15`` the skew rose to 0.482 ns because column 3's branch arrived 0.24 ns later than on ``route-14``, on the second spine stage and the tap's input wire, while column 0's balanced branch did not move. The tightest line is again the second spine stage, 0.714 and 0.802 ns against 0.40 ns, behind the met1 and met2 runs of ``bus_clock_spine_1_net`` (331 um on ``route-14``, 917 um on ``route-15``).

Every ``core_clk`` and ``hclk`` net that drives a clock buffer, inverter or clock gate, from the root to the last buffer, is a trunk net. Trunk nets are routed on met3 and met4 at double width and double spacing by a non-default rule. A project script lists every trunk wire with its layer, width and spacing on the routed database, and fails on any wire outside that rule beyond pin access. Another reads the slew at every clock-tree pin at each corner and mode and fails above 0.5 ns.

Clock tree as built
~~~~~~~~~~~~~~~~~~~

The trunk is a spine of ``clkinv_16`` along the middle of the core: a root at the pin and a repeater every 1.2 mm, with taps at the centre of each of four columns on the last spine net west of them. Each column has one tap for the registers above the top edge of the state macros and one for those below it, so that no branch crosses the 400 um macros. A tap is a ``clkinv_16`` on an inverted spine net and a ``clkbuf_16`` on a true one, so every branch gets the clock in phase. The trunk's inverters are marked ``dont_touch``, because the tree stage otherwise copies a clock inverter for every load. Each clock gate is copied into every region that holds its registers, and the ungated registers of each region get a ``clkbuf_16`` of their own. Below each branch driver, either the tree builder or the bisection of ``flow/clock_local_tree.tcl`` (``CLOCK_LOCAL_TREES``) builds the local tree, and ``clkbuf_8`` stages ahead of the early branches and the SRAM clock pins balance the branches. ``hclk`` has a spine of its own from its pin, 20 um north of ``core_clk``'s, with a tap and a ``clkbuf_16`` branch driver for each column that holds its registers. The tree builder builds the tree below each of those branch drivers, and ``hclk``'s branches are balanced against its own latest branch, not against ``core_clk``'s. The trunk nets get the ``CLOCK_TRUNK`` rule after global routing. The measured figures of each pass are in the run records.

IR-drop budget
~~~~~~~~~~~~~~

The limit is 3% of the supply on each rail. The controller's grid joins the block only at the ends of the met5 straps on the west and east edges, so the middle of the strip, about 2 mm from either feed, sees the largest drop. With the eight SRAMs at 5 mW each and the logic estimated at 30 mW, the block draws about 70 mW, or 39 mA at 1.8 V. With met5 straps of 3.2 um at a pitch of about 60 um, each rail has about 19 straps, each carrying 2 mA spread along its length. A strap of 4,060 um at about 0.03 ohm a square is about 38 ohm, and a strap fed from both ends with a uniform load drops ``I R / 8``, about 10 mV. That is 0.5% of each rail, which leaves the rest of the 3% for the met4 straps, the vias and the cell rails. The drops of the block and of the controller's grid up to the strap ends add, so the 3% is shared between them. The block is designed to take under 1% and leave the rest to the controller's grid.
