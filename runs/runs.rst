Runs
====

Every flow run that decided something, with its slow-corner figures. Placement figures are from ``flow/report_placed.tcl`` (ideal clocks, estimated parasitics, graded Liberty, derates and uncertainty in), and overflow from the global-route estimate of ``flow/congestion.tcl``. No run has reached the clock tree, so hold is before repair and no DRC count exists.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place-1
     - placement, scan flops, no chains
     - -0.045
     - -0.657
     - -0.092
     - 0
     - not run
     - 2,241,115
     - ``placement.rst``
   * - place-2
     - placement, scan flops, no chains
     - 0.791
     - 0
     - -0.305
     - not run
     - not run
     - 2,239,688
     - ``placement.rst``
   * - place-3
     - placement, eight chains
     - -2.722
     - -10,984.6
     - -0.307
     - not run
     - not run
     - 2,244,136
     - ``placement.rst``
   * - place-4
     - placement, eight chains
     - 0.756
     - 0
     - -0.306
     - 0
     - not run
     - 2,248,531
     - ``placement.rst``
   * - place-5
     - placement, eight chains, macro registers placed at their pins
     - 1.046
     - 0
     - -0.305
     - 0
     - not run
     - 2,279,738
     - ``placement.rst``

Area is the core's cell area with the macros (1,713,356 um2 of it) as the placer reports it.
