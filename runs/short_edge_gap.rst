M3 gap at a lane's edge, and the own spacing and abstract checks
================================================================

Release 1.4's cluster layout (``c49c861``, GDS checksum ``454a5850b6c8bae8``, rebuilt from a clean
checkout with the same checksum) has two M3 shapes 14 nm apart at (264.501, 123.954) um, where the kit
asks at least 18 nm. This file records the runs that measured it and the layout that mends it.

The two shapes
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - shape
     - box (um)
     - source
   * - lane 6's M3 via pad
     - 264.333 to 264.531, 123.913 to 123.947
     - the via stack (VIA23 and VIA34) on the VDD/VSS rail of the lane's first row; the lane is placed
       flipped (FS) at y 0, so its outline's edge is at y 123.930 and the pad reaches 17 nm past it
   * - the top's M3 wire
     - 264.492 to 264.510, from 123.961 up
     - a signal wire of the top, whose VIA23 pad ends 14 nm above the lane pad's long edge

The top's router sees each lane only through the lane's abstract. The lane's via stacks on the rails of
its first and last rows reach past its outline (57 each on M3, M4 and M5, by 17 and 12 nm), as do the
M1 and M2 rails themselves (by 9 nm). The abstract writer gives these shapes in both of its abstracts,
but the join of the two (``flow/common/abstract_merge.py``) clipped every obstruction to the outline, so
the top's router kept its spacing from the outline and not from the pad.

The flow's deck, which sign-off runs, gives no marker there. Its M3.S.1 (18 nm, both edges longer than
36 nm) drops every marker that touches an edge shorter than 36 nm, and its M3.S.2 (25 nm, one edge
longer than 36 nm) every marker that touches an edge of 36 nm or more, so a short edge facing a long
one is in neither; M1 and M2 are written the same way.

Measurements on release 1.4's layout
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - ``make drc-short-edges-kauai_feo`` (own deck, whole die, 8 threads)
     - M1.S.1 0, M2.S.1 0, M3.S.1 1 marker, the edge pair (264.481, 123.947; 264.521, 123.947) and
       (264.492, 123.961; 264.510, 123.961); the lane alone 0, 0, 0
   * - ``signoff run signoff/kauai_feo.toml --only drc --seed 2 -j 6`` with the own deck in the
       configuration
     - FAIL: ``own/short_edges/M3.S.1: 1 ... at (264.50, 123.95)``; the flow's deck ran on 228 of the
       1,140 windows, one of them at that place, and gave there only markers of rules that stock
       blocks break too (V2.M3.AUX.2); 1,796 s. Sign-off ran the own deck on the whole GDS on one
       thread (6.5 minutes)
   * - ``make abstract-true``
     - fails at both levels. Lane: 2 pieces of M1, 2 of M2 and 57 each of M3, M4 and M5 not under
       its abstract, all past its outline. Cluster: 16, 41, 388, 282 and 303 pieces of M1 to M5, of
       which 4, 4, 136, 136 and 136 lie past its outline (the lanes' rails below its south edge) and the
       rest at the lanes' edges inside it
   * - a scratch deck, not committed, on the whole die: gaps under each layer's smallest spacing
     - M4 and M5 under 24 nm, M6 and M7 under 32 nm, M8 and M9 under 40 nm: none. LISD under 18 nm:
       5,664, all inside the kit's cells, the only place where LISD is drawn; LIG: none

LISD and LIG are left out of the own deck: they lie only in the kit's cell layouts, which sign-off takes
as given.

The mended layout
-----------------

The abstract join no longer clips to the outline (``2cfb08a``). The lane's layout is unchanged (GDS
checksum ``4c7040054ccd27e3``); its abstract keeps its 19,086 obstruction rectangles, 183 of which now
reach past its outline. The top was laid out again with the same flow and settings; its wire at x
264.492 to 264.510 now ends at y 123.997, 50 nm above the pad. On that layout (``969463d``, cluster GDS
checksum ``e2aeeffae9b1f64d``):

- ``make drc-short-edges``: 0 markers on M1, M2 and M3 at both levels (cluster 46 s, lane 12 s);
- ``make abstract-true``: both levels pass; the cluster's abstract now holds obstructions up to 17 nm
  below its south edge (4 on M1, 74 on M2, 136 on M3, 189 on M4, 136 on M5 and 1 on M9);
- the scratch deck of the last table: none on M4 to M9 and LIG, LISD 5,664 as before;
- a second scratch deck, not committed, measured the gaps between an edge shorter than 36 nm and one of
  36 nm or more (``short.separation(long, ...)`` on the layer's edges): under 18 nm none on M1, M2 and
  M3; under 25 nm, 199,469 on M1 (in the kit's cells and rails, since the top routes no M1), none on
  M2 and 2,746 on M3. The kit's text for rule S.2 asks 25 nm "when one edge is > 36 nm"; the router's
  rules allow 18 nm at a line's end, and the flow's deck applies 25 nm only between two short edges. No
  check judges these gaps, and the kit's rule manual was not read here.

The sign-off of that layout is in ``runs/signoff.rst``.
