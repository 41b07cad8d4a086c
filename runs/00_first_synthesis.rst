00 First synthesis and the lane count
=====================================

The first synthesis of the whole RTL at four lanes (commit f4bb0b4, slow corner, three
thresholds, registers kept) gave 94,563 cells with 29,369 registers and 27,512 um2 of
cell and macro area. The plan's rule reduces ``LANES`` above about 105,000 synthesized
cells and corrects the planned size only when the count is far below 78,000, so
``LANES`` stays at 4.

::

    cells 94563
    registers 29369
    area 27512.098

The count is above the plan's estimate mainly because of registers. The dispatch queues
and their column buffers hold about 8,600 flops, the per-slot pending-request registers
3,840, the bank ports' return registers 2,084, and the result path (packer line buffers,
per-pair output entries and the skid buffer) about 4,900. The synthesized count after
the timing fixes of the front end and the result buffer (commit 218d20f, run 10) is
92,543 cells with 29,673 registers, and the layout places about 119,000 cells including
taps, port buffers, the clock tree and hold cells.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - first synthesis
     - run 10 netlist
   * - synthesized cells
     - about 78,000 placed
     - 94,563
     - 92,543
   * - registers
     -
     - 29,369
     - 29,673
   * - ``LANES``
     - 4
     - 4
     - 4
