Function checks
===============

``signoff run signoff/ldpc_decoder.toml --only lock,design,bench,mutants -j 8`` on a fresh clone, the CI's function step, gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 21 s
   PASS  mutants      2 of 2 items passed, 140 s
   figures: bench_sector_cycles=562.6 bench_mean_iterations=3.208
   SIGNOFF PARTIAL ldpc_decoder (not signed off): 4 passed

``--only coverage`` passed its three items on the same sources. The first mutant run caught 25 of 30 over all modules, one short of the bar. New phases in the ``config``, ``ahb_reset``, ``revert`` and ``drain`` runs and the ``freeze`` vector set then caught four of the five survivors in that group and one in control logic, for 28 of 30 and 18 of 20.

Four mutants survive. Each changes nothing that the interface description lets a port show, so they stay listed:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - ``channel_memory.sv:27``, ``u_c1.write_select_n`` inverted
     - Each C1 write lands one cycle late with the data held in the pin registers. Column writes come at most every other cycle, and the drain reads a slot at least 30 cycles after its last write.
   * - ``synchronizer.sv:14``, ``u_config.u_request_sync.sync_out`` never reset
     - It copies a stage that reset holds at 0, so it is 0 one edge into a reset of at least eight cycles.
   * - ``status_crossing.sv:88``, ``status_landed`` inverted as the load condition of ``copy``
     - The counter copy becomes fresher, never older, and the interface bounds only its age.
   * - ``input_syndrome.sv:107``, ``test_done`` never reset
     - As for the synchronizer, it copies a flip-flop that reset clears, within the minimum reset length.

Counter copy after a long register reset
----------------------------------------

A register reset held for several hundred ``hclk`` cycles while sectors left the decoder gave a stale first counter copy. The core side's request stays raised through ``hresetn``, and its held snapshot was taken when that transfer started, before the reset. After the release the register file saw the request rise and copied that snapshot. The new last phase of the ``ahb_reset`` run sends one clean sector, holds ``hresetn`` for 471 ``hclk`` cycles while two more leave, and reads every counter back to back from the first cycle after the release. The bench's counter check rejects any read that is neither 0 within 34 ``hclk`` cycles of the release nor a value the counter held in the 32 cycles before the read, and the phase also fails when ``SECTORS`` reads 0 after its first copy. Run alone (``scripts/run_bench.sh ahb_reset``, ``hclk`` at 25.2 ns):

.. code-block:: text

   before the repair (status_crossing.sv of 97c1787)
    197827.3 ns  ahb_reset: hresetn released after 471 hclk cycles
    198079.3 ns  ERROR  counter at 0x010 reads 3, expected 5 to 5
    198129.7 ns  ERROR  counter at 0x018 reads 1, expected 3 to 3
   ahb_reset    BENCH FAIL: 2 errors
   after the repair
    200953.1 ns  ahb_reset: first copy seen at read 12 after the release
   ahb_reset    BENCH PASS

The repair takes no copy from the first request that the register file sees after its own reset. It acknowledges that request, the core closes it and raises a new one with a fresh snapshot, and the thirteenth read after the release, about 13 ``hclk`` cycles later, is the first to show the copy. The configuration handshake has the same structure with the domains swapped, but its held set is the value of ``CONFIG`` when its transfer started, and any later write marks the set for another transfer before ``config_pending`` can fall, so a copy that lands after a decoder reset is never older than what ``config_pending`` reports. It is unchanged, and the ``core_reset``, ``ahb_reset`` and ``reset_sweep`` runs still pass on it.

``fn-s13`` (``make function`` on main at 979a93a, three threads) passed lock, design, bench (16 items), coverage and mutants; the same four mutants survive as before, the crossing's at its new line.

