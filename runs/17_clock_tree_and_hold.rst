17 Clock tree and hold recovery
===============================

Release 1.0 (run 16) carried 14,105 hold cells once port buffers are counted apart, a
core_clk tree of 455 to 513 ps at SS built from RVT buffers, and timing models up to
1.92 ps optimistic at inputs with long pin nets. Run 17 changes the flow only. The
netlist is the same as run 16's, byte for byte.

Clock tree
----------

The latest register of run 16 sat behind eight RVT stages of 42 to 74 ps each at SS:

::

    49.8   49.8 ^ core_clk (in)
    70.1  119.9 ^ clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_R)
    74.2  194.1 ^ clkbuf_1_0_0_core_clk/Y (BUFx12_ASAP7_75t_R)
    ...
    49.5  504.0 ^ clkbuf_leaf_101_core_clk/Y (BUFx8_ASAP7_75t_R)

At 0.63 V an SLVT BUFx12 stage takes 34 to 38 ps. The tree is now built from SLVT
buffers, the memory clock buffers are SLVT, clock wires stay on M5 to M7 (12 to 19
ohm/um), the leaves aim at a slew of 62.5 ps at SS in place of 37.5, and each clock gate
is moved to the middle of its registers before the tree is built. Each idea was judged on
a finished layout from run 16's placement at four threads (the first two rows of trials at eight) (latest core_clk register at
SS, rise, from ``make clock_report``):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - tree
     - latest (ps)
     - skew (ps)
   * - run 16, RVT buffers
     - 513.3
     - 58.1
   * - LVT buffers
     - 387.6
     - 49.9
   * - SLVT buffers
     - 377.0
     - 53.0
   * - SLVT, leaf slew aim 62.5 ps
     - 352.8
     - 56.6
   * - SLVT, aim 62.5 ps, BUFx16f and BUFx24 added
     - 340.9
     - 51.4
   * - SLVT, aim 62.5 ps, clock wires on M5 to M7
     - 337.4
     - 47.0
   * - the same, with the new scan order and input buffers at their pins
     - 343.7
     - 46.2
   * - the same, with clock gates in the middle of their registers
     - 341.9
     - 51.0

Copies of clock gates took the latest register to 339.8 ps, but equivalence of such a
netlist ended without a proof, so they are not used. A larger aim of 75 ps gave 368.1 ps,
and the kit's largest buffers did not help once the wires were on M5 to M7. The trials
differ by about 10 ps from one setting to the next for reasons that the settings do not
explain, so no single trial decided a setting by less than that.

The gated branches set the insertion delay, since every other branch is balanced to them.
The latest register of run 17 is still a packer record register behind its slot's clock
gate, whose 64 registers lie spread along the result buffer, so that a leaf buffer with a
single register hangs on a 17 ps wire below the gate.

Scan order
----------

The chains were cut at placement from a serpentine over the flops, so neighbours hung on
different clock branches, and 9,617 hold cells padded their shift paths. The chains are
now cut again behind the clock tree (``flow/scan_order.tcl``): the flops of each domain
and clock are grouped by the net on their clock pins, the groups are walked in a
serpentine over their centres and the flops of each group nearest first. Neighbours on
one clock net rose from 13,587 of 29,659 pairs in the order of a trial placement to
28,659 in run 17, and the scan path hold cells fell to 343. The first version moved the input of a repair buffer that also drove logic,
and equivalence of the final netlist failed on it; a chain end now reaches past such a
buffer.

Input pins
----------

Each input's buffer is placed at its pin after ``buffer_ports``, and its pin net is kept
from repair. Every synchronous input's first buffer now lies within 23 um of its pin
(run 16: up to 123 um, with hold cells between pin and buffer at 376 inputs), and
``make model_compare`` finds every synchronous signal port within 1 ps of flat timing.
Only ``core_rst_n``, ``pwr_good`` and ``ring_rst_n`` differ, by the clock latency that
their bounds ignore.

Results
-------

