Interface
=========

The decoder has five groups of ports: the input stream from the channel interface, the output stream to the buffer manager, the AHB-Lite register bus, clocks and resets, and scan. Every stream and bus output is driven by a flip-flop, except ``hresp``, which is tied low because the slave never answers ERROR, and ``scan_out``, which the RTL ties low until the scan chains are stitched. Every input is captured by a flip-flop behind at most a little logic.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Description
   * - ``core_clk``
     - in
     -
     - Decoder clock, 80 MHz.
   * - ``core_rst_n``
     - in
     - async
     - Decoder reset, active low. Asserted asynchronously, released through a synchronizer.
   * - ``hclk``
     - in
     -
     - AHB clock, 40 MHz, asynchronous to ``core_clk``.
   * - ``hresetn``
     - in
     - ``hclk``
     - AHB reset, active low. Asserted asynchronously, released synchronously to ``hclk`` as AMBA requires.
   * - ``in_data[31:0]``
     - in
     - ``core_clk``
     - Sector beat. A column is two beats, bits 31:0 first.
   * - ``in_valid``
     - in
     - ``core_clk``
     - Beat valid.
   * - ``in_last``
     - in
     - ``core_clk``
     - Last beat of a sector.
   * - ``in_ready``
     - out
     - ``core_clk``
     - Beat accepted when ``in_valid`` and ``in_ready`` are both high at a rising edge.
   * - ``out_data[63:0]``
     - out
     - ``core_clk``
     - Decoded column, data columns 0 to 127 in order.
   * - ``out_valid``
     - out
     - ``core_clk``
     - Beat valid.
   * - ``out_last``
     - out
     - ``core_clk``
     - Last beat (column 127) of a sector.
   * - ``out_fail``
     - out
     - ``core_clk``
     - The sector did not reach a zero syndrome in 24 iterations. Constant over the sector's beats.
   * - ``out_iterations[4:0]``
     - out
     - ``core_clk``
     - Iterations used, 0 for a clean sector. Constant over the sector's beats.
   * - ``out_corrected[13:0]``
     - out
     - ``core_clk``
     - Corrected data bits in this sector's beats so far, the current beat included. On the last beat it is the sector's count.
   * - ``out_ready``
     - in
     - ``core_clk``
     - Beat taken when ``out_valid`` and ``out_ready`` are both high at a rising edge.
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - ``hclk``
     - AHB-Lite slave inputs.
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     - ``hclk``
     - AHB-Lite slave outputs. ``hresp`` is always OKAY (0).
   * - ``scan_en``
     - in
     -
     - Scan shift enable, also the test enable of every clock gate. Held at 0 in function mode.
   * - ``scan_mode``
     - in
     -
     - Test mode. Bypasses the reset synchronizers. Held at 0 in function mode.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - chain clock
     - Eight scan chains. Chains 0 to 5 are on ``core_clk`` and chains 6 and 7 on ``hclk``. The RTL drives ``scan_out`` low. The chains are stitched after placement, and each ``scan_out`` then carries the last flip-flop of its chain, so its value in function mode has no meaning.

Input stream
------------

A sector is 288 beats: 144 columns of two beats each, bits 31:0 of the column first, with ``in_last`` on beat 288. Column bit ``j`` of column ``c`` is codeword bit ``64c + j``. Columns 0 to 127 are the 1,024 data bytes and columns 128 to 143 are the parity.

``in_ready`` follows these rules:

* It is low while ``core_rst_n`` is asserted and until its synchronizer releases the core.
* At the first beat of a sector it is high only when a channel-memory slot is free and the input syndrome accumulator holds no syndrome that the decoder has not taken. Both conditions are explained in the specification's section on sectors in flight.
* ``in_ready`` does not wait for ``in_valid``.
* Once the first beat has been accepted it stays high until the last beat of that sector.
* After the last beat it may be low for up to eight cycles while the sector's syndrome is finished.

``in_valid`` may fall between beats, and ``in_data`` and ``in_last`` are read only when a beat is accepted.

Length errors
~~~~~~~~~~~~~

* A short sector (``in_last`` on beat 1 to 287) is dropped. It produces no output and increments ``LENGTH_ERRORS``.
* A long sector (no ``in_last`` on beat 288) is closed at beat 288 and decoded as usual. Every further beat (the tail) is accepted and discarded up to and including the beat with ``in_last``, and ``LENGTH_ERRORS`` is incremented once. A long sector's last beat is beat 288. After the eight cycles that may follow it, ``in_ready`` is high for every beat of the tail, and after the tail's ``in_last`` it may again be low for up to eight cycles. The first beat after the tail starts a new sector.

Output stream
-------------

A sector leaves as 128 beats, columns 0 to 127, each ``channel XOR flipped`` for that column. Sectors leave in the order in which they arrived, dropped sectors excepted. ``out_data``, ``out_last``, ``out_fail``, ``out_iterations`` and ``out_corrected`` hold their values while ``out_valid`` is high and ``out_ready`` is low. ``out_valid`` never falls without a transfer. ``out_ready`` may be low for any number of cycles, in any beat, the last one included.

``out_valid`` is low while ``core_rst_n`` is asserted and until the core leaves reset.

Register bus
------------

The slave decodes ``haddr[11:0]``. It accepts NONSEQ and SEQ transfers with ``hsel`` and ``hready`` high, ignores IDLE and BUSY, and completes every transfer with an OKAY response. Transfers of byte, halfword and word size are supported. A write of 8 or 16 bits writes only the addressed byte lanes. A size above 32 bits acts as a word. Reads of unmapped addresses return 0, and writes to them or to read-only registers are ignored.

