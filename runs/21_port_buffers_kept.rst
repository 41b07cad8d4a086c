21 Input buffers kept from repair
=================================

On run 19's layout the timing models were up to 1.14 ps optimistic at the setup of
thirteen ``cmd_data`` inputs, against 1 ps in the targets of release 1.2. Run 21 keeps each
input's first buffer from repair as well as its pin net, and is the layout of release 1.2.

Cause
-----

``make model_compare`` times every input with a 20 ps transition at the port. At a zero
transition the flat and the model sessions of ``cmd_data[86]`` at FF agreed to 0.001 ps
(750.839 and 750.840 ps), so the clock latency inside the setup arc, the derates and the
reconvergence credit were the same in both. Between 0 and 20 ps the first buffer's own delay
rose by 2.31 ps and the wire delay of the pin net by 1.15 ps (2.71 to 3.85 ps). The model's
setup arc moved by 2.25 ps, the cell part alone, because a timing model carries no wire
between the port and the first gate. The wire's share was the 1.14 ps of the miss. A port
that agreed, ``cmd_data[108]`` (+0.21 ps), has an 18.1 um pin net into a ``BUFx3``, whose
wire delay grew by 0.21 ps. The table indices (20 ps is one of them), the set load and the
transition in the views' constraints were ruled out.

The pin nets had grown in the route stage. Placement stands each input's buffer at its pin
and keeps the pin net from repair, but not the buffer. The route stage's setup repair began
at a command register (``u_cmd_in.beat_keys[57]``, -43.6 ps against its 20 ps margin) and
upsized the command inputs' first buffers, ten of them to ``BUFx12f`` against one in run 17,
and legalization then moved 151 of the 271 buffers between the always-on strip and the
result buffer's macros by more than 2 um. ``input21386`` (``cmd_data[86]``) went from a
``BUFx2`` 18.7 um from its pin to a ``BUFx12f`` 26.2 um away, with four times the input
capacitance at the far end of the wire. Inputs whose buffer stood more than 21.3 um from the
pin rose from 21 after placement to 145 after routing, and there were none in run 17. Every
synchronous port with a pin net of at most 21.3 um was within 0.66 ps. The spare group
``spare_sw_00`` in the same rows added little: the worst buffers moved west, more than 20 um
from any group.

Change
------

``flow/place.tcl`` sets dont_touch on each input's first buffer together with its pin net,
right after the buffers are placed at their pins. Repair then works behind the buffer, and
the buffer keeps its size and place. The spare lattice is unchanged.

Figures
-------

The layout was first built by ``make signoff SIGNOFF_FLAGS="--record -j 14"`` from a clean
clone of commit bb020d0 with an empty build folder, at eight threads; that sign-off stopped
before its audits when the machine shut down. The sign-off figures below are from the whole sign-off
of a clean clone of commit 0b6f413 with an empty build folder, whose synthesized netlist and
final DEF equal those of bb020d0 byte for byte (commit 0b6f413 changes documents only), and
the project's own reports ran on that build or on a copy of it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - run 17
     - run 19
     - run 21
   * - timing models against flat timing, worst synchronous signal port (``make model_compare``)
     - within 1 ps
     - +1.11 ps at SS, +1.14 ps at FF (13 ``cmd_data`` inputs over 1 ps)
     - +0.90 ps at SS, +0.93 ps at FF (``cmd_data[38]``), setup; hold within 0.01 ps
   * - setup at SS, sign-off, func and bist
     - +19.5 ps
     - +15.0 ps
     - +26.1 ps
   * - setup at SS, shift and capture
     - +83.4 ps (shift)
     - +87.8 ps
     - +86.8 ps
   * - hold at FF and SS, every mode
     - +7.2 ps, +18.0 ps
     - +7.4 ps, +18.0 ps
     - +7.5 ps, +17.4 ps
   * - hold cells, port buffers apart (``make hold_report``)
     - 6,528 (input 3,122, scan 343, register 3,063)
     - 6,421 (input 3,467, scan 501, register 2,453)
     - 6,871 (input 4,570, scan 372, register 1,929)
   * - port buffers
     - 2,857
     - 2,858
     - 2,858 (2,183 of them ``BUFx3`` SLVT)
   * - placed standard cells (``scripts/utilization.py``)
     - 114,762
     - 117,013
     - 117,601, of which 2,268 spares
   * - standard-cell area
     - 18,375.9 um2
     - 18,520.7 um2
     - 18,448.7 um2
   * - spare reach in PD_AO and PD_SW, spare area (``make spare_report``)
     - no spares
     - 12.60 and 15.29 um, 1.49%
     - 12.60 and 15.29 um, 1.49%
   * - core_clk latest register at SS, rise (``make clock_report``)
     - 337.4 ps
     - 341.4 ps (296.1 to 341.4)
     - 337.0 ps (287.4 to 337.0)
   * - port registers of core_clk about their mean at SS (``make clock_report``)
     - 
     - 11.2 ps
     - +7.5 and -19.4 ps
   * - power at the workload, sign-off
     - 267.2 mW
     - 266.3 mW
     - 265.6 mW (clock tree 15.56, registers 43.49, logic 20.23, memories 103.62 and 80.00 added by the sign-off, spares 0.00, leakage 2.74; ``make power_split``)
   * - static IR drop at the peak: VDD_SW, VSS, VDD_AO
     - 2.26%, 2.22%, 0.15%
     - 2.26%, 2.07%, 0.16%
     - 2.10%, 2.18%, 0.12%
   * - port skew, sign-off
     - 17.1 ps
     - 14.2 ps
     - 16.2 ps (``core_clk``, SS)
   * - SLVT share
     - 7.19%
     - 7.79%
     - 7.29%
   * - global route edges over adjusted capacity, router DRC
     - 185, 0
     - 117, 0
     - 118, 0

