23 BIST result at a core reset, and the isolation strategies
============================================================

Two faults of release 1.2 change what the top receives, so both were mended before one
new layout. A core reset near the end of a memory BIST could leave ``BIST_RESULT`` at 0
without the error flag, and the UPF's two isolation strategies overlapped and named no
clamp. The fix of the first changes the always-on unit, so the block was laid out again on
new base layers, ``REVISION`` base revision 0x13 (Interface specification, Registers).

BIST result
-----------

``hpe_mbist`` clears ``bist_result`` and ``bist_ack`` at a core reset. The always-on side
loaded ``bist_value`` from the clamped result at the ring edge at which it saw the
synchronized acknowledge, and marked the test broken only on ``switched_down``. A core reset
that cleared the result after the synchronizer's first stage had caught the acknowledge,
but before that load, stored the cleared word, and the handshake then ran to its end and
made the word fresh. A reset inside the crossing bound could equally store a word cleared in
part, with done set and fail bits lost.

The bench's new ``bistreset`` run writes ``BIST_CTRL``, lowers ``core_rst_n`` for six core
cycles at T = 1,940 to 2,080 ns in steps of 2 ns after the ring edge that launches the
write's header (Verification, Runs), and checks each ``BIST_RESULT``. On the RTL before the
fix (``rtl/hpe_ao.sv`` of commit 5d515c0 with the base revision of 0x13, so that only the
fix differs), with the simulator of ``make bench`` and with the sign-off's Verilator build:

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - RTL
     - aborted
     - without done, aborted or the error flag
     - done
   * - before the fix
     - 11 steps, up to 1,960 ns
     - 1,962, 1,964 and 1,966 ns: ``BIST_RESULT`` 0x0
     - 57 steps, from 1,968 ns
   * - with the fix (commit 434e662)
     - 20 steps, up to 1,978 ns
     - none
     - 51 steps, from 1,980 ns

The same outcomes were seen with 3 and 2 lanes, in scratch copies of the bench and RTL with
``LANES`` changed, and with ``+macro_fault`` done carried every fail bit of the build.

The always-on side now takes the result only while it sees the core ready (``SEQ`` bit 4),
and a test whose core it sees not ready before the handshake ends is judged aborted. A core
reset clears the core's ready with the result, and the ready stays low until the
configuration has been loaded again, which takes far longer than the handshake's end. A
start written during that load still runs, and its result is taken once the load is done.
The other handshakes were read for the same race. The status fetch already repeats a fetch
that a core reset or isolation overlaps (``status_unsafe``). The configuration word and commit
handshakes carry no data from ``PD_SW`` that a core reset can clear before the always-on side
takes it, and the engine holds its word request low for 64 core cycles after a reset.

Isolation strategies
--------------------

``upf/hpe.upf`` had ``iso_ports`` and ``iso_internal``, each ``set_isolation -domain PD_SW
-applies_to outputs`` without ``-elements``, so both applied to every output of ``PD_SW`` with
different controls, and neither named the existing clamps. The clamp check found the clamps by
name and checked that ``iso_en`` closes each, but never compared a clamp's control with a
strategy, so it passed that file.

``scripts/write_upf.py`` now writes the UPF from the clamp instances of the RTL (``make upf``).
Each strategy has ``-elements`` with its own input ports of ``u_ao`` alone and names its
clamps with ``-instance``, 622 pairs of cell and port for ``iso_ports`` and 97 for
``iso_internal``, and ``use_interface_cell`` lists the three threshold flavours of the clamp
gate. The clamp check reads the UPF as commands, requires disjoint elements, every clamp of the
netlist named by exactly one strategy and every named cell a clamp, and each clamp's control
equal, by its inputs and function, to the isolation signal that the RTL assigns to its
strategy. ``make clamp_bad_inputs`` (in CI) runs it on eight bad UPF files, the overlapping
form of release 1.2 and swapped signals among them, and each fails for its own reason.
OpenROAD's reader has neither option, so it reads the domains alone (Integration notes,
Hand-off views). No tool here applies IEEE 1801 isolation, so the file is checked by the
project's reader and the clamp check only.

Layout
------