``hreadyout`` is high in every cycle except the following case. When a transfer is captured in the first cycles after ``hresetn`` rises, while the register file is still held by its reset synchronizer, ``hreadyout`` is low in the data phase until the register file is released. The transfer is then performed. The address phase is captured in every cycle after ``hresetn`` rises, whether ``hready`` comes from this slave or from another.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4C44_5043
     - Block identifier.
   * - 0x004
     - ``CONFIG``
     - RW
     - 0x0000_0013
     - Bits 1:0, initial threshold minus one. Bits 5:4, threshold floor minus one. Bit 8, oscillation policy (0 freeze, 1 revert). Other bits read 0.
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_0001
     - Bit 0, ``config_pending``: high from every write to ``CONFIG``, of any size and value, and from the resend after either reset, until that configuration has landed in the decoder's shadow copy. It reads 1 after ``hresetn``, and ``core_rst_n`` alone does not raise it.
   * - 0x010
     - ``SECTORS``
     - RO
     - 0
     - Sectors delivered (last beat taken).
   * - 0x014
     - ``FAILED``
     - RO
     - 0
     - Sectors delivered with ``out_fail`` high.
   * - 0x018
     - ``CLEAN``
     - RO
     - 0
     - Sectors delivered with zero iterations.
   * - 0x01C
     - ``CORRECTED``
     - RO
     - 0
     - Sum of the final ``out_corrected`` of delivered sectors.
   * - 0x020
     - ``ITERATIONS``
     - RO
     - 0
     - Sum of ``out_iterations`` of delivered sectors.
   * - 0x024
     - ``LENGTH_ERRORS``
     - RO
     - 0
     - Short and long sectors received.

The counters are 32 bits wide, wrap, and are cleared by ``core_rst_n``. They are kept in the ``core_clk`` domain and copied to the register file by a status handshake that repeats continuously. A counter read reflects every event that happened at least 32 ``hclk`` cycles earlier. After ``hresetn``, the counter registers read 0 until the first copy arrives, at most 32 ``hclk`` cycles after ``hresetn`` rises.

Configuration
~~~~~~~~~~~~~

A write to ``CONFIG`` takes effect in the ``hclk`` domain at once and reads back at once. The whole configuration then crosses to the decoder's shadow copy on one handshake, and ``config_pending`` falls when it has landed. The decoder copies the shadow into its working set when the syndrome array loads a sector's syndrome. A sector therefore decodes with exactly one configuration: the one in the shadow at its load. A noisy sector is loaded within eight cycles after its last beat or, if the previous noisy sector has not finished decoding by then, as that decode ends, before the previous sector's first output beat. A write that has landed (``config_pending`` low) applies to every sector loaded afterwards. A write that lands while a sector is being loaded applies either to that sector or to the next one, never to a part of a sector. Clean sectors are not decoded and use no configuration.

After either reset ends, the register file sends the whole configuration again, so that the shadow copy equals ``CONFIG``. After ``core_rst_n`` alone, the shadow holds the reset value until the copy lands, and sectors loaded before that decode with the reset value. After ``hresetn`` alone, ``CONFIG`` returns to its reset value, and that value is then sent to the decoder.

Threshold values are fields of two bits, so every written value is legal.

Resets
------

Each reset is asserted asynchronously and acts at once on its own domain. Its release is synchronized to its own clock by a two-stage synchronizer, which ``scan_mode`` bypasses.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Reset
     - Effect on its own domain
     - Effect on the other domain
   * - ``core_rst_n``
     - Drops every sector in flight, frees all slots and both syndrome stores, clears the counters, returns the shadow configuration to its reset value. ``in_ready`` and ``out_valid`` fall.
     - The register file keeps ``CONFIG`` and answers every access. It sends the configuration again once the decoder leaves reset, and ``config_pending`` is high from that resend until the copy lands.
   * - ``hresetn``
     - Returns ``CONFIG`` to its reset value and the counter copies to 0, and ends any handshake in progress.
     - None. The decoder keeps decoding with its shadow copy, until the reset value arrives after ``hresetn`` ends.

Minimum lengths, with both clocks running:

* ``core_rst_n``: 8 ``core_clk`` cycles and 4 ``hclk`` cycles, whichever is longer (100 ns at the nominal frequencies). This lets the register file see the status request fall before the decoder leaves reset.
* ``hresetn``: 4 ``hclk`` cycles and 8 ``core_clk`` cycles, whichever is longer (100 ns). This lets the decoder see the configuration request fall before the register file leaves reset.

The resets may be asserted in any cycle, together or apart, including during a transfer between the clock domains. Neither leaves the other domain with a broken handshake.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - ``CONFIG`` write while the decoder loads a sector
     - The sector decodes with the old or the new configuration as a whole. Which one depends on the synchronizer phase and is not specified.
   * - ``CONFIG`` write while an earlier write is still crossing
     - The crossing in progress completes with the earlier value. The newest value follows on the next handshake, and ``config_pending`` stays high until it lands.
   * - Drain reads and decoder reads of the state memories
     - Never at the same time. A decoded sector's drain starts after its last state write has landed, and the next sector starts decoding after that drain has issued its last read.
   * - First beat of a sector against a full slot set or a waiting syndrome
     - ``in_ready`` stays low until a slot is free and the accumulator's syndrome has been taken.
   * - Reset during a configuration or status transfer
     - The transfer is abandoned. The receiving domain keeps the last complete copy, and the transfer is repeated after the reset ends.
   * - AHB transfer in the first cycle after ``hresetn`` rises
     - Captured and performed. ``hreadyout`` may be low for up to four cycles in its data phase.