The input paths take the hold cells that the repair used to get by resizing the first
buffers: 1,103 more on input paths, and the total stays under the target of 7,052. Setup
at SS rose from +15.0 to +26.1 ps, within the spread of +10.8 to +35.9 ps that the trials
of run 19 showed for small changes of the flow.

Run record 19 reads from the paths why the register-path hold cells rose from 2,152 in
run 16 to 3,063 in run 17: the repair pads endpoints that already meet its margin, and the
new scan order and the clock gates' move to the middle of their registers (the gated
branches' skew, not the SLVT tree) put that padding on register paths. Release 1.2 lowers
the figure: 2,453 in run 19 and 1,929 in run 21, while the input paths take more.

Timed without the closure's ``BUFx2`` drivers, the inputs miss hold at more ports than in
run 19: at FF 22 inputs (up to 3.25 ps, ``bank3_rsp_data[157]``, all of them ``bank3_rsp``
bits) where run 19 had three, and at SS ``scan_in[6]`` by 8.53 ps, where run 19 had none. The
first buffers that hold repair used to turn into delay cells are now fixed, so the padding
stands behind them and counts on the driver's delay. With the ``BUFx2`` driver of the port
entries, sign-off passes hold at every port. The Integration notes, Timing models, give the
list and the top's rule.

With a ``BUFx2`` driver in place of the ideal 20 ps ramp in both sessions of the comparison,
run 19's layout became pessimistic at setup at every ``cmd_data`` bit and up to 1.47 ps
optimistic at hold at the same ports with long pin nets (16 of them over 1 ps, FF only),
because the model lumps the pin net into one capacitance. The same trial on run 21's
layout, at both corners, kept setup within 0.73 ps, but hold at the model was up to 1.85 ps
optimistic at SS (``cmd_data[38]``, 39 ``cmd_data`` inputs over 1 ps) and 1.48 ps at FF (5
over 1 ps). This is a weakness of the models that the comparison's ideal ramp does not
show, and it is listed in the Integration notes, Timing models.

Sign-off
--------

``make signoff SIGNOFF_FLAGS="--record -j 14"`` on the clean clone of 0b6f413 ended with
``SIGNOFF PASS hpe: 29 passed; not applicable: frozen, antenna, levels, faults, record`` in
4,811 s and renewed ``runs/signoff.csv`` (excerpt)::

    PASS  slack        72 of 72 items passed, 576 s
    PASS  power        4 of 4 items passed, 657 s
    PASS  ir           3 of 3 items passed, 948 s
    PASS  exceptions   3 of 3 items passed, 4805 s
    PASS  clocks       32 of 32 items passed, 4807 s
    PASS  constrained  33 of 33 items passed, 4808 s
    PASS  sdc          39 of 39 items passed, 4811 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS hpe: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup at SS is +26.1 ps in ``func`` and ``bist`` and +86.8 ps in ``shift`` and ``capture``;
hold is +7.5 ps at FF and +17.4 ps at SS in every mode. The port skew is 16.2 ps at SS
(``core_clk``, 2,841 port registers). Mutants 27 of 30 and 18 of 20, coverage 99.3% of
lines and 98.5% of branches (the design's own bench), bench 16 of 16 (3.969 lines a cycle, chain step 5 cycles),
gatesim 24 of 24.

The project's own checks of the ``make signoff`` recipe on the same build: ``make power_split`` (265.642 mW, equal to the sign-off's figure), ``make bench`` (23 of 23 runs), ``make check_floorplan`` (57.83% at the start), ``make scan_plan_check`` (18 chains, 168 spare flops set apart), ``make scan_check`` (18 chains, 5,347 shifts), ``make clamp_check`` (719 of 719), ``scripts/slvt_share.py`` (7.29%), ``make spare_report``, ``make xcheck`` (``ring``, ``corereset``, ``ringreset``), ``make offcheck`` (the domain off three times, 28,694 state cells and 20 memories lost each time), ``make clock_report``, ``make async_checks`` and ``make async_fetch_at_iso`` (0 errors), ``make bist_time`` (a march keeps ``cmd_ready`` low for 2,577 core cycles), ``make exceptions_report`` (21 exceptions, each matching endpoints), ``scripts/utilization.py`` (62.97%) and ``make views`` (9 views) passed; ``make model_compare`` failed at ``core_rst_n``, ``pwr_good`` and ``ring_rst_n`` only (230.25, 139.72 and 138.84 ps at SS), as listed in ``signoff/pending``.

Not run or open
---------------

- ``make model_compare`` still fails at ``core_rst_n``, ``pwr_good`` and ``ring_rst_n``
  (230.25, 139.72 and 138.84 ps at SS), whose bounds inside the block ignore clock latency
  (Integration notes, Timing models). That row of ``signoff/pending`` again covers these
  three inputs alone.
- The rehearsal's edit list names nets of run 19's layout, so it was written again for this
  layout (run record "22 Rehearsal on the layout of release 1.2").
