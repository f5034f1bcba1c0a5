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
