Run 04: first GDS and sign-off timing
=====================================

The first layout that went through every stage routed with no overflow and no
router violation. The final stage's own extracted timing met setup and hold
at both corners, and the GDS merge found wires and vias on every layer. The
timing part of sign-off (slack, electrical, clocks) then ran on it.

::

    final: func, slow corner, setup 22.8 ps, hold 25.2 ps
    final: func, fast corner, setup 233.3 ps, hold 8.7 ps
    final: cells 7778.8 um2, macros 17863.3 um2, core 48212.0 um2, utilization 53.2%
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 67 ports meet logic with no buffer or pad between: axil_araddr[10], ...

Sign-off read 6 ps less hold slack at the fast corner than the flow (6.4
against 8.7 ps) and 7 ps more setup slack at the slow corner (29.5 against
22.8 ps). Its clock figures were 201.8 ps of mean insertion on ``core_clk``
and 181.0 ps on ``lite_clk`` at the slow corner, 31.8 ps of skew and 42 ps of
clock slew at the typical corner.

The failing item was the placement stage's, which put no buffer on the ports.
Inputs went straight into gates and many outputs came from inverters. The
placement stage now runs ``buffer_ports`` before design repair, and a loop
after it adds a buffer with ``insert_buffer`` to each port that is still
without one, because ports under case analysis are passed over. The clock
ports are left to the trunk and the delay buffers of the tree.

The first try of that loop also buffered both clock ports. The common SDC
sets a variable of the same name (``clock_ports``) as the flow's list of
clock ports, and reading the SDC replaced the list. A BUFx2 then drove the
trunk, and the core clock's insertion grew by 55 ps. The flow's list is now
called ``clock_port_names``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Flow, extracted
     - Sign-off
   * - Setup slack, slow corner
     - 22.8 ps
     - 29.5 ps
   * - Hold slack, fast corner
     - 8.7 ps
     - 6.4 ps
   * - Ports without a buffer
     - not checked
     - 67
