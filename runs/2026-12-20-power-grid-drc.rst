Power grid against the DRC deck
===============================

signoff-1 ran the kit's DRC deck on route-3, whose core grid joins the M1
rails to the M9 straps (1.6 um, 10.8 um pitch) with full via stacks, and
whose SRAM grid carries M5 straps up to 1.6 um M8 straps. Five rules failed,
four of them in the grid's stacks::

    fail rule/M6.W.2: 31 of 'Max. vertical width of M6 : 640nm' at (29.95, 68.54) ...
    fail rule/M7.W.2: 2295 of 'Max. horizontal width of M7 : 640nm' at (156.06, 58.86) ...
    fail rule/V6.S.1-2-3: 46337 of 'Min. spacing between V6 : 45nm' at (155.86, 63.72) ...
    fail rule/V7.M7.EN.1: 17 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (34.27, 69.32) ...
    fail rule/V1.S.3: 39 of 'Min. corner-to-corner spacing between two V1 instances ... : 30nm' at (158.47, 68.33) ...

A stack from a rail to a 1.6 um strap leaves pads as wide as the strap on
every layer between, and M6 and M7 allow 640 nm; its V6 arrays stand
closer than the deck's 45 nm. V1.S.3 is the router's own, 39 vias in signal
wires.

Two variants of the grid were tried on the same netlist:

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - DRC
     - IR drop VDD / VSS (limit 3%)
   * - route-3 (signoff-1)
     - full stacks
     - 5 rules, 48,719 markers
     - 2.77% / 2.59%
   * - route-4a
     - stacks kept at minimum width on M2 to M8 (core) and on M6, M7 (SRAMs)
     - 2 rules: V1.S.3 (24), V7.M7.EN.1 (17, SRAM stacks)
     - 3.87% / 3.05%
   * - route-4b
     - route-4a's core grid with M9 pairs every 5.4 um, SRAM M8 straps of 0.544 um
     - routing stopped: 361 router markers, V8 cut shorts and spacing between the two grids
     - not run

Minimum-width stacks clear the width and spacing rules but carry less
current each, and the drop rose past 3%; denser straps to win it back met
the SRAM grid's V8 cuts. The committed grid is route-3's, which meets the
IR limit and leaves the DRC rules open. The next attempt is minimum-width
stacks in the core with the M9 pairs every 5.4 um, and the SRAM grid's M8
straps joined to M9 only where no core stack stands.