Run 17 is the flow at eight threads at commit 035a9a6 (the layout of commit 8797ae8).
Hold cells and port buffers are counted by the rule of ``make hold_report``, run 16
recounted by the same rule. Sign-off slack is ``signoff run --only slack,electrical`` on
the working build.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - run 16
     - run 17
   * - core_clk insertion at SS, rise
     - 455.1 to 513.3 ps
     - 292.0 to 337.4 ps
   * - core_clk insertion at FF, rise
     - 241.8 to 284.2 ps
     - 173.4 to 207.7 ps
   * - ring_clk insertion at SS, rise
     - 342.8 to 373.9 ps
     - 204.1 to 229.2 ps
   * - port registers against their mean at SS
     - +14.6 / -8.4 ps
     - +11.7 / -19.7 ps
   * - hold cells on input, scan, register paths
     - 2,336, 9,617, 2,152
     - 3,122, 343, 3,063
   * - hold cells
     - 14,105
     - 6,528
   * - port buffers
     - 2,832
     - 2,857
   * - placed standard cells
     - 123,672
     - 114,762
   * - SLVT share
     - 5.48%
     - 7.19%
   * - routed utilization
     - 63.81%
     - 62.83%
   * - setup slack at SS, sign-off, func and bist
     - +1.2 ps
     - +19.5 ps (``bank3_rsp_data[408]``)
   * - setup slack at SS, sign-off, shift
     - +62.8 ps
     - +83.4 ps
   * - hold slack, sign-off, FF and SS
     - +9.0 and +21.2 ps
     - +7.2 and +18.0 ps
   * - timing models, synchronous signal ports
     - up to 1.92 ps optimistic
     - within 1 ps
   * - global route edges over adjusted capacity
     - 137
     - 185 (all with free tracks)
   * - router DRC, antennas
     - 0, 0
     - 0, 0

The shorter tree moves both sides of the input paths. An input's budget counts from the
mean arrival at the port registers, so a port path loses about a tenth of the insertion
delay to the two 5% derates, about 48 ps at SS in run 16 and 32 ps in run 17, which is
most of the setup that the bank return paths gained. The same tenth is the hold that an
input path must cover at FF, about 26 ps in run 16 and 19 ps in run 17. The input-path
hold cells still rose from 2,336 to 3,122, because the port buffers, which hold repair
had resized to delay cells at 1,715 inputs in run 16, now sit at their pins, where a
delay cell of theirs serves less, and the hold repair pads behind them. The hold cells
between registers rose from 2,152 to 3,063 with the wider spread of the port registers
(-19.7 ps). The equivalence of the final netlist, ``make scan_check``, the floorplan and
scan plan checks and the clamp check passed on the working build.

Whole sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 24aedeb with an empty
build folder rebuilt the layout and gave SIGNOFF PASS with 29 checks (frozen, antenna,
levels and faults not applicable; record renewed) in 4,418 s for the sign-off command, and
every own check of the recipe passed except ``make model_compare``, which failed only at
``core_rst_n``, ``pwr_good`` and ``ring_rst_n`` as listed. Its figures: setup +19.5 ps
(func and bist, SS), +83.4 ps (shift), hold +7.2 ps (FF) and +18.0 ps (SS), port skew
17.1 ps at SS against 37.04 ps, clock pin slew at most 47.8 ps at TT, static drop
``VDD_SW`` 2.26%, ``VSS`` 2.22%, ``VDD_AO`` 0.15%, power 267.2 mW, coverage 99.3% of lines
and 98.7% of branches, mutants 27 of 30 and 18 of 20. ``make power_split`` divided the
power into clock tree 15.33 mW (run 16: 18.68), registers 43.98 (43.67), logic 21.37
(21.16), memories 103.82 by Liberty and 80.00 added by the sign-off (103.79 and 80.00) and
leakage 2.74 (2.70). ``signoff run signoff/hpe.toml --release`` on a copy of that build at
commit 88ac33c gave SIGNOFF PASS with 30 checks, the record 20 of 20, in 4,422 s.

The global route after repair reported 185 gcell edges over the adjusted capacity, by 196
tracks in all (the router's congestion report of the clean clone, ``route_congestion_repaired.rpt``).