The fix changes three lines of RTL, and synthesis maps the whole netlist afresh: 93,216
cells by its own estimate against 92,179 for release 1.2. The first layout of the new netlist
(commit 159bd93) met the cell, hold cell, power and setup targets of release 1.2, but one
register of the packer, ``u_packer.g_buffer[0].g_slot[0].record_q[52]``, was clocked
358.5 ps after the clock port at SS, against the limit of 350 ps. Global placement had drawn
it 73 um from the other registers of its clock gate, so it hung alone on a leaf buffer at the
end of a 70 um wire of the gated tree. The next latest register was at 349.3 ps. The hold
report also stopped at ``test_mode``, whose net repair had split between two buffers of its
own.

The change order (``flow/eco.tcl``) now moves each register later than 350 ps at SS onto the
earliest other leaf of its own tree, beside that leaf's buffer, and removes the leaf buffer
left without a load. On this layout it moved that one register onto
``clknet_leaf_2__030230_`` (336.6 ps), and the latest register came to 343.0 ps. The hold
report now counts every buffer on a port's net as a port buffer when none of them is a hold
cell.

The first whole sign-off of that layout (commit 40649c9) failed the slew limit at the moved
register, while slack, power, equivalence, LVS and the bench passed::

    FAIL  electrical   21 of 25 items passed, 1079 s
        fail slew/func/SS: 2 pins over; worst u_packer.g_buffer[0].g_slot[0].record_q[52]$_SDFF_PP0_/SI 0.3738 ns (at most 0.32), hold33336/Y 0.3712 ns (at most 0.32)

Its scan input now came over 73 um from a hold cell, and the change order had repaired on the
parasitics of the routed block, which still held the old, short wire. The change order now
routes and extracts the moved registers first, and repairs slew and capacitance on the
extracted wires ahead of setup and hold. That repair resized 3 cells and added 2 buffers, and
the scan input's slew fell to 136 ps in the flow's own extraction. The run was stopped and the
whole sign-off started again at commit 23aaf9f.

Figures
-------

``make signoff SIGNOFF_FLAGS="--record -j 14"`` ran on a clean clone of commit 23aaf9f with an
empty build folder and gave SIGNOFF PASS with 29 checks (frozen, antenna, levels, faults and record not applicable) in 9,965 s (excerpt)::

    PASS  slack        72 of 72 items passed, 1526 s
    PASS  electrical   25 of 25 items passed, 1487 s
    PASS  power        4 of 4 items passed, 1504 s
    PASS  ir           3 of 3 items passed, 2196 s
    PASS  mutants      2 of 2 items passed, 2171 s
    PASS  exceptions   3 of 3 items passed, 9946 s
    PASS  clocks       32 of 32 items passed, 9953 s
    PASS  sdc          39 of 39 items passed, 9965 s
    SIGNOFF PASS hpe: 29 passed; not applicable: frozen, antenna, levels, faults, record

