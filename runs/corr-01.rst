corr-01: flow against sign-off, setup and hold
==============================================

The flow's routed report (``make route-report``, extracted wires read for each
corner) and the sign-off command's slack check (``--only slack``) were run on
the same four routed layouts, two of each revision, before and after the hold
repair margin was raised from 8 to 14 ps. Setup is the worst at SS and hold
the worst at FF, both in ``func``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold margin
     - Setup SS, flow / sign-off
     - Hold FF, flow / sign-off
     - Sign-off run
   * - route-10 (base)
     - 8 ps
     - +37.8 / +41.5 ps
     - +0.4 / +2.2 ps
     - signoff-02 (route-09, the same layout)
   * - final-01 (final)
     - 8 ps
     - +29.6 / +36.8 ps
     - +3.1 / +1.5 ps
     - slack-02
   * - route-15 (base)
     - 14 ps
     - +37.7 / +43.2 ps
     - +7.2 / +8.4 ps
     - slack-03
   * - final-02 (final)
     - 14 ps
     - +39.1 / +46.6 ps
     - +5.7 / +5.2 ps
     - slack-04

Sign-off reads setup 3.7 to 7.5 ps better than the flow, so the flow is the
pessimistic side for setup. For hold at FF it read 1.2 to 1.8 ps better on the
base and 0.5 to 1.6 ps worse on the final revision, so the flow can be
optimistic by up to 1.6 ps. Between the repair after global route and the routed report, detailed
routing took 5 to 8 ps of hold (8 ps repaired to 0.4 ps on the base). The
margin of 14 ps covers both and left 8.4 and 5.2 ps at sign-off. It cost 3,744
hold buffers on the base (74,096 to 77,840 cells) and changed setup by less
than 1 ps. At TT, slack-03 and slack-04 read +17.1 and +12.9 ps. The run on
route-10 was stopped before its summary, so its figures come from signoff-02,
whose layout the flow rebuilt exactly.

The shift mode was timed in the same runs and is not the worst in either
revision. Paths into the SRAM macros rest on their typical-only views with a
10% derate.
