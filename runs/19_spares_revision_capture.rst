19 Spare cells, revision register and capture mode
==================================================

Release 1.1 (run 17) held no spare cells, no register that names the block's revision,
and no timed scan capture mode. Run 18 adds all three and is the layout of release 1.2.

Changes
-------

- RTL: ``REVISION`` at ring address 0x19 in the always-on unit (Interface specification,
  Registers). Its four metal revision bits each come from ``hpe_tie_bit``, a TIELO cell
  that drives the bit and a TIEHI cell beside it that drives nothing. Synthesis keeps both.
  Placement puts the unread cell next to the driving one and fixes the pair, so that a
  metal-only change moves the bit's wire by about 0.2 um. Without that step the placer left
  the four unread cells at the core's corner, up to 90 um from their partners.
- Bench: ``ring`` reads ``REVISION`` at reset and after two writes, and ``power`` reads it
  with the domain off, each against the value of the Interface specification. The
  unmapped-address check moved from 0x19 to 0x1A.
- Layout: 84 spare groups of 27 RVT cells (Specification, Spare cells), placed after the
  timing-driven global placement on a lattice of about 24 um over the rows of each domain
  and fixed before the first legalization. The scan stitcher, the ordering after the tree,
  the scan views and both scan checks set the 168 spare flops apart.
- Constraints: the ``capture`` mode, with ``scan_en`` at 0 and ``test_mode`` at 1, both
  clock ports at 10 ns, timed at SS and FF in the whole sign-off. The reset crossings name
  it. Each capture cycle pulses one clock port only, so the hold cut between the domains
  stays (Integration notes, Scan test).

Figures
-------

The layout was built by the whole sign-off's ``make signoff SIGNOFF_FLAGS=--record`` from a
clean clone of commit ccca780 with an empty build folder, at eight threads. The working
build of the same commit gave the same synthesized netlist and final DEF, byte for byte, so
the project's own reports below come from it. Run 17 is release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - run 17
     - run 19
   * - setup at SS, sign-off, func and bist
     - +19.5 ps
     - +15.0 ps
   * - setup at SS, shift and capture
     - +83.4 ps (shift)
     - +87.8 ps
   * - hold at FF and SS, every mode
     - +7.2 ps, +18.0 ps
     - +7.4 ps, +18.0 ps
   * - hold cells, port buffers apart (``make hold_report``)
     - 6,528 (input 3,122, scan 343, register 3,063)
     - 6,421 (input 3,467, scan 501, register 2,453)
   * - port buffers
     - 2,857
     - 2,858
   * - placed standard cells (``scripts/utilization.py``)
     - 114,762
     - 117,013, of which 2,268 spares (114,745 without)
   * - standard-cell area
     - 18,375.9 um2
     - 18,520.7 um2, of which 279.2 um2 spares (1.49% by ``make spare_report``)
   * - spare reach, worst cell to a group of its domain
     - no spares
     - 12.60 um in PD_AO, 15.29 um in PD_SW
   * - core_clk latest register at SS, rise (``make clock_report``)
     - 337.4 ps
     - 341.4 ps (296.1 to 341.4)
   * - power at the workload, sign-off
     - 267.2 mW
     - 266.3 mW (186.3 in the power table and 80.0 for the memories)
   * - static IR drop at the peak: VDD_SW, VSS, VDD_AO
     - 2.26%, 2.22%, 0.15%
     - 2.26%, 2.07%, 0.16%
   * - SLVT share
     - 7.19%
     - 7.79%
   * - global route edges over adjusted capacity, router DRC
     - 185, 0
     - 117, 0


Hold cells on register paths
----------------------------

