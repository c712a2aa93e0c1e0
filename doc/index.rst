======================
Rockling-TCD documents
======================

Rockling-TCD is the eight-port 512B/513B-to-64B/66B transcoding decoder of the OTN
line-card chip, in ASAP7 at a 1.0625 GHz core clock. It takes the 513B streams of up to
64 tributaries from the demapper, locks each to its block boundary and sends the
rebuilt 64B/66B blocks to eight client ports at 400 Gb/s in all. The top holds the
aligner, the lock unit, nine context SRAMs and the dispatch bus, and a port partition
placed eight times holds the crossbar, the checks and the elastic FIFO of each port.

.. list-table:: Documents
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Content
   * - `Specification <spec.rst>`_
     - the function, the pipelines, the floorplan, clocking and power, the derived
       budgets and the verification plan
   * - `Interface <interface.rst>`_
     - every port of both levels, the handshakes, the lane word, the register map,
       the outcome of colliding requests and the resets, enough to verify from
   * - `Integration notes <integration.rst>`_
     - clocks, reset sequencing, scan chains, hand-off views, free M6 tracks, power
       hook-up and what software must do
   * - `Design review <design_review.rst>`_
     - the faults found in the plan, their fixes and the tests that cover them
   * - `Hand-off views <handoff.rst>`_
     - each view for chip integration, how it is made and its known limits
   * - `Constraints <constraints.rst>`_
     - the derivation of every port budget, crossing bound and exception
   * - `Protocol models <models.rst>`_
     - the two Murphi models, what they leave out and the counterexamples they found

The run records and the table of results are kept in runs/, and the tools that run each
step are listed in tools/README.rst.
