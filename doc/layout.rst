greengage-ec layout
===================

The block holds the four copies of ``ec_pair`` in its corners and the top's own logic in a strip across the middle.
The pictures are drawn by ``make pictures`` from the routed GDS and the partition's placed DEF of a build.
The routed pictures show Metal2 to Metal4 alone, so that the signal wiring stands out above the power grid.

.. figure:: images/greengage_ec.png

   greengage_ec, routed: four mirrored partitions with their stacks of table banks on the outer edges, the strip across the middle and the channel between the partitions (Metal2 to Metal4 shown).

.. figure:: images/ec_pair.png

   ec_pair, routed: the three tables, each a stack of a 256-word bank (inner, pins facing the logic) and a 64-word bank (outer, on the partition's edge) with a pin channel between them, and the corridors beside the north stacks (Metal2 to Metal4 shown).

.. figure:: images/ec_pair_density.png

   ec_pair, placement density in bins of 15.12 um, from blue (empty) to red (full), the table banks in grey.

The README shows the block at 480 pixels wide (``doc/images/greengage_ec_small.png``), drawn by the same target with a width of 480.
The two pictures of ``greengage_ec`` are release 4.3's, from the recorded run of commit c9d1887; the two of ``ec_pair`` are release 4.1's, from the recorded run of commit b874950, whose partition layout releases 4.2 and 4.3 keep, and that run drew them again unchanged (``make signoff``, which runs ``make pictures``); the memory test's logic stands among the partition's own and is not drawn apart, and the soft blockage over the south-west channel's rows leaves those rows to ties and repair buffers.
