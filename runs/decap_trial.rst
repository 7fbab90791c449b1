DC1 and DC2: decap cells in the routed base
===========================================

The signed-off layouts are filled with ``sg13g2_fill_1`` to ``sg13g2_fill_8``
only. The flow left the kit's decap cells out on the note that they break
rule M1.b (Metal1 space or notch, 0.18 um). No run had shown it for this
design. DC1 and DC2 test it on a copy of the routed base R5 (``final.def``
sha256 ``938f6f88...``, RTL ``cf7c67e``), and the released layouts stay as
they are.

``make decap-trial`` reads R5's ``final.odb``, removes its fill, fills the
rows again by ``flow/decap_trial.tcl``, writes ``build/ete_decap/final.def``,
streams it as the base's GDS is streamed, and runs sign-off's drc alone on
it with its own output folder. The placer fills each gap from the widest
cell listed. Since ``sg13g2_fill_8`` (8 sites) is wider than
``sg13g2_decap_8`` (7 sites), DC1, which listed the decap cells ahead of the
whole fill list, placed few of them. DC2 lists the two decap cells with
only ``sg13g2_fill_2`` and ``sg13g2_fill_1`` for the gaps under four sites,
which is the committed script.

::

    PASS  drc          3 of 3 items passed, 1204 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked

.. list-table::
   :header-rows: 1

   * - Figure
     - R5
     - DC1
     - DC2
   * - ``sg13g2_decap_8``, ``sg13g2_decap_4``
     - 0, 0
     - 971, 4,139
     - 96,033, 5,859
   * - Decap area
     - 0
     - 0.04 mm2
     - 1.26 mm2
   * - DRC markers, M1.b among them
     - 0
     - 0
     - 0
   * - DRC wall time (6 threads)
     - not timed here
     - 903 s
     - 1,204 s

The deck ran rule M1.b over the whole die in both runs (``back.log``) and
reported no marker in any of its three reports, so neither the decap cells
alone nor their abutment with each other, with fill, with logic cells or
with the routed Metal1 above them breaks it here. The note that led to
leaving them out does not hold for this layout.

The decap cells of DC2 add 0.08 mW of leakage at the typical corner (395.6
and 791.2 pW a cell in the kit's Liberty), against 97.6 mW for the block.
Their capacitance was not extracted. LVS, the power and IR checks, metal
density and the extra rules were not run on DC2, and nothing else of
sign-off. Decap is therefore the first change for the next layout of the
block, through the same fill step with this cell list, followed by a whole
sign-off.
