Bidarka-HPE
===========

The hash-probe engine of a last-level cache slice, in ASAP7 at 1.35 GHz, with an externally switched supply and an always-on domain.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - document
     - contents
   * - `Specification <spec.rst>`_
     - units, pipeline and chain loop, memories, result room, resets and power sequencing, BIST, scan, clocking and crossings, power domains, floorplan, budgets and sizing
   * - `Interface specification <interface.rst>`_
     - ports, command and record formats, probes, ordering cases, register ring, registers, resets, power sequence and BIST as seen from outside
   * - `Integration notes <integration.rst>`_
     - bank and table rules, clocks and resets, power sequence, clamps, bumps, hand-off views and SDC modes
   * - `Design review <design_review.rst>`_
     - faults found in the plan, their fixes and the runs that cover them
   * - `Verification <verification.rst>`_
     - testbench runs, coverage and mutants, assertions on the asynchronous inputs, and what the bench does not check
   * - `Release notes <release.rst>`_
     - release 1.0, its sign-off, figures, hand-off views and known limits
