.. ---------------------------------------------------------------------------
.. 05-trunk-net-names.rst : trunk nets named apart, sign-off slack met
.. ---------------------------------------------------------------------------

=====================================
Run 05: sign-off slack met
=====================================

Run 04 passed every functional check of sign-off and missed hold only in
the test modes, at TT and FF, on inputs into apb registers: ``scan_in[0]``
into the first flop of chain 0, ``apb_paddr`` into the request register and
``rst_apb_n`` into its reset synchronizer (removal). The project's shift
check showed the same end, at -9.5 ps at TT and -14.0 ps at FF.

Cause
=====

In run 04 every trunk net still had the name of the cell that drives it.
Sign-off reads the extracted nets by name and attached none of them, so it
timed the trunk without wire. Its spine net showed 5.4 fF of pins and no
wire, against 17.5 fF in the router's extraction, and its mean core
register came at 237 ps at SS and 160 ps at FF, while the apb registers,
whose tree is pad cells with almost no wire, came at 297 and 198 ps. In the
test modes every input counts from that mean, so the apb inputs missed hold.
The trunk nets now end in ``_net``.

This run also gave the test-mode inputs into apb registers (the APB inputs,
``scan_in`` and the reset pins) a minimum input delay 25 ps under the
constraint's in the flow. With the wires read, sign-off found 50 ps of hold
at ``rst_apb_n``, so about half of that is the margin and the margin is not
needed. It costs about 370 hold cells (0.3% of the cell area) and stays in
the flow until a run without it has been through sign-off.

Results
=======

The table gives the project's checks (``make backend check-backend
check-shift FLOW_DIR=build/be2/run3``) and sign-off's slack and electrical
checks on a copy of the configuration (``--only slack,electrical``).

======================================= ============== ==============
Check                                   Run 04         Run 05
======================================= ============== ==============
insertion at SS, core / rx (ps)         314 / 312      315 / 311
skew, largest (ps)                      25.1           27.7
test trees apart, SS / TT / FF (ps)     7.7 / 8.1 /    7.6 / 7.9 /
                                        8.0            7.9
hold cells (share of cell area)         2.12%          2.42%
cells                                   67,444         67,897
project shift hold, SS / TT / FF (ps)   +1.3 / -9.5    +48.5 / +29.9
                                        / -14.0        / +12.6
sign-off setup, worst (ps)              +41.3          +51.2
sign-off hold, worst (ps)               -8.7           +12.6
sign-off slack items                    63 of 69       69 of 69
sign-off electrical items               19 of 19       19 of 19
======================================= ============== ==============

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 838 s
   PASS  slack        69 of 69 items passed, 841 s
   figures: period_ns=0.8889 setup_slack_ns=0.051157 hold_slack_ns=0.012601

The router and sign-off now agree within a few picoseconds: the router's
last report gave +45.9 ps of setup at SS and +14.3 ps of hold at FF.

Open
====

Sign-off's clock check was not run on this layout. On run 04 it had not
finished after 45 minutes and was stopped. The run used the power grid of
commit ec38b5e. Run 06 repeats it on the bump-fed grid.
