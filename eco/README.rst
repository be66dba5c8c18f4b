ECO and metal-only change scripts
=================================

The layouts of the current release are built from the RTL and need none of
these. They stay here, outside the build and CI, and each runs from the
commit named below, whose tree has them at the paths that they use.

release_1_4/
  The template hold of release 1.4, a metal-only change on the release 1.3
  layout: the RTL, model, testbench and specification patches against the
  release 1.3 sources (``eco/*.patch``), the layout change script
  (``eco/template_hold.tcl``) and its net report, the make include that
  applies them (``eco/eco.mk``, ``eco/layout.mk``), the ECO configuration's
  design description and sign-off configuration, and the scripts of its
  net picture. Copied unchanged from commit 4d6edc6, where they ran in run
  ``signoff14``: ``git checkout 4d6edc6 && make signoff`` builds and judges
  release 1.3 and the ECO (runs/template_hold_eco.rst).
