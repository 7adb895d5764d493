Metal-only ECO
==============

The ECO adds CONTROL[2], which forces both permits low, to the frozen layout
of ``06-frozen-layout.rst`` from spare cells, in the same clean-checkout
``make signoff`` of commit 31beb50, whose ECO stages took 51 minutes, 39 of
them in the sign-off run. The ECO script destroys the wires of 18 nets and
routes them again. The sign-off counts 21 nets whose wiring differs from the
frozen layout; the three beyond the script's own were not examined. The picture shows
the new wiring (yellow)
from the spare group beside CONTROL, south-west, to the two spare groups
beside the permit registers, north-east. It is made by ``make eco-picture``
and scaled down.

.. image:: img/07-metal-eco.png
   :width: 600

.. code-block:: text

   check-eco-xor: PASS, 21 base layers identical
   check-permits: PASS, disjoint gate cones, 56.7 um apart (ECO netlist)
   PASS  frozen       7 of 7 items passed
   PASS  goals        6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        18 of 18 items passed
   PASS  slack        63 of 63 items passed
   PASS  electrical   28 of 28 items passed
   PASS  lvs          26 of 26 items passed
   PASS  drc          3 of 3 items passed
   OPEN  mutants      24 of 30 caught (at least 85 %)
   SIGNOFF OPEN outwash_blm_eco (not signed off): 28 passed; open: mutants;
                not applicable: lock, rebuilt, levels, faults, record
   figures: cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0
            nets_rerouted=21 setup_slack_ns=0.433197 hold_slack_ns=0.046557

The first sign-off run of the ECO, in the working tree, found two faults.

- The testbench's SPI run writes every reserved bit of CONTROL as 1, which in
  the ECO set the new bit and held both permits low for the rest of the run.
  The patched bench writes the reserved bits [31:3] only. Software that
  writes reserved bits as 1 now removes both permits, which is the safe
  direction.
- The new register took its reset from the buffer that resets CONTROL, which
  then drove 9 loads against the kit's fanout limit of 8. It now takes the
  nearest leaf of the same reset tree that has a load to spare.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen layout
     - ECO
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets routed again (sign-off's count)
     -
     - 21
   * - setup slack (slow)
     - +0.452 ns
     - +0.433 ns
   * - hold slack (worst)
     - +0.047 ns
     - +0.047 ns
   * - base layers differing from the frozen GDS
     -
     - 0 of 21 (own XOR)
   * - mutants (all, control)
     - 24 of 30, 20 of 20
     - 24 of 30, 20 of 20
