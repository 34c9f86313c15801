r12-tree-region
===============

``make place THREADS=4`` in a separate checkout of commit ``0e580c6``, with
one experimental addition to the macro placement script that is not in the
repository: a placement region over x 64 to 96 um and y 8 to 88 um (the
middle column of the lane array), typed as a guide, holding the 914
registers of ``u_reduce_tree`` and ``u_row_accum``. The unit picture of the
placed design was then drawn with ``flow/hooks/picture.py --units``.

Cause
-----

The plan puts the reduction tree and the row accumulator in the middle
column of the lane array, so that the gather and the broadcast span the
84 um of the array. The placer of r08 to r11 put the tree north-east of S1
and O0, in front of the notch's inside corner, and most of the row
accumulator beside P0. No placement region or guide is used in the flow.

Result
------

.. image:: r12-tree-region-units.png

The placer kept every other cell out of the region and put the tree's and
the accumulator's registers along its edges, so the middle of the array was
left empty. Lanes 3 and 7 were pushed east into the result channel. The
region was not adopted, and the flow stayed as in r11.

Not checked
-----------

Only placement ran. A fence over a smaller box, or regions for every unit
of the plan, were not tried.
