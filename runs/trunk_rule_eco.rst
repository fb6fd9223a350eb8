Trunk rule in the ECO
=====================

Release 1.0's ECO takes the double-width, double-spacing rule off the six
trunk nets and routes them again as plain nets, because the incremental router
left pins of two trunk nets unvisited in the second pass (``DRT-0206``,
``rel1_eco``). To find why, the ECO of release 1.0's flow was run again with
the rule kept (``ndr_eco``): the routed stage and its extraction of the 1.0
rebuild (``rel10``), and ``flow/eco.tcl`` of ``b3671cf`` without its section
that takes the rule off, on four threads.

The fault came back in the same place. The first pass routed with no marker,
and the second stopped::

  Error: clk_trunk_sw_net 1 pin not visited #guides = 12
  Error: clk_trunk_junction_net 2 pin not visited #guides = 59
  [ERROR DRT-0206] checkConnectivity error.

The second pass changed six cells and twelve nets, none of them near the
trunk, and destroyed no wire. The break was already in the database that the
first pass wrote. Decoded from the databases, the south-west arm's Metal5 run
after the routed stage is whole::

  PATH Metal5  1146.02 424.20 -> 1176.48 424.20   (to the turn buffer's via)

After the first pass the router had moved the arm's jog from x 1146.02 to
1109.54 and 1148.30 um, and the last Metal5 path of the arm holds a single
point, so the 28 um from 1148.30 um to the turn buffer at 1176.48 um are
missing::

  PATH Metal5  1109.54 424.62 -> 1109.54 425.04 -> 1148.30 425.04
  PATH Metal5  1148.30 424.20                     (one point, no segment)

So the incremental router reroutes part of a trunk net near the first pass's
new cells, and the wire it writes back to the database has a wide-rule path
cut to one point. Its own check in that pass passes, and the next session that
reads the database finds the net open. The junction net's two missing pins are
on its north branch and were not decoded.

Not done: the fix. Keeping the rule needs either the first pass's new cells
kept off the trunk's tracks, so that the router has no cause to move a trunk
wire, or a check of the trunk nets' wires after each pass that routes any
broken one again before the database is written. Until one of them is in the
flow, the ECO keeps routing the trunk nets as plain nets.
