scan_en timed in shift
======================

Up to release 2.0 both sign-off modes held ``scan_en`` at a constant by case analysis, 0 in ``func`` and 1 in
``shift``, so no change of it was timed. The layout does not time it for setup either, because its placement and
setup repair hold it at 0 as ``func`` does. The integration notes therefore asked the chip to change ``scan_en``
only with the clocks stopped.

Release 2.1 leaves ``scan_en`` free in ``shift`` (1394d62). It keeps the scan ports' budget of 3,000 ps outside
(minimum 0) against both clocks, and both clocks run at 10 ns, so its change before and after a capture pulse is
timed at the shift period to the SE pin of every scan flop and the test enable of every clock gate, at every
corner, for setup and hold. ``func`` keeps its 0. The view comparison's read-back now requires that the ``shift``
SDC holds no case value on ``scan_en`` and that ``func`` holds it at 0, and rejects a ``shift`` file with the old
case value.

Result
------

A sign-off run of the slack and electrical groups on the layout of 45afc1a (4 minutes each), and the record run of
de395f4 on the same layout. The figures for ``scan_en`` are the least slack among the sign-off timer's endpoints
that start at ``scan_en`` in ``shift``, 24,024 endpoints at each corner for each check (23,316 scan flops and 708
clock gates):

========================= ========================== ==================== ================================
corner                    setup slack from scan_en   hold slack from      endpoint
                                                     scan_en
========================= ========================== ==================== ================================
SS                        +5.686 ns                  +51.8 ps             setup at the window 14 key gate's
                                                                          test enable, hold at a compare
                                                                          flop of range 39
TT                        +6.072 ns                  +30.5 ps             the same
FF                        +6.287 ns                  +14.6 ps             the same
========================= ========================== ==================== ================================

.. code-block:: text

   setup/shift/SS 5.6856 ns (at least 0), scan_en to u_coalescer.gen_window[14].window.key_gate.u_cell/SE
   hold/shift/FF 0.011197 ns (at least 0), u_request_builder.ws_even_record[31]$_DFFE_PP_/QN to
         u_waiter_store.WS0/wd_in[31]

The worst ``shift`` setup path is now ``scan_en`` into a clock gate (+5.69 ns at SS, against +6.57 ns on a
functional input in release 2.0). ``shift`` hold stays set by functional paths, and ``scan_en`` has 14.6 ps of hold
to spare at FF even at a change on the clock edge. So ``scan_en`` may change from the clock edge up to 8.69 ns
after it (3 ns outside and 5.69 ns of slack at SS), with both clocks running at 10 ns. The integration notes give
this budget in place of the clocks-stopped rule.

========================== ================================ ================================
figure                     release 2.0                      release 2.1
========================== ================================ ================================
``scan_en`` in ``shift``   held at 1, change not timed      free, timed at 24,024 endpoints
``shift`` setup at SS      +6.57 ns (``ctl_ic_ready``)      +5.69 ns (``scan_en``)
``shift`` hold at FF       +9.4 ps                          +11.2 ps
chip rule                  change with clocks stopped       change within 0 to 8.69 ns of
                                                            the clock edge
========================== ================================ ================================

Not done: ``scan_en`` is still not timed against the 1 ns functional clock, and the layout still holds it at 0 in
its setup work. A change at the functional period is not part of the test plan.