Run 17 had 3,063 hold cells on register-to-register paths against 2,152 in run 16. The
paths show that the rise did not come from more failing paths, nor from the SLVT tree.
Before the hold repair of the clock tree stage, 574 register endpoints failed hold at FF in
run 16 and 292 in run 17, and the SLVT tree lowered the spread between the corners (the
latest core_clk register's FF to SS ratio rose from 0.55 to 0.62) and the derate spread
left after reconvergence removal (13.8 to 6.8 ps at FF on the result buffer's paths). The
rise came from the repair padding endpoints that already met its 2 ps margin on the
placement and global-route estimates, which it does up to about 15 ps of slack and for some
up to 25 ps. In run 17, 2,495 of the 3,063 cells (81%) sat on such endpoints, against
1,076 of 2,152 in run 16. Two changes of release 1.1 moved that padding onto register
paths:

- The new scan order took the shift paths out of the padded band: the route stage's
  scan-path cells fell from 2,740 to 224, and its register-path cells rose from 541 to
  1,498.
- Moving the clock gates to the middle of their registers left one buffer level below
  ``u_result_buf.u_spare_gate`` instead of three. Its 512 ``spare_q`` registers, each of
  which feeds an ungated ``res_data`` register through one mux, are then clocked about
  9 ps before ``res_data`` at FF, where they were 16 ps after it in run 16. These paths
  took 803 cells against 4.

The gated branches' skew is therefore the cause, through the gate move, together with the
scan order. The port registers' spread is not: the earliest port registers carry no hold
cells. Four variants of the release 1.1 flow were run from run 17's placement at four
threads, each to a finished layout judged by ``signoff run --only slack``:

.. list-table::
   :header-rows: 1

   * - trial
     - register-path hold cells
     - all hold cells
     - core_clk latest at SS (ps)
     - setup at SS (ps)
     - hold at FF (ps)
   * - the flow of release 1.1
     - 3,063
     - 6,528
     - 337.4
     - +19.5
     - +7.2
   * - A: the clock tree and route stages repair only the endpoints under the margin
     - 1,544
     - 4,275
     - 339.0
     - +26.6
     - +7.7
   * - B: clock gates left where placement put them
     - 2,175
     - 4,888
     - 338.7
     - +35.9
     - +6.7
   * - A and B
     - 1,353
     - 3,986
     - 337.1
     - +10.8
     - +8.1

Release 1.2 keeps the hold repair of release 1.1 and lowers the figure: run 19 has 2,453
register-path hold cells, with the new placement that the spare groups bring and the same
flow. Variant A halves the figure of run 17 without loss in the trial, but it rests on a
repair option of the router that OpenROAD lacks and on one sample of
setup, which moved from +10.8 to +35.9 ps across the four trials. It is left for a later
release, to be judged with the whole sign-off. Variant B undoes the gate move, whose gain in
insertion lies within the noise between trials, and left setup on the bar with A.

Sign-off
--------

``make signoff SIGNOFF_FLAGS="--record -j 8"`` on a clean clone of commit ccca780 with an
empty build folder rebuilt the layout and ran the whole sign-off. These checks had passed
when the session that ran it ended, 100 minutes in:

::

    N/A   lock         (the clone had no lock folder beside it, so nothing was compared)
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 40 s
    PASS  placement    4 of 4 items passed, 42 s
    PASS  design       14 of 14 items passed, 49 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  grid         9 of 9 items passed, 88 s
    PASS  coverage     3 of 3 items passed, 192 s
    PASS  crossings    25 of 25 items passed, 237 s
    PASS  equiv        6 of 6 items passed, 257 s
    PASS  bench        16 of 16 items passed, 471 s
    PASS  lvs          7 of 7 items passed, 533 s
    PASS  rtl          6 of 6 items passed, 742 s
    PASS  macros       15 of 15 items passed, 843 s
    PASS  parasitics   3 of 3 items passed, 941 s
    PASS  electrical   25 of 25 items passed, 942 s
    PASS  slack        72 of 72 items passed, 955 s
    PASS  corners      17 of 17 items passed, 956 s
    PASS  power        4 of 4 items passed, 997 s
    PASS  gatesim      24 of 24 items passed, 1126 s
    PASS  ir           3 of 3 items passed, 1491 s
    PASS  routing      6 of 6 items passed, 1600 s
    PASS  drc          3 of 3 items passed, 1772 s
    PASS  mutants      2 of 2 items passed, 2053 s

The first attempt, with ``-j 10``, was killed by the machine running out of memory 42
minutes in, while other sign-off runs of the rehearsal and of the capture mode shared the
machine. At ``-j 8`` the four modes' port-by-port timing audits no longer ran at once: the
``capture`` mode's audit started when the other three ended, about 70 minutes into the run,
and takes about as long as each of them.

The project's own checks ran on the working build of ccca780, the same layout: ``make
spare_report`` PASS (above), ``make scan_plan_check`` PASS (29,677 flops on 18 chains, 168
spare flops set apart), ``make scan_check`` PASS, ``make clamp_check`` PASS (719 of 719
nets clamped), ``make views`` PASS (9 views), ``make check_floorplan`` PASS, ``make
clock_report`` PASS, ``make hold_report`` and ``make cell_breakdown`` (figures above),
``scripts/slvt_share.py`` 7.79%, ``make xcheck`` PASS (``ring``, ``corereset``, ``ringreset``) and ``make offcheck`` PASS
(the domain off three times, 28,694 state cells and 20 memories lost each time, outputs at
their clamp values and the ring working).

Not run or open
---------------

- The configuration of ccca780 had no ``[[timing.clock]]`` entry for the ``capture`` mode,
  and the locked clocks name func, bist and shift only, so the sdc check fails on that
  mode's uncertainty (``no [[timing.clock]] gives uncertainty_ns``), as the early sign-off
  of a CI dry run showed on the same layout. Commit 5297132 adds the entry (10 ns, 8 and
  22 ps), and the early sign-off of the placed layout then passed, sdc 39 of 39 items.
- The run went on after the checks above and ended after 11,000 s with ``SIGNOFF FAIL``:
  exceptions 3 of 3, clocks 32 of 32 (port skew 14.2 ps), constrained 33 of 33 and goals
  3 of 3 passed, 27 checks in all, and sdc failed 2 of 39 items, ``period/capture`` and
  ``uncertainty/capture``, for the missing clock entry above. No record was written, and
  ``runs/signoff.csv`` keeps run 17's record. The whole sign-off is to be run again, with the audits of the four modes side by
  side (``-j`` of at least 12 and no other sign-off on the machine).
- The power figure, 266.3 mW, is the sum of the sign-off's power table (186.3 mW, of which
  106.2 mW is the memories' Liberty power and 2.75 mW leakage) and the 80 mW that
  ``power.macro_mw`` adds for the 20 memories; ``make power_split`` needs the sign-off's
  report and did not run.
- ``make model_compare`` (in a CI dry run of commit 5297132, the same layout) finds the
  timing models optimistic by more than 1 ps at the setup of ten ``cmd_data`` inputs at SS
  (up to 1.11 ps, ``cmd_data[140]``) and thirteen at FF (up to 1.14 ps, ``cmd_data[86]``),
  beside ``core_rst_n``, ``pwr_good`` and ``ring_rst_n``. In run 17 every synchronous
  signal port agreed within 1 ps. The cause has not been read from the paths yet; the
  spare groups along the strip stand among the command inputs' first buffers, which are
  placed at their pins. The row of ``signoff/pending`` names the miss.
- ``make async_checks`` and ``make bist_time`` passed in the same CI dry run.
- Variant A of the hold repair was tried on run 17's placement only.
