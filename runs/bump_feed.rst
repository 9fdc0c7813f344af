Bump-fed IR drop of the cluster
===============================

Cause
-----

Up to release 1.1 the cluster's sign-off configuration had no power sources. The top's grid has its
pins on M9, so sign-off's ir check fed each net over every M9 strap along its whole length, and the
drop along M9 and M8 between bumps was never seen: it read 0.39% on the 96 um and on the 48 um
outline alike. The floorplan IR run at ``6_place`` was fed at the bumps, but took 10 mW of logic a
lane, where the lane's own sign-off measures 48.66 mW with its SRAMs' estimates (35.9 mW of logic).

Fix
---

``pdn.tcl`` already wrote the feed points under each bump. ``make power-sources`` now copies them to
``signoff/kauai_feo.sources.toml``, which ``signoff/kauai_feo.toml`` includes, and ``make
power-sources-check`` holds the copy to the grid. ``lane_logic_power_mw`` is 35.9.

With the lane at its measured power, the floorplan run on the straps of release 1.1 (M8 and M9 of
1.6 um, at 12 um and 8 um a net) read 2.888% on VSS, above the top's 2.0%. Its worst point is at
lane 3's pins in the north-east corner of the die, whose nearest bump is a VDD one, and the drop
lies in carrying each lane's current from the bumps over M9 and M8 to the via stacks above its pins.
The trials below rebuilt the top's grid on the placed database of ``9978b8f``'s design with settings
overridden (``make grid-ir-trial``, ``scripts/grid_ir_trial.tcl``) and fed it at the bump points, with
each lane at 48.7 mW and 20 mW of top logic spread over the top's cells.

.. list-table:: Floorplan IR runs, bump-fed, lane at its sign-off power
   :header-rows: 1

   * - M9, M8 straps (width at pitch a net)
     - feed points, VDD and VSS
     - VDD
     - VSS
   * - 1.6 um at 8 um, 1.6 um at 12 um (release 1.1)
     - 256, 248
     - 1.396%
     - 2.888%
   * - M9 2.0 um at 6 um
     - 300, 288
     - 1.245%
     - 2.202%
   * - M8 2.0 um at 6 um
     - 256, 248
     - 1.008%
     - 1.809%
   * - both 2.0 um at 6 um (kept)
     - 300, 288
     - 0.864%
     - 1.403%
   * - both 2.0 um, M9 at 8 um
     - 256, 248
     - 0.904%
     - 1.630%
   * - both 2.0 um at 6 um, M6 to M7 cuts twice as dense
     - 300, 288
     - 0.858%
     - 1.395%

2.0 um is the widest M8 and M9 that the kit allows (rules M8.W.5 and M9.W.5), and 1.0 um is the
spacing that wide metal needs (M8.S.8 and M9.S.8), so 6 um a net is the densest pitch at that width.
Neither layer carries signals. Denser cuts between M6 and M7 gained nothing and were not kept.

Sign-off
--------

Sign-off's ir check, fed at the bump points at the power that it measures (394.15 mW, each lane with
its own run's 48.66 mW):

.. list-table::
   :header-rows: 1

   * - layout
     - run
     - VDD
     - VSS
   * - release 1.1's straps, fed over every M9 strap
     - release 1.1 (``ff91d70``)
     - 0.39%
     - 0.39%
   * - release 1.1's straps, bump-fed
     - ``--only power,ir`` on the design of ``d19d5f7``, the feed points included and the lane's
       48.66 mW given as ``macro_mw``, because a run with ``--only`` does not read the lane's run
     - 1.29%
     - 1.33%
   * - 2.0 um straps at 6 um, bump-fed
     - whole sign-off on the build of ``9978b8f``'s design
     - 0.73%
     - 0.79%

Bump-fed, sign-off passes on release 1.1's straps too. The floorplan run missed on them. It reads 1.8
(new straps) to 2.2 (old) times sign-off's figure on VSS, and why the two differ by that much was not
examined.
The wider straps were kept because they meet 2.0% in both analyses at no cost to routing.

Unchecked: the current density in the straps and vias. Sign-off writes it (``ir/NET.current.csv``)
but does not judge it, and no project check reads it.