The recipe itself stopped at its first check, ``make power_split``, whose reader refused an instance with a slightly negative
internal power from Liberty (-3.1e-14 W at ``_130148_``, a ``NOR3xp33`` with 48.5 pW in all).
The reader now requires only the switching, leakage and total power to be positive, and the
split then gave 266.440 mW, equal to the sign-off's figure. The other checks of the recipe ran on a build of
the same flow in another folder whose final DEF is the same byte for byte, and passed
(``make bench``, ``check_floorplan``, ``scan_plan_check``, ``scan_check``, ``clamp_check``,
``spare_report``, ``xcheck``, ``clock_report``, ``hold_report``, ``async_checks``,
``async_fetch_at_iso``, ``bist_time``, ``exceptions_report`` and ``views``, and
``scripts/slvt_share.py``), except ``make model_compare``, which fails at the three
asynchronous inputs only, as ``signoff/pending`` lists. ``make offcheck`` ran out of its
2,400 s budget there while the sign-off's audits and a CI run shared the machine
and stands as not passed on run 23; it passed on run 21.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 21 (release 1.2)
     - run 23
   * - setup at SS, sign-off, func and bist; shift and capture
     - +26.1 ps; +86.8 ps
     - +35.8 ps; +72.6 ps
   * - hold at FF and SS, every mode
     - +7.5 ps, +17.4 ps
     - +7.7 ps, +20.6 ps
   * - hold cells, port buffers apart (``make hold_report``)
     - 6,871 (input 4,570, scan 372, register 1,929)
     - 6,593 (input 4,097, scan 440, register 2,056)
   * - port buffers
     - 2,858
     - 2,858
   * - placed standard cells (``scripts/utilization.py``)
     - 117,601
     - 117,425, of which 2,268 spares
   * - core_clk at SS, rise (``make clock_report``)
     - 287.4 to 337.0 ps
     - 293.2 to 343.0 ps
   * - port registers of core_clk about their mean at SS (``make clock_report``)
     - +7.5 and -19.4 ps
     - +13.2 and -20.3 ps
   * - power at the workload, sign-off
     - 265.6 mW
     - 266.4 mW
   * - static IR drop at the peak: VDD_SW, VSS, VDD_AO
     - 2.10%, 2.18%, 0.12%
     - 2.15%, 2.10%, 0.12%
   * - port skew, sign-off
     - 16.2 ps
     - 16.7 ps
   * - SLVT share
     - 7.29%
     - 7.14%
   * - timing models, worst synchronous signal port (``make model_compare``)
     - +0.90 ps at SS, +0.93 ps at FF
     - +0.68 ps at SS, +0.71 ps at FF
   * - inputs that miss hold without a driver (``make model_compare``)
     - 22 at FF (up to 3.25 ps), ``scan_in[6]`` at SS (8.53 ps)
     - 5 at FF (up to 5.93 ps, ``bank2_rsp_data[366]``), none at SS
   * - global route edges over adjusted capacity, router DRC
     - 118, 0
     - 114, 0
   * - mutants; coverage of lines and branches
     - 27 of 30, 18 of 20; 99.3% and 98.5%
     - 28 of 30, 18 of 20; 99.3% and 98.5%

Domain-off check
----------------

``make offcheck`` ran again on the final netlist and DEF of commit 23aaf9f (final DEF
SHA-256 0aeed5b3ed1a...), alone on the machine and with a budget of 14,400 s. The simulator
stood still at one time step, a rising core clock edge at 1,589.54 ns in mid-traffic with
the domain on, reported after 120 s that its optimizer had met an internal fault, and
started the run again at a far slower pace. After 66 minutes it had not reached the run's
second power-up, and it was stopped. The same run without the optimizer, the setting that
the simulator's note gives for finding loops without delay, found no such loop and passed in
784 s. A second run with the optimizer, started beside it, did not stall and passed in
1,478 s with the same output line for line. The stall is a fault of the simulator and not
a loop in the netlist. It is the likely cause of the time-out during the sign-off of
23aaf9f, but that run's log was not kept, so the cause there is not shown.

Commit 32e3ab6 ran the netlist runs of ``make xcheck`` and ``make offcheck``, and the RTL
runs of ``make bist_time``, ``make async_checks`` and ``make async_fetch_at_iso``, which
share the same command, without the optimizer (tools/README.rst, Netlist simulation). No
RTL, constraint, UPF or flow file changed, so the layout stands and ``REVISION`` keeps its
value. ``make offcheck GATE_VIEW_ARGS=--every-output GATE_SIM_SECONDS=2400``, the command
of the ``make signoff`` recipe, then passed in 925 s on the same netlist (excerpt)::

    offcheck power: exit 0, 925 s
    note: cycle 1927: power-up: cmd_ready 683.8 ns after pwr_good (POWER 16)
    note: cycle 6403: power-up: cmd_ready 779.8 ns after pwr_good (POWER 48)
    note: cycle 9498: power-up: cmd_ready 779.8 ns after pwr_good (POWER 48)
    note: cycle 12652: run ended after 12652 core cycles
    gate monitor: 12652 core samples, 4208 with iso_en high, 63 idle after reset, 335 beats, 158 result lines, 1212 bank requests
    gate monitor: 2335 ring samples after reset, 1810 valid flits
    domain off: 3 intervals, 138178 pins forced unknown, 28694 state cells and 20 memories lost each time

