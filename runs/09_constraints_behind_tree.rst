09 Constraints read again behind the tree
=========================================

Run 08's fix only: the constraints are read again whenever the wires change behind the
tree. The flow's figures moved toward sign-off's, and sign-off now passes slack:

::

    global_route:  worst setup +25.2 ps, worst hold +5.4 ps (FF)
    route:         worst setup +14.4 ps, worst hold +5.2 ps (FF), extracted
    PASS  slack        54 of 54 items passed
    figures: period_ns=0.7407 setup_slack_ns=0.018288 hold_slack_ns=0.004484

With the right reference the global routes were 11 ps optimistic on the worst setup
path, not 20 ps as run 07 suggested, so ``ROUTE_SETUP_MARGIN`` keeps some 9 ps more than
it needs. It stays until the next netlist shows the spread again.

Two faults remain on this layout:

::

    fail slew/func/SS: 10 pins over; worst rebuffer1296/A 0.3254 ns (at most 0.32)
    clamp check FAIL: 117 faults
    fault: unclamped: net net22290 from load_slew22604 (BUFx2_ASAP7_75t_L) into u_ao/rebuffer23173 pin A (INVx2_ASAP7_75t_SL)

Ten nets end up to 1.7% over the 320 ps slew limit after extraction, which the repair on
the global routes did not foresee. The repair on the global routes now keeps 10% of the
slew and capacitance limits in hand.

The clamp check (``scripts/check_clamps.py`` on ``finish.v``, ``finish.def`` and
``upf/hpe.upf``) found 117 buffers and inverters that the repairs had inserted in front
of clamp inputs. The resizer named them under ``u_ao`` and put them in the strip's group,
so they sat in the strip on ``VDD_AO`` with an input from the switched domain, which
floats when the domain is off. ``keep_domains`` now takes every buffer of the group whose
input does not come from the always-on domain or a port out of the group and out of
``u_ao``'s instance path, and moves it above the strip, on ``VDD_SW``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - run 09
   * - sign-off setup slack
     - met
     - +18.3 ps
   * - sign-off hold slack
     - -6.5 ps (20 ends)
     - +4.5 ps
   * - sign-off slew
     - pass
     - 10 pins over by up to 5.4 ps
   * - clamp check
     - not run
     - 117 faults
   * - standard cells, hold cells
     - 122,264, 11,260
     - 122,476, 10,927
   * - utilization, SLVT
     - 63.09%, 6.99%
     - 63.03%, 6.33%

Not run on this layout: sign-off clocks (the check did not finish on run 08's layout
within 60 minutes), DRC and LVS decks, power and IR drop.
