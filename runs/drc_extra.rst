D1: the kit's extra DRC rules on the base GDS
=============================================

Sign-off runs the kit's main rules, with ``decks.extra_rules = false`` in the
configuration. D1 ran the same command's drc once with the extra rules on, on
the routed base R5 (``final.gds``, sha256 ``4d480035570b6fd5...``, RTL
``cf7c67e``). ``make drc-extra`` writes a copy of the configuration with the
one setting changed into the build folder and runs only drc from it, so the
committed configuration keeps its setting.

::

    PASS  drc          3 of 3 items passed, 3669 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    deck: ran 862 KLayout rules

.. list-table::
   :header-rows: 1

   * - Figure
     - D1
   * - Rules run
     - 862 (main, wells and the six parts of the extra rules)
   * - Markers
     - 0 in every report
   * - Wall time
     - 61 minutes (1:01:12), 3.3 cores on average
   * - Peak memory
     - 3.5 GB

No marker was found, so nothing in the flow changed. Metal density was not
checked, and the SRAMs are the kit's black boxes, as in every sign-off run.
The stricter antenna deck of the sign-off notes was not run.

D2: the kit's extra DRC rules on the derivative's GDS
------------------------------------------------------

D2 ran ``make compact-drc-extra`` once on the derivative's routed layout in
the working folder (``final.def`` sha256 ``301a88d4...``, the layout that CS2
signed off and K7 rebuilt; ``final.gds`` sha256 ``e54bdbf4453f9530...``, which
differs from K7's stream only in the stream's own dates). The target is the
same ``drc-extra`` rule as D1's, reading the derivative's sign-off
configuration with ``extra_rules`` set on in a copy. It ran beside K7.

::

    PASS  drc          3 of 3 items passed, 1460 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

.. list-table::
   :header-rows: 1

   * - Figure
     - D2
   * - Rules run
     - 862 (main, wells and the six parts of the extra rules)
   * - Markers
     - 0 in every report (``<item>`` entries counted in each of the nine
       ``.lyrdb`` files)
   * - Wall time
     - 24 minutes (24:23), 3.1 cores on average, beside K7
   * - Peak memory
     - 3.4 GB

No marker was found, so nothing in the flow changed. Metal density and the
stricter antenna deck were not run on the derivative either, and its SRAMs are
the kit's black boxes.
