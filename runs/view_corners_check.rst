View corner check
=================

The top is built and timed on the partition's Liberty views, and the hold
side of every boundary path comes from the FF view. A view written in a
session that has several corners loaded can get the slow corner's
clock-to-output times in its FF view. The top would then read the
partition's outputs about 150 ps late at FF, and a hold miss between the
levels would only show in flat timing. The flow already writes each view in
a session of its own, with the SDC's port drivers left out. Nothing checked
the result, so we added ``make view-corners`` (*Kassel-XBAR checks beside
sign-off*, *View corners*). It is now one of the own checks and runs again in
``make handoff`` on both levels' views.

Release 1.3 views
-----------------

We ran the script by hand on the hand-off folder of the release 1.3 run
(c584b83), since that run came before the check. It passes on both levels::

   xbar_group: 4292 tables, 98928 entries compared; FF/SS from 0.478 to 0.691;
      late clock-to-output rise of buf_wr[0] (first table entry) FF 214.3, TT 279.8, SS 396.1
   xbar_core: 4784 tables, 79312 entries compared; FF/SS from 0.465 to 0.574;
      late clock-to-output rise of axi_arready (first table entry) FF 368.7, TT 504.2, SS 747.6
   view corners: PASS

``make handoff`` of b2ca659 on the same build (into another folder) then ran
the check itself and passed with the same lines. Every other file of its
manifest has the checksum of the release hand-off, and
``reports/view_corners.txt`` is the one file added.

The views of the two corners have grids of their own (for example, the slew
index ends at 315.987 ps in the top's SS view and at 315.502 ps in its FF
view), so the check compares interpolated values at the SS grid points and
not the raw tables.

Bad inputs
----------

.. table:: The check on bad copies of the release 1.3 partition views

   ================================= ============================================================
   Input                             Result
   ================================= ============================================================
   SS view copied as the FF view     FAIL on all 4,292 tables, e.g. ``buf_wr[0] early
                                     cell_fall at (0.0, 7.4614): FF 366.16 TT 262.61 SS 366.16``
   TT view removed                   FAIL, ``xbar_group_TT.lib: missing``
   ================================= ============================================================

``make test-checks``, which CI runs, repeats these cases on small
hand-written views and adds a view with an extra pin and one without a
clock-to-output arc. All five tests pass, the bad inputs each failing the
check.

Not run
-------

We did not write a view with several corners loaded to see what the layout
tool writes in that case. The bad FF view above is a copy of the SS view, which is
the worst form of the fault. The check reads only clock-to-output and clock
tree arcs, not the views' setup and hold constraints at the inputs.
