Grid-window: IR drop over the window unit's small macros
========================================================

Route-7's IR check failed on both rails over the window unit's macros (VDD 3.20%, VSS 3.78% against 3%). The two
worst points are ``u_window.u_param.u_macro`` and ``u_window.u_start.u_macro``, both fakeram7_64x28 of 14.6 x 6 um.
The kit's Liberty gives every fakeram the same 2.29 mW whatever its size, so each of these draws about 3.3 mA from
88 um2, seventeen times the density of a 64x256 macro. The bank macros read about 7.5 mV and pass.

Cause
-----

The voltage and current maps of the check put most of the drop in the M5-M8 via stacks over the two macros. The core
grid keeps those stacks to two rows of cuts (so that they cut few M6 tracks), which by sign-off's per-cut resistances
is about 14 ohm a stack, and each stack over the macros carried about 1 mA. The thin M5 straps (0.12 um, about 3.9
ohm/um) add the rest. The M4-M5 cuts to the macros' pins (two per crossing, 24 crossings per rail) are not a limit. The
half-pitch M8 straps of the band put VDD over ``u_start`` and VSS over ``u_param``, but the nearest VSS strap to
``u_start`` runs 0.8 um below it, so its ground current had to come through the two-cut stacks along that strap.

Fix
---

``flow/pdn.tcl`` gives the fakeram7_64x28 macros a grid of their own whose M5-M8 stacks fill the M8 strap (20 rows of
cuts, at the core grid's cut pitch), and adds one VSS strap along the top edge of ``u_start``. The full stacks cost M6
tracks only across the two macros. Two pdngen behaviours shaped it:

- Inside a macro grid, pdngen removes the core grid's stacks over the whole grid area but builds its own only where a
  strap crosses a macro. The grid's halo is therefore 0.7 um at the bottom and 0.8 um at the top, which keeps the
  two-cut stacks along the VSS strap below ``u_start``.
- A strap placed 2.0 um from the VDD strap below it was dropped without a message; at 2.6 um it is kept.

Denser M5 straps in the macro grid were tried and left out: they replace the core straps over the macro and left
``u_start``'s VSS pins unconnected.

Figures
-------

Each database is route-7's routed database of the first routing stage with its grid removed and built again by the
grid script, so that baseline and candidates differ only in the grid. Sign-off's ``ir`` check (``--only ir``, static,
supplies on the 24 M9 pin shapes of each rail) and the bank-row script ``checks/ir_rows.py`` on its maps gave:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - even bank row
     - odd bank row
   * - route-7 grid, built again
     - 3.20%, 22.4 mV at u_param
     - 3.78%, 26.4 mV at u_start
     - 1.10%
     - 1.40%
   * - full stacks over the 64x28 macros
     - 1.64%, 11.5 mV at u_param
     - 2.94%, 20.6 mV at u_start
     - 1.10%
     - 1.40%
   * - full stacks and the VSS strap (adopted)
     - 1.64%, 11.5 mV at u_param
     - 1.56%, 10.9 mV at u_start
     - 1.08%
     - 1.40%

The baseline equals route-7's own check to the figure. ``check_power_grid`` passes on both nets in every database.
Global routing of the global-routing database with the old and the new grid (the flow's layer adjustments, eight
congestion iterations, no pin access) left 30 and 21 gcell overflows (M6 24 and 16), none near the window macros.

Not checked
-----------

The routed databases keep signal wires that were routed around the old grid, so the new stacks may short them. DRC,
LVS and routing with the new grid are judged only once a full run has routed it. The halo and the strap's offset
follow the present macro placement and must be looked at again if the window macros move.
