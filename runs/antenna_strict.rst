Stricter antenna check
======================

The kit's antenna deck marks a net as protected once a diode is joined to
it at any metal level, so a gate whose net grows on a lower metal before
the diode's metal is reached can pass. This matters at the lane's edge,
where the layout flow puts a diode beside every lane input and every gate
that a lane output drives, because the lane's abstract carries no antenna
values and the router's own check cannot see those nets. The check
``make antenna-strict`` runs a copy of the kit's deck, derived at run time,
that counts a diode only from the metal level that joins it.

Its probe (``make antenna-strict-probe``) is an inverter with a Metal1 plate
of about 700 times its gate area on its input and a diode joined over
Metal2 alone. The kit's deck passes it with no marker. The stricter deck
fails it:

::

   Ant.b_Metal1: 2 markers
   ...
   Ant.b_TopMetal2: 2 markers
   antenna_strict: 14 markers over 32 rules

On the final GDS of layout P5 it found no marker on either level:

.. list-table::
   :header-rows: 1

   * - level
     - markers
     - run time on four threads
   * - ``shc_lane``
     - 0
     - about 5 minutes
   * - ``shc``
     - 0
     - about 10 minutes

The top's GDS holds the lanes as cells, so the nets inside the lanes were
checked again there. The check is not part of CI, which builds no routed
layout, and the sign-off command does not make it.
