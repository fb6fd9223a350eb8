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

The fix
-------

The partial reroute is the cause: the route stage, which routes the trunk
nets whole with their rule, writes them whole, and the break came only where
the incremental router patched a trunk arm near the first pass's new cells.
So each ECO pass now takes the wires of the nets with the rule off, keeps the
rule, and routes them whole, as the route stage does. Since the router's own
check passed on the broken wire, the pass then checks the trunk nets in the
database itself (``flow/trunk_wires.tcl``): every path shape, both layers of
every via and every pin's box are joined where they touch on one layer, and a
net whose pins fall in more than one joined part is open. An open net is
routed whole once more, and one still open stops the stage.

The check was run first on the databases of ``ndr_eco``. On the first pass's
database it reported the two nets that the router had found open, and on the
routed database none::

  eco_first: 6 nets with the rule, opens: {clk_trunk_junction_net: 5 pins in 2 parts}
             {clk_trunk_sw_net: 2 pins in 2 parts}
  routed:    6 nets with the rule, opens:

With the fix, both passes of the ECO of release 1.0's flow ran again on the
same routed block and its extraction (``ndr_eco2``, six threads, 20:55 to
21:42)::

  pass 1: ECO: 6 nets with a non-default rule routed again whole with it
          Router violations: 0, antenna violations: 0
          ECO: trunk nets open after routing: 0
  pass 2: ECO: trunk nets open before the pass: 0
          Router violations: 0, antenna violations: 0
          ECO: trunk nets open after routing: 0
  after slow: setup wns 0.000, hold worst 0.109
  after fast: setup wns 0.000, hold worst 0.050

No ``DRT-0206``, and the check, run again on its own on the second pass's
database, finds the six nets with the rule and none open. The sign-off's
routing and LVS checks were not run on this database (it was not finished to a
GDS); they run on main's final with the fix (release 1.1).
