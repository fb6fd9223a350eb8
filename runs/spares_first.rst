Spare cells: the first stage runs
=================================

The spare stage (``flow/spares.tcl``) runs between global placement and the
scan stitch. It was developed on the placement of the 1.1 flow rebuilt from
``d594af1``, so that its figures compare with the plan's derivation before the
1.2 synthesis changed the netlist.

Spacing
-------

The first version put one cluster in each cell of a grid over the core, at the
register nearest the centroid of the cell's registers, and measured the
straight Manhattan distance from every register to the nearest cluster centre.
Each cluster then had four ``clk`` flip-flops:

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - clusters
     - cells
     - area (um2)
     - farthest register (um)
   * - ``spares_6x5``
     - 6 x 5
     - 30
     - 1,178
     - 18,144.0
     - 419.0
   * - ``spares_7x5``
     - 7 x 5
     - 35
     - 1,373
     - 21,083.3
     - 395.0
   * - ``spares_8x5``
     - 8 x 5
     - 40
     - 1,568
     - 24,022.7
     - 355.0

The 8 x 5 grid was kept. Legalization moved no cell by more than 43.0 um::

  max displacement           43.0 u

Two faults showed up on the way. ``global_connect`` skips a ``dont_touch``
instance (ODB-0383), so the first databases had spare cells without supply
pins. The stage now connects the supplies before it marks the gates. The tie
nets carried their tie cells' names, which the sign-off's netlist reader
refuses::

  ERROR: Cannot add cell `\spare_c00_tiehi_0' because a signal with the same name was already created

They are now named ``spare_cNN_tielo_net<i>`` and ``spare_cNN_tiehi_net<i>``.
With the nets renamed, the sign-off's ``equiv`` and ``structure`` checks pass
on the clock tree database of ``spares_8x5`` against the 1.1 synthesis
(``eq_spares_8x5``)::

  PASS  structure    7 of 7 items passed, 30 s
  PASS  equiv        6 of 6 items passed, 71 s

Reach round the SRAMs
---------------------

The plan's review found that a straight distance crosses the SRAM rows, which
no route can. The stage and the floorplan check now take the length of an
L-shaped run that passes over no SRAM, and a cluster that no such run reaches
does not serve a register. A grid cell whose registers all lie in a keep-out
(the trunk channel) gets no cluster of its own. A second pass gives a cluster to
each grid cell's registers that no cluster reaches within 400 um. A cluster now
has two ``clk`` flip-flops, and the two clusters nearest the AHB registers add
four on ``hclk``. On the same placement (``spares_bands``)::

  Pass 1: 40 cluster centres, 1 registers beyond the bound
  Pass 2: 41 cluster centres, 0 registers beyond the bound
  Spare clusters: 41, 1525 cells, 19403.2 um2; farthest register 345.0 um from a cluster centre
  (u_iwt\/even_im_b\[28\]_reg), farthest hclk register 252.0 um from one with hclk flip-flops (bound 400)

The floorplan check reads the legal places and gives 345.4 um and 252.4 um.

Floorplan check on a bad input
------------------------------

The check was run on a copy of the ``spares_bands`` database with one
``nand2`` of cluster ``c05`` removed, ``dont_touch`` taken off
``spare_c06_xor2_0`` and the whole of cluster ``c20`` removed
(``spares_check_bad``)::

        c05 has 3 nand2 (plan 4)
  FAIL  1 spare clusters short of a kind
  FAIL  1 spare gates or ties without dont_touch
  pass  farthest register 345.4 um from a spare cluster (plan at most 400; u_iwt\/even_im_b\[28\]_reg)
  FLOORPLAN CHECK FAILED: 2

Without ``c20`` its registers still reach a neighbour within the bound, so the
distance item passes there.
