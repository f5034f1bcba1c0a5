revision-compare: outlines and pins of the two routed revisions
===============================================================

``make revision-compare`` (``scripts/dump_outline.py --compare``) dumped the
die, the core and every pin shape (name, layer, box, edge, position and order
along the edge) of the routed base and final layouts of run ``signoff-03`` and
compared the two dumps line by line. It ran in ``checks-04`` and printed:

.. code-block:: text

   die 0.000 0.000 368.123 186.222
   core 2.160 2.160 365.958 183.870
   inside M9: 34 pin shapes
   south M5: 578 pin shapes
   south M7: 577 pin shapes
   west M4: 68 pin shapes
   west M6: 68 pin shapes
   outlines match: 1328 lines

The 34 M9 shapes are the supply pins ``VDD`` and ``VSS``, and the 1,291
signal pins lie on the south and west edges. The comparison fails on a moved
pin: ``make outline-compare-case`` moves ``hdr_data[8]`` in a copy of a
layout and must see the comparison fail, which CI runs.

Compact derivative
------------------

The compact derivative has an outline of its own, so ``make compact-compare``
(``scripts/dump_outline.py --compare --order``) compares only each signal
pin's edge, layer and order along the edge with the base floorplan, and each
supply pin's name and layer. On the layout of the record run ``signoff-20``
it printed:

.. code-block:: text

   die 0.000 0.000 293.765 186.222
   core 2.160 2.160 291.600 183.870
   die 293.765 x 186.222 um, 54705.5 um2, width / height 1.577
   inside M9: 2 pins
   south M5: 578 pins
   south M7: 577 pins
   west M4: 68 pins
   west M6: 68 pins
   pin order and layers match: 1293 pins

Beyond the die, the core and the south pins' positions (a pitch of 0.248 um
against 0.312 um), the derivative differs from the base in its supply pin
shapes, 27 on M9 against 34, since its mesh spans a narrower die. The west
pins keep their positions. ``make outline-compare-case`` also sees the order
comparison fail on the moved pin of its bad case.
