First full sign-off pass
========================

signoff-1 is the first whole run of the sign-off command, on route-3: both
modes (func and shift), the slow and fast corners with extracted
parasitics and 5% OCV, and every function, logic, layout and deck check. It
took 77 minutes at eight threads, most of it in the clock audit, which the
eleven mutually asynchronous clocks slow down. Its figures are in
``runs/signoff.csv``.

::

    PASS  slack        48 of 48 items passed
    PASS  clocks       37 of 37 items passed
    PASS  electrical   13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  coverage     5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  gatesim      0 of 10 items passed
    FAIL  structure    5 of 6 items passed
    FAIL  crossings    2 of 4 items passed
    FAIL  drc          3 of 8 items passed
    figures: ... power_mw=41.168 period_ns=0.941 setup_slack_ns=0.061178 hold_slack_ns=0.012364
    SIGNOFF FAIL hilo_fhm (not signed off): 24 passed; failed: gatesim, structure, crossings, drc

.. list-table::
   :header-rows: 1

   * - check
     - cause
     - what followed
   * - gatesim
     - the bench judged odu_valid from the first core cycle, before the
       core reset had passed its synchronizer, so a random start failed
       every run at 0.7 ns
     - the bench's checks start on the fourth clock edge after each reset
       is first asserted; gate-level simulation then passed all 40 runs
       on both netlists
   * - structure
     - hburst, hprot, hmastlock and htrans[0] are unread, as the interface
       document states
     - listed under [[allow]] with that reason
   * - crossings
     - no [[crossing]] entries yet; and hresetn, which is a timed input of
       hclk, was named as an asynchronous reset, so its direct use in the
       address-phase capture broke the reset scheme
     - entries for the two Gray and handshake synchronizers, the qualified
       buffer and image data, the bus reset into the core link and the scan
       outputs outside shift; hresetn taken off the reset entry
   * - drc
     - the power grid's via stacks (pad width on M6 and M7, V6 spacing, V7
       enclosure) and 39 router vias (V1.S.3)
     - two grid variants tried, neither closed it without breaking IR drop
       or routing (record 2026-12-20-power-grid-drc); open

A second run (signoff-2) repeated structure, crossings and gate-level
simulation on the same layout, rebuilt from the committed flow, with those
changes::

    PASS  structure    7 of 7 items passed, 68 s
    PASS  crossings    10 of 10 items passed, 234 s
    PASS  gatesim      10 of 10 items passed, 528 s

The crossings listed as "other" (the scan outputs, and the resets in shift
mode) are taken on their reasons and not verified by the command.

Not run in signoff-1: the project's own checks, which ran separately on
route-3 and all passed (clock insertion and skew, Gray bus, SLVT share, scan
shift, four-state reset). The DRC deck judged 65 of the die's 325 windows,
as it does by default.