The domain was off three times, before the start-up and in the run's two power cycles, one
of them in mid-traffic and one with a status fetch asked for while off, which ended with the
error flag. Each time 138,178 switched pins were forced unknown and 28,694 state cells and
20 memories lost their contents, and no switched flop output was known when the rail
returned. In each of the 4,208 core cycles with ``iso_en`` high, ``cmd_ready``, the result
and bank request ports and the switched scan outputs were at their clamp value 0; the ring
carried 1,810 valid flits, and the batches after each power-up matched the reference model
(158 result lines). ``make bist_time`` (21 s), ``make async_checks`` (81 s), ``make
async_fetch_at_iso`` (22 s), ``make bist_time_bad_inputs`` and ``make
async_checks_bad_inputs`` passed without the optimizer on the same build. On the
copy of that netlist that ``make gate_bad_inputs`` writes with the clamp of ``cmd_ready``
made a buffer, ``make offcheck`` failed in 991 s, from the first core cycle on: ``control
output unknown: cmd_ready x`` and ``switched output not clamped to 0 while iso_en is high``.

Without the optimizer a run keeps about one core busy, and on a rebuild of the same layout
the ``ring`` run of ``make xcheck`` (22,918 core cycles with the optimizer) ran out of its
900 s at 32e3ab6. Commits 9582972 and 755a63f therefore run only ``make offcheck`` without
the optimizer, and ``make xcheck``, ``make bist_time``, ``make async_checks`` and ``make
async_fetch_at_iso`` with it, as at 23aaf9f.

``make signoff SIGNOFF_FLAGS="--record -j 14"`` ran on a clean clone of commit 32e3ab6 with an
empty build folder. It rebuilt the layout of 23aaf9f byte for byte (final DEF and netlist) and
gave SIGNOFF PASS with 29 checks (frozen, antenna, levels, faults and record not applicable)
in 9,780 s, with ``runs/signoff.csv`` the same as that of 23aaf9f, figure for figure (excerpt)::

    PASS  slack        72 of 72 items passed, 1411 s
    PASS  power        4 of 4 items passed, 1611 s
    PASS  ir           3 of 3 items passed, 2412 s
    PASS  sdc          39 of 39 items passed, 9780 s
    SIGNOFF PASS hpe: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its recipe then passed ``make power_split`` (266.440 mW, equal to the sign-off's figure),
``make bench``, ``check_floorplan``, ``scan_plan_check``, ``scan_check``, ``clamp_check``,
``scripts/slvt_share.py`` and ``spare_report``, and stopped at ``make xcheck``, whose
``ring`` run without the optimizer ran out of its 900 s. On a build of commit 755a63f, whose
final DEF and netlist are again those of 23aaf9f byte for byte, every check of the recipe
but the power split passed: ``make bench`` (24 runs), ``check_floorplan`` (57.94% at the
start), ``scan_plan_check``, ``scan_check`` (18 chains, 5,347 shifts), ``clamp_check``,
``scripts/slvt_share.py`` (7.14%), ``spare_report``, ``xcheck`` (``ring``, ``corereset`` and
``ringreset``, 5 to 7 s each), ``offcheck`` (899 s, with the figures above),
``clock_report``, ``hold_report``, ``async_checks``, ``async_fetch_at_iso``, ``bist_time``,
``exceptions_report``, ``scripts/utilization.py`` and ``views``; ``make model_compare``
failed at ``core_rst_n``, ``pwr_good`` and ``ring_rst_n`` only, as ``signoff/pending``
lists. Their figures are those of the tables above.

Not checked
-----------

- No power-aware tool here reads IEEE 1801 isolation, so whether a top's tool takes
  ``-elements`` on the lower boundary of ``PD_SW`` with ``-applies_to outputs``, and
  ``-instance`` pairs of cell and port, as intended is not tried. The check does not tie each
  cell to its exact port bit, which the flat netlist does not keep, and rests on the writer
  reading the RTL for that pairing.
- The ``bistreset`` run sweeps one reset length at the rated clocks. The bound of
  ``ring_clk`` at one fifteenth of ``core_clk`` (Integration notes, Clocks and resets) is
  derived from the RTL and not simulated.
