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
   * - ``status_crossing.sv:81``, ``status_landed`` inverted as the load condition of ``copy``
     - The counter copy becomes fresher, never older, and the interface bounds only its age.
   * - ``input_syndrome.sv:107``, ``test_done`` never reset
     - As for the synchronizer, it copies a flip-flop that reset clears, within the minimum reset length.
