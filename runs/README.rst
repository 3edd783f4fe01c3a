Runs
====

Every figure is from the SS corner at 943 ps. Routing, DRC and hold are not reached yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um^2)
     - Record
   * - synthesis, 2 Newton steps
     - before 7828ef1
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 49,201
     - synthesis.rst
   * - placement, 2 Newton steps
     - before 7828ef1
     - detailed placement
     - -8.2
     - -68.5
     - not run
     - not run
     - not run
     - 51,504
     - placement.rst
   * - mutants
     - 7828ef1
     - function
     - 
     - 
     - 
     - 
     - 
     - 
     - yosys_read.rst
   * - synthesis, 1 Newton step
     - 08cdb77
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 48,407
     - synthesis.rst
   * - mutants
     - 08cdb77
     - function
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants.rst
   * - CI, 1 Newton step
     - 9701f1a
     - global placement and scan stitching
     - 
     - 
     - 
     - 
     - 
     - 50,432
     - placement.rst
   * - placement, 1 Newton step
     - 1bb07aa
     - detailed placement
     - -8.8
     - -11.2
     - not run
     - not run
     - not run
     - 50,603
     - placement.rst

Area is the design area with macros as the flow reports it. The CI run of 9701f1a took 28 minutes on 12 cores: 5 for the function checks, 6 for synthesis, 8 for global placement, 4 for scan stitching and 3 for the early sign-off.
