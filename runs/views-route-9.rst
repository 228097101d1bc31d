Hand-off views of route-9
=========================

We ran ``make views VIEWS_CORES=4`` and ``make views-check`` on a copy of route-9's final database after the
post-route ECO (``6_final.odb`` and ``6_final.gds`` of the ``eco`` variant, from the clean clone of commit
bfadf41), and ``make views-case`` on the views it wrote. The views took 8 minutes, the checks 1 minute.

Clock-to-output arcs
--------------------

The first Liberty check put every clock-to-output arc late against the flat routed timing, by the same amount
at every port of a clock::

    FAIL  bin_ready       setup     400.2    386.2   -13.9              375.1
    FAIL  axi_wvalid      setup     629.1    602.2   -26.9              612.1

``write_timing_model`` times each output with the constraints' port load (5 fF on the ``gclk`` outputs, 10 fF on
the ``fclk`` outputs), then adds the output driver's delay at the table's load on top, so the load was counted
twice. The model sessions now read the constraints without ``set_load``, as they already did without
``set_driving_cell``, and set both again before the constraints are written.

Scan shift model
----------------

The shift model gave ``scan_in[0]`` to ``scan_in[6]`` no arcs. Timing the netlist in OpenSTA with the shift
constraints showed why: ``Warning: There are 16185 unconstrained endpoints``, among them 13,923 of the 14,851
``SI`` pins, and none without the case on ``scan_en``. The kit's ICG has ``function : "(!VDD) + (VSS)"`` on
``GCLK`` beside its state function, and with the ``SE`` pin constant OpenSTA holds the gated clocks still. The
shift model is now written with ``scan_en`` free, and the case is set again before the shift constraints are
written. The constraints in ``constraints/`` are unchanged, and sign-off reports no unconstrained endpoint in
shift, so the difference lies between sign-off and a plain OpenSTA run and was not looked into further.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - clock-to-output arcs against flat, SS, worst setup difference
     - -26.9 ps (``fclk``), -13.9 ps (``gclk``)
     - +3.0 ps
   * - inputs with setup arcs in the SS shift model
     - 12
     - 184 (every ``scan_in`` and ``scan_en``)
   * - port slacks, func constraints as numbers against the project's constraints, 40 worst paths per group, SS and FF
     - not compared
     - identical

Misses and what was not checked
-------------------------------

- Hold at all 13 checked outputs is 14.5 to 88.3 ps better through the Liberty model than flat, because the
  clock-to-output arcs hold the late delay only. It stands in ``signoff/pending`` as ``views_liberty_hold``.
- Only the SS functional model was compared with the flat timing. The TT and FF models and the shift models were
  not.
- The shift constraints at FF show -4.7 ps of hold from ``bin_valid[1]`` to the D pins of
  ``u_parser.skid_slot1`` in a plain OpenSTA run. Those D pins do not take data in shift.
- The GDS was read back, but no DRC or LVS was run on the copy that leaves out layer 31/0.
