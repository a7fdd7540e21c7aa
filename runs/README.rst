Runs
====

Each row is one run of the flow or of the testbench that decided something. The records beside
this file give the failing paths or report lines, the diagnosis, the fix that followed and the
figures before and after. Timing figures are at SS with 5% derates and the specification's
uncertainty. Figures that depend on the SRAMs' single abstract timing view are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um²)
     - record
   * - r01
     - ``bci_slice``
     - detailed placement
     - +28.9
     - 0
     - not run
     - 5 gcell edges (free tracks left)
     - not run
     - see record
     - `r01_first_placement.rst`
   * - r01
     - ``goldeye_bci``
     - detailed placement
     - +19.3
     - 0
     - not run
     - 814 gcell edges (free tracks left)
     - not run
     - see record
     - `r01_first_placement.rst`
   * - r02
     - ``bci_slice``
     - detailed placement
     - +43.7
     - 0
     - not run
     - not judged
     - not run
     - 9,081 (66% of the core)
     - `r02_quads_in_flight_two.rst`
   * - r02
     - ``goldeye_bci``
     - detailed placement
     - +47.5
     - 0
     - not run
     - not judged
     - not run
     - see record
     - `r02_quads_in_flight_two.rst`
   * - r03
     - ``bci_slice``
     - global placement
     - +6.6
     - 0
     - not run
     - not judged
     - not run
     - as r02
     - `r03_placement_gate.rst`
   * - r04
     - ``goldeye_bci``
     - detailed placement
     - +35.4
     - 0
     - not run
     - not judged
     - not run
     - 18,339 cells
     - `r04_top_with_slice_view.rst`
   * - r05
     - ``bci_slice``
     - detailed placement
     - +39.5
     - 0
     - not run
     - not judged
     - not run
     - 39,678 cells
     - `r05_landing_placement.rst`
   * - r05
     - ``goldeye_bci``
     - detailed placement
     - +26.7
     - 0
     - not run
     - not judged
     - not run
     - 18,538 cells
     - `r05_landing_placement.rst`
