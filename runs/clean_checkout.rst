K1: both revisions from a clean checkout
========================================

K1 is a clean checkout of commit ``831d7fd`` with an empty build folder and
an empty home folder, on which ``.ci/run`` (``make ci``) and then ``make
signoff SIGNOFF_FLAGS=--record`` ran, one after the other.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make ci``: function checks of both revisions, flow through
       stitching, CI checks, early checks, equivalence, bad floorplan case
     - passed
     - 10 minutes
   * - Base layout, from synthesis to GDS
     - ``final.def`` byte for byte R5's (sha256 ``938f6f88...``)
     - part of the next step
   * - Base sign-off and own checks
     - ``SIGNOFF PASS ete: 29 passed``, own checks and their bad cases pass
     - 50 minutes for the base and rev B together
   * - Rev B sources, synthesis, ECO and GDS
     - ``final.def`` byte for byte E1's (sha256 ``a7a27dbb...``)
     -
   * - Rev B sign-off and own checks
     - ``SIGNOFF PASS ete_revb: 30 passed``, own checks pass, the budget's bad
       case fails
     -

The record that K1 wrote for rev B equals the one committed from E1, and its
base figures equal R5's. The GDS of the base differs from R5's only in the
dates that the stream writer puts into its records.
