Run r34: the derivative placed with its own SRAM lead, and the fill window over the receiver
============================================================================================

Two questions on the deep-buffer derivative's layout of run r33 (commit
``df006a4``): whether placement should time the SRAM clock pins with the
derivative's own lead (Caramel-RX design review, finding 45), and why a
sign-off DRC trial of r33's GDS failed the kit's minimum window density.
All builds used eight router threads, from commit ``3d98933`` with the
changes named below; none of their layouts is kept.

What failed
-----------

* The placement stage of r33 read -0.626 ns (373 failing endpoints, the
  worst an SRAM read), because the constraints gave the SRAM clock pins the
  base product's 0.8 ns lead before the tree, where the derivative's tree
  puts them 1.6 to 1.9 ns ahead of their read-data registers.
* A sign-off DRC trial of r33's GDS failed ``M2Fil.h``, ``M3Fil.h`` and
  ``M4Fil.h`` in the window (1200, 400) - (2000, 1200) um, at 23.8, 23.6 and
  24.2% against the kit's 25% minimum. The neighbouring windows read 28.4%
  and more.

Trial A: SRAM lead of 1.6 ns in the flow
----------------------------------------

The make file gave the derivative ``SRAM_LEAD_NS = 1.6`` for synthesis and
placement. Stage summaries are in ``runs/r34/stages.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - r33 (lead 0.8 ns)
     - trial A (lead 1.6 ns)
   * - placement, func slow, 6.66 ns
     - -0.626 ns (SRAM read)
     - -0.288 ns (receiver capture), TNS -39.0 ns
   * - tree stage, func slow setup / fast hold
     - see run r35
     - +0.177 / +0.033 ns
   * - final stage, func slow setup (flow extraction)
     - +0.018 ns
     - -0.001 ns (one lane path)
   * - sign-off ``slack`` at 6.66 ns, setup / hold
     - +0.108 / +0.115 ns (r33 trial)
     - +0.075 / +0.115 ns
   * - SRAM reads at the final stage (``make sram-reads``)
     - +0.106 to +0.161 ns
     - +0.145 ns and more
   * - insertion at the slow corner (``make clock-check``)
     - 2.658 ns
     - **2.763 ns, over the 2.7 ns limit**
   * - hold buffers
     - 1,450 (1.17%)
     - 2,645 (2.31%)

Diagnosis: 121 register clock pins stand over 2.7 ns, every one a
read-data register (``y_word``, ``y_valid``, ``acc_rdata``) behind its
channel gate, the ``sg13g2_buf_1`` capture delay and the read gate, with a
three-level subtree below the read gate (``runs/r34/late_sinks.txt``).
Placed with the larger lead, the lane and skew-buffer logic took other
places, and the read gates' branches came out 0.1 ns later than in r33.
Taking a tree level out of those branches would move the capture earlier
and cost the reads the same 0.1 ns, and without the capture delay the
reads fall to about +0.06 ns. The lead was therefore not kept in the flow:
placement keeps 0.8 ns, and the derivative's placement is judged with
``make stage-paths PRODUCT=deep STAGE=place SRAM_LEAD_NS=1.6``, which
times the same placed database with the 1.6 ns lead (run r35: -0.285 ns,
at the receiver capture).

Trial B: placement density 0.50
-------------------------------

``place_density`` 0.50 for the derivative (0.60 in the base settings), to
spread the logic above the receiver. The window rose to 24.1, 23.6 and
24.7%, still under 25%, and the final stage read -0.334 ns at the slow
corner after detailed routing (+0.162 ns at global route). Not kept.

Window refill
-------------

The failing window holds the receiver's outline (700 x 283 um of it, 31% of
the window, empty in the GDS since the macro is a black box), the inner
SRAM column (about 37%) and the lane logic above the receiver. In a
100 um tile of that logic, Metal2 is 10.1% drawn and 19.8% fill, while the
area at least 1 um wide and 0.45 um from any wire is 39.5%: the fill passes
place rectangles on a fixed grid and leave half of it. The fill script now
takes a target, ``FILL_WINDOW_TARGET`` (27% for the derivative, none for
the base product, whose GDS does not change): in a window under it, every
fill shape smaller than the first pass's 5 um squares is taken out, and the
free area is filled again in pieces of its own shape, at most 5 um, 0.45 um
apart. On trial A's GDS (``runs/r34/gds_fill.txt``):

.. list-table::
   :header-rows: 1

   * - layer
     - window (1200, 400), first passes
     - after the refill
     - global density after the refill
   * - Metal2
     - 23.4%
     - 28.5%
     - 56.7%
   * - Metal3
     - 23.2%
     - 26.2%
     - 58.3%
   * - Metal4
     - 24.3%
     - 32.2%
     - 57.3%

Run r35 builds r33's layout again with the refill and signs it off.
