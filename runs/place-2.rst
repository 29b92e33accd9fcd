place-2: self-test compare across a turned bank
===============================================

The first placement of the complete RTL met the clock on every path but one
in func and bist.

::

   setup WNS -0.411 ns, 1 endpoint, ss_100C_1v60
   endpoint u_window.u_bank6.u_checker.fail_q

The checker compared both read ports of its macro in one register. In a
turned bank the port-0 and port-1 data pins sit on opposite faces, about
416 um apart, and the data is valid only from the falling edge, so the
compare had half a cycle for a wire across the macro and a 64-bit reduction.
The fix keeps a sticky bit at each face (``rtl/mbist_checker.sv``) and ORs
the two, which leaves a full cycle for the long wire.

.. list-table::
   :header-rows: 1

   * - run
     - func and bist WNS (ns)
     - shift WNS (ns)
   * - place-2
     - -0.411
     - +1.557
   * - place-3
     - +0.268
     - +4.649
