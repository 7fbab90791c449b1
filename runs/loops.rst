Trigger loops of both revisions
===============================

The tracker's position update and each head's compare, hit, reload and fire
are single-cycle paths with no multicycle or false path on them, and neither
revision adds a register to them. ``make check-loops`` times them on the
routed database with extracted wires at the slow corner (func mode, 5%
derates). The base is R5; rev B is E1, the ECO on R5. In both revisions the
testbench compares every output with the cycle-exact model on every cycle,
the model at ``REV_B`` 0 for the base and 1 for rev B.

.. list-table:: Worst slack at the slow corner (ns)
   :header-rows: 1

   * - Loop
     - Base (R5)
     - Rev B (E1)
   * - Tracker position to itself
     - +1.175
     - +1.176
   * - Head 0 compare, hit, reload
     - +1.306
     - +1.301
   * - Head 1 compare, hit, reload
     - +1.447
     - +1.444
   * - Head 2 compare, hit, reload
     - +1.491
     - +1.471
   * - Head 3 compare, hit, reload
     - +1.193
     - +1.190
   * - Head 0 fire
     - +1.654
     - +0.231
   * - Head 1 fire
     - +1.652
     - +0.330
   * - Head 2 fire
     - +1.868
     - +0.296
   * - Head 3 fire
     - +1.535
     - +0.450

The fire rows time the paths into every register that the fire term loads:
``fire_q``, ``phase_q``, ``since_fire`` and the head's overrun and underrun
flags in ``STATUS``. In the base the worst of them start at the target
register and run through the compare. In rev B they start at the row counts:
the guard reads bits 2 to 15 of ``hit_count - release_count``, which the base
computes in a ripple, so the worst fire path of rev B is::

    head 0 fire    0.231   31  u_head0.u_trigger.hit_count[0]$_DFFE_PP0P_/Q -> u_regfile.status[8]$_DFF_PP0_/D

The compare, hit and reload loops keep their slack within 0.02 ns, since the
guard only adds load to the hit nets.
