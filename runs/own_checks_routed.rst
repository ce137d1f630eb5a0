Own checks on the routed databases
==================================

``make own-checks`` ran with ``OWN_CARRIER_DB=build/ceq_carrier/final/final.odb``, ``OWN_TOP_DB=build/lyrebird_ceq/final/final.odb`` and the hand-off netlists of both levels, as ``make signoff`` runs it, on the layout of commit e4fbfd3. The clock report was run again after its fix (commit 8c5cb7e). Their own lines:

::

    ceq_carrier: 256 hold buffers, 4180 um2 of 608459 um2 (0.69%) ok
    lyrebird_ceq: 1154 hold buffers, 18844 um2 of 574141 um2 (3.28%) ok
    lyrebird_ceq: 16 chains of 1211 to 1216 flops (spread 0.4%), longest hop 254 um from scan_lockup_step204 to scan_lockup_fix12
    FAIL longest hop 254 um against 150 um
    clean: busy 0 done 1 fail 1 map 110000000000000000 first 16 after 10445 cycles
    FAIL clean run reports a failure
    func     slow       -1.040     -81.092     0.024      0.000          -1.040          0.843  FAIL
    shift    slow       -0.213     -59.746    -1.388     -1.388          -0.213          0.843  FAIL
    shift    fast        0.000       0.000    -0.811     -0.811           0.000          0.267  FAIL
    parasitics: 618 drivers unannotated, 0 partly annotated
    lyrebird_ceq slow: top port flops (753) and partition port registers (510), max - min: 0.641 ns (at most 0.30) FAIL
    lyrebird_ceq fast: top port flops (753) and partition port registers (510), max - min: 0.276 ns (at most 0.30) ok
    VSS        1.45    32.30    27.46    46.08        4.800     2.0  FAIL
    VDD        1.50    25.60    23.72    36.52        3.804     2.0  FAIL

The reset four-state simulation, the scan shift through every chain and the hold-buffer area pass, and their rows left ``signoff/pending``. Chain hops, MBIST on the routed top netlist, flat timing, clock skew across the boundary and the summed IR drop fail and stand there with their figures. The first clock run stopped with ``the database given for ceq_carrier holds lyrebird_ceq``: its two utilization runs wrote one script, since both final databases are named ``final.odb``; they are now named by level. The MBIST failure of the two retimer SRAMs on the routed netlist has no cause found yet.
