Flow bring-up on a stand-in partition
=====================================

The partition RTL did not elaborate yet, so we brought the stages up on a port-compatible stand-in with the four SRAMs and about 23,800 cells (kept under ``build/``, not in the repository). Two faults of the flow showed up and were fixed before any real run.

The first timing-driven global placement stopped in the resizer:

::

    [ERROR RSZ-0169] Max cap for driver u_tap1.u_macro/A_DOUT[9] of type
    RM_IHPSG13_1P_64x64_c2_bm_bist is unreasonably small 0.000pF.

The kit's SRAM Liberty gives ``A_DOUT`` a ``max_capacitance`` of ``"6.4e-14"`` in a library whose capacitance unit is the picofarad. The flow now reads run-time copies under ``build/views/`` with 0.064 pF, the 64 fF that was evidently meant, and the copy rule fails if the kit's line changes. Sign-off still reads the kit's views, so the ``A_DOUT`` pins will need a ``[[timing.macro_pin]]`` entry there.

The supply check then stopped the placement stage:

::

    Error: place.tcl, 44 3808 supply pins on no net, such as place6361/VDD place6361/VSS

The buffers that ``repair_design`` inserts are not on the supply nets until ``global_connect`` runs again. The stage now runs it after legalization and before the check, which is the check doing its job.

.. list-table::
   :header-rows: 1

   * - step
     - stopped by
     - after the fix
   * - global placement
     - RSZ-0169 on every SRAM output
     - placed, 1,704 buffers from repair
   * - supply check
     - 3,808 pins on no net
     - every supply pin on VDD or VSS, grid connected
   * - timing at placement
     - not reached
     - WNS -1.63 ns, TNS -3.68 ns

The stand-in's worst path ran straight from a ring's ``A_DOUT`` into compare logic, which the real RTL registers first, so its slack says nothing about the design. Not checked here: anything after placement.
