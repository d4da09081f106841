r13: timing models of the shift mode, and the models against flat timing
==========================================================================

The hand-off had Liberty models of the ``func`` mode only. This run adds the ``shift`` models of both levels and
holds the models of both modes against the flat timing of the hand-off's own netlist, SPEF and SDC. It ran
``make handoff`` for the frozen level and the ECO on two threads, with the hand-off scripts at commit efb8bce, on
copies of the run r11 databases (``6_final`` and ``7_eco``). No stage before the hand-off ran again.

Derates missing from the output arcs
------------------------------------

The first comparison, with the wrapper timing the models as the integration notes then asked (no derate on the
block), failed every output figure of both modes and no input figure. That was 816 faults in the ``func`` mode (136
outputs, latest and earliest, three corners) and 864 in the ``shift`` mode (144 outputs)::

    FAIL tolerance: ss_100C_1v60 phy_tx_valid max is 9.3376 ns flat and 8.8978 ns in the model, -0.4398 ns apart
    816 faults against the flat timing, tolerance 0.02 ns

Timed flat without the constraints' derates, the same outputs came within 10 ps of the models, while the setup and
hold arcs of the inputs matched the derated flat slack to 0.1 ps. The model writer leaves the derates out of the
clock-to-output arcs and keeps them in the check arcs. OpenROAD's own model writer also left the derate out of the output
arcs of the shift mode at ss, so we kept the router's. The fix is in the use of the models: the chip derates the
block's delay arcs by 5% early and late, as it derates its own cells, and leaves the check arcs alone. The wrapper of
the hand-off check now does so, and the integration notes say it.

.. list-table:: ``phy_tx_valid`` on the frozen level, shift mode (ns)
   :header-rows: 1

   * - corner
     - flat, latest
     - model, no derate
     - model, 5% derate
     - flat, earliest
     - model, no derate
     - model, 5% derate
   * - ``ss_100C_1v60``
     - 9.3376
     - 8.8978
     - 9.3427
     - 7.7817
     - 8.1852
     - 7.7760
   * - ``tt_025C_1v80``
     - 5.0026
     - 4.7682
     - 5.0066
     - 4.1646
     - 4.3823
     - 4.1632
   * - ``ff_n40C_1v95``
     - 3.1823
     - 3.0315
     - 3.1831
     - 2.6815
     - 2.8224
     - 2.6813

Results
-------

With the derate, both levels pass every hand-off check. The largest difference of a model from the flat timing is
+11.6 ps (``emu_rel_data[25]``, latest arrival at ss, ECO) against the 20 ps allowed. The figures of both levels are
in the integration notes, section Views of both levels. The shift models hold 140 setup and 140 hold checks and 288
clock-to-output arcs at every corner. The functional views and SPEF came out as in r11, byte for byte but for the
SPEF date.

The checks were seen to fail on bad inputs:

- ``make handoff-compare-case`` fails the planted faults of ``tests/cases/bad_model_figures.txt`` (clock, missing,
  extra, unparsed, tolerance, and a chain without figures).
- A fast functional model copied from the tt one failed the ordering of the corners on 136 outputs and the comparison
  on 287 figures. A fast shift model copied from the ss one failed them on 144 outputs and 304 figures.
- With chains 5 and 6 given each other's clock in a trial settings file, the flat timing failed both chains' inputs
  and outputs (6 faults).

Not checked
-----------

- The reset pins' setup arcs of the functional models (a ``set_max_delay`` that ignores the clock trees) and the
  clock tree delay arcs are not compared with flat timing.
- The comparison uses ideal input slew and the 15 fF load of the constraints, not the chip's drivers or other loads.
- The models were read back in the router's timer only.
- The checkout left the GDS stream and kit update scripts newer than their outputs. The GDS of both levels were
  kept with ``make -o``, and the ECO hand-off rewrote the run-time kit copies in ``build/eco/kit`` with unchanged
  content, after which nothing ran again.
