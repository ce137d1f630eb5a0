The floorplan check and the stage stops on bad inputs
=====================================================

Each check was run once on an input made bad on purpose, from the placed partition, to see it fail.

For the floorplan check we damaged a copy of the placed database: ring 1 turned to ``MX`` and left unfixed, ``chp_valid`` moved to the west edge on Metal3, and the D input of segment 3's lockup latch disconnected. The check found all three and the cell that now sat in the ring's keep-out:

::

    FAIL column 1: orientations MX and MX, expected R0 and MX
    FAIL u_ring1.u_macro is not flush with the north edge
    FAIL cell _105249_ lies in the keep-out of u_ring1.u_macro
    FAIL pin chp_valid is not on the south edge
    FAIL pin chp_valid on Metal3
    FAIL chain from scan_in[3] ends at no port
    FAIL chain 3 ends on sg13g2_sdfrbpq_1
    FLOORPLAN CHECK FAIL: ceq_carrier, 7 problems

The four stops of the stages were each tried in a session of their own on the good database:

.. list-table::
   :header-rows: 1

   * - bad input
     - what stopped the stage
   * - an SDC naming a port ``no_such_port``
     - ``constraints: [WARNING STA-0366] port 'no_such_port' not found.``
   * - an SDC without the ``scan_out`` output delays
     - ``check_setup found problems``, with 16 output ports missing ``set_output_delay``
   * - ring 1 left ``PLACED`` instead of fixed
     - ``macro u_ring1.u_macro is PLACED, not fixed``
   * - the VDD pin of a lockup latch disconnected
     - ``1 supply pins on no net, such as scan_lockup_3/VDD``

On a later clean run the floorplan check also caught a real fault of the flow: a port buffer at the corner of tap macro 1's pin-edge strip, which the flow's blockage did not reach. The blockage now covers the strip out to the halo (see the record of the placement of both levels).
